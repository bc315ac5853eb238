# ----------------------------------------------------------------
# handoff_sdc.tcl
# Standalone constraints of one level, mode and corner
# ----------------------------------------------------------------

# Environment: LEVEL, MODE, CORNER, HANDOFF_ODB, HANDOFF_SPEF,
# HANDOFF_SDC, and the level's libraries from make
source flow/settings.tcl
set mode   $::env(MODE)
set constraints constraints/$level.$mode.sdc
set target $::env(HANDOFF_SDC)

read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# ================================================================
# Project files written in
# ================================================================

# A file's banner is dropped. Sourcing a project file writes it in,
# and the sign-off command's helper is loaded once here instead, since
# the hand-off file must not need it.
set helper_pattern {^\s*source\s+(/opt/signoff/\S+)\s*$}
set helpers {}

proc inline {path} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {[string match {# ---*} [lindex $lines 0]]} {
        set end [lsearch -start 1 -glob $lines {# ---*}]
        set lines [lrange $lines [expr {$end + 1}] end]
        while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} {
            set lines [lrange $lines 1 end]
        }
    }
    set text {}
    foreach line $lines {
        if {[regexp $::helper_pattern $line -> helper]} {
            lappend ::helpers $helper
        } elseif {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
            lappend text "" {*}[split [inline $inner] \n] ""
        } elseif {[regexp {^\s*source\s} $line]} {
            error "handoff_sdc: $path sources a file outside constraints/: $line"
        } else {
            lappend text $line
        }
    }
    return [join $text \n]
}

set body [inline $constraints]
foreach helper [lsort -unique $helpers] {
    source $helper
}

# ================================================================
# Rewrite
# ================================================================

# Only the branches of this mode are written out, and each port delay
# that counts from the mean clock arrival becomes a number against
# the built tree of this corner. Each complete command is run in this
# session as it is written out, so that later values (a scan budget,
# say) are those of its place in the file.
set reference_clock [dict create]
set arrival         [dict create]
set written         {}

proc run {command} {
    uplevel #0 $command
}

proc dedent {text} {
    set lines [split $text \n]
    set margin 1000
    foreach line $lines {
        if {[string trim $line] ne ""} {
            regexp {^ *} $line lead
            set margin [expr {min($margin, [string length $lead])}]
        }
    }
    string trim [join [lmap line $lines { string range $line $margin end }] \n] \n
}

proc write_commands {text} {
    set buffer ""
    foreach line [split $text \n] {
        append buffer $line
        if {![info complete $buffer]} {
            append buffer \n
            continue
        }
        write_command $buffer
        set buffer ""
    }
    if {[string trim $buffer] ne ""} {
        error "handoff_sdc: incomplete command at the end: $buffer"
    }
}

proc write_command {command} {
    set trimmed [string trim $command]

    # Comments and blank lines
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        lappend ::written $command
        return
    }

    # Clock arrival at the port registers: the register nearest the
    # mean, early and late, as the budgets were signed off
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> name clock]} {
        set words [at_mean_arrival $clock]
        if {![dict exists $words -reference_pin]} {
            error "handoff_sdc: $clock has no built tree to count from"
        }
        set pin [dict get $words -reference_pin]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        dict set ::reference_clock $name $clock
        dict set ::arrival $clock [list [mean_clock_arrival $clock] $early $late [get_full_name $pin]]
        lappend ::written [format "# %s reaches its port registers %.1f ps (early) to %.1f ps (late) after its" $clock $early $late]
        lappend ::written "# edge at the clock port, counted into the delays below"
        run [list set $name [list -clock $clock]]
        return
    }

    # Branches of a mode: only the taken one is written out
    if {[regexp {^if\s} $trimmed]} {
        set words [lrange $command 1 end]
        while {[llength $words]} {
            set words [lassign $words condition]
            if {$condition eq "else"} {
                write_commands [dedent [lindex $words 0]]
                return
            }
            if {[lindex $words 0] eq "then"} {
                set words [lrange $words 1 end]
            }
            set words [lassign $words branch]
            if {[run [list expr $condition]]} {
                write_commands [dedent $branch]
                return
            }
            if {[lindex $words 0] eq "elseif"} {
                set words [lrange $words 1 end]
            }
        }
        return
    }

    # Port delays against the mean arrival become numbers. A delay
    # for both sides is written once for each.
    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?(\S+)\s+(.*)$} \
             $trimmed -> verb name side value targets] && [dict exists $::reference_clock $name]} {
        set clock [dict get $::reference_clock $name]
        lassign [dict get $::arrival $clock] mean early late
        set value [run [list subst $value]]
        foreach each [expr {$side eq "" ? {max min} : $side}] {
            switch $verb,$each {
                set_input_delay,max  { set delay [expr {$value + $late}] }
                set_input_delay,min  { set delay [expr {$value + $early}] }
                set_output_delay,max { set delay [expr {$value - $early}] }
                set_output_delay,min { set delay [expr {$value - $late}] }
            }
            set line [format "%s -clock %s -%s %.3f %s" $verb $clock $each $delay $targets]
            lappend ::written $line
            run $line
        }
        return
    }

    foreach name [dict keys $::reference_clock] {
        if {[string first "\$$name" $command] >= 0} {
            error "handoff_sdc: no rule to write out $trimmed"
        }
    }
    lappend ::written $command
    run $command
}

