# ==============================================================================
# pdec_shift.sdc : scan shift mode, both clocks at 100 MHz
# ==============================================================================
# Units are ps and fF, those of the ASAP7 libraries.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 10000.0 [get_ports clk]
create_clock -name hclk -period 10000.0 [get_ports hclk]

set_clock_uncertainty -setup 300.0 [get_clocks {clk hclk}]
set_clock_uncertainty -hold    8.0 [get_clocks {clk hclk}]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Every scan flop shifts from its SI pin, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the core reset synchronizer, so rst_n reaches the core directly.
set_case_analysis 1 [get_ports scan_mode]

source constraints/pdec_common.sdc
