# ----------------------------------------------------------------
# reset_flops_query.tcl
# Synchronously reset registers in the word stage
# ----------------------------------------------------------------

lassign $argv out_dir
set_thread_count 4

# ================================================================
# Libraries and register rules, as for synthesis
# ================================================================

read_liberty {*}[split [string trim $env(SLOW_LIBS)]]
read_liberty {*}[split [string trim $env(MACRO_LIBS)]]

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ================================================================
# Word stage
# ================================================================

# The partition is read as RTL, because the reset check judges its
# registers too
read_rtl -top amarante_rct {*}[split [string trim $env(RTL_FILES)]]
synthesize -dump wopt=$out_dir/words.wir -stop_after wopt

# ================================================================
# Registers with a synchronous reset
# ================================================================

# Fields of a register line as the dump writes them: name, offset,
# width, edge, output, clock, data, enable, reset, reset value
set registers 0
set reset_registers {}
set dump [open $out_dir/words.wir]
while {[gets $dump line] >= 0} {
    if {![string match "reg *" $line]} {
        continue
    }
    incr registers
    set fields [split $line]
    if {[lindex $fields 9] ne "-"} {
        lappend reset_registers "[lindex $fields 1] [lindex $fields 10]"
    }
}
close $dump

puts "word stage: [llength $reset_registers] of $registers registers with a synchronous reset"
foreach entry [lsort $reset_registers] {
    puts "  $entry"
}
