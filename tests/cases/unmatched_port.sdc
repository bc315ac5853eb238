# ----------------------------------------------------------------
# unmatched_port.sdc
# Bad constraints: a budget on a port the partition lacks
# ----------------------------------------------------------------

source constraints/rct_cx.func.sdc
set_input_delay -clock clk 500 [get_ports bk4_ce]
