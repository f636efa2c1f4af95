# ==============================================================================
# scan_swap.tcl : every flop for its scan twin
# ==============================================================================
# The router has no scan commands, so the swap is done on the database. An SDFH
# has the pins of a DFFHQN plus SE and SI. SI takes the D net until the chains
# are stitched, so the flop stores D whatever SE holds.
global block
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap.tcl: the scan_en port drives no net" }

# Twin by drive strength and Vt
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} continue
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
        lappend others "[$inst getName] ([$master getName])"
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan_swap.tcl: $twin_name is not loaded" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {[dict get $nets D] eq "NULL"} { error "scan_swap.tcl: $name has no D net" }
    [$scan findITerm SI] connect [dict get $nets D]
    incr swapped
}

# Every clock gate passes the clock while scan_en is high
set regated 0
set freed {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr regated
        if {$old_net ne "NULL"} { lappend freed $old_net }
    }
}

# The floorplan tied each gate's test enable low. Tie cells left without a load
# are removed, with their nets.
set untied 0
foreach net [lsort -unique $freed] {
    set terms [$net getITerms]
    if {[llength $terms] != 1 || [llength [$net getBTerms]]} continue
    set driver [[lindex $terms 0] getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr untied
}

puts "scan_swap: $swapped flops swapped for scan flops"
puts "scan_swap: $regated clock gates had their test enable moved to scan_en"
puts "scan_swap: $untied tie cells left without a load removed"
foreach other $others { puts "scan_swap: kept without scan: $other" }
