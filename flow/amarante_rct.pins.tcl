# ----------------------------------------------------------------
# amarante_rct.pins.tcl
# Top-level pins at release 1.1's places
# ----------------------------------------------------------------

# Release 2.0 keeps the pins of release 1.1, so each signal pin is
# placed on the layer and at the place that release 1.1's abstract
# gives it. Placing them by interface and edge again would reorder
# them, because the pin placer follows the netlist.
set block [ord::get_db_block]
set abstract [open release/1.1/amarante_rct.lef]
set shapes [dict create]
set pin ""
foreach line [split [read $abstract] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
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

foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
        error "pin $name has no single shape in release 1.1's abstract"
    }
    lassign [lindex [dict get $shapes $name] 0] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
