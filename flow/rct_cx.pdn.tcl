# ----------------------------------------------------------------
# rct_cx.pdn.tcl
# Switched-rail grid of the partition, pins on M7
# ----------------------------------------------------------------

# ================================================================
# Supply nets
# ================================================================

add_global_connection -net VDD_CX -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_CX -ground VSS

# ================================================================
# Standard-cell grid
# ================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the top's pitch: the rows of the 10 um bank channels end
# 2 um short of the macros, and at 5.4 um a channel's top rows reached
# a single strap of each net along their rails.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via array between M6 and M7 breaks the cut spacing
# of the kit's deck (V6), so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ================================================================
# SRAM macros: M4 pins joined to the M5 straps
# ================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
