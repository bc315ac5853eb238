# ----------------------------------------------------------------
# port_clock_late.tcl
# Bad top: port registers clocked one buffer late
# ----------------------------------------------------------------

source flow/settings.tcl
read_db build/amarante_rct/6_cts.odb
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# First registers of the data inputs and last registers of the data
# outputs on clk
set ports [get_ports {rx_hdr_* tx_in_* tx_out_* ack_* rpl_*}]
set pins  {}
foreach port $ports {
    if {[get_property $port direction] eq "input"} {
        set found [get_fanout -from $port -endpoints_only -flat]
    } else {
        set found [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $found {
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_sequential] && ![get_property $cell is_memory]} {
                lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
            }
        }
    }
}

# One buffer in front of the port registers on each leaf net
set loads {}
foreach pin [lsort -unique [lmap pin $pins { get_full_name $pin }]] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    dict lappend loads [[$iterm getNet] getName] $iterm
}
set count 0
dict for {net iterms} $loads {
    set box [[[lindex $iterms 0] getInst] getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -location $location -buffer_name late -net_name late \
        -load_pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]
    incr count
}
puts "[llength [concat {*}[dict values $loads]]] port register clock pins on $count leaf nets, each behind a buffer"

file mkdir build/cases
write_db build/cases/port_clock_late.odb
