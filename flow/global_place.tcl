# ----------------------------------------------------------------
# global_place.tcl
# Global placement and scan stitching by location
# ----------------------------------------------------------------

source flow/settings.tcl
read_db $build/3_scan.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ================================================================
# Placement
# ================================================================

# Regions that hold groups of cells, where the level has any
if {[file exists flow/$level.regions.tcl]} {
    source flow/$level.regions.tcl
}

global_placement -timing_driven -density $place_density

# Global placement leaves a few cells over blockages such as the PLL
# keep-out, so the cells are legalized before the chains are stitched.
detailed_placement

# ================================================================
# Scan chains
# ================================================================

source flow/scan_stitch.tcl

# ================================================================
# Spare cells
# ================================================================

# Fixed after the chains are stitched, so that no spare joins one; the
# placed cells then make room for them.
source flow/spares.tcl
detailed_placement

# ================================================================
# Revision tie cells
# ================================================================

# The revision byte stays on its own eight tie cells, where a
# metal-only fix can reach them, so repair may neither merge, split
# nor move them.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string match u_regs.u_revision.* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            [$output getNet] setDoNotTouch 1
        }
        lappend revision_ties [$inst getName]
    }
}
if {[llength $revision_ties]} {
    stage_note "[llength $revision_ties] revision tie cells kept"
}

# ================================================================
# Timing and checkpoint
# ================================================================

estimate_parasitics -placement
record_slack 4_global
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end > $build/4_global_paths.txt
write_db  $build/4_global.odb
write_def $build/4_global.def
write_verilog $build/4_global.v
