# ==============================================================================
# feco.tcl : functional ECO on the final database of release 1.1
# ==============================================================================
# Reads the edits that scripts/eco_cones.py wrote (FECO_EDITS), makes them on
# the routed and filled database, and writes 6_1_fill.odb of its own variant,
# from which the flow's final report and GDS steps run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set out_dir $::env(FECO_RESULTS_DIR)
set report_dir $::env(FECO_REPORTS_DIR)
file mkdir $out_dir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------
# Every cell of the start is held where it stands while the new cells are
# legalised into the gaps that the fillers leave.
remove_fillers
set start_cells {}
set locked {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
set touched {}
set released {}
set leaf_gates {}
set scan_flops {}
set gated {}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# The database keeps a register's brackets escaped, as its netlist was read
# (u_ctl.read_core\[3\]$_DFFE_PP_), so new registers get the same form.
proc escaped {name} {
    if {[string first "\\\[" $name] >= 0} { return $name }
    string map {[ \\[ ] \\]} $name
}

proc pin_of {cell pin} {
    set inst [$::block findInst [escaped $cell]]
    if {$inst eq "NULL"} { error "feco.tcl: no cell $cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "feco.tcl: no pin $pin on $cell" }
    return $iterm
}

set edits [open $::env(FECO_EDITS)]
while {[gets $edits line] >= 0} {
    lassign [split $line \t] kind first second third
    switch $kind {
        cell {
            set master [$db findMaster $second]
            if {$master eq "NULL"} { error "feco.tcl: master $second is not loaded" }
            lappend new_cells [odb::dbInst_create $block $master [escaped $first]]
        }
        net {
            odb::dbNet_create $block $first
        }
        connect {
            set iterm [pin_of $first $second]
            set net [$block findNet $third]
            if {$net eq "NULL"} { error "feco.tcl: no net $third" }
            touch [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
            touch $net
        }
        release {
            set iterm [pin_of $first $second]
            lappend released [$iterm getNet]
            touch [$iterm getNet]
            $iterm disconnect
        }
        clock   { dict lappend gated $second $first }
        leaf    { lappend leaf_gates $first }
        scan    { lappend scan_flops $first }
        default { error "feco.tcl: edit not understood: $line" }
    }
}
close $edits

# Scan flops and clock gates take the test enable, and SI the D net until
# the flop is stitched
foreach name $scan_flops {
    [pin_of $name SE] connect $scan_enable
    [pin_of $name SI] connect [[pin_of $name D] getNet]
}
foreach name $leaf_gates {
    [pin_of $name SE] connect $scan_enable
}
touch $scan_enable

# Flops on their new clock gates, so that each gate is placed among them
dict for {name flops} $gated {
    set gated_net [odb::dbNet_create $block ${name}_gclk]
    $gated_net setSigType CLOCK
    [pin_of $name GCLK] connect $gated_net
    foreach flop $flops {
        [pin_of $flop CLK] connect $gated_net
    }
    touch $gated_net
}
puts "feco.tcl: [llength $new_cells] new cells, [llength $released] register inputs released"

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------
# A gate whose outputs reach no pin and no port is removed, and its inputs are
# looked at again. Registers, clock gates, memories and tie cells stay.
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set removed {}
set queue [lsort -unique [lmap net $released { $net getName }]]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [loads_of $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|fakeram)} $master]} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} { set live 1 }
        }
        if {$live} continue
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            touch $other
            if {[$iterm isInputSignal]} { lappend queue [$other getName] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set listing [open $report_dir/removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing
puts "feco.tcl: [llength $removed] gates without a load removed"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells it connects to, in
# rounds, so that cells among new cells follow their neighbours; detailed
# placement then moves only the new cells, the others being locked.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_new {inst} {
    expr {![dict exists $::start_cells [$inst getName]]}
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $net eq $::scan_enable} continue
        lappend nets $net
    }
    return $nets
}

# A new register starts at the mean of the start cells that its cones reach
# through new gates, in front and behind, as its placed neighbours.
proc boundary_mean {register} {
    set seen [dict create [$register getName] 1]
    set front [list $register]
    set xs {}
    set ys {}
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
        set next {}
        foreach inst $front {
            foreach net [signal_nets $inst] {
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {[dict exists $seen [$other getName]]} continue
                    dict set seen [$other getName] 1
                    if {![is_new $other]} {
                        lassign [centre $other] x y
                        lappend xs $x
                        lappend ys $y
                    } elseif {![regexp {^(SDF|ICG)} [[$other getMaster] getName]]} {
                        lappend next $other
                    }
                }
            }
        }
        set front $next
    }
    if {![llength $xs]} { error "feco.tcl: [$register getName] reaches no start cell" }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set placed {}
