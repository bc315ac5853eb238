# ----------------------------------------------------------------
# amarante_rct.shift.sdc
# Scan-shift constraints of the top level
# ----------------------------------------------------------------

# ================================================================
# Mode
# ================================================================

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets come straight from their ports, clamps open
set_case_analysis 1 [get_ports test_mode]

# ================================================================
# Clock clk
# ================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]

# ================================================================
# Clock ring_clk
# ================================================================

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

set sdc_mode shift
source constraints/amarante_rct.ports.sdc
