# ----------------------------------------------------------------
# late_stages.tcl
# Settings and figures of the tree, routing and final stages
# ----------------------------------------------------------------

# ================================================================
# Memories
# ================================================================

# The kit's SRAM masters; a hardened partition is a block too, but
# keeps its own tree inside
proc sram_master {name} {
    expr {[string match fakeram* $name] || [string match fakeregfile* $name]}
}

# ================================================================
# Clock tree and hold
# ================================================================

set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set sram_clock_buffer BUFx4_ASAP7_75t_L

# The partition's inputs have no minimum delay, so nearly every one
# needs a hold buffer, more than hold repair's default cap of a fifth
# of the cells
set hold_buffer_percent 100

# scan_en tree: level, square side (um) and buffer. A leaf square holds
# 30 to 45 scan flops at the placed density, and the root's square
# takes the whole die.
set scan_enable_tree {
    leaf     8.0  BUFx4_ASAP7_75t_R
    branch  40.0  BUFx8_ASAP7_75t_R
    root  1000.0  BUFx12_ASAP7_75t_R
}

# ================================================================
# Fill
# ================================================================

# One filler of each threshold flavour, so that each gap takes the
# implant of its neighbours
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ================================================================
# Stage figures
# ================================================================

# Latency and skew of every clock at each loaded corner, with the mean
# arrival at the registers that the port budgets count from
proc report_clock_tree_figures {stage} {
    set path $::build/${stage}_clocks.txt
    close [open $path w]
    foreach corner $::corners {
        set file [open $path a]
        puts $file "corner $corner"
        foreach clock [get_clocks *] {
            set name [get_name $clock]
            puts $file [format "  %-10s mean register arrival %7.1f ps" $name [mean_clock_arrival $name $corner]]
        }
        close $file
        report_clock_latency -corner $corner -digits 1 >> $path
        report_clock_skew -corner $corner -digits 1 >> $path
    }
}

# Setup and hold at each loaded corner, overflow, router violations,
# cell area and utilization, one file a stage, gathered into the
# level's figures.txt. Fill and taps are left out of the cell area.
proc record_figures {stage {overflow -} {violations -}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set cells  0.0
    set placed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        switch [$master getType] {
            CORE_SPACER  { }
            CORE_WELLTAP { set placed [expr {$placed + $area}] }
            default {
                set placed [expr {$placed + $area}]
                if {![$master isBlock]} {
                    set cells [expr {$cells + $area}]
                }
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set line [format "%-14s %-10s" $::level $stage]
    foreach corner $::corners {
        append line [format "  setup_%s %7.1f %9.1f  hold_%s %7.1f %9.1f" \
            $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    append line [format "  overflow %s  drc %s  cell_um2 %.1f  util_pct %.1f" \
        $overflow $violations $cells [expr {100.0 * $placed / $core_area}]]
    puts $line
    set file [open $::build/$stage.figures w]
    puts $file $line
    close $file

    set summary [open $::build/figures.txt w]
    puts $summary "# level stage, then for each corner: setup WNS TNS, hold WNS TNS (ps)"
    foreach stage_file [lsort [glob $::build/*.figures]] {
        set file [open $stage_file]
        puts -nonewline $summary [read $file]
        close $file
    }
    close $summary
}
