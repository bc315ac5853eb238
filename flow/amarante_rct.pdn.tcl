# ----------------------------------------------------------------
# amarante_rct.pdn.tcl
# Top grid on VDD, partition straps on VDD_CX, bump pads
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

# M9 straps run under the bump columns: the first column's net and
# place set the offset, the next column the other net.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set columns [lsort -real -unique [lmap bump $bumps { lindex $bump 2 }]]
set bump_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set m9_width   1.6
set m9_offset  [expr {[lindex $columns 0] - $core_left - $m9_width / 2}]

# ================================================================
# Standard-cell grid on VDD and VSS
# ================================================================

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} -width 0.544 -spacing 0.160 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width 1.6   -spacing 9.2 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset $m9_offset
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

define_pdn_grid -name partition -macro -cells rct_cx -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid partition -layer M8 -nets {VDD_CX VSS} -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.000
add_pdn_stripe -grid partition -layer M9 -nets {VDD_CX VSS} -width $m9_width \
    -spacing [expr {$bump_pitch - $m9_width}] -pitch [expr {2 * $bump_pitch}] -offset $m9_offset
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114

# ================================================================
# SRAM macros: M4 pins joined to the M5 straps
# ================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ================================================================
# Bump pads on M9
# ================================================================

# Each pad is metal on its strap and a pin of its supply, so the
# supplies are fed at the bumps.
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach bump $bumps {
    lassign $bump site net x y pad
    if {$net eq "none"} {
        continue
    }
    set supply [$block findNet $net]
    set half [expr {$pad / 2}]
    set box [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
                  [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
    set wire [odb::dbSWire_create $supply ROUTED]
    odb::dbSBox_create $wire $m9 {*}$box STRIPE

    set pin [$block findBTerm $net]
    if {$pin eq "NULL"} {
        set pin [odb::dbBTerm_create $supply $net]
        $pin setIoType INOUT
        $pin setSigType [$supply getSigType]
        $pin setSpecial
    }
    set shape [odb::dbBPin_create $pin]
    odb::dbBox_create $shape $m9 {*}$box
    $shape setPlacementStatus FIRM
}
