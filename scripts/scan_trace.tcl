# ----------------------------------------------------------------
# scan_trace.tcl
# Scan chain lengths and inversions from the placed netlists
# ----------------------------------------------------------------

# Usage: tclsh scan_trace.tcl TOP.v TOP_CHAINS.txt PART.v PART_CHAINS.txt
#            PART_INSTANCE PART_CHAIN ARGS_OUT CELL_MODEL..
# ARGS_OUT gets each chain's listed length and its inversion as
# plusargs of the shift testbench. Exits 1 when a walk from a scan
# output disagrees with the chain lists.
lassign $argv top_netlist top_list part_netlist part_list part_instance part_chain args_out
set cell_models [lrange $argv 7 end]

# ================================================================
# Cells from the kit models
# ================================================================

# Output pins of every cell, and the gate primitives of the
# combinational ones in the order of the model
set outputs    [dict create]
set primitives [dict create]
foreach file $cell_models {
    set text [read [set handle [open $file]]]
    close $handle
    foreach body [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp {\mmodule\s+(\w+)_ASAP7_75t_R\M} $body -> name]} {
            continue
        }
        set output_pins {}
        foreach {-> list} [regexp -all -inline {\moutput\s+([^;]+);} $body] {
            foreach pin [split $list ,] {
                lappend output_pins [string trim $pin]
            }
        }
        dict set outputs $name $output_pins
        regsub {\mspecify\M.*} $body {} function
        set gates {}
        foreach {-> kind terminals} [regexp -all -inline {\m(and|or|not|buf)\s*\(([^;]*)\)\s*;} $function] {
            lappend gates [list $kind {*}[lmap terminal [split $terminals ,] { string trim $terminal }]]
        }
        dict set primitives $name $gates
    }
}

# Three-valued output of a combinational cell; VALUES maps its
# input pins to 0, 1 or x.
proc cell_value {base values} {
    set gates [dict get $::primitives $base]
    foreach gate $gates {
        set terminals [lassign $gate kind out]
        set in [lmap terminal $terminals { dict get $values $terminal }]
        switch $kind {
            buf { set value [lindex $in 0] }
            not { set value [string map {0 1 1 0} [lindex $in 0]] }
            and {
                set value [expr {"0" in $in ? "0" : ("x" in $in ? "x" : "1")}]
            }
            or {
                set value [expr {"1" in $in ? "1" : ("x" in $in ? "x" : "0")}]
            }
        }
        dict set values $out $value
    }
    return [dict get $values [lindex [dict get $::outputs $base] 0]]
}

# ================================================================
# Netlist reader
# ================================================================

# Net names lose the escape and its closing blank
proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return [string trim $text]
}

proc cell_base {cell} {
    regsub {_ASAP7_75t_(R|L|SL)$} $cell {} base
    return $base
}

# Fills driver(LEVEL,NET) with {assign NET} or {cell INSTANCE CELL PIN},
# and pins(LEVEL,INSTANCE) with the pin to net map of each instance.
proc read_netlist {level file} {
    global driver pins cells outputs part_instance
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            set driver($level,[net_name $left]) [list assign [net_name $right]]
            continue
        }
        if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell instance connections]} {
            continue
        }
        if {$cell in {module input output inout wire endmodule}} {
            continue
        }
        set instance [net_name $instance]
        set cells($level,$instance) $cell
        set map [dict create]
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(([^(){}]*)\)} $connections] {
            set net [net_name $net]
            if {$net eq ""} {
                continue
            }
            dict set map $pin $net
            set base [cell_base $cell]
            if {([dict exists $outputs $base] && $pin in [dict get $outputs $base]) ||
                ($instance eq $part_instance && $pin eq "scan_out")} {
                set driver($level,$net) [list cell $instance $cell $pin]
            }
        }
        set pins($level,$instance) $map
    }
}

# ================================================================
# Chain walk
# ================================================================

# Value of a net in shift: 1 behind test_mode or scan_en through
# buffers and inverters, unknown otherwise
proc shift_value {level net} {
    global driver pins
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net in {test_mode scan_en}} {
            return [expr {$inverted ? "0" : "1"}]
        }
        if {![info exists driver($level,$net)]} {
            return x
        }
        set entry $driver($level,$net)
        if {[lindex $entry 0] eq "assign"} {
            set net [lindex $entry 1]
            continue
        }
        lassign $entry -> instance cell pin
        set base [cell_base $cell]
        if {[regexp {^INV} $base]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $base]} {
            return x
        }
        set net [pin_net $pins($level,$instance) A]
    }
    return x
}

proc pin_net {map pin} {
    if {[dict exists $map $pin]} {
        return [dict get $map $pin]
    }
    return ""
}

