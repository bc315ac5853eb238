# ----------------------------------------------------------------
# bump_sources.tcl
# Supply feed points for sign-off from the bump map
# ----------------------------------------------------------------

# Usage: tclsh scripts/bump_sources.tcl BUMPS TOML
#
# Rewrites the block between the two marker lines of TOML. Each bump
# feeds its rail at points on the M9 strap under its pad, along the
# strap's centre line, since M9 is thin and a single point per bump
# would overstate the drop.
lassign $argv bump_path toml_path
set begin_marker "# begin bump sources"
set end_marker   "# end bump sources"

# Points along the strap, in um from the pad's centre
set offsets {-4.0 0.0 4.0}

# ================================================================
# Bump map
# ================================================================

set sources {}
set file [open $bump_path]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line site net x y pad
    if {$net eq "none"} {
        continue
    }
    if {[lindex $offsets end] >= $pad / 2.0} {
        error "pad of $site is too small for the feed points"
    }
    foreach offset $offsets {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
    }
}
close $file

# ================================================================
# Block in the configuration
# ================================================================

set block [list $begin_marker \
    "# Written by scripts/bump_sources.tcl from flow/amarante_rct.bumps;" \
    "# run 'make power-sources' after a change of the bump map." \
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
