# ==============================================================================
# macros.tcl : memory placement of pdec from the data flow
# ==============================================================================
# ORFS sources this file inside a procedure.
global block dbu memories core die site_width m3_grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} { expr {round($value * $::dbu)} }

# ------------------------------------------------------------------------------
# Placement rules
# ------------------------------------------------------------------------------
# Each memory is named by its wrapper. Pins face the logic that reads them. The
# fakeram pins lie on the west edge in R0, and MY turns them east.
set rules {
    u_rel    {west         south east}
    u_dec0   {west         north east}
    u_llr0   {west_inner   south east}
    u_llr1   {west_inner   north east}
    u_llr4   {east_wide    south west}
    u_chan0  {middle_east  north west}
    u_chan1  {middle_outer north east}
    u_dec1   {middle_third north east}
    u_llr2   {east         south west}
    u_llr3   {east         north west}
}

# ------------------------------------------------------------------------------
# Memories by query
# ------------------------------------------------------------------------------
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [lindex [split [$inst getName] "./"] 0]
    if {![dict exists $rules $wrapper]} {
        error "macros.tcl: no placement rule for [$inst getName]"
    }
    dict set memories $wrapper $inst
}
foreach wrapper [dict keys $rules] {
    if {![dict exists $memories $wrapper]} { error "macros.tcl: memory $wrapper not found" }
}

proc width_of {wrapper} { [[dict get $::memories $wrapper] getMaster] getWidth }
proc height_of {wrapper} { [[dict get $::memories $wrapper] getMaster] getHeight }

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# A memory sits on the site and row grid, and its M4 pins on the M4 tracks, so
# the origin is a whole number of rows from the core edge and of M4 pitches from
# the die edge. Steps go inwards from the wanted place.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_grid [[[ord::get_db_tech] findLayer M4] getPitchY]
set m3_grid [[[ord::get_db_tech] findLayer M3] getPitchX]

proc on_grid {value origin step other_origin other_step direction} {
    set index [expr {$direction > 0 ? int(ceil(double($value - $origin) / $step)) : int(floor(double($value - $origin) / $step))}]
    for {set tries 0} {$tries < 400} {incr tries} {
        set candidate [expr {$origin + $index * $step}]
        if {($candidate - $other_origin) % $other_step == 0} { return $candidate }
        incr index $direction
    }
    error "macros.tcl: no grid point near $value"
}

# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
# West to east: the control strip, u_rel and u_dec0, a channel for their pins,
# u_llr0 and u_llr1, the west engines, the channel memories east of the center
# line, a channel for u_chan1's pins, u_dec1, the east engines, u_llr4, a
# channel, u_llr2 and u_llr3.
# The channel memories stand back to back, a halo apart, since a fakeram is no
# whole number of sites wide and two cannot abut on the site grid. The middle
# keeps M1 to M4 free over the south half for the traffic between the halves.
set strip   [um $::env(CONTROL_STRIP_UM)]
set channel [um $::env(MEMORY_CHANNEL_UM)]
set gap     [um $::env(CENTER_GAP_UM)]
set halo    [um $::env(MACRO_HALO_UM)]
set center  [expr {([$core xMin] + [$core xMax]) / 2}]

proc column_x {x direction} {
    on_grid $x [$::core xMin] $::site_width [$::die xMin] $::m3_grid $direction
}

dict set column west         [column_x [expr {[$core xMin] + $strip}] 1]
dict set column west_inner   [column_x [expr {[dict get $column west] + [width_of u_dec0] + $channel}] 1]
dict set column middle_east  [column_x [expr {$center + $gap}] 1]
dict set column middle_outer [column_x [expr {[dict get $column middle_east] + [width_of u_chan0] + $halo}] 1]
dict set column middle_third [column_x [expr {[dict get $column middle_outer] + [width_of u_chan1] + $channel}] 1]
dict set column east         [column_x [expr {[$core xMax] - [width_of u_llr2]}] -1]
dict set column east_inner   [column_x [expr {[dict get $column east] - $channel - [width_of u_dec1]}] -1]
dict set column east_wide    [column_x [expr {[dict get $column east] - $channel - [width_of u_llr4]}] -1]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
dict for {wrapper rule} $rules {
    lassign $rule column_name edge pins
    set inst [dict get $memories $wrapper]
    set x [dict get $column $column_name]
    if {$edge eq "south"} {
        set y [on_grid [$core yMin] [$core yMin] $row_height [$die yMin] $m4_grid 1]
    } else {
        set y [on_grid [expr {[$core yMax] - [height_of $wrapper]}] [$core yMin] $row_height [$die yMin] $m4_grid -1]
    }
    set orient [expr {$pins eq "east" ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus LOCKED
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------
# A hard placement blockage a halo wide around each memory keeps the global
# placer clear of its pins, and the tap step cuts the rows there as well.
foreach inst [dict values $memories] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Memories keep at least a halo between them.
proc apart {a b halo} {
    set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    expr {$dx >= $halo || $dy >= $halo}
}

set placed [dict values $memories]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "macros.tcl: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other ne $inst && ![apart $box [$other getBBox] $halo]} {
            error "macros.tcl: [$inst getName] and [$other getName] are closer than the halo"
        }
    }
    puts [format "%-18s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
