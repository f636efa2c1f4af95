# ==============================================================================
# report_clock.tcl : skew and insertion delay at the registers
# ==============================================================================
# REPORT_STAGE names the stage (4_cts, 5_1_grt or 6_final). With both corners
# loaded, the late rising arrival is the slow corner's and the early one the
# fast corner's, derates included.
set stage $::env(REPORT_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
} elseif {[string match "5_*" $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc spread {times} {
    if {![llength $times]} { return {0 0 0} }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------
# A register is gated when a clock gate stands between it and the clock port,
# and a port register when a path joins it to a data port.
proc behind_gate {inst term} {
    set net [[$inst findITerm $term] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[string match "ICG*" [$master getName]]} { return 1 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

set data_inputs [get_ports -quiet {llr_* job_* res_ready ahb_* hresetn scan_in*}]
set data_outputs [get_ports -quiet {llr_ready job_ready res_valid res_data* res_last ahb_h* scan_out*}]
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                     [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne ""} { dict set port_registers $name 1 }
}

# ------------------------------------------------------------------------------
# Arrivals at flip-flops and memories
# ------------------------------------------------------------------------------
# Clock gates are left out, since they are no sinks. The memories are listed
# against the mean of the flip-flops, which they should precede.
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/${stage}_clock.txt w]
puts $out [format "%-5s %-5s %-8s %6s %8s %8s %8s %8s  %s" clock edge group sinks min_ps mean_ps max_ps skew_ps memories_ps]
foreach clock {clk hclk} {
    set groups [dict create all {} ungated {} gated {} port {}]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[string match "ICG*" [get_property $inst ref_name]]} continue
        set name [get_full_name $inst]
        set db_inst [$block findInst [string map {\\ ""} $name]]
        if {$db_inst eq "NULL"} { error "report_clock.tcl: $name not found in the database" }
        if {[[$db_inst getMaster] isBlock]} continue
        dict lappend groups all $pin
        dict lappend groups [expr {[behind_gate $db_inst [lindex [split [get_full_name $pin] /] end]] ? "gated" : "ungated"}] $pin
        if {[dict exists $port_registers $name]} { dict lappend groups port $pin }
    }
    if {![llength [dict get $groups all]]} { error "report_clock.tcl: no flip-flop found on $clock" }
    set memories [get_pins -quiet *u_macro/clk]
    foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
        dict for {group pins} $groups {
            set times {}
            foreach pin $pins { lappend times [get_property $pin $property] }
            lassign [spread $times] low mean high
            set offsets {}
            if {$clock eq "clk" && $group eq "all"} {
                foreach pin $memories { lappend offsets [format "%+.1f" [expr {[get_property $pin $property] - $mean}]] }
            }
            puts $out [format "%-5s %-5s %-8s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $edge $group [llength $pins] \
                $low $mean $high [expr {$high - $low}] [join $offsets " "]]
        }
    }
}
close $out
report_clock_skew > $::env(REPORTS_DIR)/${stage}_skew.rpt
