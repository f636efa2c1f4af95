# ==============================================================================
# report_placed.tcl : setup timing at the slow corner of a placed stage
# ==============================================================================
# REPORT_STAGE names the stage: 3_3_place_gp after global placement,
# 3_5_place_dp once slew and load are repaired and the cells legal, 3_place
# after timing repair.
set stage $::env(REPORT_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

set out $::env(REPORTS_DIR)/$stage

# Depth counts the cells a path passes through, its start register included.
proc depth_of {end} {
    set cells {}
    foreach point [get_property $end points] {
        set inst [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
        if {$inst ne "" && [lindex $cells end] ne $inst} { lappend cells $inst }
    }
    expr {[llength $cells] - 1}
}

proc list_paths {summary title ends} {
    puts $summary ""
    puts $summary $title
    puts $summary [format "%9s %5s  %-60s  %s" slack depth startpoint endpoint]
    foreach end $ends {
        puts $summary [format "%9.1f %5d  %-60s  %s" [get_property $end slack] [depth_of $end] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
report_checks -corner slow -path_delay max -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > ${out}_setup_slow.rpt

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set summary [open ${out}_summary_slow.txt w]
set worst [lindex [find_timing_paths -corner slow -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts $summary [format "wns_ps %.1f" [get_property $worst slack]]
puts $summary [format "tns_ps %.1f" [total_negative_slack -corner slow -max]]
foreach clock {clk hclk} {
    set ends [find_timing_paths -corner slow -path_delay max -group_path_count 1 -path_group $clock]
    if {[llength $ends]} { puts $summary [format "wns_%s_ps %.1f" $clock [get_property [lindex $ends 0] slack]] }
}

list_paths $summary "worst endpoints" \
    [find_timing_paths -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
list_paths $summary "worst endpoints between registers" \
    [find_timing_paths -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
         -from [all_registers -clock_pins] -to [all_registers -data_pins]]

# Failing endpoints by unit, with the worst path of each
set units {}
set count {}
foreach end [find_timing_paths -corner slow -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set unit [lindex [split [get_full_name [get_property $end endpoint]] "./"] 0]
    dict incr count $unit
    if {![dict exists $units $unit] || [get_property $end slack] < [get_property [dict get $units $unit] slack]} {
        dict set units $unit $end
    }
}
puts $summary ""
puts $summary "failing endpoints by unit"
puts $summary [format "%-16s %9s %9s %5s  %-60s  %s" unit endpoints worst depth startpoint endpoint]
foreach unit [lsort [dict keys $units]] {
    set end [dict get $units $unit]
    puts $summary [format "%-16s %9d %9.1f %5d  %-60s  %s" $unit [dict get $count $unit] \
        [get_property $end slack] [depth_of $end] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_electrical_slow.rpt
