# ----------------------------------------------------------------
# amarante_rct.pdn.tcl
# Top grid on VDD, partition straps on VDD_CX, bump pins
# ----------------------------------------------------------------

# ================================================================
# Supply nets
# ================================================================

add_global_connection -net VDD    -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_CX -inst_pattern {^u_cx$} -pin_pattern {^VDD_CX$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_CX

# ================================================================
# Bump map
# ================================================================

set bumps {}
set bump_file [open flow/amarante_rct.bumps]
foreach line [split [read $bump_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line site net x y pad
    lappend bumps [list $site $net $x $y $pad]
}
close $bump_file

# M8 and M9 carry power only, so they take a dense mesh: M9 is thin
# (0.4 ohm a square) and a bump's current must spread over many
# straps. No strap may be wider than 2 um (M8.W.5, M9.W.5), and straps
# of 1 um or more need 1 um between them. The bump columns lie 50 um
# apart, an odd multiple of half the 4 um M9 pair pitch, so every
# column has an M9 strap of its own net on its centre line and one
# 4 um to each side, all three under the pad. M8 carries the current
# across to the far macros and takes the widest straps.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_left   [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set columns     [lsort -real -unique [lmap bump $bumps { lindex $bump 2 }]]

set m8_width    2.0
set m8_spacing  1.0
set m8_pitch    [expr {2 * ($m8_width + $m8_spacing)}]
set m8_offset   2.0
set m9_width    1.0
set m9_spacing  1.0
set m9_pitch    [expr {2 * ($m9_width + $m9_spacing)}]

# Offset of the first strap on a line through position, counted from
# a grid's area edge at start
proc strap_offset {start position pitch width} {
    set offset [expr {fmod($position - $start, $pitch)}]
    while {$offset < $width} {
        set offset [expr {$offset + $pitch}]
    }
    return [format %.3f $offset]
}
set first_m8 [expr {$core_bottom + $m8_offset}]

# ================================================================
# Standard-cell grid on VDD and VSS
# ================================================================

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} -width 0.544 -spacing 0.160 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset [strap_offset $core_left [lindex $columns 0] $m9_pitch $m9_width]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the deck's cut spacing on V6 and the
# wire rules on V8, so their cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ================================================================
# Partition: M8 and M9 over it carry VDD_CX and VSS
# ================================================================

# A macro grid counts its offsets from the instance's origin. Its
# straps lie on the lines of the core's, so that the VSS straps of
# both can be joined across the halo.
set partition        [$block findInst u_cx]
set partition_box    [$partition getBBox]
set partition_left   [expr {double([$partition_box xMin]) / $dbu}]
set partition_bottom [expr {double([$partition_box yMin]) / $dbu}]
define_pdn_grid -name partition -macro -cells rct_cx -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partition -layer M8 -nets {VDD_CX VSS} -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset [strap_offset $partition_bottom $first_m8 $m8_pitch $m8_width]
add_pdn_stripe -grid partition -layer M9 -nets {VDD_CX VSS} -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset [strap_offset $partition_left [lindex $columns 0] $m9_pitch $m9_width]
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

# ================================================================
# Register files: own M5 and M7 straps
# ================================================================

# The timers and the ACK queue are 8.4 um wide, so the core grid puts
# one M5 strap of each net over their M4 pins, and its few vias to M6
# set the worst drop of the die. Dense M5 straps and M7 straps of their
# own over them take the current straight up to M8.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfiles -layer M5 -nets {VDD VSS} -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M7 -nets {VDD VSS} -width 0.544 -spacing 0.16  -pitch 2.7  -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid regfiles -layers {M7 M8}

# ================================================================
# SRAM macros: M4 pins joined to the M5 straps
# ================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ================================================================
# VSS across the partition's halo
# ================================================================

# The partition's grid stops at its halo, so its VSS straps would meet
# the core's only at the bumps, and the grid check fails. Each VSS
# strap of the partition is joined to the core's strap on the same
# line across the gap (M9 on the south edge, M8 on the east).
set tech    [[ord::get_db] getTech]
set ground  [$block findNet VSS]
set margin  [expr {round(1.0 * $dbu)}]
set longest [expr {round(6.0 * $dbu)}]
set inside  {}
set outside {}
foreach wire [$ground getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
            continue
        }
        set entry [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] >= [$partition_box xMin] - $margin && [$box xMax] <= [$partition_box xMax] + $margin &&
            [$box yMin] >= [$partition_box yMin] - $margin && [$box yMax] <= [$partition_box yMax] + $margin} {
            lappend inside $entry
        } else {
            lappend outside $entry
        }
    }
}
set bridges [odb::dbSWire_create $ground ROUTED]
set bridge_count 0
foreach strap $inside {
    lassign $strap layer x0 y0 x1 y1
    foreach core_strap $outside {
        lassign $core_strap core_layer cx0 cy0 cx1 cy1
        if {$core_layer ne $layer} {
            continue
        }
        if {$layer eq "M9" && $cx0 == $x0 && $cx1 == $x1 && $cy1 < $y0 && $y0 - $cy1 <= $longest} {
            odb::dbSBox_create $bridges [$tech findLayer M9] $x0 $cy1 $x1 $y0 STRIPE
            incr bridge_count
        } elseif {$layer eq "M8" && $cy0 == $y0 && $cy1 == $y1 && $cx0 > $x1 && $cx0 - $x1 <= $longest} {
            odb::dbSBox_create $bridges [$tech findLayer M8] $x1 $y0 $cx0 $y1 STRIPE
            incr bridge_count
        }
    }
}
if {$bridge_count == 0} {
    error "no VSS strap of the partition's grid meets one of the core's"
}
puts "VSS joined across the partition's halo by $bridge_count straps"

