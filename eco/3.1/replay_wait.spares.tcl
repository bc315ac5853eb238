# ----------------------------------------------------------------
# replay_wait.spares.tcl
# Release 3.1 NAK wait rule on spare cells
# ----------------------------------------------------------------

# Sourced by flow/spare_eco.tcl, which reads eco_cells, eco_flops,
# eco_leaves and eco_touched from it.

set block [ord::get_db_block]

proc eco_fail {text} {
    puts "FAIL  eco: $text"
    error $text
}

# ================================================================
# Queries
# ================================================================

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        eco_fail "[$inst getName]/$pin has no net"
    }
    return [$term getNet]
}

# The one input pin of the given pin name on a cell of the given kind
# among the net's loads
proc eco_load {net kind pin} {
    set found {}
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[string match ${kind}_ASAP7* [$master getName]] && [[$term getMTerm] getName] eq $pin} {
            lappend found [$term getInst]
        }
    }
    if {[llength $found] != 1} {
        eco_fail "[llength $found] loads $kind/$pin on [$net getName], one expected"
    }
    return [lindex $found 0]
}

# A found net must be driven by the expected kind of cell and pin
proc eco_expect_driver {label net kind pin} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        eco_fail "$label net [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match ${kind}_ASAP7* $master] || [[$driver getMTerm] getName] ne $pin} {
        eco_fail "$label net [$net getName] is driven by $master/[[$driver getMTerm] getName], not $kind/$pin"
    }
    puts [format "eco: %-13s %-10s driven by %s/%s (%s)" $label [$net getName] \
        [[$driver getInst] getName] $pin $master]
}

# Inverted head valid of the replay FIFO
set replay_valid [eco_inst {u_replay.u_fifo.valid[0]$_DFFE_PP_}]
set nets(notvalid) [eco_pin_net $replay_valid QN]
eco_expect_driver notvalid $nets(notvalid) SDFH* QN

# Buffered rpl_ready
set ready_port [$block findBTerm rpl_ready]
if {$ready_port eq "NULL" || [$ready_port getNet] eq "NULL"} {
    eco_fail "no net on port rpl_ready"
}
set ready_buffer [eco_load [$ready_port getNet] BUF* A]
set nets(ready) [eco_pin_net $ready_buffer Y]
eco_expect_driver ready $nets(ready) BUF* Y

# Replay credit: pin A2 of the OAI22 that loads bit 91 (no_credit) of
# the P1 event when it is selected. Its B2 is the register's own QN,
# which holds the bit otherwise.
set no_credit [eco_inst {u_arbiter.p1_event[91]$_DFFE_PP_}]
set no_credit_mux [[[eco_pin_net $no_credit D] getFirstOutput] getInst]
if {![string match OAI22* [[$no_credit_mux getMaster] getName]] ||
    [eco_pin_net $no_credit_mux B2] ne [eco_pin_net $no_credit QN]} {
    eco_fail "D of [$no_credit getName] is not an OAI22 holding on its own QN"
}
set nets(credit) [eco_pin_net $no_credit_mux A2]
set credit_driver [$nets(credit) getFirstOutput]
if {$credit_driver eq "NULL"} {
    eco_fail "credit net [$nets(credit) getName] has no driver"
}
puts [format "eco: %-13s %-10s driven by %s (%s), A2 of %s" credit [$nets(credit) getName] \
    [[$credit_driver getInst] getName] [[[$credit_driver getInst] getMaster] getName] [$no_credit_mux getName]]

# Kind bits of the header FIFO head, bit 1 inverted
set kind_high [eco_inst {u_rx_check.u_fifo.entry[1]$_DFFE_PP_}]
set nets(notkind1) [eco_pin_net $kind_high QN]
eco_expect_driver notkind1 $nets(notkind1) SDFH* QN

set kind_low [eco_inst {u_rx_check.u_fifo.entry[0]$_DFFE_PP_}]
set kind_inverter [eco_load [eco_pin_net $kind_low QN] INV* A]
set nets(kind0) [eco_pin_net $kind_inverter Y]
eco_expect_driver kind0 $nets(kind0) INV* Y

# Release 3.0's inverted rx_ok, and the loads that move to the new one
set rx_valid [eco_inst {u_rx_check.u_fifo.valid[0]$_DFFE_PP_}]
set rx_ok_gate [eco_load [eco_pin_net $rx_valid QN] AO21* B]
set nets(notready_old) [eco_pin_net $rx_ok_gate Y]
eco_expect_driver notready_old $nets(notready_old) AO21* Y
set notready_loads {}
foreach term [$nets(notready_old) getITerms] {
    if {[$term isInputSignal]} {
        lappend notready_loads $term
    }
}
set load_kinds [lsort [lmap term $notready_loads {
    string cat [regsub {_ASAP7.*} [[[$term getInst] getMaster] getName] {}] / [[$term getMTerm] getName]
}]]
if {$load_kinds ne {INVx1/A OA332x2/B2 OA332x2/B3 OAI21x1/A2}} {
    eco_fail "loads of notready_old are $load_kinds, not those of release 3.0"
}

