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
# first so that times are in ps. The SRAM views are typical only,
# and the partition's view is taken for the corner at hand.
set corner_libs {slow SLOW_LIBS typical TYP_LIBS fast FAST_LIBS}
proc corner_libraries {corner} {
    set libs $::env([dict get $::corner_libs $corner])
    foreach lib $::env(MACRO_LIBS) {
        lappend libs [string map [list .slow.lib .$corner.lib] $lib]
    }
    return $libs
}

# Stages that repair hold load the slow and fast corners together
# (CORNERS), each with its own libraries.
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    set corner  [lindex $corners 0]
    define_corners {*}$corners
    foreach each $corners {
        foreach lib [corner_libraries $each] {
            read_liberty -corner $each $lib
        }
    }
} else {
    set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    set corners [list $corner]
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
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
