# ----------------------------------------------------------------
# amarante_rct.func.sdc
# Functional-mode constraints of the top level
# ----------------------------------------------------------------

# ================================================================
# Mode
# ================================================================

# Functional mode: scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers and clamps act as designed
set_case_analysis 0 [get_ports test_mode]

# ================================================================
# Clock clk
# ================================================================

# Period in ps, unless the session has set clk_period
if {![info exists clk_period]} {
    set clk_period 1000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ================================================================
# Clock ring_clk
# ================================================================

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

set sdc_mode func
source constraints/amarante_rct.ports.sdc
