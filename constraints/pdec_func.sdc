# ==============================================================================
# pdec_func.sdc : mission mode, 900 MHz core and 450 MHz fabric
# ==============================================================================
# Units are ps and fF, those of the ASAP7 libraries.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 1111.0 [get_ports clk]
create_clock -name hclk -period 2222.0 [get_ports hclk]

set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -setup 66.7 [get_clocks hclk]
set_clock_uncertainty -hold   8.0 [get_clocks {clk hclk}]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Scan shift is off in mission mode, so the scan flops capture their D pins.
set_case_analysis 0 [get_ports scan_en]
# The core reset runs through its synchronizer in mission mode.
set_case_analysis 0 [get_ports scan_mode]

source constraints/pdec_common.sdc
