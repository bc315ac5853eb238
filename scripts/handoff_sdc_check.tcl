# ----------------------------------------------------------------
# handoff_sdc_check.tcl
# Hand-off constraints read alone, against their own figures
# ----------------------------------------------------------------

# Environment: LEVEL, CORNER, HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC,
# and the level's libraries from make. The session reads the
# constraints without the sign-off command's helper, so a file that
# still needs it, or that times otherwise than where it was written,
# fails.
source flow/settings.tcl
set sdc $::env(HANDOFF_SDC)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $sdc

set file [open $sdc]
set text [read $file]
close $file
if {![regexp {Worst setup slack\s+(\S+) ps, worst hold slack\s+(\S+) ps} $text -> written_setup written_hold]} {
    puts "FAIL  [file tail $sdc]: no slack in its head"
    exit 1
}

set setup [format %.1f [sta::worst_slack -max]]
set hold  [format %.1f [sta::worst_slack -min]]
if {$setup != $written_setup || $hold != $written_hold} {
    puts "FAIL  [file tail $sdc]: setup $setup ps and hold $hold ps read alone, $written_setup and $written_hold written"
    exit 1
}
puts "PASS  [file tail $sdc]: setup $setup ps, hold $hold ps read alone"
