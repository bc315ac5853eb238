# ----------------------------------------------------------------
# clock_port_late.tcl
# Bad top: port registers clocked about 20 ps late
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

# Port registers of clk and their mean arrival
set register_instances [dict create]
foreach pin [register_pins clk] {
    dict set register_instances [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
set port_pins [lmap name [port_registers $register_instances] { get_pins $name }]

proc port_mean {corner} {
    lindex [statistics [lmap pin $::port_pins { pin_arrival $pin clk $corner }]] 1
}
set before [dict create slow [port_mean slow] fast [port_mean fast]]

# Clock pins of the port registers by leaf net
set leaves [dict create]
foreach pin $port_pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] $iterm
}

# One strong buffer between every leaf and its port registers, which
# comes to about 20 ps at SS on this tree
dict for {leaf iterms} $leaves {
    set xs [lmap iterm $iterms { [[$iterm getInst] getBBox] xCenter }]
    set ys [lmap iterm $iterms { [[$iterm getInst] getBBox] yCenter }]
    set location [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}] \
                       [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -location $location -buffer_name port_late -net_name port_late \
        -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]
}
estimate_parasitics -placement
set after [dict create slow [port_mean slow] fast [port_mean fast]]
puts [format "%d port registers on %d leaves: %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
    [llength $port_pins] [dict size $leaves] [dict get $before slow] [dict get $after slow] \
    [dict get $before fast] [dict get $after fast]]

# A move far from 20 ps would no longer test the window
set move [expr {[dict get $after slow] - [dict get $before slow]}]
if {$move < 15.0 || $move > 30.0} {
    puts [format "clock_port_late: the port registers moved %.1f ps at SS, not about 20 ps" $move]
    exit 1
}

# The unchanged tree's own figures, the reference of the judged run
file mkdir build/cases
set reference [open build/cases/clock_port_late.reference w]
puts $reference [format "slow %.1f fast %.1f" [dict get $before slow] [dict get $before fast]]
close $reference
write_db build/cases/clock_port_late.odb
