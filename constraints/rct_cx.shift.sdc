# ----------------------------------------------------------------
# rct_cx.shift.sdc
# Scan-shift constraints of the bank partition
# ----------------------------------------------------------------

# ================================================================
# Mode
# ================================================================

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ================================================================
# Clock clk
# ================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]

set sdc_mode shift
source constraints/rct_cx.ports.sdc
