# ----------------------------------------------------------------
# scan_stitch.tcl
# Stitch the scan flops into chains by location
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ================================================================
# Clock of each scan flop
# ================================================================

# The port behind a clock pin, through buffers, inverters and clock
# gates; empty where the clock comes from logic.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan flop [$inst getName] has no clock from a port"
    }
    dict lappend domains $clock $inst
}

# ================================================================
# Scan ports
# ================================================================

# Ports in bit order; a scalar port is its own list
proc scan_ports {base} {
    set ports {}
    foreach port [$::block getBTerms] {
        set name [$port getName]
        if {$name eq $base} {
            return [list $port]
        }
        if {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
            lappend ports [list $bit $port]
        }
    }
    return [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
}
set inputs  [scan_ports scan_in]
set outputs [scan_ports scan_out]

# ================================================================
# Chains
# ================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one clock are cut into vertical slices of equal count,
# one a chain, and each slice is walked in rows of 5.4 um that turn
# at the slice's edges.
set band [expr {round(5.4 * $dbu)}]
set report [open $build/scan_chains.txt w]
foreach {clock range} $scan_chains {
    set chain_inputs  [lrange $inputs  {*}$range]
    set chain_outputs [lrange $outputs {*}$range]
    set count [llength $chain_inputs]
    if {![dict exists $domains $clock]} {
        error "no scan flops on clock $clock"
    }
    if {$count == 0} {
        error "no scan ports for clock $clock"
    }
    set flops  [lsort -integer -index 1 [lmap inst [dict get $domains $clock] { list $inst {*}[centre $inst] }]]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    if {$length > $max_chain_length} {
        error "clock $clock needs chains of $length flops on $count ports, more than $max_chain_length"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set slice [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set rows {}
        foreach entry $slice {
            dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
        }
        set order {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -integer -index 1 [dict get $rows $row]]
            if {$turn} {
                set line [lreverse $line]
            }
            lappend order {*}[lmap entry $line { lindex $entry 0 }]
            set turn [expr {!$turn}]
        }

        # Scan input, flop to flop, scan output
        set scan_in  [lindex $chain_inputs $chain]
        set scan_out [lindex $chain_outputs $chain]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$scan_in getName]]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
        }

        # The output was tied low until now: drop the tie if it
        # serves nothing else.
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads [lmap pin [$old getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
            if {[llength $loads] == 0} {
                foreach pin [$old getITerms] {
                    odb::dbInst_destroy [$pin getInst]
                }
                odb::dbNet_destroy $old
            }
        }

        puts $report "chain [$scan_in getName] [$scan_out getName] clock $clock length [llength $order]"
        stage_note "chain [$scan_in getName] on $clock: [llength $order] flops"
    }
}
close $report