write_commands $body

# The numbers count the built tree, so the file propagates the clocks
lappend written "" \
    "# ================================================================" \
    "# Clock tree" \
    "# ================================================================" \
    "" \
    "# The delays above count the built tree, so the clocks are propagated" \
    {set_propagated_clock [all_clocks]}
run {set_propagated_clock [all_clocks]}

# ================================================================
# Output
# ================================================================

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]

# Mean arrival at the port registers, the first and last register at
# each port, which the chip's tree is aligned to
source flow/clock_sinks.tcl
set port_arrival [dict create]
dict for {clock figures} $::arrival {
    set register_instances [dict create]
    foreach pin [register_pins $clock] {
        dict set register_instances [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    set times {}
    foreach name [port_registers $register_instances] {
        with_output_to_variable text [list report_arrival -digits 4 [get_pins $name]]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {[llength $times]} {
        dict set port_arrival $clock [list [lindex [statistics $times] 1] [llength $times]]
    }
}

set corner_name [dict get {slow SS fast FF typical TT} $corner]
set mode_name   [dict get {func functional shift scan-shift} $mode]

set file [open $target w]
puts $file "# ----------------------------------------------------------------"
puts $file "# [file tail $target]"
puts $file "# Hand-off constraints of $level, $mode_name mode, $corner_name"
puts $file "# ----------------------------------------------------------------"
puts $file ""
puts $file "# Generated by make handoff (scripts/handoff_sdc.tcl) from $constraints"
puts $file "# and the project files that it sources. Do not edit."
puts $file "#"
puts $file "# Every port delay is a number counted from the edge of its clock at"
puts $file "# the clock port. It holds the clock arrival at $corner_name of the port register"
puts $file "# nearest the mean, late for maximum input and minimum output delays and"
puts $file "# early for the others, so that the file times the block as the sign-off"
puts $file "# did with its budgets counted from the mean arrival. The numbers assume"
puts $file "# that the chip clocks the neighbouring registers together with this"
puts $file "# block's port registers, so that its tree reaches the clock port that"
puts $file "# arrival ahead of them. A chip that clocks the neighbours with the edge"
puts $file "# at the clock port must take the arrival out of every delay. The file"
puts $file "# is read with the $corner_name libraries and the final parasitics."
puts $file "#"
dict for {clock times} $::arrival {
    lassign $times mean early late pin
    puts $file [format "# %-9s mean arrival %6.1f ps, reference register %s" $clock $mean $pin]
}
dict for {clock figures} $port_arrival {
    lassign $figures mean count
    puts $file [format "# %-9s port registers %6.1f ps, the mean over %d" $clock $mean $count]
}
puts $file [format "# Worst setup slack %6.1f ps, worst hold slack %6.1f ps, on the final" $setup $hold]
puts $file "# netlist and parasitics with these constraints"
puts $file ""
regsub -all {\n{3,}} [string trim [join $written \n]] "\n\n" text
puts $file $text
close $file
puts [format "handoff sdc %s %s %s: setup %.1f ps, hold %.1f ps" $level $mode $corner $setup $hold]
