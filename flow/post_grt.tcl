# ==============================================================================
# post_grt.tcl : test-control slew on the global routes
# ==============================================================================
# The timing repair on the global routes holds scan_en and scan_mode at 0 and
# takes buffers out of their untimed nets, which then reached 615 ps of slew at
# the scan flops after routing. With the case analysis released, their nets are
# buffered again on the global routes' parasitics before detailed routing.
set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
repair_design -slew_margin $::env(TEST_SLEW_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_test_slew.rpt

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 $test_controls
