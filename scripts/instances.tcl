# ==============================================================================
# instances.tcl : instance names and cells of a saved stage
# ==============================================================================
read_db $::env(INSTANCES_ODB)
set stage $::env(INSTANCES_STAGE)
set out [open $::env(INSTANCES_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "$stage\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $out
