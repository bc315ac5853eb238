# ----------------------------------------------------------------
# clock_check.tcl
# Clock skew, arrival and SRAM clock rules of a built tree
# ----------------------------------------------------------------

# Run in the router's shell with the level's libraries from make and
# CORNERS="slow fast". CHECK_ODB names the database, CHECK_SPEF its
# extracted parasitics (without it the wires are estimated from the
# placement), CHECK_REPORT the report file.
source flow/settings.tcl
source flow/late_stages.tcl
set check_odb    $::env(CHECK_ODB)
set check_spef   [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set check_report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build/clock_check.txt"}]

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
# Release 3.1 figures
# ================================================================

# Release 3.1's sign-off (run 45) on its final database with extracted
# parasitics (ps): the mean arrival of clk at the port registers, the
# first and last register at each port, and the skew of clk. Release
# 4.0 keeps the port-register arrival within the window at SS and FF.
set reference_port {clk {slow 246.7 fast 150.6}}
set reference_skew {clk {slow 29.4 fast 25.6}}
set port_window    10.0

# Mean arrival at every register of a final database, from the heads
# of release 3.1's hand-off constraints
if {$check_spef ne ""} {
    set reference_label  "release 3.1"
    set reference_source "release 3.1 (run 45), final with extracted parasitics"
    set reference_mean   [dict create]
    foreach {each tag} {slow ss fast ff} {
        set file release/3.1/$level.func.$tag.sdc
        if {![file exists $file]} {
            puts "FAIL  clock check: no file $file"
            exit 1
        }
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^#\s+(\S+)\s+mean arrival\s+([-0-9.]+) ps} $line -> clock value]} {
                dict set reference_mean $clock $each $value
            }
        }
        close $channel
    }
    if {![dict exists $reference_mean clk slow] || ![dict exists $reference_mean clk fast]} {
        puts "FAIL  clock check: no clk mean arrival in the heads of release/3.1/$level.func.*.sdc"
        exit 1
    }
} else {
    # Estimated wires don't compare with final figures, so a database
    # without parasitics is set against no release figure. A judged run
    # on one names its own port-register arrival of clk in
    # CHECK_PORT_REFERENCE ("slow PS fast PS").
    set reference_label  given
    set reference_source "none for estimated wires"
    set reference_mean   [dict create]
    set reference_skew   [dict create]
    set reference_port   [dict create]
    if {[info exists ::env(CHECK_PORT_REFERENCE)]} {
        set given $::env(CHECK_PORT_REFERENCE)
        if {[llength $given] != 4 || [lsort [dict keys $given]] ne {fast slow}
            || ![string is double -strict [dict get $given slow]] || ![string is double -strict [dict get $given fast]]} {
            puts "FAIL  clock check: CHECK_PORT_REFERENCE must be \"slow PS fast PS\", got \"$given\""
            exit 1
        }
        dict set reference_port clk $given
        set reference_source "CHECK_PORT_REFERENCE for the port registers of clk"
    }
}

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
puts $report "# Reference: $reference_source, - where it gives no figure"
puts $report ""
set failures {}
set notes    {}
set passes   {}

# A figure of a clock and corner in a reference table, or -
proc reference {table clock corner} {
    expr {[dict exists $table $clock $corner] ? [format %.1f [dict get $table $clock $corner]] : "-"}
}

# A figure with its reference and its move from it, where one is known
proc versus {value table clock corner} {
    set known [reference $table $clock $corner]
    if {$known eq "-"} {
        return [format "%.1f ps" $value]
    }
    format "%.1f ps (%s %s, %+.1f)" $value $::reference_label $known [expr {$value - $known}]
}

foreach clock [lsort [lmap each [all_clocks] { get_property $each name }]] {
    set pins [register_pins $clock]
    set register_instances [dict create]
    foreach pin $pins {
        dict set register_instances [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    set port_pins [port_registers $register_instances]
    if {![llength $port_pins]} {
        lappend failures "$clock: no port register found"
        continue
    }

    set gated_pins [lmap instance [dict keys $gated] {
        expr {[dict exists $register_instances $instance] ? [dict get $register_instances $instance] : [continue]}
    }]

    puts $report [format "%-9s %-5s %7s %7s  %7s %7s  %7s %7s  %7s %7s  %7s %7s %7s" \
        $clock corner min max skew reference mean reference ports reference gated_min gated gated_max]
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

        puts $report [format "%-9s %-5s %7.1f %7.1f  %7.1f %7s  %7.1f %7s  %7.1f %7s  %7s %7s %7s" \
            "" $each $low $high $skew [reference $reference_skew $clock $each] \
            $handoff [reference $reference_mean $clock $each] \
            $port_mean [reference $reference_port $clock $each] {*}$gated_figures]
        puts [format "%s %s: insertion %.1f / %.1f / %.1f ps, skew %s, mean %s, port registers %s, %.1f to %.1f ps" \
            $clock $each $low $mean $high [versus $skew $reference_skew $clock $each] \
            [versus $handoff $reference_mean $clock $each] [versus $port_mean $reference_port $clock $each] \
            $port_low $port_high]

        # Skew of the core clock at SS
        if {$clock eq "clk" && $each eq "slow"} {
            if {[format %.1f $skew] > $clock_skew_limit} {
                lappend failures [format "clk skew at slow %.1f ps, above the limit of %.1f ps" $skew $clock_skew_limit]
            } else {
                lappend passes [format "clk skew at slow %.1f ps, within %.1f ps" $skew $clock_skew_limit]
            }
        }

        # Port-register arrival of the core clock at both corners
        set known [reference $reference_port $clock $each]
        if {$known ne "-"} {
            set move [expr {round(10.0 * ($port_mean - $known)) / 10.0}]
            set text [format "%s port registers at %s %.1f ps, %+.1f ps from %s ps (%s)" \
                $clock $each $port_mean $move $known $reference_label]
            if {abs($move) > $port_window} {
                lappend failures "$text, beyond $port_window ps"
            } else {
                lappend passes "$text, within $port_window ps"
            }
        } elseif {$clock eq "clk"} {
            lappend notes [format "clk port registers at %s %.1f ps, not judged without a reference" $each $port_mean]
        }

        # The mean over every register is reported, and a move beyond
        # the window noted
        set known [reference $reference_mean $clock $each]
        if {$known ne "-" && abs($handoff - $known) > $port_window} {
            lappend notes [format "%s at %s: mean register arrival %.1f ps, %+.1f ps from %s ps (%s)" \
                $clock $each $handoff [expr {$handoff - $known}] $known $reference_label]
        }
    }
    puts $report [format "%-9s %d registers, %d of them on ports and %d behind clock gates" \
        "" [llength $pins] [llength $port_pins] [llength $gated_pins]]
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
