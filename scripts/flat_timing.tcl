# ----------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across both levels, flat
# ----------------------------------------------------------------

# Run in the router's shell with the top's libraries from make. Each
# level gives its netlist and parasitics; the partition's are read
# under its instance. STAGE picks the files of the partition (5_place,
# or final for the routed database) and TOP_STAGE those of the top (the
# same, or 9_eco after its hold ECO); CORNER picks the library (slow or
# fast) and MODE the constraints (func or shift). One session times
# one corner and mode.
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set top_stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : $stage}]
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set top       amarante_rct
set partition rct_cx
set instance  u_cx
set top_dir   [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/$top"}]

# Another clk period in ps (FLAT_PERIOD), for a run at another
# frequency, and other constraints (FLAT_SDC), for a bad input
set period_override [expr {[info exists ::env(FLAT_PERIOD)] ? $::env(FLAT_PERIOD) : ""}]
set constraints     [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/$top.$mode.sdc"}]
set period_tag      [expr {$period_override eq "" ? "" : "_${period_override}ps"}]
set out [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT)
               : "$top_dir/flat_timing_${stage}_${mode}_${corner}${period_tag}.txt"}]
if {$period_override ne "" && ![string is double -strict $period_override]} {
    puts "FAIL  flat timing: FLAT_PERIOD must be a period in ps, got \"$period_override\""
    exit 1
}

set inputs [list build/$partition/$stage.v $top_dir/$top_stage.v \
                 build/$partition/$stage.spef $top_dir/$top_stage.spef $constraints]
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL  flat timing: no file $file"
        exit 1
    }
}

# Cells and SRAM views of the corner; the partition comes from its
# netlist, not from its timing views
switch $corner {
    slow    { set cell_libs $::env(SLOW_LIBS) }
    fast    { set cell_libs $::env(FAST_LIBS) }
    default { puts "FAIL  flat timing: no corner $corner"; exit 1 }
}
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
    if {![string match "$partition.*" [file tail $lib]]} {
        read_liberty $lib
    }
}
read_verilog build/$partition/$stage.v
read_verilog $top_dir/$top_stage.v
link_design $top
if {[llength [get_cells $instance]] != 1 || [get_property [get_cells $instance] is_hierarchical] != 1} {
    puts "FAIL  flat timing: $instance is not linked to the partition's netlist"
    exit 1
}

read_spef $top_dir/$top_stage.spef
read_spef -path $instance build/$partition/$stage.spef

# Placed stages have ideal clocks; from the tree on the SDC gives port
# delays against the built tree
set routed [expr {![regexp {^[2-5]_} $stage]}]
if {$routed} {
    set ::clock_tree_built 1
}
if {$period_override ne ""} {
    set clk_period $period_override
}
read_sdc $constraints
if {$routed} {
    set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]
if {$period_override ne "" && abs($period - $period_override) > 0.01} {
    puts [format "FAIL  flat timing: clk period %.1f ps in %s, not FLAT_PERIOD %s ps" \
              $period $constraints $period_override]
    exit 1
}

# ================================================================
# Margins
# ================================================================

# Setup margins at SS in func on the routed layout (ps). The SRAM
# margin covers every path from an SRAM output or into an SRAM input,
# because the macros' views are typical only. Both are judged at the
# design's own period.
set setup_margin 20.0
set sram_margin  75.0

set srams [get_cells -hierarchical -quiet -filter "is_memory == 1"]
if {![llength $srams]} {
    puts "FAIL  flat timing: no SRAM macro found in $top"
    exit 1
}
set sram_masters [lsort -unique [lmap cell $srams { get_property $cell ref_name }]]

# Slack, start and end of the worst setup path among those selected
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                           [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set worst_all  [worst_path]
set worst_from [worst_path -from $srams]
set worst_to   [worst_path -to $srams]

# ================================================================
# Reports
# ================================================================

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set tns   [sta::total_negative_slack -max]
set report [open $out w]
puts $report [format "flat %-8s %-5s %-4s clk %.1f ps  setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" \
                  $stage $mode $corner $period $setup $tns $hold]
puts $report "constraints $constraints"
puts $report [format "SRAM macros %d (%s)" [llength $srams] [join $sram_masters ", "]]
foreach {label worst} [list "worst setup path" $worst_all "worst from an SRAM" $worst_from \
                           "worst into an SRAM" $worst_to] {
    if {[llength $worst]} {
        puts $report [format "%-20s %8.1f ps  %s -> %s" $label {*}$worst]
    } else {
        puts $report [format "%-20s none" $label]
    }
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $out
report_checks -path_delay max -through [get_pins $instance/*] -sort_by_slack >> $out
report_checks -path_delay max -from $srams -sort_by_slack >> $out
report_checks -path_delay max -to $srams -sort_by_slack >> $out
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $out
report_checks -path_delay min -through [get_pins $instance/*] -sort_by_slack >> $out

puts [format "flat %s %s %s at clk %.1f ps: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, report in %s" \
          $stage $mode $corner $period $setup $tns $hold $out]

# ================================================================
# Verdict
# ================================================================

# Hold is repaired with the clock tree, so the placed stages judge
# setup alone.
set failed 0
if {$setup < 0 || ($routed && $hold < 0)} {
    puts "FAIL  flat timing: negative slack"
    set failed 1
}
if {!$routed} {
    puts "NOTE  flat timing: hold not judged before the clock tree"
}

# Margins are judged at SS in func on the routed layout at the
# design's period, and noted at SS in func otherwise.
set judged [expr {$routed && $period_override eq ""}]
if {$mode eq "func" && $corner eq "slow"} {
    foreach {label worst margin} [list "setup" $worst_all $setup_margin \
                                      "setup from an SRAM" $worst_from $sram_margin \
                                      "setup into an SRAM" $worst_to $sram_margin] {
        if {![llength $worst]} {
            puts "[expr {$judged ? "FAIL" : "NOTE"}]  flat timing: no $label path"
            set failed [expr {$failed || $judged}]
            continue
        }
        lassign $worst slack from to
        set text [format "%s %.1f ps, %s -> %s" $label $slack $from $to]
        if {!$judged} {
            puts [format "NOTE  flat timing: %s, margin %+.1f ps not judged at this stage or period" $text $margin]
        } elseif {$slack < $margin} {
            puts [format "FAIL  flat timing: %s, below the margin of %+.1f ps" $text $margin]
            set failed 1
        } else {
            puts [format "PASS  flat timing: %s, margin %+.1f ps met" $text $margin]
        }
    }
}

if {$failed} {
    exit 1
}
puts "PASS  flat timing"
exit 0