# Walks back from NET; gives {start length inversions note}
proc walk {level net} {
    global driver pins part_instance
    set length 0
    set inversions 0
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq ""} {
            return [list "" $length $inversions "unconnected pin after $length flops"]
        }
        if {[regexp {^scan_in(\[\d+\])?$} $net]} {
            return [list $net $length $inversions ""]
        }
        if {![info exists driver($level,$net)]} {
            return [list "" $length $inversions "open at net $net"]
        }
        set entry $driver($level,$net)
        if {[lindex $entry 0] eq "assign"} {
            set net [lindex $entry 1]
            continue
        }
        lassign $entry -> instance cell pin
        set map  $pins($level,$instance)
        set base [cell_base $cell]

        # partition: its own chain, then on from its scan input
        if {$instance eq $part_instance} {
            lassign [walk part scan_out] start inner_length inner_inversions note
            if {$start eq ""} {
                return [list "" $length $inversions "inside $part_instance: $note"]
            }
            incr length $inner_length
            incr inversions $inner_inversions
            set net [pin_net $map scan_in]
            continue
        }

        # scan flop: one stage, inverted at QN
        if {[string match SDFH* $base]} {
            incr length
            if {$pin eq "QN"} {
                incr inversions
            }
            set net [pin_net $map SI]
            continue
        }
        if {[regexp {^(BUF|HB)} $base]} {
            set net [pin_net $map A]
            continue
        }
        if {[regexp {^INV} $base]} {
            incr inversions
            set net [pin_net $map A]
            continue
        }
        if {[regexp {^(TIE|DFF|DHL|DLL|ICG)} $base]} {
            return [list "" $length $inversions "cut at $instance ($cell)"]
        }

        # A gate on the chain, such as the clamp on the partition's output,
        # must pass exactly one input in shift, with test_mode and scan_en
        # at 1 and every other input unknown. Its value at that input's 0
        # and 1 gives the inversion.
        if {![dict exists $::primitives $base] || [llength [dict get $::primitives $base]] == 0} {
            return [list "" $length $inversions "cell $instance ($cell) has no model"]
        }
        set side [dict create]
        dict for {input input_net} $map {
            if {$input ne $pin} {
                dict set side $input [shift_value $level $input_net]
            }
        }
        set chain_pins {}
        dict for {input value} $side {
            if {$value ne "x"} {
                continue
            }
            set low  [cell_value $base [dict replace $side $input 0]]
            set high [cell_value $base [dict replace $side $input 1]]
            if {"x" ni [list $low $high] && $low ne $high} {
                lappend chain_pins $input $high
            }
        }
        if {[llength $chain_pins] != 2} {
            return [list "" $length $inversions "gate $instance ($cell) passes {$chain_pins} in shift"]
        }
        lassign $chain_pins input high
        if {$high eq "0"} {
            incr inversions
        }
        set net [dict get $map $input]
    }
    return [list "" $length $inversions "no scan input within $step steps, a loop"]
}

# ================================================================
# Chain lists
# ================================================================

proc read_list {file} {
    set lengths [dict create]
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain\s+(\S+)\s+(\S+)\s+clock\s+(\S+)\s+length\s+(\d+)} $line -> input output clock length]} {
            dict set lengths $output [list $input $clock $length]
        }
    }
    close $handle
    return $lengths
}

read_netlist top  $top_netlist
read_netlist part $part_netlist
set top_chains  [read_list $top_list]
set part_chains [read_list $part_list]
if {[dict size $part_chains] != 1} {
    puts "FAIL  $part_list lists [dict size $part_chains] chains, not one"
    exit 1
}
set part_length [lindex [dict get $part_chains scan_out] 2]

# ================================================================
# Walk every chain
# ================================================================

set ports [lsort -unique [regexp -all -inline {scan_out\[\d+\]} [array names driver top,*]]]
set ports [lsort -command {apply {{a b} {
    regexp {\d+} $a x; regexp {\d+} $b y; expr {$x - $y}
}}} $ports]
if {[llength $ports] == 0} {
    puts "FAIL  no scan outputs in $top_netlist"
    exit 1
}

set status 0
set plusargs {}
puts [format "%-13s %-13s %8s %8s %10s  %s" output start listed traced inversions note]
foreach port $ports {
    regexp {\d+} $port index
    set listed 0
    if {[dict exists $top_chains $port]} {
        set listed [lindex [dict get $top_chains $port] 2]
    }
    if {$index == $part_chain} {
        incr listed $part_length
    }
    lassign [walk top $port] start traced inversions note
    set parity [expr {$inversions % 2}]
    if {$note eq "" && $start ne "scan_in\[$index\]"} {
        set note "starts at $start"
    }
    if {$note eq "" && $traced != $listed} {
        set note "listed $listed"
    }
    if {$listed == 0} {
        set note [string trim "$note, not listed" ", "]
    }
    if {$note ne ""} {
        set status 1
    }
    puts [format "%-13s %-13s %8d %8d %10d  %s" $port $start $listed $traced $inversions $note]
    lappend plusargs "+length_$index=$listed" "+invert_$index=$parity"
}

set handle [open $args_out w]
puts $handle [join $plusargs \n]
close $handle
exit $status
