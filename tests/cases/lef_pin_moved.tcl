# ----------------------------------------------------------------
# lef_pin_moved.tcl
# Bad LEF: one pin moved two tracks along its edge
# ----------------------------------------------------------------

# Usage: tclsh tests/cases/lef_pin_moved.tcl IN_LEF OUT_LEF PIN
lassign $argv in out pin_name

set file [open $in]
set lines [split [read $file] "\n"]
close $file

set pin   ""
set moved 0
set result {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin eq $pin_name && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%.3f %s %.3f %s%s" $head [expr {$x1 + 0.192}] $y1 [expr {$x2 + 0.192}] $y2 $tail]
        incr moved
    }
    lappend result $line
}
if {!$moved} {
    puts stderr "lef_pin_moved: no pin $pin_name in $in"
    exit 1
}

file mkdir [file dirname $out]
set file [open $out w]
puts -nonewline $file [join $result "\n"]
close $file
