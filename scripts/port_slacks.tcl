# ==============================================================================
# port_slacks.tcl : worst setup and hold slack at every signal port (OpenSTA)
# ==============================================================================
# Sourced with ::port_slacks_procs_only set, it only defines port_slacks.
# Run as a script (sta), it loads one design at one corner, reads one SDC from
# the project's root and writes the slacks. Environment:
#   SLACK_LIBS     Liberty files of the corner, cells and memories
#   SLACK_MODEL    the block's timing model, for the wrapper (optional)
#   SLACK_NETLIST  Verilog netlist, SLACK_TOP its top module
#   SLACK_SPEF     parasitics of the netlist (optional; none for the wrapper)
#   SLACK_SDC      constraints, read from the project's root
#   SLACK_EXTRA    further constraints read after them (optional)
#   SLACK_OUT      slack table to write
#   SLACK_ORIGINAL 1 for the flow's own constraints, whose port budgets count
#                  from the mean clock arrival of the built tree
#
# Each row: port, direction, then the worst setup slack of a rising and of a
# falling transition at the port, and the worst hold slack of each, in ps with
# "inf" where no constrained path runs through the port. An input's slack is
# that of the paths that start at it, an output's that of the paths that end at
# it. The clock ports are left out.

proc port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        set row [list $name [get_property $port direction]]
        # A port whose net reaches no pin, or that case analysis holds
        # constant, starts or ends no path; OpenSTA gives its vertex a slack
        # against a required time of 0 all the same.
        set net [get_nets -quiet $name]
        set open [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0
                        || [sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}}]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set slack [get_property $port $property]
            if {$open || ![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend row inf
            } else {
                lappend row [format %.3f $slack]
            }
        }
        lappend rows $row
    }
    set out [open $file w]
    puts $out "port,direction,setup_rise_ps,setup_fall_ps,hold_rise_ps,hold_fall_ps"
    foreach row [lsort -index 0 $rows] { puts $out [join $row ,] }
    close $out
}

if {[info exists ::port_slacks_procs_only]} return

foreach lib $::env(SLACK_LIBS) { read_liberty $lib }
if {[info exists ::env(SLACK_MODEL)] && $::env(SLACK_MODEL) ne ""} { read_liberty $::env(SLACK_MODEL) }
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} { read_spef $::env(SLACK_SPEF) }
if {[info exists ::env(SLACK_ORIGINAL)] && $::env(SLACK_ORIGINAL)} { set ::clock_tree_built 1 }
# What the constraints print stands between these lines; check-sdc reads it.
puts "port_slacks: reading $::env(SLACK_SDC)"
source $::env(SLACK_SDC)
puts "port_slacks: read $::env(SLACK_SDC)"
if {[info exists ::env(SLACK_EXTRA)]} {
    foreach extra $::env(SLACK_EXTRA) { source $extra }
}
port_slacks $::env(SLACK_OUT)
