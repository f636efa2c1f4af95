# ==============================================================================
# eco.tcl : timing ECO on the routed and filled block
# ==============================================================================
# Reads the final database of the base flow with its extracted parasitics at
# both corners, repairs what the sign-off timing misses, routes the touched
# nets again and writes 6_1_fill.odb of the ECO variant, from which the flow's
# final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_dir $::env(ECO_RESULTS_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------------------
# Every cell is locked, so that legalizing moves only the new and resized ones.
remove_fillers
set before {}
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
if {[info exists ::env(ECO_SETTINGS_TCL)] && $::env(ECO_SETTINGS_TCL) ne ""} {
    source $::env(ECO_SETTINGS_TCL)
}

# Slew first, with the test controls released from their case analysis: held
# at 0, the scan enable's buffered nets carry no transition, and no repair
# before this one saw them pass the slow corner's limit of 320 ps. Then
# setup, then hold with the delay cells, each with the margin that the
# difference between the flow's extraction and sign-off's calls for.
global_route -start_incremental
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
set_case_analysis 0 $test_controls
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
    {*}[expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}] -verbose
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
set_dont_use $hold_cells

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------
# The wires of every net on a new or resized cell are taken up, and the global
# and detailed router lay them again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
puts "eco.tcl: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
file mkdir $eco_dir
write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
file copy -force $eco_dir/6_1_fill.sdc $eco_dir/6_final.sdc
