# ----------------------------------------------------------------
# lef_pin_edit.tcl
# Edited LEF: pins swapped, moved or on another layer
# ----------------------------------------------------------------

# Usage: tclsh tests/cases/lef_pin_edit.tcl IN_LEF OUT_LEF EDIT ARGS
#   swap PIN OTHER     the two pins trade places
#   layer PIN LAYER    the pin's shapes move to another layer
#   slide PIN DISTANCE the pin moves along its edge (um)
lassign $argv in out edit pin_name value

set file [open $in]
set lines [split [read $file] "\n"]
close $file

set width  0.0
set height 0.0
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        break
    }
}

# Line numbers of each pin's rectangles and layers
set rects  [dict create]
set layers [dict create]
set pin ""
set index 0
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*RECT\s} $line]} {
        dict lappend rects $pin $index
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s} $line]} {
        dict lappend layers $pin $index
    }
    incr index
}
foreach name [concat $pin_name [expr {$edit eq "swap" ? $value : ""}]] {
    if {![dict exists $rects $name]} {
        puts stderr "lef_pin_edit: no pin $name in $in"
        exit 1
    }
}

switch -- $edit {
    swap {
        set first  [lindex [dict get $rects $pin_name] 0]
        set second [lindex [dict get $rects $value] 0]
        set line [lindex $lines $first]
        lset lines $first  [lindex $lines $second]
        lset lines $second $line
    }
    layer {
        foreach index [dict get $layers $pin_name] {
            lset lines $index [regsub {LAYER\s+\S+} [lindex $lines $index] "LAYER $value"]
        }
    }
    slide {
        foreach index [dict get $rects $pin_name] {
            regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} [lindex $lines $index] -> head x1 y1 x2 y2 tail
            if {$x1 <= 0.0 || $x2 >= $width} {
                set y1 [expr {$y1 + $value}]
                set y2 [expr {$y2 + $value}]
            } else {
                set x1 [expr {$x1 + $value}]
                set x2 [expr {$x2 + $value}]
            }
            lset lines $index [format "%s%.3f %.3f %.3f %.3f%s" $head $x1 $y1 $x2 $y2 $tail]
        }
    }
    default {
        puts stderr "lef_pin_edit: unknown edit $edit"
        exit 1
    }
}

file mkdir [file dirname $out]
set file [open $out w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "$edit $pin_name $value: $out"
