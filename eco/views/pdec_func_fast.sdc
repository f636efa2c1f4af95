# ==============================================================================
# pdec_func_fast.sdc : hand-off constraints of pdec, mission mode at FF
# ==============================================================================
# Generator: make handoff, scripts/handoff_sdc.tcl (in OpenSTA), from
#            constraints/pdec_func.sdc and constraints/pdec_common.sdc
# Layout:    build/pdec/orfs/results/asap7/pdec/feco/6_final.def, the final layout,
#            MD5 78b20de2a4be8842c708211903923e4d
# Committed as views/pdec_func_fast.sdc; the sign-off run compares it with
# the build's copy ([[rebuilt]] of signoff/pdec.toml).
#
# For timing the block alone, with its final netlist and parasitics, at
# FF. It sources no other file. The port budgets count from the mean
# clock arrival at the registers, which the flow's constraints take from the
# built tree; here that arrival stands as a number of this layout, the
# arrival at the register nearest the mean:
#   clk: u_sched.e_q[216]$_DFFE_PP_/CLK, 190.414 ps early, 220.982 ps late
#   hclk: u_ctl.ahb_hrdata[28]$_DFFE_PP_/CLK, 36.039 ps early, 44.865 ps late
# The timing models need no port delays; at the top the chip's own
# constraints time them.

# Units are ps and fF, those of the ASAP7 libraries.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 1111.0 [get_ports clk]
create_clock -name hclk -period 2222.0 [get_ports hclk]

set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -setup 66.7 [get_clocks hclk]
set_clock_uncertainty -hold   8.0 [get_clocks {clk hclk}]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Scan shift is off in mission mode, so the scan flops capture their D pins.
set_case_analysis 0 [get_ports scan_en]
# The core reset runs through its synchronizer in mission mode.
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# From constraints/pdec_common.sdc: port budgets, exceptions and derates of every mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set llr_inputs   [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set llr_outputs  [get_ports llr_ready]
set job_inputs   [get_ports {job_valid job_data[*]}]
set job_outputs  [get_ports job_ready]
set res_inputs   [get_ports res_ready]
set res_outputs  [get_ports {res_valid res_data[*] res_last}]
set ahb_inputs   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                             ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs  [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set scan_inputs_clk   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs_clk  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_inputs_hclk  [get_ports scan_in[15]]
set scan_outputs_hclk [get_ports scan_out[15]]
set scan_controls     [get_ports {scan_en scan_mode}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# The hand-off timing models are written without drivers, which the chip's
# own timing supplies.
# The block is timed here with the drivers; the timing models were written without them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load  5.0 [all_outputs]
set_load 10.0 $ahb_outputs

# ------------------------------------------------------------------------------
# Core interfaces on clk
# ------------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the registers, taken
# here as numbers of the final layout at FF (see the file's head):
# the late arrival is added to an input's maximum delay and taken off an
# output's, and the early arrival likewise for the minimum delays.
set_propagated_clock [all_clocks]
# clk: arrival at u_sched.e_q[216]$_DFFE_PP_/CLK, 190.414 ps early and 220.982 ps late

set_input_delay  -clock clk -max 720.982 [concat $llr_inputs $job_inputs] ;# 500.0 + 220.982
set_input_delay  -clock clk -min 190.414 [concat $llr_inputs $job_inputs] ;# 0.0 + 190.414
set_output_delay -clock clk -max 279.018 [concat $llr_outputs $job_outputs] ;# 500.0 - 220.982
set_output_delay -clock clk -min -190.414 [concat $llr_outputs $job_outputs] ;# 0.0 - 190.414

set_input_delay  -clock clk -max 665.982 $res_inputs ;# 445.0 + 220.982
set_input_delay  -clock clk -min 190.414 $res_inputs ;# 0.0 + 190.414
set_output_delay -clock clk -max 224.018 $res_outputs ;# 445.0 - 220.982
set_output_delay -clock clk -min -190.414 $res_outputs ;# 0.0 - 190.414

set_input_delay  -clock clk -max 720.982 $scan_inputs_clk ;# 500.0 + 220.982
set_input_delay  -clock clk -min 190.414 $scan_inputs_clk ;# 0.0 + 190.414
set_output_delay -clock clk -max 279.018 $scan_outputs_clk ;# 500.0 - 220.982
set_output_delay -clock clk -min -190.414 $scan_outputs_clk ;# 0.0 - 190.414

# ------------------------------------------------------------------------------
# Fabric interface on hclk
# ------------------------------------------------------------------------------
# hclk: arrival at u_ctl.ahb_hrdata[28]$_DFFE_PP_/CLK, 36.039 ps early and 44.865 ps late

set_input_delay  -clock hclk -max 1264.865 [concat $ahb_inputs [get_ports hresetn]] ;# 1220.0 + 44.865
set_input_delay  -clock hclk -min 36.039 [concat $ahb_inputs [get_ports hresetn]] ;# 0.0 + 36.039
set_output_delay -clock hclk -max 1175.135 $ahb_outputs ;# 1220.0 - 44.865
set_output_delay -clock hclk -min -36.039 $ahb_outputs ;# 0.0 - 36.039

set_input_delay  -clock hclk -max 1264.865 $scan_inputs_hclk ;# 1220.0 + 44.865
set_input_delay  -clock hclk -min 36.039 $scan_inputs_hclk ;# 0.0 + 36.039
set_output_delay -clock hclk -max 1175.135 $scan_outputs_hclk ;# 1220.0 - 44.865
set_output_delay -clock hclk -min -36.039 $scan_outputs_hclk ;# 0.0 - 36.039

# ------------------------------------------------------------------------------
# Test controls on both clocks
# ------------------------------------------------------------------------------
set_input_delay -clock clk -max 720.982 $scan_controls ;# 500.0 + 220.982
set_input_delay -clock clk -min 190.414 $scan_controls ;# 0.0 + 190.414
set_input_delay -clock hclk -max 544.865 $scan_controls -add_delay ;# 500.0 + 44.865
set_input_delay -clock hclk -min 36.039 $scan_controls -add_delay ;# 0.0 + 36.039

# ------------------------------------------------------------------------------
# Clock domain crossing
# ------------------------------------------------------------------------------
# hclk and clk are asynchronous and meet only in the control unit, through the
# request and acknowledge synchronizers and the address, data and read data that
# the request holds still. Bound each direction to one core period so that a held
# word settles before its synchronized strobe, and drop hold, which has no meaning
# between unrelated edges.
set_max_delay 1111.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between unrelated clocks is not checked (see the bound above).
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and the read data cross back from clk to hclk under the same bound.
set_max_delay 1111.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold between unrelated clocks is not checked (see the bound above).
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# ------------------------------------------------------------------------------
# Asynchronous core reset
# ------------------------------------------------------------------------------
# rst_n is asserted without a clock and released through a synchronizer, and it
# sets the fabric's core-reset flag directly. Bound its spread to one core period.
set_max_delay 1111.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
