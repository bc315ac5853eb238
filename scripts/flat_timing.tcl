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
set out       $top_dir/flat_timing_${stage}_${mode}_${corner}.txt

set inputs [list build/$partition/$stage.v $top_dir/$top_stage.v \
                 build/$partition/$stage.spef $top_dir/$top_stage.spef]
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
read_sdc constraints/$top.$mode.sdc
if {$routed} {
    set_propagated_clock [all_clocks]
}

# ================================================================
# Reports
# ================================================================

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set tns   [sta::total_negative_slack -max]
set report [open $out w]
puts $report [format "flat %-8s %-5s %-4s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" \
                  $stage $mode $corner $setup $tns $hold]
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $out
report_checks -path_delay max -through [get_pins $instance/*] -sort_by_slack >> $out
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $out
report_checks -path_delay min -through [get_pins $instance/*] -sort_by_slack >> $out

puts [format "flat %s %s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, report in %s" \
          $stage $mode $corner $setup $tns $hold $out]

# Hold is repaired with the clock tree, so the placed stages judge
# setup alone.
if {$setup < 0 || ($routed && $hold < 0)} {
    puts "FAIL  flat timing: negative slack"
    exit 1
}
if {!$routed} {
    puts "NOTE  flat timing: hold not judged before the clock tree"
}
puts "PASS  flat timing"
exit 0
