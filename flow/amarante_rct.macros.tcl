# ----------------------------------------------------------------
# amarante_rct.macros.tcl
# PLL keep-out, partition, bank tiles, timers and ACK queue
# ----------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} {
    expr {double($value) / $::dbu}
}
proc dbu {value} {
    expr {round($value * $::dbu)}
}
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]

# Instances by master, and bank tiles by hierarchy
set partition {}
set tiles     {}
set timers    {}
set queue     {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    switch -glob $master {
        rct_cx          { set partition $inst }
        fakeram_256x128 { regexp {bank[^0-9]*([0-9]+)} $name -> bank; dict set tiles $bank context $inst }
        fakeram_256x64  { regexp {bank[^0-9]*([0-9]+)} $name -> bank; dict set tiles $bank retry $inst }
        fakeregfile_128x64 {
            if {[string match *u_timers* $name]} {
                lappend timers $inst
            } else {
                lappend queue $inst
            }
        }
    }
}
set timers [lmap name [lsort [lmap inst $timers { $inst getName }]] { $block findInst $name }]
if {$partition eq "" || [dict size $tiles] != 2 || [llength $timers] != 2 || [llength $queue] != 1} {
    error "macros not as planned: partition '$partition', tiles [dict keys $tiles], [llength $timers] timers, [llength $queue] queues"
}

# ================================================================
# PLL keep-out
# ================================================================

# Rows are cut west of the keep-out and its halo, a hard placement
# blockage covers it, and M1-M7 are obstructed. M8 and M9 stay free
# for the straps.
set die_right [um [$die xMax]]
set die_top   [um [$die yMax]]
set pll_left  [expr {$die_right - $pll_width_share * $die_right - $pll_halo}]
set pll_top   [expr {$pll_height_share * $die_top + $pll_halo}]
odb::dbBlockage_create $block [dbu $pll_left] 0 [dbu $die_right] [dbu $pll_top]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $pll_left] 0 [dbu $die_right] [dbu $pll_top]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] >= $pll_top || [um [$box xMax]] <= $pll_left} {
        continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set sites  [expr {([dbu $pll_left] - [$box xMin]) / $width}]
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $width
    }
}

# ================================================================
# Partition, north-west corner
# ================================================================

set partition_height [um [[$partition getMaster] getHeight]]
set partition_width  [um [[$partition getMaster] getWidth]]
place_macro -macro_name [$partition getName] -orientation R0 \
    -location [list $core_left [expr {$core_top - $partition_height}]]

# ================================================================
# Bank tiles 0-1, north edge east of the partition
# ================================================================

# Each tile: context macro mirrored (pins east), the channel for the
# bank register, retry macro with its pins west. Macros snap to the
# M4 tracks, so they are set one track low to stay inside the core.
set flush [expr {$core_top - 0.048}]
set left [expr {$core_left + $partition_width + $partition_gap}]
foreach bank [lsort -integer [dict keys $tiles]] {
    set context [dict get $tiles $bank context]
    set retry   [dict get $tiles $bank retry]
    set context_width [um [[$context getMaster] getWidth]]
    place_macro -macro_name [$context getName] -orientation MY \
        -location [list $left [expr {$flush - [um [[$context getMaster] getHeight]]}]]
    place_macro -macro_name [$retry getName] -orientation R0 \
        -location [list [expr {$left + $context_width + $tile_channel}] \
                        [expr {$flush - [um [[$retry getMaster] getHeight]]}]]
    set left [expr {$left + $context_width + $tile_channel + [um [[$retry getMaster] getWidth]] + $tile_gap}]
}

# ================================================================
# Round the partition's south-east corner
# ================================================================

# Rows lose their sites inside a box, and the pieces on either side
# stay rows of their own
proc clear_rows {left bottom right top} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site   [$row getSite]
        set width  [$site getWidth]
        set name   [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set first  [expr {([$box xMax] - [$box xMin]) / $width}]
        set keep_left  [expr {max(0, ($left - [$box xMin]) / $width)}]
        set skip_right [expr {max(0, ($right - [$box xMin] + $width - 1) / $width)}]
        odb::dbRow_destroy $row
        if {$keep_left > 0} {
            odb::dbRow_create $::block ${name}_west $site {*}$origin $orient HORIZONTAL $keep_left $width
        }
        if {$skip_right < $first} {
            odb::dbRow_create $::block ${name}_east $site [expr {[lindex $origin 0] + $skip_right * $width}] \
                [lindex $origin 1] $orient HORIZONTAL [expr {$first - $skip_right}] $width
        }
    }
}

# The partition reaches 7.8 um further south than the bank tiles. Cells
# in that step, in the gap to tile 0 and under its context macro,
# reach the logic below the partition only round its south-east
# corner, whose gcells are half covered by it, and global routing
# overflows there. The step keeps no rows up to tile 0's channel.
set partition_box [$partition getBBox]
set context_box   [[dict get $tiles [lindex [lsort -integer [dict keys $tiles]] 0] context] getBBox]
clear_rows [$partition_box xMax] [$partition_box yMin] [$context_box xMax] [$context_box yMin]

# Every bus between the partition's south edge and the logic east of
# it passes just below the corner, and cells there took the tracks
# that the detailed router needed for them. No cells within 5 um.
set corner_clearance [dbu 5.0]
clear_rows [expr {[$partition_box xMax] - $corner_clearance}] [expr {[$partition_box yMin] - $corner_clearance}] \
    [expr {[$partition_box xMax] + $corner_clearance}] [$partition_box yMin]

# ================================================================
# Timers, south near the arbiter
# ================================================================

# The two timer macros face each other over a channel
set timer_width [um [[[lindex $timers 0] getMaster] getWidth]]
set pair_width  [expr {2 * $timer_width + $tile_channel}]
set periods [expr {int(floor(($pll_left - $timer_halo_gap - $pair_width - $core_left - $timer_x_offset) / $macro_x_period))}]
set left [expr {$core_left + $timer_x_offset + $periods * $macro_x_period}]
place_macro -macro_name [[lindex $timers 0] getName] -orientation MY \
    -location [list $left [expr {$core_bottom + $timer_y}]]
place_macro -macro_name [[lindex $timers 1] getName] -orientation R0 \
    -location [list [expr {$left + $timer_width + $tile_channel}] [expr {$core_bottom + $timer_y}]]

# ================================================================
# ACK queue, east strip above the PLL
# ================================================================

# At the east edge, pins west towards the core, on release 2.0's
# offsets to the tracks, rows and straps
set queue_width [um [[[lindex $queue 0] getMaster] getWidth]]
set periods [expr {int(floor(($core_right - $queue_width - $core_left - $queue_x_offset) / $macro_x_period))}]
set queue_x [expr {$core_left + $queue_x_offset + $periods * $macro_x_period}]
set periods [expr {int(ceil(($pll_top + $queue_y_gap - $core_bottom - $queue_y_offset) / $queue_y_period))}]
set queue_y [expr {$core_bottom + $queue_y_offset + $periods * $queue_y_period}]
place_macro -macro_name [[lindex $queue 0] getName] -orientation R0 -location [list $queue_x $queue_y]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
