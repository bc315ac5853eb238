# ----------------------------------------------------------------
# check_lef_pins.tcl
# A level's LEF pins held to a released LEF
# ----------------------------------------------------------------

# Usage: tclsh scripts/check_lef_pins.tcl RELEASED_LEF BUILT_LEF
# Every pin must keep its name, direction, use, layers and shapes,
# and the macro its size. Each difference prints FAIL and the script
# exits 1.
lassign $argv released built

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
    set depth ""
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
                    set size [format "%.4f x %.4f" [lindex $words 1] [lindex $words 3]]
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

foreach path [list $released $built] {
    if {![file exists $path]} {
        puts "FAIL  lef pins: no file $path"
        exit 1
    }
}
lassign [read_lef $released] old_macro old_size old_pins
lassign [read_lef $built]    new_macro new_size new_pins

# ================================================================
# Macro
# ================================================================

if {$old_macro ne $new_macro} {
    fail "macro $new_macro, released $old_macro"
}
if {$old_size ne $new_size} {
    fail "$new_macro size $new_size um, released $old_size um"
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
    if {[lsort -unique [lmap shape $old_shapes { lindex $shape 0 }]] ne [lsort -unique [lmap shape $new_shapes { lindex $shape 0 }]]} {
        fail "$pin on layers [lsort -unique [lmap shape $new_shapes { lindex $shape 0 }]],\
            released [lsort -unique [lmap shape $old_shapes { lindex $shape 0 }]]"
    } elseif {$old_shapes ne $new_shapes} {
        set first_new [lindex [lmap shape $new_shapes { if {$shape in $old_shapes} continue; set shape }] 0]
        set first_old [lindex [lmap shape $old_shapes { if {$shape in $new_shapes} continue; set shape }] 0]
        fail "$pin shapes differ: {$first_new}, released {$first_old}"
    }
}

# ================================================================
# Verdict
# ================================================================

if {$failures} {
    puts "CHECK FAIL lef pins $new_macro: differences from $released: $failures"
    exit 1
}
puts "PASS  lef pins: $new_macro size $new_size um and [dict size $new_pins] pins equal $released"
puts "CHECK PASS lef pins $new_macro"
exit 0