# Revision bit 0 on its kept tie cell
set revision_tie [eco_inst {u_regs.u_revision.g_bit[0].g_low.u_tie}]
set nets(revision_tie) [eco_pin_net $revision_tie L]
eco_expect_driver revision_tie $nets(revision_tie) TIELO* L
set revision_loads [lmap term [$nets(revision_tie) getITerms] {
    expr {[$term isInputSignal] ? $term : [continue]}
}]
if {![llength $revision_loads]} {
    eco_fail "revision bit 0 has no load"
}

# ================================================================
# Mapping
# ================================================================

# Role, spare kind, input pins on nets, output pin on its net. A net
# named here and not found above is new.
set eco_mapping {
    refused_now     NOR2x1    {A notvalid B ready}                            {Y refused_now}
    refused_last    DFFHQNx1  {D refused_now CLK leaf_refused_last}           {QN refused_last_n}
    last_inverter   INVx2     {A refused_last_n}                              {Y refused_last}
    refused_before  DFFHQNx1  {D refused_last CLK leaf_refused_before}        {QN refused_before_n}
    stalled         NOR2x1    {A refused_last_n B refused_before_n}           {Y stalled}
    nak_may_wait    NOR2x1    {A credit B stalled}                            {Y nak_may_wait}
    kind_nak        NOR2x1    {A notkind1 B kind0}                            {Y kind_nak}
    rx_ok           AOI21x1   {A1 nak_may_wait A2 kind_nak B notready_old}    {Y rx_ok}
    ready_inverter  INVx2     {A rx_ok}                                       {Y notready_new}
    revision_bit0   INVx2     {A revision_tie}                                {Y revision_0}
}

# Loads moved from an old net to a new one
set eco_moves [list notready_old notready_new $notready_loads revision_tie revision_0 $revision_loads]

# Port-register arrival of clk that the hand-off constraints of
# release 3.0 state (ps), and the window round it in which a leaf is
# taken, half the 10 ps allowed, for the load and wire that the flop
# adds
set port_arrival {slow 246.6 fast 150.6}
set leaf_window  5.0

# ================================================================
# Free spares
# ================================================================

# Spares of the list whose inputs are all still on their own tie
set spare_free [dict create]
set file [open $spare_list]
foreach line [split [read $file] \n] {
    if {![llength $line] || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set tie_net [$block findNet ${name}_low]
    set tied 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne $tie_net} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend spare_free [regsub {_ASAP7.*} $master {}] $inst
    }
}
close $file

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ================================================================
# Clock leaves of the stall registers
# ================================================================

