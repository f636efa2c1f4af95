# ==============================================================================
# post_cts.tcl : memories on the tree, clock rule, port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Memories ahead of their slice registers
# ------------------------------------------------------------------------------
# The tree builder clocks the memories about as late as the flip-flops, or
# later. Each memory clock pin is moved up the tree, one buffer at a time,
# until it is clocked at least MEMORY_CLOCK_LEAD_PS ahead of the flip-flops'
# mean late arrival. The read path gains that time, and the memory's input
# hold needs no buffers. Buffers left without loads are removed.
set block [ord::get_db_block]
set lead $::env(MEMORY_CLOCK_LEAD_PS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [string match "ICG*" [get_property $inst ref_name]]} continue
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

foreach memory $memories {
    set name [$memory getName]
    set pin [$memory findITerm clk]
    set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}]
    set steps 0
    while {$offset > -$lead && $steps < 4} {
        set net [$pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} break
        set upper [[[$driver getInst] findITerm A] getNet]
        $pin disconnect
        $pin connect $upper
        remove_unloaded $net
        estimate_parasitics -placement
        set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] - $mean}]
        incr steps
    }
    puts [format "post_cts.tcl: %-18s %d stages up, %+6.1f ps from the flip-flops' mean" $name $steps $offset]
    if {$offset > -$lead} { puts "post_cts.tcl: $name is not $lead ps ahead of the flip-flops" }
}

# ------------------------------------------------------------------------------
# Clock routing rule
# ------------------------------------------------------------------------------
# Twice the width and spacing on the tree's layers, on every clock net.
create_ndr -name clock_2w2s -width {M4:M7 *2} -spacing {M4:M7 *2}
assign_ndr -ndr clock_2w2s -all_clocks

# ------------------------------------------------------------------------------
# Port budgets from the tree
# ------------------------------------------------------------------------------
# The budgets count from the mean arrival at the registers, which is known
# only now, so the constraints are read again before the timing repair.
set ::clock_tree_built 1
source $::env(PDEC_SDC)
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
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
