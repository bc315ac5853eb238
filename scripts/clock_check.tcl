# ----------------------------------------------------------------
# clock_check.tcl
# Clock skew, arrival and SRAM clock rules of a built tree
# ----------------------------------------------------------------

# Run in the router's shell with the level's libraries from make and
# CORNERS="slow fast". CHECK_ODB names the database, CHECK_SPEF its
# extracted parasitics (without it the wires are estimated from the
# placement), CHECK_REPORT the report file. CHECK_NEW_SINKS names
# registers added to the tree by a metal-only change, which are judged
# against the port-register arrival of clk in CHECK_PORT_ARRIVAL
# (corner and ps, as the hand-off constraints state it).
source flow/settings.tcl
source flow/late_stages.tcl
set check_odb    $::env(CHECK_ODB)
set check_spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set check_report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build/clock_check.txt"}]
set new_sinks    [expr {[info exists ::env(CHECK_NEW_SINKS)] ? $::env(CHECK_NEW_SINKS) : ""}]
set port_arrival [expr {[info exists ::env(CHECK_PORT_ARRIVAL)] ? $::env(CHECK_PORT_ARRIVAL) : ""}]
if {[llength $new_sinks] && ([llength $port_arrival] != 4 || [lsort [dict keys $port_arrival]] ne {fast slow})} {
    puts "FAIL  clock check: CHECK_NEW_SINKS needs CHECK_PORT_ARRIVAL=\"slow PS fast PS\", got \"$port_arrival\""
    exit 1
}

foreach file [concat $check_odb $check_spef] {
    if {![file exists $file]} {
        puts "FAIL  clock check: no file $file"
        exit 1
    }
}
if {$corners ne {slow fast}} {
    puts "FAIL  clock check: needs CORNERS=\"slow fast\", got \"$corners\""
    exit 1
}

read_db $check_odb
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {$check_spef ne ""} {
    foreach each $corners {
        read_spef -corner $each $check_spef
    }
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ================================================================
# Release 2.0 figures
# ================================================================

# Extracted parasitics are set against release 2.0's final figures,
# its mean from the heads of its hand-off constraints, and estimated
# wires against its figures after its clock tree.
foreach tag {ss ff} {
    if {![file exists release/2.0/$level.func.$tag.sdc]} {
        puts "FAIL  clock check: no file release/2.0/$level.func.$tag.sdc"
        exit 1
    }
}
if {$check_spef ne ""} {
    set release_stage           final
    set release_mean            [release_arrival $level]
    set release_port_table      $release_port_arrival
    set release_insertion_table $release_insertion
} else {
    set release_stage           "after its clock tree"
    set release_mean            [expr {[dict exists $release_tree_arrival $level] ? [dict get $release_tree_arrival $level] : {}}]
    set release_port_table      $release_tree_port_arrival
    set release_insertion_table $release_tree_insertion
}
if {![dict size $release_mean] || ![dict exists $release_port_table $level] || ![dict exists $release_insertion_table $level]} {
    puts "FAIL  clock check: no release 2.0 arrival of $level $release_stage"
    exit 1
}
set release_port_mean [dict get $release_port_table $level]
set release_spread    [dict get $release_insertion_table $level]

# ================================================================
# Sinks, their arrivals and the port registers
# ================================================================

source flow/clock_sinks.tcl

# ================================================================
# Gated registers
# ================================================================

# Registers behind a clock gate, by instance name
proc gated_registers {} {
    set gate_masters [dict create]
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $gate_masters $master]} {
            set cells [get_lib_cells -quiet */$master]
            dict set gate_masters $master [expr {[llength $cells] && [get_property [lindex $cells 0] is_clock_gate]}]
        }
        if {![dict get $gate_masters $master]} {
            continue
        }
        foreach output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            foreach pin [get_fanout -from $output -endpoints_only -flat] {
                if {![get_property $pin is_port]} {
                    dict set found [get_full_name [get_cells -of_objects $pin]] [$inst getName]
                }
            }
        }
    }
    return $found
}
set gated [gated_registers]

# ================================================================
# Figures
# ================================================================

set report [open $check_report w]
puts $report "# Clock check of $check_odb"
puts $report "# Parasitics: [expr {$check_spef eq "" ? "estimated from the placement" : $check_spef}]"
puts $report "# Arrivals in ps, midway between early and late, at the registers' clock pins"
puts $report "# Release 2.0 figures: $release_stage"
puts $report ""
set failures {}
set notes    {}
set passes   {}

