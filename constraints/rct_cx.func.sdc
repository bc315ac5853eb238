# ----------------------------------------------------------------
# rct_cx.func.sdc
# Functional-mode constraints of the bank partition
# ----------------------------------------------------------------

# ================================================================
# Mode
# ================================================================

# Functional mode: the scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]

# ================================================================
# Clock clk
# ================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set sdc_mode func
source constraints/rct_cx.ports.sdc