# ================================================================
# Bump pins on M9
# ================================================================

# A bump's pin is made of the M9 straps of its net that lie under its
# pad across their whole width, cut to the pad. No pad metal is drawn, since
# a 10 um square breaks the M9 width limit. The pin shapes are also
# written out for the sign-off feed points (make power-sources).
set m9 [$tech findLayer M9]
set pin_list [open $build/bump_pins.txt w]
puts $pin_list "# site net layer x0 y0 x1 y1 (um), from flow/amarante_rct.pdn.tcl"
foreach bump $bumps {
    lassign $bump site net x y pad
    if {$net eq "none"} {
        continue
    }
    set supply [$block findNet $net]
    set half [expr {$pad / 2}]
    set pad_x0 [expr {round(($x - $half) * $dbu)}]
    set pad_y0 [expr {round(($y - $half) * $dbu)}]
    set pad_x1 [expr {round(($x + $half) * $dbu)}]
    set pad_y1 [expr {round(($y + $half) * $dbu)}]

    set segments {}
    foreach wire [$supply getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} {
                continue
            }
            if {[$box xMin] >= $pad_x0 && [$box xMax] <= $pad_x1 &&
                [$box yMin] < $pad_y1 && [$box yMax] > $pad_y0} {
                lappend segments [list [$box xMin] [expr {max($pad_y0, [$box yMin])}] \
                                       [$box xMax] [expr {min($pad_y1, [$box yMax])}]]
            }
        }
    }
    set segments [lsort -unique $segments]
    if {[llength $segments] == 0} {
        error "bump $site: no $net strap on M9 under its pad"
    }

    set pin [$block findBTerm $net]
    if {$pin eq "NULL"} {
        set pin [odb::dbBTerm_create $supply $net]
        $pin setIoType INOUT
        $pin setSigType [$supply getSigType]
        $pin setSpecial
    }
    foreach segment $segments {
        set shape [odb::dbBPin_create $pin]
        odb::dbBox_create $shape $m9 {*}$segment
        $shape setPlacementStatus FIRM
        puts $pin_list [format "%-4s %-7s M9 %9.3f %9.3f %9.3f %9.3f" $site $net \
            {*}[lmap value $segment { expr {double($value) / $dbu} }]]
    }
}
close $pin_list
