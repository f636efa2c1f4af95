# ==============================================================================
# estimate_table.tcl : global-route estimate against the extracted layout
# ==============================================================================
# The worst setup ends at the slow corner on the global routes and on the
# routed layout with its extracted parasitics, each with its slack in the
# other. No step between the two changes a cell. The global routes are not
# kept in the database, so they are made again with the stage's options.
source $::env(SCRIPTS_DIR)/load.tcl
set count $::env(ESTIMATE_ENDS)
set pool [expr {$count * 50}]

proc end_slacks {count} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1 -corner slow] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

proc worst {slacks count} {
    lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]
}

load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set estimated [end_slacks $pool]

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
set extracted [end_slacks $pool]

set out [open $::env(ESTIMATE_OUT) w]
puts $out "set\tend\tglobal_route_ps\textracted_ps\terror_ps"
foreach {name list other} [list estimate [worst $estimated $count] $extracted extracted [worst $extracted $count] $estimated] {
    foreach {pin slack} $list {
        set before "-"
        set after "-"
        if {$name eq "estimate"} {
            set before $slack
            if {[dict exists $other $pin]} { set after [dict get $other $pin] }
        } else {
            set after $slack
            if {[dict exists $other $pin]} { set before [dict get $other $pin] }
        }
        set error "-"
        if {$before ne "-" && $after ne "-"} { set error [format %.1f [expr {$after - $before}]] }
        puts $out [join [list $name $pin $before $after $error] \t]
    }
}
close $out
