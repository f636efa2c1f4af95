# ==============================================================================
# write_netlist.tcl : Verilog netlist of a layout database
# ==============================================================================
read_db $::env(GL_DB)
write_verilog $::env(GL_VERILOG)
