# ----------------------------------------------------------------
# path_classes.tcl
# Worst setup path of each path class
# ----------------------------------------------------------------

# Run in the router's shell with the top's libraries from make. The
# database is CLASS_ODB, read with its extracted parasitics CLASS_SPEF
# when given, else with wires estimated from the placement and ideal
# clocks on a placed stage. The table goes to CLASS_REPORT.
source flow/settings.tcl
set class_odb    $::env(CLASS_ODB)
set class_spef   [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
set class_report $::env(CLASS_REPORT)
foreach file [concat $class_odb $class_spef] {
    if {![file exists $file]} {
        puts "FAIL  path classes: no file $file"
        exit 1
    }
}

read_db $class_odb
set built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
if {$built} {
    set ::clock_tree_built 1
}
read_sdc constraints/$level.func.sdc
if {$built} {
    set_propagated_clock [all_clocks]
}
if {$class_spef ne ""} {
    read_spef $class_spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ================================================================
# Classes
# ================================================================

# Endpoint patterns of each class, first match wins. A path that
# starts or ends at a port is a port path, and one that starts at an
# SRAM macro, or at the partition whose outputs come from its macros,
# a read path, whatever its endpoint.
set classes {
    "cache victim and allocation" {u_cache.victim* u_cache.tag* u_cache.valid* u_cache.dirty* u_cache.*tag_gate*}
    "entries_ok"                  {u_cache.entries_ok*}
    "drain"                       {u_cache.drain*}
    "P1 lookup and bank command"  {u_cache.p2* u_cache.p1* *u_bank*.cmd_* u_cx}
    "P4 loop and cache data"      {u_update.* u_cache.data* u_cache.*data_gate*}
    "timers"                      {u_timers.*}
    "register block and ring"     {u_regs.* u_ring.*}
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set thresholds {0 20 75}

proc instance_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return $name
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

proc master_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
}

proc is_sram {pin} {
    return [expr {[master_of $pin] in $::sram_masters}]
}

proc class_of {start end} {
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return "port"
    }
    if {[is_sram $start] || [master_of $start] eq "rct_cx"} {
        return "SRAM read"
    }
    if {[is_sram $end]} {
        return "SRAM write data and address"
    }
    set name [instance_of $end]
    foreach {class patterns} $::classes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $class
            }
        }
    }
    return "other"
}

# ================================================================
# Worst path of every endpoint
# ================================================================

set endpoints 100000
set paths [find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "FAIL  path classes: no timed path in $class_odb"
    exit 1
}
set figures [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set class [class_of $start $end]
    if {![dict exists $figures $class]} {
        dict set figures $class [dict create count 0 worst $slack path "[get_full_name $start] -> [get_full_name $end]" \
                                      below {0 0 0}]
    }
    dict with figures $class {
        incr count
        if {$slack < $worst} {
            set worst $slack
            set path "[get_full_name $start] -> [get_full_name $end]"
        }
        set below [lmap limit $::thresholds number $below { expr {$slack < $limit ? $number + 1 : $number} }]
    }
}

set report [open $class_report w]
puts $report "# Path classes of $class_odb, setup at [lindex $corners 0] in func"
puts $report "# Parasitics: [expr {$class_spef eq "" ? "estimated from the placement" : $class_spef}],\
 clocks [expr {$built ? "propagated" : "ideal"}]"
puts $report [format "%-30s %9s %9s %7s %7s %7s  %s" class endpoints worst "< 0" "< +20" "< +75" "worst path"]
foreach class [lsort -command {apply {{a b} {
    expr {[dict get $::figures $a worst] < [dict get $::figures $b worst] ? -1 : 1}
}}} [dict keys $figures]] {
    dict with figures $class {
        puts $report [format "%-30s %9d %9.1f %7d %7d %7d  %s" $class $count $worst {*}$below $path]
    }
}
close $report
puts "path classes: [llength $paths] endpoints, table in $class_report"
exit 0
