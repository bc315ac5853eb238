# ----------------------------------------------------------------
# clock_balance.tcl
# Leaf arrivals of the core clock balanced on global routes
# ----------------------------------------------------------------

# Sourced by the clock tree stage once the tree stands. The tree is
# balanced on wires estimated from the placement, which leave the long
# nets of the gated trees and of the far branches short. On global
# routes the registers of run 26 spread over 47 ps at SS where the
# estimate gave 28 ps. Each pass routes the design globally, times the
# registers on those routes, and puts padding buffers in front of each
# leaf driver whose registers come too early against the latest. A
# leaf driver is the buffer or clock gate that drives the registers'
# clock pins. Moving late drivers up the tree was tried as well, and
# the load it added to the upper nets made others later.
source flow/clock_sinks.tcl

foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# Registers of the clock by the instance that drives their clock pins
proc leaf_units {clock} {
    set units [dict create]
    foreach pin [register_pins $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict lappend units [[$driver getInst] getName] $pin
        }
    }
    return $units
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Clock input of a leaf driver: a buffer's input or a gate's clock
proc unit_input {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        return $clock_pin
    }
    return [buffer_input $inst]
}

# Every set of one or two padding buffers, with its delay
proc pad_sets {delays} {
    set sets {}
    set cells [dict keys $delays]
    foreach first $cells {
        lappend sets [list [list $first] [dict get $delays $first]]
        foreach second [lrange $cells [lsearch -exact $cells $first] end] {
            lappend sets [list [list $first $second] [expr {[dict get $delays $first] + [dict get $delays $second]}]]
        }
    }
    return $sets
}

set balance_report [open $build/6_cts_balance.txt w]
puts $balance_report [format "%-5s %8s %8s %8s %8s  %6s %6s" pass min median max skew padded units]
set last_skew 1e9
set last_pads {}
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    detailed_placement
    global_route -allow_congestion -congestion_iterations 100
    estimate_parasitics -global_routing

    set units [leaf_units clk]
    set means [dict create]
    set all {}
    dict for {name pins} $units {
        set times [lmap pin $pins { expr {[set time [pin_arrival $pin clk slow]] eq "" ? [continue] : $time} }]
        if {[llength $times]} {
            dict set means $name [mean_of $times]
            lappend all {*}$times
        }
    }
    set sorted [lsort -real $all]
    set latest [lindex $sorted end]
    set skew   [expr {$latest - [lindex $sorted 0]}]
    set line [format "%-5d %8.1f %8.1f %8.1f %8.1f" $pass [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] \
        $latest $skew]

    # A pass that made the spread worse is taken back, and the passes end
    if {$skew > $last_skew} {
        foreach name $last_pads {
            remove_pad [$block findInst $name]
        }
        puts $balance_report "$line  worse than the pass before, its [llength $last_pads] pads taken out"
        break
    }
    if {$skew <= $clock_balance_goal || $pass == $clock_balance_passes} {
        puts $balance_report "$line  final, [dict size $means] leaf drivers"
        break
    }
    set last_skew $skew

    # Early drivers, those whose registers come more than the goal
    # before the latest, behind the padding buffers that bring them
    # nearest to half the goal before it. The buffers' delays are
    # measured once, in front of the earliest driver, since every
    # driver's input is a similar load.
    set aim   [expr {$latest - $clock_balance_goal / 2.0}]
    set early {}
    dict for {name mean} $means {
        if {$mean < $latest - $clock_balance_goal} {
            lappend early [list [$block findInst $name] $mean]
        }
    }
    set early [lsort -real -index 1 $early]
    set last_pads {}
    if {[llength $early]} {
        set probe [lindex $early 0 0]
        set probe_pins [dict get $units [$probe getName]]
        set before [mean_of [lmap pin $probe_pins { pin_arrival $pin clk slow }]]
        set location [list [expr {double([[$probe getBBox] xMin]) / $dbu}] [expr {double([[$probe getBBox] yMin]) / $dbu}]]
        set delays {}
        foreach cell $clock_balance_buffers {
            set pad [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin [unit_input $probe]]] \
                -location $location -buffer_name clock_balance -net_name clock_balance]
            estimate_parasitics -global_routing
            dict set delays $cell [expr {[mean_of [lmap pin $probe_pins { pin_arrival $pin clk slow }]] - $before}]
            remove_pad [$block findInst [get_full_name $pad]]
        }
        estimate_parasitics -global_routing
        set candidates [pad_sets $delays]
        foreach entry $early {
            lassign $entry inst mean
            set best [list [expr {abs($aim - $mean)}] {}]
            foreach candidate $candidates {
                lassign $candidate cells delay
                if {$mean + $delay <= $latest && abs($aim - $mean - $delay) < [lindex $best 0]} {
                    set best [list [expr {abs($aim - $mean - $delay)}] $cells]
                }
            }
            set box [$inst getBBox]
            set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            foreach cell [lindex $best 1] {
                set pad [insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin [unit_input $inst]]] \
                    -location $location -buffer_name clock_balance -net_name clock_balance]
                lappend last_pads [get_full_name $pad]
            }
        }
    }
    puts $balance_report [format "%s  %6d %6d" $line [llength $last_pads] [dict size $means]]
    flush $balance_report
}
close $balance_report
detailed_placement
estimate_parasitics -placement
