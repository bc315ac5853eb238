# ----------------------------------------------------------------
# bump_misplaced.tcl
# Bad bump maps: VDD_CX off the partition, a bump over the PLL
# ----------------------------------------------------------------

# Usage: tclsh tests/cases/bump_misplaced.tcl IN_MAP OUT_MAP EDIT
#   switched_off  the first VDD_CX bump trades rails with a VDD bump
#                 of its row, which stands off the partition
#   over_pll      the empty site over the PLL takes a VDD bump
lassign $argv in out edit

set file [open $in]
set lines [split [read $file] "\n"]
close $file

# Line number and fields of every site
set sites {}
set index 0
foreach line $lines {
    if {![regexp {^\s*(#|$)} $line]} {
        lappend sites [list $index {*}[lrange $line 0 4]]
    }
    incr index
}

proc rail {entry net} {
    lassign $entry - site - x y pad
    format "%-7s %-8s %-8s %-8s %s" $site $net $x $y $pad
}

set changed {}
switch -- $edit {
    switched_off {
        foreach switched $sites {
            if {[lindex $switched 2] eq "VDD_CX"} {
                break
            }
        }
        foreach other $sites {
            if {[lindex $other 2] eq "VDD" && [lindex $other 4] == [lindex $switched 4]} {
                break
            }
        }
        if {[lindex $switched 2] ne "VDD_CX" || [lindex $other 2] ne "VDD"} {
            puts stderr "bump_misplaced: no VDD_CX bump with a VDD bump in its row in $in"
            exit 1
        }
        lset lines [lindex $switched 0] [rail $switched VDD]
        lset lines [lindex $other 0]    [rail $other VDD_CX]
        set changed "[lindex $switched 1] VDD, [lindex $other 1] VDD_CX"
    }
    over_pll {
        foreach empty $sites {
            if {[lindex $empty 2] eq "none"} {
                break
            }
        }
        if {[lindex $empty 2] ne "none"} {
            puts stderr "bump_misplaced: no empty site in $in"
            exit 1
        }
        lset lines [lindex $empty 0] [rail $empty VDD]
        set changed "[lindex $empty 1] VDD"
    }
    default {
        puts stderr "bump_misplaced: unknown edit $edit"
        exit 1
    }
}

file mkdir [file dirname $out]
set file [open $out w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "$edit: $changed in $out"
