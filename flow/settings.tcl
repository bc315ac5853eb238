# ----------------------------------------------------------------
# settings.tcl
# Level, paths and libraries of every stage
# ----------------------------------------------------------------

set level    $::env(LEVEL)
set build    build/$level
set platform $::env(PLATFORM_DIR)
file mkdir $build

# Level settings
source flow/$level.tcl

# ================================================================
# Libraries
# ================================================================

# One corner a session, slow unless CORNER names another; cells
# first so that times are in ps. The SRAM views are typical only.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_libs [dict get {slow SLOW_LIBS typical TYP_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($corner_libs) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# ================================================================
# Routing
# ================================================================

# Signals stay on M2-M7, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers  M4-M7

# Stage log lines
proc stage_note {text} {
    puts "STAGE $::level: $text"
}

# Worst and total setup slack at the slow corner, one file a stage,
# gathered into the level's summary
proc record_slack {stage} {
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set line [format "%-14s %-12s wns %8.1f ps  tns %10.1f ps" $::level $stage $wns $tns]
    puts $line
    set file [open $::build/$stage.slack w]
    puts $file $line
    close $file
    set summary [open $::build/slack_summary.txt w]
    foreach stage_file [lsort [glob $::build/*.slack]] {
        set file [open $stage_file]
        puts -nonewline $summary [read $file]
        close $file
    }
    close $summary
}

# ================================================================
# Cells
# ================================================================

# The kit's smallest cells crowd the pins, DFFHQx4 and DFFLQx4 have
# no scan twin, and latches and clock gates come only by instance.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}]
