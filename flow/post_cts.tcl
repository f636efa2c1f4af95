# ==============================================================================
# post_cts.tcl : memories on the tree, clock rule, port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Memories ahead of their slice registers
# ------------------------------------------------------------------------------
# The tree builder clocks the memories about as late as the flip-flops. Each
# memory gets a buffer of its own at its clock pin, whose input is then moved up
# the tree, one level at a time, until the memory is clocked at least
# MEMORY_CLOCK_LEAD_PS ahead of the flip-flops' mean late arrival. The read
# path gains that time, and the memory's input hold needs no buffers. The
# buffer keeps the memory pin's 25 fF and its wire off the upper nets, which
# without it slowed the registers below them by up to 550 ps. Tree buffers
# left without loads are removed.
set block [ord::get_db_block]
set lead $::env(MEMORY_CLOCK_LEAD_PS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]]
    if {[[$inst getMaster] isBlock] || [string match "ICG*" [[$inst getMaster] getName]]} continue
    lappend times [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]

proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} return
        set buffer [$driver getInst]
        set above [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $above
    }
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories $inst }
}
if {[llength $memories] != 10} { error "post_cts.tcl: [llength $memories] memories found, 10 expected" }

set driver_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
if {$driver_master eq "NULL"} { error "post_cts.tcl: no cell $::env(MEMORY_CLOCK_BUFFER)" }
foreach memory $memories {
    set name [$memory getName]
    set wrapper [lindex [split $name "."] 0]
    set pin [$memory findITerm clk]
    set leaf [$pin getNet]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $driver_master clock_driver_$wrapper]
    set driven [odb::dbNet_create $block clock_driver_net_$wrapper]
    $driven setSigType CLOCK
    $pin disconnect
    $pin connect $driven
    [$buffer findITerm Y] connect $driven
    [$buffer findITerm A] connect $leaf
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    global_connect

    set input [$buffer findITerm A]
    estimate_parasitics -placement
    set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}]
    set steps 0
    while {$offset > -$lead && $steps < 6} {
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} break
        set upper [[[$driver getInst] findITerm A] getNet]
        $input disconnect
        $input connect $upper
        remove_unloaded $net
        estimate_parasitics -placement
        set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}]
        incr steps
    }
    puts [format "post_cts.tcl: %-18s %d levels up, %+6.1f ps from the flip-flops' mean" $name $steps $offset]
    if {$offset > -$lead} { puts "post_cts.tcl: $name is not $lead ps ahead of the flip-flops" }
}

# ------------------------------------------------------------------------------
# Clock routing rule
# ------------------------------------------------------------------------------
# Twice the width and spacing on the tree's layers, on the trunk and buffer
# levels. The leaf nets to the flip-flops, which are most of the clock wire and
# lie in the busy middle of the die, keep the default rule.
create_ndr -name clock_2w2s -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets 0
set leaf_nets 0
set pending [lmap port {clk hclk} { [$block findBTerm $port] getNet }]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        } else {
            set leaf 1
        }
    }
    if {$leaf} {
        incr leaf_nets
    } else {
        assign_ndr -ndr clock_2w2s -net [$net getName]
        incr trunk_nets
    }
}
puts "post_cts.tcl: clock rule on $trunk_nets trunk and buffer nets, $leaf_nets leaf nets on the default rule"

# ------------------------------------------------------------------------------
# Port budgets from the tree
# ------------------------------------------------------------------------------
# The budgets count from the mean arrival at the registers, which is known
# only now, so the constraints are read again before the timing repair.
set ::clock_tree_built 1
source $::env(PDEC_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Test-control slew and long wires
# ------------------------------------------------------------------------------
# Held at 0 by case analysis, the scan enable and scan mode nets carry no
# transition, and every earlier repair leaves their slew unchecked. They are
# buffered here with the case analysis released, with a margin for the routes.
# Wires longer than MAX_WIRE_UM are buffered too: a memory's read data ran
# 300 um unbuffered to a crossbar register, and took 841 ps once routed on the
# lower layers.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $::env(TEST_SLEW_MARGIN) -max_wire_length $::env(MAX_WIRE_UM) -verbose
set_case_analysis 0 $test_controls
estimate_parasitics -placement

repair_timing_helper -setup

# ------------------------------------------------------------------------------
# Hold repair with the delay cells
# ------------------------------------------------------------------------------
# The short scan links need hold at the fast corner. One delay cell serves
# where a string of buffers would otherwise be built, so the delay cells are
# freed for this repair alone and barred again after it.
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
if {[llength $hold_cells] == 0} { error "post_cts.tcl: no cells match HOLD_CELLS" }
unset_dont_use $hold_cells
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
