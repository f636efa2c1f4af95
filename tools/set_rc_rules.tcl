# ==============================================================================
# set_rc_rules.tcl : wire values, estimates from the extraction rules
# ==============================================================================
# Sourced by every stage in place of flow/set_rc.tcl. With the platform's
# extraction rules read, laypnr's estimates on placements and global routes
# foretell the extracted parasitics. Without them, the global-route estimate
# priced the double-width clock trunks at single width, and put the clock
# arrivals 100 ps late and 146 ps apart against 486 ps and 67 ps extracted.
source [file join [file dirname [info script]] .. flow set_rc.tcl]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
