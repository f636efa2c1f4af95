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
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# ------------------------------------------------------------------------------
# Arrivals at flip-flops and memories
# ------------------------------------------------------------------------------
# Clock gates are left out, since they are no sinks. The memories are listed
# against the mean of the flip-flops, which they should precede.
set out [open $::env(REPORTS_DIR)/${stage}_clock.txt w]
puts $out [format "%-5s %-5s %6s %8s %8s %8s %8s  %s" clock edge sinks min_ps mean_ps max_ps skew_ps memories_ps]
foreach clock {clk hclk} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[string match "ICG*" [get_property $inst ref_name]]} continue
        if {[get_property $inst is_macro]} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "report_clock.tcl: no flip-flop found on $clock" }
    set memories [get_pins -quiet *u_macro/clk]
    foreach {edge property} {late arrival_max_rise early arrival_min_rise} {
        set times {}
        foreach pin $pins { lappend times [get_property $pin $property] }
        lassign [spread $times] low mean high
        set offsets {}
        if {$clock eq "clk"} {
            foreach pin $memories { lappend offsets [format "%+.1f" [expr {[get_property $pin $property] - $mean}]] }
        }
        puts $out [format "%-5s %-5s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $edge [llength $pins] \
            $low $mean $high [expr {$high - $low}] [join $offsets " "]]
    }
}
close $out
report_clock_skew > $::env(REPORTS_DIR)/${stage}_skew.rpt
