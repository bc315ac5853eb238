# ----------------------------------------------------------------
# handoff_model_check.tcl
# Port arcs of a timing model against flat timing
# ----------------------------------------------------------------

# Environment: LEVEL, CORNER, CONTEXT (flat or model), HANDOFF (the
# hand-off folder), PROBE_PORTS, and the level's libraries from make
set level   $::env(LEVEL)
set corner  $::env(CORNER)
set handoff $::env(HANDOFF)
set context $::env(CONTEXT)
set tag     [dict get {slow ss fast ff} $corner]
set partition rct_cx
set instance  u_cx

# ================================================================
# Design
# ================================================================

proc port_declarations {netlist} {
    set file [open $netlist]
    set declarations {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        }
        if {[regexp {^\s*(wire|assign|[A-Za-z]\w+\s+\S+\s*\()} $line] && [llength $declarations]} {
            break
        }
    }
    close $file
    return $declarations
}

if {$context eq "flat"} {
    # The partition comes from its netlist, not from its model
    set cell_libs $::env([dict get {slow SLOW_LIBS fast FAST_LIBS} $corner])
    foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
        if {![string match "$partition.*" [file tail $lib]]} {
            read_liberty $lib
        }
    }
    if {$level ne $partition} {
        read_verilog $handoff/$partition.v
    }
    read_verilog $handoff/$level.v
    link_design $level
    read_spef $handoff/$level.$tag.spef
    if {$level ne $partition} {
        read_spef -path $instance $handoff/$partition.$tag.spef
    }
} else {
    read_liberty $handoff/$level.$tag.lib
    set netlist $handoff/logs/$level.$tag.model_top.v
    set file [open $netlist w]
    set declarations [port_declarations $handoff/$level.v]
    puts $file "module model_top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
    foreach port $declarations {
        lassign $port direction range name
        puts $file "    $direction $range $name;"
    }
    puts $file "    $level u_model ([join [lmap port $declarations { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $netlist
    link_design model_top
}

# ================================================================
# Constraints
# ================================================================

create_clock -name clk -period 1250 [get_ports clk]
if {[llength [get_ports -quiet ring_clk]]} {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_case_analysis 0 [get_ports scan_en]
if {[llength [get_ports -quiet test_mode]]} {
    set_case_analysis 0 [get_ports test_mode]
}
set_load 5 [all_outputs]
source constraints/derates.sdc
set_propagated_clock [all_clocks]

# ================================================================
# Arcs
# ================================================================

# Each probed port gets a delay of 0 against its clock at the clock
# port, with no driver, so that its slack is the arc itself. The
# model's output arcs are plain cell arcs, so the derates apply to
# them here as they do at the level above.

foreach {port clock} $::env(PROBE_PORTS) {
    set object [get_ports $port]
    set input  [expr {[get_property $object direction] eq "input"}]
    if {$input} {
        set_input_delay 0 -clock $clock $object
    } else {
        set_output_delay 0 -clock $clock $object
    }
    foreach {check side} {setup max hold min} {
        set ends [expr {$input ? [find_timing_paths -from $object -path_delay $side]
                               : [find_timing_paths -to $object -path_delay $side]}]
        set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
        puts "ARC $context $tag $port $check $slack"
    }
}
