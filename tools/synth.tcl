# ----------------------------------------------------------------
# synth.tcl
# Synthesis of one level to a gate netlist
# ----------------------------------------------------------------

lassign $argv level out_dir
set rtl_files   [split [string trim $env(RTL_FILES)]]
set macro_libs  [split [string trim $env(MACRO_LIBS)]]
set black_boxes [split [string trim [expr {[info exists env(BLACK_BOXES)] ? $env(BLACK_BOXES) : ""}]]]
set_thread_count 4

# ================================================================
# Libraries
# ================================================================

# Slow corner, cells first so that times are in ps
read_liberty {*}[split [string trim $env(SLOW_LIBS)]]
read_liberty {*}$macro_libs
read_lef $env(TECH_LEF) {*}[split [string trim $env(CELL_LEFS)]] {*}[split [string trim $env(MACRO_LEFS)]]

# Scan flops come in by swap after the floorplan, so no SDF here.
# DFFHQx4 and DFFLQx4 have no scan twin, and the clock gates are
# instantiated in their wrapper only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# ================================================================
# Design rules
# ================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ================================================================
# Sources
# ================================================================

set box_options {}
foreach box $black_boxes {
    lappend box_options -blackbox $box
}
read_rtl -top $level {*}$box_options {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Instantiated clock gates stay, also where they are always open, and
# so do the tie cells of the revision byte
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
if {[llength $ties]} {
    set_dont_touch $ties
}

# ================================================================
# Synthesis
# ================================================================

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record -flat $out_dir/synth_registers.tsv
