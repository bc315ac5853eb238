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

# ================================================================
# Clock arrival
# ================================================================

# Mean clock arrival at the registers of a level in release 2.0, by
# clock and corner (ps), from the heads of its hand-off constraints
proc release_arrival {level} {
    set found [dict create]
    foreach {corner tag} {slow ss fast ff} {
        set file [open release/2.0/$level.func.$tag.sdc]
        foreach line [split [read $file] \n] {
            if {[regexp {^#\s+(\S+)\s+mean arrival\s+([-0-9.]+) ps} $line -> clock value]} {
                dict set found $clock $corner $value
            }
        }
        close $file
    }
    return $found
}

# Release 2.0's routed top with its final parasitics (ps): mean clock
# arrival at the port registers, the first and last register at each
# port as the clock check finds them, and the earliest and latest
# register
set release_port_arrival {
    amarante_rct {clk {slow 269.6 fast 163.5} ring_clk {slow 167.4 fast 104.4}}
}
set release_insertion {
    amarante_rct {clk {slow {250.4 316.5} fast {151.9 191.5}} ring_clk {slow {166.4 170.2} fast {103.7 106.5}}}
}

# Move of an arrival from release 2.0's that the clock check notes
# (ps). The tree builder holds each gated group's mean within half of
# it.
set arrival_tolerance 10.0

# Release 2.0's top after its clock tree, with wires estimated from
# the placement (ps): mean arrival at all registers and at the port
# registers, and the earliest and latest register
set release_tree_arrival {
    amarante_rct {clk {slow 270.8 fast 167.7} ring_clk {slow 178.9 fast 111.0}}
}
set release_tree_port_arrival {
    amarante_rct {clk {slow 275.3 fast 167.0} ring_clk {slow 178.8 fast 110.9}}
}
set release_tree_insertion {
    amarante_rct {clk {slow {246.9 323.6} fast {152.0 196.7}} ring_clk {slow {178.2 180.6} fast {110.3 112.5}}}
}

# Largest skew of clk over its registers at SS on the final database
# with its parasitics (ps)
set clock_skew_limit 35.0

# Buffers that may pad a clock tree ahead of its root, the most of
# them on one clock, and the sets of them timed in place
set clock_pad_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R}
set clock_pad_limit   4
set clock_pad_trials  6
