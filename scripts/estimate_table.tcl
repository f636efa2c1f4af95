# ==============================================================================
# estimate_table.tcl : global-route estimate against the extracted layout
# ==============================================================================
# The worst setup ends at the slow corner on the global routes and on the
# routed layout with its extracted parasitics, each with its slack, data
# arrival and required time in the other. No step between the two changes a
# cell. The global routes are not kept in the database, so they are made
# again with the stage's options.
source $::env(SCRIPTS_DIR)/load.tcl
set count $::env(ESTIMATE_ENDS)
set pool [expr {$count * 50}]

proc end_times {count} {
    set times [dict create]
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1 -corner slow] {
        dict set times [get_full_name [get_property $path endpoint]] \
            [list [get_property $path slack] [get_property $path arrival] [get_property $path required]]
    }
    return $times
}

proc worst {times count} {
    set ends {}
    dict for {pin values} $times { lappend ends [list $pin [lindex $values 0]] }
    lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]
}

load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set estimated [end_times $pool]

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
set extracted [end_times $pool]

set out [open $::env(ESTIMATE_OUT) w]
puts $out [join {set end global_route_ps extracted_ps error_ps arrival_change_ps required_change_ps} \t]
proc times_of {times pin} {
    if {[dict exists $times $pin]} { return [dict get $times $pin] }
    return {}
}

foreach {name own other} [list estimate $estimated $extracted extracted $extracted $estimated] {
    foreach end [worst $own $count] {
        set pin [lindex $end 0]
        if {$name eq "estimate"} {
            set before [dict get $own $pin]
            set after [times_of $other $pin]
        } else {
            set before [times_of $other $pin]
            set after [dict get $own $pin]
        }
        set row [list $name $pin]
        if {[llength $before] && [llength $after]} {
            lassign $before slack_before arrival_before required_before
            lassign $after slack_after arrival_after required_after
            lappend row [format %.1f $slack_before] [format %.1f $slack_after] \
                [format %.1f [expr {$slack_after - $slack_before}]] \
                [format %.1f [expr {$arrival_after - $arrival_before}]] \
                [format %.1f [expr {$required_after - $required_before}]]
        } elseif {[llength $before]} {
            lappend row [format %.1f [lindex $before 0]] - - - -
        } else {
            lappend row - [format %.1f [lindex $after 0]] - - -
        }
        puts $out [join $row \t]
    }
}
close $out
