# ----------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across both levels, flat
# ----------------------------------------------------------------

# Run in the router's shell with the top's libraries from make. Each
# level gives its netlist and parasitics; the partition's are read
# under its instance. STAGE picks the files (default 5_place).
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
set top       amarante_rct
set partition rct_cx
set instance  u_cx
set out       build/$top/flat_timing_$stage.txt

set inputs [list build/$partition/$stage.v build/$top/$stage.v \
                 build/$partition/$stage.spef build/$top/$stage.spef]
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL  flat timing: no file $file"
        exit 1
    }
}

# Cells and SRAM views; the partition comes from its netlist, not
# from its timing view
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    if {[file rootname [file tail $lib]] ne "$partition.slow"} {
        read_liberty $lib
    }
}
read_verilog build/$partition/$stage.v
read_verilog build/$top/$stage.v
link_design $top
if {[llength [get_cells $instance]] != 1 || [get_property [get_cells $instance] is_hierarchical] != 1} {
    puts "FAIL  flat timing: $instance is not linked to the partition's netlist"
    exit 1
}

read_spef build/$top/$stage.spef
read_spef -path $instance build/$partition/$stage.spef
read_sdc constraints/$top.func.sdc

# ================================================================
# Reports
# ================================================================

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set tns   [sta::total_negative_slack -max]
set report [open $out w]
puts $report [format "flat %-10s setup wns %8.1f ps  tns %10.1f ps  hold wns %8.1f ps" $stage $setup $tns $hold]
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $out
report_checks -path_delay max -through [get_pins $instance/*] -sort_by_slack >> $out
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $out

puts [format "flat %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, report in %s" $stage $setup $tns $hold $out]

# Hold is repaired with the clock tree, so the placed stages report
# it and judge setup alone.
set judge_hold [expr {![regexp {^[2-5]_} $stage]}]
if {$setup < 0 || ($judge_hold && $hold < 0)} {
    puts "FAIL  flat timing: negative slack"
    exit 1
}
if {!$judge_hold} {
    puts "NOTE  flat timing: hold not judged before the clock tree"
}
puts "PASS  flat timing"
exit 0
