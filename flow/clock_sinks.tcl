# ----------------------------------------------------------------
# clock_sinks.tcl
# Registers of a clock, their arrivals and the port registers
# ----------------------------------------------------------------

# ================================================================
# Sinks and their arrivals
# ================================================================

# The registers of a clock are its edge-triggered rising-edge
# registers, without macros and memories and without cells that drive
# a clock (clock gates and dividers). The hand-off figure is taken as
# the constraints compute it, which counts the SRAM clock pins too
# (10 of about 11,500 sinks, under 0.2 ps). The arrival of a register
# is midway between its early and late arrival.
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend pins $pin
        }
    }
    return $pins
}

proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc statistics {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# ================================================================
# Port registers
# ================================================================

# The first register behind each input port and the last one before
# each output port. Scan ports are left out, because their chain ends
# follow every restitch and they are timed at the shift clock.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set skipped_ports {scan_in* scan_out* scan_en test_mode}

proc skipped_port {name} {
    foreach pattern $::skipped_ports {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_registers {register_instances} {
    set found {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $::clock_ports || [skipped_port $name]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set instance [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $register_instances $instance]} {
                lappend found [dict get $register_instances $instance]
            }
        }
    }
    lsort -unique $found
}
