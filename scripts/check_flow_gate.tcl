# ----------------------------------------------------------------
# check_flow_gate.tcl
# CI gate on a placed level: constraints, macros, supplies
# ----------------------------------------------------------------

# Run in the router's shell with LEVEL, CHECK_ODB and CHECK_SDC set
# (the flow's libraries from make). Fails on an unconstrained
# endpoint or unclocked register other than a spare flop, a
# constraint that matches nothing, an illegal macro or an unconnected
# supply pin.
set level $::env(LEVEL)
set odb   $::env(CHECK_ODB)
set sdc   $::env(CHECK_SDC)

set failures 0
proc fail {text} {
    puts "FAIL  $::level: $text"
    incr ::failures
}
proc pass {text} {
    puts "PASS  $::level: $text"
}

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        puts "FAIL  $level: no file $file"
        exit 1
    }
}
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Constraints that match nothing
# ================================================================

# Each query of the constraints is asked again pattern by pattern;
# a pattern that finds nothing is recorded unless -quiet was given.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::gate_$command
    proc ::$command {args} [string map [list @ $command] {
        set found [::gate_@ {*}$args]
        set options [lrange $args 0 end-1]
        if {[llength $args] && "-quiet" ni $args && "-of_objects" ni $options && "-filter" ni $options} {
            foreach pattern [lindex $args end] {
                if {![llength [::gate_@ -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "@ $pattern"
                }
            }
        }
        return $found
    }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::gate_$command ::$command
}
if {[llength $unmatched]} {
    fail "[llength $unmatched] constraint queries match nothing: [lrange $unmatched 0 4]"
} else {
    pass "every constraint query matches"
}

# ================================================================
# Unconstrained endpoints and unclocked registers
# ================================================================

# Spares as the flow listed them at global placement
set spare_list [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "[file dirname $odb]/4_global_spares.txt"}]
set spares [dict create]
if {![file exists $spare_list]} {
    fail "no spare list $spare_list"
} else {
    set file [open $spare_list]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] && [string index $line 0] ne "#"} {
            dict set spares [lindex $line 0] [lindex $line 1]
        }
    }
    close $file
}

# Pins that check_setup lists for one of its options
proc setup_pins {option} {
    sta::redirect_string_begin
    check_setup -verbose $option
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# A spare flop has its clock and data tied low, so it is neither
# clocked nor timed until a fix uses it. Its pins are listed by name
# and pass; any other pin fails.
foreach {option label} {-unconstrained_endpoints "unconstrained endpoints" -no_clock "unclocked register pins"} {
    set spare_pins {}
    set other_pins {}
    foreach pin [setup_pins $option] {
        if {[dict exists $spares [string range $pin 0 [string last / $pin]-1]]} {
            lappend spare_pins $pin
        } else {
            lappend other_pins $pin
        }
    }
    if {[llength $spare_pins]} {
        puts "NOTE  $level: [llength $spare_pins] $label on spare flops, whose clock and data are tied low\
            until a metal-only fix uses them: [join $spare_pins { }]"
    }
    if {[llength $other_pins]} {
        fail "$label ([llength $other_pins]): [lrange $other_pins 0 9]"
    } else {
        pass "no $label other than on spare flops"
    }
}

# ================================================================
# Macros
# ================================================================

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set illegal 0
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
        incr illegal
    }
    if {$x % $grid || $y % $grid} {
        fail "macro $name off the manufacturing grid"
        incr illegal
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name turned [$inst getOrient], its pins off the M4 tracks"
        incr illegal
    }
    foreach other $macros {
        set box2 [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
            incr illegal
        }
    }
}
if {!$illegal} {
    pass "[llength $macros] macros legal"
}

# ================================================================
# Supplies
# ================================================================

# Every supply pin on a supply net, every supply net with a grid
set loose {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] supply pins unconnected: [lrange $loose 0 4]"
} else {
    pass "every supply pin on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {![llength [$net getSWires]]} {
            fail "supply [$net getName] has no grid"
        } else {
            pass "supply [$net getName] has a grid"
        }
    }
}

if {$failures} {
    puts "CHECK FAIL $level: $failures rules failed"
    exit 1
}
puts "CHECK PASS $level"
exit 0
