# ----------------------------------------------------------------
# handoff_netlist.tcl
# Final netlists and extracted parasitics of one level
# ----------------------------------------------------------------

# Environment: LEVEL, HANDOFF_ODB, HANDOFF_OUT, and the level's
# libraries from make
source flow/settings.tcl
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)

# ================================================================
# Netlists
# ================================================================

# Fill, decap and tap cells carry only supplies, so the logical
# netlist leaves them out and the one with supply pins keeps them.
# They have no timing view, so they are found among the masters.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[string match *FILLER* $name] || [string match *DECAP* $name] || [string match TAPCELL* $name]} {
            lappend physical_only $name
        }
    }
}
write_verilog -remove_cells $physical_only $out/$level.v
write_verilog -include_pwr_gnd $out/$level.pg.v

# ================================================================
# Parasitics
# ================================================================

# The kit has one set of extraction rules, so the SS and FF files
# come from one extraction and are equal.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$level.ss.spef
file copy -force $out/$level.ss.spef $out/$level.ff.spef
