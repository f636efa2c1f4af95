# ==============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ==============================================================================
# Fifteen chains on clk and one on hclk. Each chain takes a vertical band of the
# core, climbs its west half and comes down its east half in rows of cells, so
# that both ends lie near the scan pins on the south edge.
global block
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set clk_chains 15
set row_band [expr {5 * $dbu}]
set chain_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
# The timer and the database spell bus indexes apart (a\[3\] against a[3]),
# so the timer's name of each flop is kept beside it.
proc scan_flops_of {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [get_full_name $cell]
        set inst [[ord::get_db_block] findInst $name]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend flops $inst
        dict set ::scan_name $inst $name
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Order within a band
# ------------------------------------------------------------------------------
# Rows of row_band height, alternately west to east and back.
proc snake {flops upward} {
    upvar row_band row_band
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $row_band}]
        if {!$upward} { set row [expr {-$row}] }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }
}

proc band_order {flops} {
    upvar row_band row_band
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    concat [snake $west 1] [snake $east 0]
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer, whose D comes from
# the other clock or from a port. Such a flop is moved one place up the chain.
# A port launches on the clock of its input delay, and the asynchronous reset
# has none.
# A start with no clock (an unconstrained port, or a flop's asynchronous set)
# launches on none, so the flop it feeds cannot end a chain.
proc launch_clocks {start} {
    if {[catch {get_property $start is_port} is_port] || $is_port} {
        set ends [find_timing_paths -from $start -path_delay max -group_path_count 1]
        if {![llength $ends]} { return {} }
        set clocks [get_property [lindex $ends 0] startpoint_clock]
    } else {
        set clocks [get_property $start clocks]
    }
    lmap clock $clocks { get_name $clock }
}

proc same_domain_input {inst clock} {
    set pattern [string map {[ \\[ ] \\]} [dict get $::scan_name $inst]]
    foreach start [get_fanin -to [get_pins $pattern/D] -startpoints_only] {
        if {$clock ni [launch_clocks $start]} { return 0 }
    }
    return 1
}

proc safe_end {chain clock} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {[same_domain_input [lindex $chain $index] $clock]} {
            set end [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $end]]
        }
    }
    error "scan_stitch.tcl: no flop of $clock can end a chain"
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. The tie is cut off and removed once it
# drives nothing else.
proc free_output {name} {
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set loads 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
            }
            if {$loads == 0} { odb::dbInst_destroy $driver }
        }
    }
    return $net
}

proc stitch {chain index} {
    upvar db db chain_buffer chain_buffer
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }
    set last [lindex $chain end]
    set buffer [odb::dbInst_create [ord::get_db_block] [$db findMaster $chain_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [free_output "scan_out\[$index\]"]
    lassign [centre $last] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
set ::scan_name {}
set clk_flops [scan_flops_of clk]
set hclk_flops [scan_flops_of hclk]

set by_x [lsort -integer -index 0 [lmap inst $clk_flops { list [lindex [centre $inst] 0] $inst }]]
set count [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last [expr {($chain + 1) * $count / $clk_chains - 1}]
    set band [lmap item [lrange $by_x $first $last] { lindex $item 1 }]
    stitch [safe_end [band_order $band] clk] $chain
    puts "scan_stitch: chain $chain on clk, [llength $band] flops"
}
stitch [safe_end [band_order $hclk_flops] hclk] $clk_chains
puts "scan_stitch: chain $clk_chains on hclk, [llength $hclk_flops] flops"

# The chain buffers join the supply nets
global_connect
