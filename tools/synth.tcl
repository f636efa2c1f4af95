# ==============================================================================
# synth.tcl : gatesyn synthesis of pdec at the slow corner
# ==============================================================================
# Run from the project's root as `gatesyn tools/synth.tcl`, with the settings
# that tools.mk passes in the environment.

set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Cell libraries come first, since the first one sets ps and fF. The memory
# views, in ns and pF, come last.
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }

# DFFHQx4 is the only flop with a Q pin and has no scan twin, so it is barred to
# let every flop be swapped for an SDFH after the floorplan. Flops and latches
# of the other Vt flavours are barred to keep sequential cells in the first one.
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, and equal or constant ones stay, so
# that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Register enables become the kit's ICG in the flop flavour; about 1,900 gates
# for 11,000 bits took some 10,000 enable multiplexers out of the netlist.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
write_netlist -noattr $out_dir/$::env(SYNTH_TOP).v
write_hints $out_dir/hints