foreach inst $new_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    $inst setLocation {*}[boundary_mean $inst]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
}

# Clock gates among their flops, then gates at the mean of their placed
# neighbours, in rounds
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set gate [string match ICG* [[$inst getMaster] getName]]
        set xs {}
        set ys {}
        foreach net [signal_nets $inst] {
            if {$gate && [$net getSigType] ne "CLOCK"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[is_new $neighbour] && ![dict exists $placed [$neighbour getName]]} continue
                lassign [centre $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[dict size $placed] == [llength $new_cells]} break
}
if {[dict size $placed] != [llength $new_cells]} {
    error "feco.tcl: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

# The new cells then settle where the pull of their nets balances, every
# net pulling a cell toward the mean of its other pins with a weight that
# falls with its size. Nets of over 40 pins (resets, enables of whole
# registers) are left out, so that they do not gather the logic at their
# drivers.
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set x_sum 0.0
        set y_sum 0.0
        set weight_sum 0.0
        foreach net [signal_nets $inst] {
            if {[$net getSigType] eq "CLOCK"} continue
            set pins [$net getITerms]
            if {[llength $pins] < 2 || [llength $pins] > 40} continue
            set xs {}
            set ys {}
            foreach other $pins {
                if {[$other getInst] eq $inst} continue
                lassign [centre [$other getInst]] x y
                lappend xs $x
                lappend ys $y
            }
            set weight [expr {1.0 / [llength $pins]}]
            set x_sum [expr {$x_sum + $weight * [tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y_sum [expr {$y_sum + $weight * [tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set weight_sum [expr {$weight_sum + $weight}]
        }
        if {$weight_sum == 0} continue
        $inst setLocation [expr {round($x_sum / $weight_sum)}] [expr {round($y_sum / $weight_sum)}]
    }
}

# A clock gate's enable net would pull it toward the enable's driver, away
# from its flops, and leave a long gated net: each new gate stands at the
# mean of its flops.
foreach name $leaf_gates {
    set gate [$block findInst [escaped $name]]
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Each new clock gate takes the master that the start database gives most
# often to a gate of as many registers
foreach name $leaf_gates {
    set gate [$block findInst [escaped $name]]
    set fanout [llength [[[$gate findITerm GCLK] getNet] getITerms]]
    set masters [dict create]
    foreach inst [$block getInsts] {
        if {[is_new $inst] || ![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != $fanout} continue
        dict incr masters [[$inst getMaster] getName]
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $masters] 0]
    $gate swapMaster [$db findMaster $best]
    puts "feco.tcl: $name drives [expr {$fanout - 1}] flops as $best"
}

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# The tree feeds the clock gates of the start database from nets that it
# balanced for gated registers. Every new gate takes the one of those nets
# on clk that lies nearest to the new gates' mean, so that the new
# flip-flops see the latency of the other gated registers, and the counter's
# groups see no skew between them.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set gate_nets [dict create]
foreach inst [$block getInsts] {
    if {[is_new $inst] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $gate_nets [$net getName]]} continue
    if {[clock_root $net] ne "clk"} continue
    dict set gate_nets [$net getName] $net
}
puts "feco.tcl: [dict size $gate_nets] nets of the clk tree feed clock gates"

if {[llength $leaf_gates]} {
    set xs {}
    set ys {}
    foreach name $leaf_gates {
        lassign [centre [$block findInst $name]] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    dict for {name net} $gate_nets {
        foreach iterm [$net getITerms] {
            if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [centre [$iterm getInst]] gx gy
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
    }
    lassign $best distance net
    foreach name $leaf_gates {
        [[$block findInst $name] findITerm CLK] connect $net
    }
    touch $net
    puts "feco.tcl: [llength $leaf_gates] new clock gates on [$net getName], its nearest gate\
          [format %.1f [expr {double($distance) / $dbu}]] um from their mean"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The clk chains are traced from their scan inputs. Each chain holds a
# vertical band of the core (section 7.2 of the plan), so an even share of
# the new flops would send most of them across the die. A new flop goes to
# the link where it adds the least wire, among the chains that are at most
# scan_spread flops longer than the shortest, so that no chain end moves
# and the longest chain grows by a few flops at most.
set scan_spread 8
set clk_chains 15

proc scan_output {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# The next flop is found through the buffers, inverters and delay cells that
# the repairs put on the links.
proc next_on_chain {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return ""
}

proc trace_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set next [next_on_chain $net]
        if {$next eq ""} break
        lappend chain $next
        set net [scan_output $next]
        if {[llength $chain] > 100000} { error "feco.tcl: chain $index does not end" }
    }
    return $chain
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set chains {}
for {set index 0} {$index < $clk_chains} {incr index} {
    lappend chains [trace_chain $index]
}
puts "feco.tcl: clk chain lengths before [lmap chain $chains { llength $chain }]"
if {[tcl::mathfunc::min {*}[lmap chain $chains { llength $chain }]] < 2} { error "feco.tcl: a clk chain was not traced" }

set added_wire 0
foreach name [lsort $scan_flops] {
    set flop [$block findInst [escaped $name]]
    set shortest [tcl::mathfunc::min {*}[lmap chain $chains { llength $chain }]]
    set best ""
    for {set index 0} {$index < $clk_chains} {incr index} {
        set chain [lindex $chains $index]
        if {[llength $chain] > $shortest + $scan_spread} continue
        for {set link 0} {$link < [llength $chain] - 1} {incr link} {
            set before [lindex $chain $link]
            set after [lindex $chain [expr {$link + 1}]]
            set added [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
            if {$best eq "" || $added < [lindex $best 0]} { set best [list $added $index $link] }
        }
    }
    lassign $best added index link
    set added_wire [expr {$added_wire + $added}]
    set chain [lindex $chains $index]
    set before [lindex $chain $link]
    set after [lindex $chain [expr {$link + 1}]]
    set link_in [$after findITerm SI]
    set link_net [$link_in getNet]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $link_net
    $link_in disconnect
    $link_in connect [scan_output $flop]
    touch $link_net
    touch [scan_output $flop]
    lset chains $index [linsert $chain [expr {$link + 1}] $flop]
}
puts "feco.tcl: clk chain lengths after [lmap chain $chains { llength $chain }]"
puts "feco.tcl: the new links add [format %.1f [expr {double($added_wire) / $dbu}]] um of scan wire"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
proc take_up_wires {} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

proc route_changed {round} {
    puts "feco.tcl: round $round, [dict size $::touched] nets to route again"
    take_up_wires
    filler_placement $::env(FILL_CELLS)
    global_connect
    global_route -end_incremental -congestion_report_file $::report_dir/congestion_feco_$round.rpt
    if {![dict size $::touched]} return
    detailed_route -output_drc $::report_dir/feco_route_drc_$round.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
}

global_connect
route_changed 1

# ------------------------------------------------------------------------------
# Extraction and repair
# ------------------------------------------------------------------------------
# Every cell of the start database is held, so that the repairs buffer the
# change's own nets and size only its cells.
proc extract_routed {spef} {
    if {![info exists ::feco_process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::feco_process_corner 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

extract_routed $out_dir/feco_round_1.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_pins -of_objects [get_cells feco_*]] -format full_clock_expanded -fields {fanout cap slew}

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
if {[info exists ::env(ECO_SETTINGS_TCL)] && $::env(ECO_SETTINGS_TCL) ne ""} {
    source $::env(ECO_SETTINGS_TCL)
}

# One round: slew and load with the test controls released, then setup and
# hold, then the changed nets routed again and the result extracted
proc repair_round {round spef} {
    set before [dict create]
    foreach inst [$::block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set test_controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_controls
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    set_case_analysis 0 $test_controls
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
        {*}[expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : ""}] -verbose
    set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
    set_dont_use $hold_cells

    set ::touched {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
        }
    }
    detailed_placement
    check_placement -verbose
    route_changed $round
    extract_routed $::out_dir/feco_round_$round.spef
    report_worst_slack -max
    report_worst_slack -min
    return [dict size $::touched]
}

# Rounds go on while an end misses the setup margin or hold, and a round
# still changes something
for {set round 2} {$round <= 7} {incr round} {
    set changed [repair_round $round $out_dir/feco_round_[expr {$round - 1}].spef]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "feco.tcl: after round $round, $changed nets routed again, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    report_checks -path_delay max -group_path_count 3 -format end
    if {($setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0) || !$changed} break
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells feco_*]] -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -through [get_pins -of_objects [get_cells feco_*]] -format full_clock_expanded -fields {fanout cap slew}

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# ------------------------------------------------------------------------------
# Names and results
# ------------------------------------------------------------------------------
# Cells that the repairs added are named as the ECO's own, so that the new
# cells of the layout are the registers of the patch and the feco_ cells.
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [string match feco_* $name]} continue
    if {[regexp {^(SDF|DFF|FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} continue
    $inst rename feco_$name
    incr added
}
puts "feco.tcl: $added repair cells named feco_*"

write_db $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
file copy -force $out_dir/6_1_fill.sdc $out_dir/6_final.sdc
