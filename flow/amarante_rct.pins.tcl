# ----------------------------------------------------------------
# amarante_rct.pins.tcl
# Top-level pins in release 2.0's order over the new spans
# ----------------------------------------------------------------

# Each signal pin keeps the edge, layer and order along its edge that
# release 2.0's abstract gives it. Its place is stretched from that
# release's span of the edge onto the same span of this outline, then
# moved onto the nearest free track. Placing them by interface again
# would reorder them, because the pin placer follows the netlist.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set abstract [open release/2.0/amarante_rct.lef]
set shapes [dict create]
set pin ""
foreach line [split [read $abstract] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set old_die [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
close $abstract

# ================================================================
# Edge spans
# ================================================================

# West below the partition, east above the PLL keep-out, south west
# of it, each 2 um clear of the partition or keep-out
set partition_height [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rct_cx"} continue
    expr {double([[$inst getMaster] getHeight]) / $dbu}
}] 0]
proc edge_spans {width height} {
    global core_margin pll_width_share pll_height_share pll_halo partition_height
    set pll_left [expr {$width - $pll_width_share * $width - $pll_halo}]
    set pll_top  [expr {$pll_height_share * $height + $pll_halo}]
    dict create \
        left   [list $core_margin [expr {$height - $core_margin - $partition_height - 2}]] \
        right  [list [expr {$pll_top + 2}] [expr {$height - $core_margin}]] \
        bottom [list $core_margin [expr {$pll_left - 2}]]
}
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set old_spans  [edge_spans {*}$old_die]
set new_spans  [edge_spans $die_width $die_height]

# ================================================================
# Places
# ================================================================

# Pins of each edge in release 2.0's order
set edges [dict create]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
        error "pin $name has no single shape in release 2.0's abstract"
    }
    lassign [lindex [dict get $shapes $name] 0] layer x1 y1 x2 y2
    if {$x1 <= 0.001} {
        set edge left
        set along [expr {($y1 + $y2) / 2.0}]
    } elseif {$x2 >= [lindex $old_die 0] - 0.001} {
        set edge right
        set along [expr {($y1 + $y2) / 2.0}]
    } elseif {$y1 <= 0.001} {
        set edge bottom
        set along [expr {($x1 + $x2) / 2.0}]
    } else {
        error "pin $name is on no west, east or south edge of release 2.0's abstract"
    }
    dict lappend edges $edge [list $along $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Tracks of a layer across the edge, as um
proc track_positions {layer edge} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set values [expr {$edge eq "bottom" ? [$grid getGridX] : [$grid getGridY]}]
    lmap value $values { expr {double($value) / $::dbu} }
}

# Nearest track to a place
proc nearest_track {positions target} {
    set index [lsearch -real -sorted -bisect $positions $target]
    if {$index < 0} {
        return 0
    }
    if {$index + 1 < [llength $positions] &&
        abs([lindex $positions $index+1] - $target) < abs([lindex $positions $index] - $target)} {
        incr index
    }
    return $index
}

# The stretch can bring pins that stood two tracks apart closer than
# that. Each pin then moves to the next free track, and where a run of
# them passes the end of the span, the run is pushed back from the end.
set placed 0
dict for {edge pins} $edges {
    lassign [dict get $old_spans $edge] old_start old_end
    lassign [dict get $new_spans $edge] new_start new_end
    set scale [expr {($new_end - $new_start) / ($old_end - $old_start)}]
    set pins  [lsort -real -index 0 $pins]
    set layer [lindex $pins 0 2]
    if {[llength [lsort -unique [lmap entry $pins { lindex $entry 2 }]]] != 1} {
        error "pins of the $edge edge on more than one layer"
    }
    set positions [track_positions $layer $edge]
    set first [nearest_track $positions $new_start]
    if {[lindex $positions $first] < $new_start} {
        incr first
    }
    set last [nearest_track $positions $new_end]
    if {[lindex $positions $last] > $new_end} {
        incr last -1
    }

    set indices {}
    set next $first
    foreach entry $pins {
        set target [expr {$new_start + ([lindex $entry 0] - $old_start) * $scale}]
        set index [expr {max([nearest_track $positions $target], $next)}]
        lappend indices $index
        set next [expr {$index + 2}]
    }
    set limit $last
    for {set pin [expr {[llength $indices] - 1}]} {$pin >= 0} {incr pin -1} {
        if {[lindex $indices $pin] <= $limit} {
            break
        }
        lset indices $pin $limit
        incr limit -2
    }
    if {[lindex $indices 0] < $first} {
        error "[llength $pins] pins do not fit two tracks apart on the $edge span"
    }

    foreach entry $pins index $indices {
        lassign $entry along name layer size_x size_y
        set position [lindex $positions $index]
        switch $edge {
            left   { set location [list [expr {$size_x / 2.0}] $position] }
            right  { set location [list [expr {$die_width - $size_x / 2.0}] $position] }
            bottom { set location [list $position [expr {$size_y / 2.0}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y]
        incr placed
    }
}
puts "$placed pins placed in release 2.0's order"
