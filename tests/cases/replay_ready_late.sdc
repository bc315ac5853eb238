# ----------------------------------------------------------------
# replay_ready_late.sdc
# Bad constraints: rpl_ready arrives 65 ps later
# ----------------------------------------------------------------

source constraints/amarante_rct.func.sdc

# The replay neighbour takes 65 ps more of the period, which leaves
# the worst path, +74.2 ps on release 4.0's layout (run 59), below the
# setup margin and above zero.
set_input_delay {*}$core -max [expr {$rpl_budget + 65.0}] [get_ports rpl_ready]
