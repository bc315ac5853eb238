# ----------------------------------------------------------------
# check_lef_pins.tcl
# A level's LEF pins held to a released LEF
# ----------------------------------------------------------------

# Usage: tclsh scripts/check_lef_pins.tcl RULE RELEASED_LEF BUILT_LEF
# RULE places: every pin keeps its name, direction, use, layers and
# shapes, and the macro its size.
# RULE order: every pin keeps its name, direction, use, layers and
# edge, and the pins of each edge keep their order along it. Places
# and the macro's size may change.
# Each difference prints FAIL and the script exits 1.
lassign $argv rule released built
if {$rule ni {places order} || $built eq ""} {
    puts "FAIL  lef pins: usage check_lef_pins.tcl places|order RELEASED_LEF BUILT_LEF"
    exit 1
}

set failures 0
proc fail {text} {
    puts "FAIL  lef pins: $text"
    incr ::failures
}

# Macro name, size and pins of a LEF, each pin as a dict of direction,
# use and its sorted shapes (layer and rectangle in um)
proc read_lef {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set macro ""
    set size  ""
    set pins  [dict create]
    set pin   ""
    set layer ""
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
        switch -- [lindex $words 0] {
            MACRO {
                if {$macro ne ""} {
                    error "$path holds more than one macro"
                }
                set macro [lindex $words 1]
            }
            SIZE {
                if {$pin eq ""} {
                    set size [list [format %.4f [lindex $words 1]] [format %.4f [lindex $words 3]]]
                }
            }
            PIN {
                set pin [lindex $words 1]
                dict set pins $pin [dict create direction - use - shapes {}]
            }
            DIRECTION {
                if {$pin ne ""} {
                    dict set pins $pin direction [lindex $words 1]
                }
            }
            USE {
                if {$pin ne ""} {
                    dict set pins $pin use [lindex $words 1]
                }
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT - POLYGON {
                if {$pin ne ""} {
                    set points [lmap value [lrange $words 1 end] {
                        if {![string is double -strict $value]} continue
                        format %.4f $value
                    }]
                    set shapes [dict get $pins $pin shapes]
                    lappend shapes [list $layer [lindex $words 0] {*}$points]
                    dict set pins $pin shapes $shapes
                }
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    dict set pins $pin shapes [lsort [dict get $pins $pin shapes]]
                    set pin ""
                }
            }
            OBS {
                set pin ""
            }
        }
    }
    if {$macro eq ""} {
        error "$path holds no macro"
    }
    return [list $macro $size $pins]
}

# Edge of a pin and its place along it (um), from its first rectangle
# that touches the outline; pins inside it, such as the bump pins, are
# on no edge
proc pin_edge {shapes size} {
    lassign $size width height
    foreach shape $shapes {
        lassign $shape layer kind x1 y1 x2 y2
        if {$kind ne "RECT"} {
            continue
        }
        set along_x [expr {($x1 + $x2) / 2.0}]
        set along_y [expr {($y1 + $y2) / 2.0}]
        if {$x1 <= 0.0}                 { return [list west  $along_y] }
        if {$x2 >= $width - 0.0005}     { return [list east  $along_y] }
        if {$y1 <= 0.0}                 { return [list south $along_x] }
        if {$y2 >= $height - 0.0005}    { return [list north $along_x] }
    }
    return [list inside 0.0]
}

proc layers {shapes} {
    lsort -unique [lmap shape $shapes { lindex $shape 0 }]
}

foreach path [list $released $built] {
    if {![file exists $path]} {
        puts "FAIL  lef pins: no file $path"
        exit 1
    }
}
lassign [read_lef $released] old_macro old_size old_pins
lassign [read_lef $built]    new_macro new_size new_pins
set old_size_text [join $old_size " x "]
set new_size_text [join $new_size " x "]

# ================================================================
# Macro
# ================================================================

