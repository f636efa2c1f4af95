# ==============================================================================
# router_port_slacks.tcl : port slacks of the final layout in the router's timer
# ==============================================================================
# The same table as scripts/port_slacks.tcl writes in OpenSTA, from the final
# database and parasitics of the ECO layout at the one corner that the session
# loads (CORNERS), under SLACK_SDC and then SLACK_EXTRA. 'make model-tolerance'
# uses it for the timer and table terms of the model check's tolerance
# (doc/integration.rst, section 8.3).
set ::port_slacks_procs_only 1
source $::env(PORT_SLACKS_TCL)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
source $::env(SLACK_SDC)
foreach extra $::env(SLACK_EXTRA) { source $extra }
port_slacks $::env(SLACK_OUT)
