# ----------------------------------------------------------------
# amarante_rct.upf
# Power domains, supplies and isolation of the top
# ----------------------------------------------------------------

upf_version 2.1

# ================================================================
# Supplies
# ================================================================

create_supply_port VDD    -direction in
create_supply_port VDD_CX -direction in
create_supply_port VSS    -direction in

create_supply_net VDD
create_supply_net VDD_CX
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_CX -ports VDD_CX
connect_supply_net VSS    -ports VSS

# ================================================================
# Domains
# ================================================================

# Always on: everything outside the partition, the clamps included
create_power_domain PD_TOP -include_scope
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS

# Switched by the board regulator
create_power_domain PD_CX -elements {u_cx}
set_domain_supply_net PD_CX -primary_power_net VDD_CX -primary_ground_net VSS

# ================================================================
# Isolation
# ================================================================

# Every output of the partition is held at 0 from the always-on side.
# The enable is the clamp enable register behind the cx_iso
# synchronizer, and the AND clamps that implement it are in the RTL.
set_isolation iso_cx \
    -domain               PD_CX \
    -applies_to           outputs \
    -clamp_value          0 \
    -isolation_power_net  VDD \
    -isolation_ground_net VSS

set_isolation_control iso_cx \
    -domain           PD_CX \
    -isolation_signal u_cx_ctrl/clamp_en \
    -isolation_sense  high \
    -location         parent

# ================================================================
# Power states
# ================================================================

# VDD stays on. VDD_CX is removed only after cx_iso_ack.
add_power_state PD_TOP -state {ON  -simstate NORMAL}
add_power_state PD_CX  -state {ON  -simstate NORMAL} \
                       -state {OFF -simstate CORRUPT}
