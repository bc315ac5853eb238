# ----------------------------------------------------------------
# replay_ready_late.sdc
# Bad constraints: rpl_ready arrives 90 ps later
# ----------------------------------------------------------------

source constraints/amarante_rct.func.sdc

# The replay neighbour takes 90 ps more of the period, which leaves
# the worst path below the setup margin and above zero.
set_input_delay {*}$core -max [expr {$rpl_budget + 90.0}] [get_ports rpl_ready]
