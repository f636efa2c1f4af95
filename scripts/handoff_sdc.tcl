# ==============================================================================
# handoff_sdc.tcl : hand-off constraints of one mode and corner, standing alone
# ==============================================================================
# Run by 'make handoff' in OpenSTA (sta) from the project's root. It loads the
# final netlist and parasitics at one corner, reads the flow's constraints of
# the mode (constraints/pdec_MODE.sdc, which sources pdec_common.sdc and the
# sign-off command's /opt/signoff/sdc.tcl), and writes them again as one file
# that sources nothing: the port budgets, which count from the mean clock
# arrival at the registers, carry that arrival as numbers of this layout.
# It also writes the port slacks under the flow's constraints, which
# 'make check-sdc' compares with those under the written file.
#
# Environment:
#   SDC_MODE     func or shift
#   SDC_CORNER   slow or fast, the one corner whose libraries are read
#   SDC_LIBS     Liberty files of that corner, cells and memories
#   SDC_NETLIST  final netlist, SDC_SPEF its parasitics (paths from the root)
#   SDC_LAYOUT   the final layout's DEF and the DEF's MD5, for the header
#   SDC_OUT      constraints to write
#   SDC_SLACKS   port slacks under the flow's constraints, to write

set mode   $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set corner_label [dict get {slow SS fast FF} $corner]
set source_sdc constraints/pdec_$mode.sdc
set common_sdc constraints/pdec_common.sdc

set ::port_slacks_procs_only 1
source [file join [file dirname [info script]] port_slacks.tcl]

foreach lib $::env(SDC_LIBS) { read_liberty $lib }
read_verilog $::env(SDC_NETLIST)
link_design pdec
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
source $source_sdc

# ------------------------------------------------------------------------------
# Clock arrival at the register of each budget
# ------------------------------------------------------------------------------
# The flow's constraints keep the words of at_mean_arrival, which name the
# register nearest the mean arrival, in a variable of their own for each clock
# (set clk_edge [at_mean_arrival clk]). A port delay with that -reference_pin
# counts from the register's clock arrival, in OpenSTA the late one for setup
# and the early one for hold, at inputs and outputs alike (checked by
# 'make check-sdc'). The arrivals are read once every constraint, the derates
# too, is in place.
proc reference {variable clock} {
    set words [set ::$variable]
    set at [lsearch -exact $words -reference_pin]
    if {[lindex $words 1] ne $clock || $at < 0} {
        error "handoff_sdc: \$$variable is '$words', not a register of $clock; the final layout is needed"
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "handoff_sdc: no clock arrival at [get_full_name $pin]"
        }
    }
    return [list [get_full_name $pin] [format %.3f $early] [format %.3f $late]]
}

proc read_lines {file} {
    set in [open $file]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    return $lines
}

# The lines of a constraint file without its title banner, and, for the
# common file, without the paragraph under it that says how it is read.
proc body {file {drop_paragraph 0}} {
    set lines [read_lines $file]
    if {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]} {
        set lines [lrange $lines 3 end]
    }
    if {$drop_paragraph} {
        while {[llength $lines] && [string trim [lindex $lines 0]] ne ""} { set lines [lrange $lines 1 end] }
    }
    while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} { set lines [lrange $lines 1 end] }
    return $lines
}

