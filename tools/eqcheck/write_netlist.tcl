# ==============================================================================
# write_netlist.tcl : Verilog netlist of a placed design
# ==============================================================================
# Taps and end caps carry no logic and have no Liberty view, so they are left out.
read_db $::env(EQUIV_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_VERILOG)