# Ungated leaf nets of clk that clock port registers, with their mean
# port-register arrival at each corner
source flow/clock_sinks.tcl
set clock_pins [register_pins clk]
set register_instances [dict create]
foreach pin $clock_pins {
    dict set register_instances [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set leaf_sinks [dict create]
foreach pin [port_registers $register_instances] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    dict lappend leaf_sinks $net $pin
}
set leaves [dict create]
dict for {name pins} $leaf_sinks {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set gates [lmap cell [get_fanin -to [get_pins -of_objects [get_cells [[$driver getInst] getName]] \
        -filter "direction == input"] -flat -only_cells] {
        expr {[get_property $cell is_clock_gate] ? [get_full_name $cell] : [continue]}
    }]
    if {[llength $gates]} {
        continue
    }
    set arrivals {}
    foreach corner {slow fast} {
        lappend arrivals $corner [lindex [statistics [lmap pin $pins { pin_arrival [get_pins $pin] clk $corner }]] 1]
    }
    if {abs([dict get $arrivals slow] - [dict get $port_arrival slow]) <= $leaf_window &&
        abs([dict get $arrivals fast] - [dict get $port_arrival fast]) <= $leaf_window} {
        dict set leaves $name [list $net $arrivals]
    }
}
if {![dict size $leaves]} {
    eco_fail "no ungated port-register leaf of clk within $leaf_window ps of $port_arrival"
}

# The leaf with a pin nearest to a cell, and that distance
proc nearest_leaf {inst} {
    lassign [inst_center $inst] fx fy
    set best ""
    dict for {name entry} $::leaves {
        foreach term [[lindex $entry 0] getITerms] {
            lassign [inst_center [$term getInst]] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
    }
    list $best $best_distance
}

# ================================================================
# Spare choice
# ================================================================

# Each role takes the nearest free spare of its kind to the centroid of
# the pins it connects: the drivers of its input nets and the loads of
# its output net, old cells where they stay and spares where chosen.
# The choice is repeated until no role changes, so that the chain of
# new cells settles on one another. A flop's clock wire counts too,
# since each added micron delays its clock: its distance is that to
# the centroid and to the nearest leaf together.
set leaf_distance [dict create]
foreach spare [dict get $spare_free DFFHQNx1] {
    dict set leaf_distance $spare [lindex [nearest_leaf $spare] 1]
}
set eco_roles [dict create]
foreach {role kind inputs output} $eco_mapping {
    dict set eco_roles $role [list $kind $inputs [lindex $output 1]]
}

proc role_points {role} {
    global eco_roles nets eco_cells eco_moves
    lassign [dict get $eco_roles $role] kind inputs output
    set points {}
    foreach {pin net} $inputs {
        if {[info exists nets($net)]} {
            if {[string match leaf_* $net]} {
                continue
            }
            lappend points [inst_center [[$nets($net) getFirstOutput] getInst]]
        } else {
            dict for {other entry} $eco_roles {
                if {[lindex $entry 2] eq $net && [dict exists $eco_cells $other]} {
                    lappend points [inst_center [dict get $eco_cells $other]]
                }
            }
        }
    }
    dict for {other entry} $eco_roles {
        foreach {pin net} [lindex $entry 1] {
            if {$net eq $output && [dict exists $eco_cells $other]} {
                lappend points [inst_center [dict get $eco_cells $other]]
            }
        }
    }
    foreach {old new loads} $eco_moves {
        if {$new eq $output} {
            foreach term $loads {
                lappend points [inst_center [$term getInst]]
            }
        }
    }
    return $points
}

set eco_cells [dict create]
set settled 0
for {set round 1} {$round <= 8 && !$settled} {incr round} {
    set chosen [dict create]
    set taken  {}
    dict for {role entry} $eco_roles {
        set points [role_points $role]
        if {![llength $points]} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set best ""
        foreach spare [dict get $spare_free [lindex $entry 0]] {
            if {$spare in $taken} {
                continue
            }
            lassign [inst_center $spare] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {[dict exists $leaf_distance $spare]} {
                set distance [expr {$distance + [dict get $leaf_distance $spare]}]
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            eco_fail "no free spare [lindex $entry 0] for $role"
        }
        dict set chosen $role $best
        lappend taken $best
    }
    set settled [expr {$chosen eq $eco_cells && [dict size $chosen] == [dict size $eco_roles]}]
    set eco_cells $chosen
}
if {!$settled} {
    eco_fail "spare choice did not settle in 8 rounds"
}
puts "eco: spare choice settled in [expr {$round - 1}] rounds"

# Each flop takes the leaf with a pin nearest to it
set eco_flops  {}
set eco_leaves [dict create]
foreach role {refused_last refused_before} {
    set flop [dict get $eco_cells $role]
    lassign [nearest_leaf $flop] leaf distance
    set nets(leaf_$role) [lindex [dict get $leaves $leaf] 0]
    lappend eco_flops $flop
    dict set eco_leaves [$flop getName] $leaf
    lassign [lindex [dict get $leaves $leaf] 1] - slow_arrival - fast_arrival
    puts [format "eco: %-7s %-18s on leaf %s, %.1f um away, its port registers at %.1f / %.1f ps" $role \
        [$flop getName] $leaf [expr {$distance / double([$block getDbUnitsPerMicron])}] $slow_arrival $fast_arrival]
}

# ================================================================
# Connections
# ================================================================

set eco_touched {}
proc touch {net} {
    if {[$net getName] ni $::eco_touched} {
        lappend ::eco_touched [$net getName]
    }
}

# New nets
foreach {role kind inputs output} $eco_mapping {
    set name [lindex $output 1]
    set nets($name) [odb::dbNet_create $block eco_$name]
}

# Each spare leaves its tie, then takes its nets. The spare gates, their
# tie nets and the revision tie net are dont_touch, which is lifted for
# the edit and set again after it.
foreach {role kind inputs output} $eco_mapping {
    set spare [dict get $eco_cells $role]
    set tie_net [$block findNet [$spare getName]_low]
    touch $tie_net
    set guarded [$spare isDoNotTouch]
    $spare setDoNotTouch 0
    foreach {pin net} [concat $inputs $output] {
        set term [$spare findITerm $pin]
        set net_guarded [$nets($net) isDoNotTouch]
        $nets($net) setDoNotTouch 0
        if {[$term getNet] ne "NULL"} {
            set old [$term getNet]
            set old_guarded [$old isDoNotTouch]
            $old setDoNotTouch 0
            $term disconnect
            $old setDoNotTouch $old_guarded
        }
        $term connect $nets($net)
        $nets($net) setDoNotTouch $net_guarded
        touch $nets($net)
    }
    $spare setDoNotTouch $guarded
    lassign [inst_center $spare] x y
    puts [format "eco: %-9s %-18s %-10s at %7.3f %7.3f um  %s" $role [$spare getName] $kind \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join [concat $inputs $output]]]
}

# Loads moved onto the new nets
foreach {old new loads} $eco_moves {
    touch $nets($old)
    set guarded [$nets($old) isDoNotTouch]
    $nets($old) setDoNotTouch 0
    foreach term $loads {
        $term disconnect
        $term connect $nets($new)
        puts "eco: [[$term getInst] getName]/[[$term getMTerm] getName] moved from [$nets($old) getName] to [$nets($new) getName]"
    }
    $nets($old) setDoNotTouch $guarded
}
