# ==============================================================================
# pdec_common.sdc : port budgets, exceptions and derates of every mode
# ==============================================================================
# Read from the project's root after the mode's clocks and case analysis.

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
if {![info exists ::pdec_views] || !$::pdec_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load  5.0 [all_outputs]
set_load 10.0 $ahb_outputs

# ------------------------------------------------------------------------------
# Core interfaces on clk
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

set_input_delay  {*}$clk_edge -max 500.0 [concat $llr_inputs $job_inputs]
set_input_delay  {*}$clk_edge -min   0.0 [concat $llr_inputs $job_inputs]
set_output_delay {*}$clk_edge -max 500.0 [concat $llr_outputs $job_outputs]
set_output_delay {*}$clk_edge -min   0.0 [concat $llr_outputs $job_outputs]

set_input_delay  {*}$clk_edge -max 445.0 $res_inputs
set_input_delay  {*}$clk_edge -min   0.0 $res_inputs
set_output_delay {*}$clk_edge -max 445.0 $res_outputs
set_output_delay {*}$clk_edge -min   0.0 $res_outputs

set_input_delay  {*}$clk_edge -max 500.0 $scan_inputs_clk
set_input_delay  {*}$clk_edge -min   0.0 $scan_inputs_clk
set_output_delay {*}$clk_edge -max 500.0 $scan_outputs_clk
set_output_delay {*}$clk_edge -min   0.0 $scan_outputs_clk

# ------------------------------------------------------------------------------
# Fabric interface on hclk
# ------------------------------------------------------------------------------
set hclk_edge [at_mean_arrival hclk]

set_input_delay  {*}$hclk_edge -max 1220.0 [concat $ahb_inputs [get_ports hresetn]]
set_input_delay  {*}$hclk_edge -min    0.0 [concat $ahb_inputs [get_ports hresetn]]
set_output_delay {*}$hclk_edge -max 1220.0 $ahb_outputs
set_output_delay {*}$hclk_edge -min    0.0 $ahb_outputs

set_input_delay  {*}$hclk_edge -max 1220.0 $scan_inputs_hclk
set_input_delay  {*}$hclk_edge -min    0.0 $scan_inputs_hclk
set_output_delay {*}$hclk_edge -max 1220.0 $scan_outputs_hclk
set_output_delay {*}$hclk_edge -min    0.0 $scan_outputs_hclk

# ------------------------------------------------------------------------------
# Test controls on both clocks
# ------------------------------------------------------------------------------
set_input_delay {*}$clk_edge  -max 500.0 $scan_controls
set_input_delay {*}$clk_edge  -min   0.0 $scan_controls
set_input_delay {*}$hclk_edge -max 500.0 $scan_controls -add_delay
set_input_delay {*}$hclk_edge -min   0.0 $scan_controls -add_delay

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