if {$old_macro ne $new_macro} {
    fail "macro $new_macro, released $old_macro"
}
if {$rule eq "places" && $old_size ne $new_size} {
    fail "$new_macro size $new_size_text um, released $old_size_text um"
}

# ================================================================
# Pins
# ================================================================

set missing [lmap pin [dict keys $old_pins] { if {[dict exists $new_pins $pin]} continue; set pin }]
set added   [lmap pin [dict keys $new_pins] { if {[dict exists $old_pins $pin]} continue; set pin }]
if {[llength $missing]} {
    fail "[llength $missing] released pins missing: [lrange $missing 0 4]"
}
if {[llength $added]} {
    fail "[llength $added] pins not in the release: [lrange $added 0 4]"
}

set old_edges [dict create]
set new_edges [dict create]
dict for {pin old} $old_pins {
    if {![dict exists $new_pins $pin]} {
        continue
    }
    set new [dict get $new_pins $pin]
    foreach field {direction use} {
        if {[dict get $old $field] ne [dict get $new $field]} {
            fail "$pin $field [dict get $new $field], released [dict get $old $field]"
        }
    }
    set old_shapes [dict get $old shapes]
    set new_shapes [dict get $new shapes]
    if {[layers $old_shapes] ne [layers $new_shapes]} {
        fail "$pin on layers [layers $new_shapes], released [layers $old_shapes]"
        continue
    }
    if {$rule eq "places"} {
        if {$old_shapes ne $new_shapes} {
            set first_new [lindex [lmap shape $new_shapes { if {$shape in $old_shapes} continue; set shape }] 0]
            set first_old [lindex [lmap shape $old_shapes { if {$shape in $new_shapes} continue; set shape }] 0]
            fail "$pin shapes differ: {$first_new}, released {$first_old}"
        }
        continue
    }
    lassign [pin_edge $old_shapes $old_size] old_edge old_place
    lassign [pin_edge $new_shapes $new_size] new_edge new_place
    if {$old_edge ne $new_edge} {
        fail "$pin on the $new_edge edge, released on the $old_edge edge"
        continue
    }
    dict lappend old_edges $old_edge [list $old_place $pin]
    dict lappend new_edges $new_edge [list $new_place $pin]
}

# ================================================================
# Order along each edge
# ================================================================

# Pins run from south to north on the west and east edges and from
# west to east on the south and north edges. The first pin that
# stands elsewhere in the order is named.
set counts {}
if {$rule eq "order"} {
    foreach edge {west east south north} {
        if {![dict exists $old_edges $edge]} {
            continue
        }
        set old_order [lmap entry [lsort -real -index 0 [dict get $old_edges $edge]] { lindex $entry 1 }]
        set new_order [lmap entry [lsort -real -index 0 [dict get $new_edges $edge]] { lindex $entry 1 }]
        lappend counts "[llength $new_order] $edge"
        if {$old_order eq $new_order} {
            continue
        }
        foreach old_pin $old_order new_pin $new_order {
            if {$old_pin ne $new_pin} {
                set index [lsearch -exact $old_order $new_pin]
                fail "$edge edge out of order: $new_pin is pin [expr {[lsearch -exact $new_order $new_pin] + 1}]\
                    from the [expr {$edge in {west east} ? "south" : "west"}] end, released pin [expr {$index + 1}],\
                    where $old_pin stood"
                break
            }
        }
    }
}

# ================================================================
# Verdict
# ================================================================

if {$failures} {
    puts "CHECK FAIL lef pins $new_macro: differences from $released: $failures"
    exit 1
}
if {$rule eq "places"} {
    puts "PASS  lef pins: $new_macro size $new_size_text um and [dict size $new_pins] pins equal $released"
} else {
    puts "PASS  lef pins: $new_macro [dict size $new_pins] pins keep the names, directions, layers, edges and order\
        of $released ([join $counts {, }]); size $new_size_text um, released $old_size_text um"
}
puts "CHECK PASS lef pins $new_macro"
exit 0
