# ----------------------------------------------------------------
# spare_used_idle.tcl
# Bad spare list: one spare marked used but left idle
# ----------------------------------------------------------------

# Usage: tclsh tests/cases/spare_used_idle.tcl IN_LIST OUT_LIST SPARE FUNCTION
# Every spare of release 3.0's list gets the change's last column, -
# for unused, and SPARE is marked used:FUNCTION while the database
# still has it tied and open.
lassign $argv in out spare function

set file [open $in]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set marked 0
set file [open $out w]
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
        puts $file $line
    } elseif {[lindex $line 0] eq $spare} {
        puts $file "$line  used:$function"
        incr marked
    } else {
        puts $file "$line  -"
    }
}
close $file

if {$marked != 1} {
    puts stderr "spare $spare not in $in"
    exit 1
}
