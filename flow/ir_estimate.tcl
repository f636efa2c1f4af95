# ==============================================================================
# ir_estimate.tcl : static drop of the placed design
# ==============================================================================
# The memories take the power that the plan gives them, and the cells the
# timer's power at the default activity. The grid's pins, its M9 straps, feed
# it, as a parent grid above them would.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(REPORTS_DIR)/3_place_ir

set memory_mw {fakeram_256x64 2.0 fakeram7_64x256 5.0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $memory_mw $master] * 1e-3}] -corner slow
    }
}

report_power -corner slow > ${out}_power.rpt

foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -voltage_file ${out}_$net.csv
}
