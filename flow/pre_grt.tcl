# ==============================================================================
# pre_grt.tcl : hold repair settings on the global routes
# ==============================================================================
# The flow repairs setup and hold on the global routes in one call of its
# helper, with the delay cells barred like every small cell of the platform.
# The helper is wrapped so that setup is repaired first, and hold then with the
# delay cells freed and HOLD_REPAIR_ARGS, as after the tree and in the ECO.
# The slew repair before it keeps to buffers, since a delay cell used as one
# slows every path through it.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
    if {"-hold" ni $args} {
        flow_repair_timing_helper -setup {*}$args
    }
    if {"-setup" ni $args} {
        set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
        if {![llength $hold_cells]} { error "pre_grt.tcl: no cells match HOLD_CELLS" }
        unset_dont_use $hold_cells
        flow_repair_timing_helper -hold {*}$args {*}$::env(HOLD_REPAIR_ARGS)
        set_dont_use $hold_cells
    }
}
