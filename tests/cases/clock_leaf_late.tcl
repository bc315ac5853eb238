# ----------------------------------------------------------------
# clock_leaf_late.tcl
# Bad top: one clk leaf behind a chain of buffers
# ----------------------------------------------------------------

source flow/settings.tcl
read_db build/amarante_rct/6_cts.odb
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source flow/clock_sinks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The latest register on clk at SS, and the leaf net that clocks it
set latest {}
set earliest {}
foreach pin [register_pins clk] {
    set time [pin_arrival $pin clk slow]
    if {$time eq ""} {
        continue
    }
    if {![llength $latest] || $time > [lindex $latest 1]} {
        set latest [list $pin $time]
    }
    if {![llength $earliest] || $time < [lindex $earliest 1]} {
        set earliest [list $pin $time]
    }
}
lassign $latest pin before
set iterm [sta::sta_to_db_pin $pin]
set leaf  [$iterm getNet]
set loads [lmap load [$leaf getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
set box [[$iterm getInst] getBBox]
set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]

# Buffers go in one at a time until the leaf comes 60 ps after the
# latest register was, so that the skew exceeds any limit near 35 ps
set count 0
set after $before
while {$after < $before + 60.0 && $count < 16} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -location $location -buffer_name leaf_late -net_name leaf_late \
        -load_pins [lmap load $loads { sta::db_to_sta_pin $load }]
    estimate_parasitics -placement
    incr count
    set after [pin_arrival $pin clk slow]
}
puts [format "leaf %s (%d loads) behind %d buffers: %s from %.1f to %.1f ps at SS, earliest register %.1f ps" \
    [$leaf getName] [llength $loads] $count [get_full_name $pin] $before $after [lindex $earliest 1]]

file mkdir build/cases
write_db build/cases/clock_leaf_late.odb
