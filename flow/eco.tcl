# ==============================================================================
# eco.tcl : timing ECO on the routed and filled block
# ==============================================================================
# Reads the final database of the base flow with its extracted parasitics at
# both corners, repairs what the sign-off timing misses, routes the touched
# nets again and writes 6_1_fill.odb of the ECO variant, from which the flow's
# final report and GDS steps run. Its first round also moves the pins that
# global placement slid into the die corners. The routed result is extracted
# again after each round, and the ECO goes on while a pin misses its slew or
# capacitance limit (up to ECO_ROUNDS rounds).
set ::flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Every routed net keeps its extracted parasitics. A net that a repair makes
# or changes has none in the file; it is estimated from its global route, so
# that a buffer is placed and judged with the wire that it drives.
proc load_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The routed result, extracted with the platform's rules, at both corners
proc extract_routed {spef} {
    if {![info exists ::eco_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_process_corner 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    load_parasitics $spef
}

load_parasitics $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Slew and capacitance violators
# ------------------------------------------------------------------------------
# With the test controls released from their case analysis: held at 0, the
# scan enable's buffered nets carry no transition, and no repair before the
# ECO saw them at the slow corner's limit of 320 ps. Returns the pins that the
# report lists, which must be as many as the violations counted.
proc design_violators {} {
    set test_controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_controls
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 $test_controls
    puts $report
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != $count} {
        error "eco.tcl: $count slew and capacitance violations counted, [llength $pins] read from the report"
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
proc route_detailed {round} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
}

proc take_up_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------
# Every cell is locked, so that legalizing moves only the new and resized
# ones. In the first round, the pins that global placement slid into the die
# corners move out again (flow/pin_corners.tcl), and their nets are routed
# again with the others. Slew first, with the test controls released; then,
# in the first round, setup and hold with the delay cells, each with the margin that the
# difference between the flow's extraction and sign-off's calls for. The wires
# of every net on a new or resized cell are taken up, and the global and
# detailed router lay them again.
proc repair_round {round spef timing} {
    set block [ord::get_db_block]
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

    global_route -start_incremental
    estimate_parasitics -global_routing
    load_parasitics $spef
    set pin_nets {}
    if {$round == 1} {
        source $::flow_dir/pin_corners.tcl
        foreach name $::pin_corners_moved {
            set net [[$block findBTerm $name] getNet]
            dict set pin_nets [$net getName] $net
        }
    }

    set test_controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_controls
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    set_case_analysis 0 $test_controls
    if {$timing} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
            {*}[expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}] -verbose
        set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
        set_dont_use $hold_cells
    }

    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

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
    set touched [dict merge $touched $pin_nets]
    puts "eco.tcl: round $round, repair, [dict size $touched] nets to route again"
    take_up_wires $touched

    filler_placement $::env(FILL_CELLS)
    global_connect
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
    route_detailed $round
}

# ------------------------------------------------------------------------------
# Route round
# ------------------------------------------------------------------------------
# The detailed router lays the nets of the given pins again on their global
# routes, with no cell changed: a net that the first round's routing laid
# round a crowded patch is short again once it is routed alone.
proc route_round {round pins} {
    set nets {}
    foreach pin $pins {
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
        dict set nets [$net getName] $net
    }
    puts "eco.tcl: round $round, route, [dict size $nets] nets to route again: [dict keys $nets]"
    take_up_wires $nets
    route_detailed $round
}

if {[info exists ::env(ECO_SETTINGS_TCL)] && $::env(ECO_SETTINGS_TCL) ne ""} {
    source $::env(ECO_SETTINGS_TCL)
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# The first round repairs slew, setup and hold on the base flow's extraction.
# After each round the routed result is extracted. A pin that misses its limit
# for the first time has its net routed again alone; one that misses again is
# repaired on that extraction.
set spef $::env(RESULTS_DIR)/6_final.spef
repair_round 1 $spef 1
set routed {}
for {set round 2} {1} {incr round} {
    set spef $eco_dir/eco_round_[expr {$round - 1}].spef
    extract_routed $spef
    set pins [design_violators]
    puts "eco.tcl: after round [expr {$round - 1}], [llength $pins] slew and capacitance violators on the extracted routes"
    if {![llength $pins]} break
    if {$round > $::env(ECO_ROUNDS)} {
        puts "eco.tcl: WARNING: [llength $pins] slew and capacitance violators remain after $::env(ECO_ROUNDS) rounds"
        break
    }
    set again 0
    foreach pin $pins { if {$pin in $routed} { incr again } }
    if {$again} {
        repair_round $round $spef 0
    } else {
        route_round $round $pins
        lappend routed {*}$pins
    }
}
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
file copy -force $eco_dir/6_1_fill.sdc $eco_dir/6_final.sdc