foreach clock [dict keys $release_mean] {
    if {![llength [get_clocks -quiet $clock]]} {
        lappend failures "$clock: no such clock in $level"
        continue
    }
    set pins [register_pins $clock]
    set register_instances [dict create]
    foreach pin $pins {
        dict set register_instances [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    set port_pins [port_registers $register_instances]

    set gated_pins [lmap instance [dict keys $gated] {
        expr {[dict exists $register_instances $instance] ? [dict get $register_instances $instance] : [continue]}
    }]

    puts $report [format "%-9s %-5s %7s %7s  %7s %7s  %7s %7s  %7s %7s %6s  %7s %7s %6s  %7s %7s %7s" \
        $clock corner min release max release skew release mean release move ports release move \
        gated_min gated gated_max]
    foreach each $corners {
        set arrivals [dict create]
        foreach pin $pins {
            set time [pin_arrival $pin $clock $each]
            if {$time ne ""} {
                dict set arrivals [get_full_name $pin] $time
            }
        }
        if {![dict size $arrivals]} {
            lappend failures "$clock at $each: no register has a propagated arrival"
            continue
        }
        lassign [statistics [dict values $arrivals]] low mean high
        set skew [expr {$high - $low}]
        set handoff [mean_clock_arrival $clock $each]
        if {abs($handoff - $mean) > 0.5} {
            lappend failures [format "%s at %s: own register mean %.1f ps differs from the hand-off figure %.1f ps" \
                $clock $each $mean $handoff]
        }
        set port_times [lmap pin $port_pins { dict get $arrivals $pin }]
        lassign [statistics $port_times] port_low port_mean port_high

        set gated_figures {- - -}
        if {[llength $gated_pins]} {
            set gated_figures [lmap value [statistics [lmap pin $gated_pins { dict get $arrivals $pin }]] {
                format %.1f $value
            }]
        }

        lassign [dict get $release_spread $clock $each] release_low release_high
        set release_skew    [expr {$release_high - $release_low}]
        set release_handoff [dict get $release_mean $clock $each]
        set release_port    [dict get $release_port_mean $clock $each]
        set handoff_move [expr {round(10.0 * ($handoff - $release_handoff)) / 10.0}]
        set port_move    [expr {round(10.0 * ($port_mean - $release_port)) / 10.0}]
        puts $report [format "%-9s %-5s %7.1f %7.1f  %7.1f %7.1f  %7.1f %7.1f  %7.1f %7.1f %+6.1f  %7.1f %7.1f %+6.1f  %7s %7s %7s" \
            "" $each $low $release_low $high $release_high $skew $release_skew \
            $handoff $release_handoff $handoff_move $port_mean $release_port $port_move {*}$gated_figures]
        puts [format "%s %s: insertion %.1f / %.1f / %.1f ps (release 2.0 %.1f / %.1f / %.1f), skew %.1f ps\
 (release 2.0 %.1f), port registers %.1f ps (release 2.0 %.1f, %+.1f), %.1f to %.1f ps" \
            $clock $each $low $mean $high $release_low $release_handoff $release_high $skew $release_skew \
            $port_mean $release_port $port_move $port_low $port_high]

        # Skew of the core clock at SS is judged
        if {$clock eq "clk" && $each eq "slow"} {
            if {[format %.1f $skew] > $clock_skew_limit} {
                lappend failures [format "clk skew at slow %.1f ps, above the limit of %.1f ps (release 2.0 %.1f ps %s)" \
                    $skew $clock_skew_limit $release_skew $release_stage]
            } else {
                lappend passes [format "clk skew at slow %.1f ps, within %.1f ps (release 2.0 %.1f ps %s)" \
                    $skew $clock_skew_limit $release_skew $release_stage]
            }
        }

        # The hand-off constraints state the new arrivals, so their
        # moves from release 2.0 are noted only
        if {abs($handoff_move) > $arrival_tolerance} {
            lappend notes [format "%s at %s: mean register arrival moved %+.1f ps from release 2.0's %.1f ps %s" \
                $clock $each $handoff_move $release_handoff $release_stage]
        }
        if {abs($port_move) > $arrival_tolerance} {
            lappend notes [format "%s at %s: port register arrival moved %+.1f ps from release 2.0's %.1f ps %s" \
                $clock $each $port_move $release_port $release_stage]
        }
    }
    puts $report [format "%-9s %d registers, %d of them on ports and %d behind clock gates" \
        "" [llength $pins] [llength $port_pins] [llength $gated_pins]]
    puts $report ""
}

# ================================================================
# New sinks
# ================================================================

# A register added by a metal-only change must sit on an ungated leaf
# of clk that already clocks port registers, and arrive within 10 ps of
# the stated port-register arrival at each corner.
set new_sink_window 10.0
if {[llength $new_sinks]} {
    set pins [register_pins clk]
    set register_instances [dict create]
    foreach pin $pins {
        dict set register_instances [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    set port_nets [dict create]
    foreach pin [port_registers $register_instances] {
        set instance [get_full_name [get_cells -of_objects [get_pins $pin]]]
        if {$instance ni $new_sinks} {
            dict set port_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
        }
    }
    puts $report [format "%-24s %-24s %8s %8s %8s %8s  %s" "new sink" leaf slow stated fast stated \
        "clock gates in the fan-in"]
    foreach name $new_sinks {
        if {![dict exists $register_instances $name]} {
            lappend failures "new sink $name is no register of clk"
            continue
        }
        set pin  [get_pins [dict get $register_instances $name]]
        set leaf [get_full_name [get_nets -of_objects $pin]]
        set times {}
        foreach each $corners {
            set time [pin_arrival $pin clk $each]
            set stated [dict get $port_arrival $each]
            lappend times [expr {$time eq "" ? "-" : [format %.1f $time]}] $stated
            if {$time eq ""} {
                lappend failures "new sink $name has no clk arrival at $each"
            } elseif {abs($time - $stated) > $new_sink_window} {
                lappend failures [format "new sink %s at %s %.1f ps, %+.1f ps from the port registers' %.1f ps" \
                    $name $each $time [expr {$time - $stated}] $stated]
            } else {
                lappend passes [format "new sink %s at %s %.1f ps, within %.1f ps of the port registers' %.1f ps" \
                    $name $each $time $new_sink_window $stated]
            }
        }
        set gates [expr {[dict exists $gated $name] ? [dict get $gated $name] : ""}]
        puts $report [format "%-24s %-24s %8s %8s %8s %8s  %s" $name $leaf {*}$times \
            [expr {$gates eq "" ? "none" : $gates}]]
        if {$gates ne ""} {
            lappend failures "new sink $name has a clock gate in its fan-in: $gates"
        }
        if {![dict exists $port_nets $leaf]} {
            lappend failures "new sink $name is on $leaf, which clocks no port register"
        }
    }
    puts $report ""
}

# ================================================================
# SRAM clocks
# ================================================================

# Every clock pin of an SRAM macro must reach its clock port through
# buffers alone, so that the macro takes every edge.
puts $report [format "%-44s %-6s %8s %8s  %s" SRAM pin slow fast "clock gates in the fan-in"]
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock] || ![sram_master [[$instance getMaster] getName]]} {
        continue
    }
    set name [$instance getName]
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {![get_property [get_property $pin liberty_port] is_clock]} {
            continue
        }
        if {![sta::is_clock $pin]} {
            lappend failures "SRAM clock pin [get_full_name $pin] has no clock"
            continue
        }
        set gates {}
        foreach cell [get_fanin -to $pin -flat -only_cells] {
            if {[get_property $cell name] ne "" && [get_property $cell is_clock_gate]} {
                lappend gates [get_full_name $cell]
            }
        }
        set times {}
        foreach each $corners {
            with_output_to_variable text [list report_arrival -scene $each -digits 4 $pin]
            lappend times [expr {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
                                 ? ($early + $late) / 2.0 : "-"}]
        }
        puts $report [format "%-44s %-6s %8s %8s  %s" $name [get_property $pin name] \
            {*}[lmap time $times { expr {$time eq "-" ? "-" : [format %.1f $time]} }] \
            [expr {[llength $gates] ? [join $gates] : "none"}]]
        if {[llength $gates]} {
            lappend failures "SRAM clock pin [get_full_name $pin] has a clock gate in its fan-in: [join $gates]"
        }
    }
}
close $report

# ================================================================
# Verdict
# ================================================================

foreach note $notes {
    puts "NOTE  clock check: $note"
}

# The tree's database, with wires estimated, is reported only: the
# final one with its parasitics is judged.
set judged [expr {!([info exists ::env(CHECK_REPORT_ONLY)] && $::env(CHECK_REPORT_ONLY))}]
foreach failure $failures {
    puts "[expr {$judged ? "FAIL" : "NOTE"}]  clock check: $failure"
}
foreach line $passes {
    puts "[expr {$judged ? "PASS" : "NOTE"}]  clock check: $line"
}
if {[llength $failures] && $judged} {
    exit 1
}
puts "PASS  clock check: $check_odb, report in $check_report"
exit 0