proc title {file} {
    set line [lindex [read_lines $file] 1]
    if {![regexp {^# \S+ : (.*)$} $line -> text]} { return "" }
    return $text
}

# ------------------------------------------------------------------------------
# The file
# ------------------------------------------------------------------------------
set references {}
set out_lines {}
foreach line [body $source_sdc] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
        if {$sourced ne $common_sdc} { error "handoff_sdc: $source_sdc sources $sourced, which this script does not inline" }
        lappend out_lines "# ------------------------------------------------------------------------------"
        lappend out_lines "# From $common_sdc: [title $common_sdc]"
        lappend out_lines "# ------------------------------------------------------------------------------"
        lappend out_lines ""
        set skip_close 0
        foreach common [body $common_sdc 1] {
            if {[regexp {^\s*source\s+/opt/signoff/sdc.tcl\s*$} $common]} {
                lappend out_lines "# The budgets count from the mean clock arrival at the registers, taken"
                lappend out_lines "# here as numbers of the final layout at $corner_label (see the file's head):"
                lappend out_lines "# the late arrival is added to an input's maximum delay and taken off an"
                lappend out_lines "# output's, and the early arrival likewise for the minimum delays."
                lappend out_lines "set_propagated_clock \[all_clocks\]"
            } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $common -> variable clock]} {
                lassign [reference $variable $clock] pin early late
                dict set references $variable [list $clock $pin $early $late]
                lappend out_lines "# $clock: arrival at $pin, $early ps early and $late ps late"
            } elseif {[regexp {^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)([-+0-9.eE]+)(\s.*)$} \
                           $common -> head direction variable gap side gap2 budget rest]} {
                if {![dict exists $references $variable]} { error "handoff_sdc: \$$variable is not a clock arrival" }
                lassign [dict get $references $variable] clock pin early late
                set latency [dict get {max late min early} $side]
                set arrival [set $latency]
                set sign [expr {$direction eq "input" ? "+" : "-"}]
                set value [format %.3f [expr "$budget $sign $arrival"]]
                lappend out_lines "${head}-clock $clock -$side $value[string trimright $rest] ;# $budget $sign $arrival"
            } elseif {[regexp {^\s*if \{!\[info exists ::pdec_views\] \|\| !\$::pdec_views\} \{\s*$} $common]} {
                lappend out_lines "# The block is timed here with the drivers; the timing models were written without them."
                set skip_close 1
            } elseif {$skip_close && [regexp {^\s*\}\s*$} $common]} {
                set skip_close 0
            } elseif {$skip_close} {
                lappend out_lines [string trimleft $common]
            } else {
                lappend out_lines $common
            }
        }
    } else {
        lappend out_lines $line
    }
}

set text [join $out_lines \n]
foreach word {at_mean_arrival mean_clock_arrival /opt/signoff pdec_views "{*}$" "source "} {
    if {[string first $word $text] >= 0} { error "handoff_sdc: '$word' is left in the written constraints" }
}

lassign $::env(SDC_LAYOUT) def digest
set mode_label [lindex [split [title $source_sdc] ,] 0]
set head {}
lappend head "# =============================================================================="
lappend head "# [file tail $::env(SDC_OUT)] : hand-off constraints of pdec, $mode_label at $corner_label"
lappend head "# =============================================================================="
lappend head "# Generator: make handoff, scripts/handoff_sdc.tcl (in OpenSTA), from"
lappend head "#            $source_sdc and $common_sdc"
lappend head "# Layout:    $def, the final layout,"
lappend head "#            MD5 $digest"
lappend head "# Committed as views/[file tail $::env(SDC_OUT)]; the sign-off run compares it with"
lappend head "# the build's copy (\[\[rebuilt\]\] of signoff/pdec.toml)."
lappend head "#"
lappend head "# For timing the block alone, with its final netlist and parasitics, at"
lappend head "# $corner_label. It sources no other file. The port budgets count from the mean"
lappend head "# clock arrival at the registers, which the flow's constraints take from the"
lappend head "# built tree; here that arrival stands as a number of this layout, the"
lappend head "# arrival at the register nearest the mean:"
dict for {variable reference} $references {
    lassign $reference clock pin early late
    lappend head "#   $clock: $pin, $early ps early, $late ps late"
}
lappend head "# The timing models need no port delays; at the top the chip's own"
lappend head "# constraints time them."

set out [open $::env(SDC_OUT) w]
puts $out [join $head \n]
puts $out ""
puts $out $text
close $out

port_slacks $::env(SDC_SLACKS)
