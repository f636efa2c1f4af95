# ==============================================================================
# set_rc_rules.tcl : wire values, estimates from the extraction rules
# ==============================================================================
# Sourced by every stage in place of flow/set_rc.tcl. With the platform's
# extraction rules read, laypnr's estimates on placements and global routes
# foretell the extracted parasitics. Without them, the global-route estimate
# priced the double-width clock trunks at single width, and put the mean clock
# arrival at 583 ps, against 465 ps with the rules and 486 ps extracted.
source [file join [file dirname [info script]] .. flow set_rc.tcl]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
