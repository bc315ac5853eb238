# ----------------------------------------------------------------
# bump_sources.tcl
# Supply feed points for sign-off on the bump pins
# ----------------------------------------------------------------

# Usage: tclsh scripts/bump_sources.tcl PINS TOML
#
# Rewrites the block between the two marker lines of TOML. PINS is the
# list of bump pin shapes that the top's floorplan writes, one M9 strap
# segment under a pad a line. Each segment gets feed points along its
# centre line, since M9 is thin and a single point per bump would
# overstate the drop.
lassign $argv pin_path toml_path
set begin_marker "# begin bump sources"
set end_marker   "# end bump sources"

# Points along a segment, in um from its centre
set offsets {-4.0 0.0 4.0}

# ================================================================
# Bump pins
# ================================================================

set sources {}
set file [open $pin_path]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line site net layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {[lindex $offsets end] >= ($y1 - $y0) / 2.0} {
        error "pin segment of $site is too short for the feed points"
    }
    foreach offset $offsets {
        dict lappend sources $net [format {["%s", %.3f, %.3f]} $layer $x [expr {$y + $offset}]]
    }
}
close $file
if {[dict size $sources] == 0} {
    error "$pin_path lists no bump pins"
}

# ================================================================
# Block in the configuration
# ================================================================

set block [list $begin_marker \
    "# Written by scripts/bump_sources.tcl from the bump pins of the top's" \
    "# floorplan; run 'make power-sources' after a change of the bump map" \
    "# or the grid." \
    "\[power\]"]
foreach net [lsort [dict keys $sources]] {
    lappend block "sources.$net = \["
    foreach point [dict get $sources $net] {
        lappend block "    $point,"
    }
    lappend block "\]"
}
lappend block $end_marker

set file [open $toml_path]
set text [read $file]
close $file
set first [string first $begin_marker $text]
set last  [string first $end_marker $text]
if {$first < 0 || $last < $first} {
    error "$toml_path has no block between '$begin_marker' and '$end_marker'"
}
set text "[string range $text 0 $first-1][join $block \n][string range $text [expr {$last + [string length $end_marker]}] end]"
set file [open $toml_path w]
puts -nonewline $file $text
close $file
puts "bump_sources: [dict size $sources] rails, [llength [concat {*}[dict values $sources]]] points written to $toml_path"
