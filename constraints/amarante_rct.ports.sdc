# ----------------------------------------------------------------
# amarante_rct.ports.sdc
# Port budgets and crossings of the top level, both modes
# ----------------------------------------------------------------

# ================================================================
# Drivers, loads and derates
# ================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
source constraints/derates.sdc

# Scan ports by clock: the last bit is the partition's chain and
# the one before it the ring_clk chain
set scan_width    [llength [get_ports {scan_in[*]}]]
set ring_bit      [expr {$scan_width - 2}]
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < $scan_width} {incr bit} {
    if {$bit != $ring_bit} {
        lappend core_scan_in  "scan_in\[$bit\]"
        lappend core_scan_out "scan_out\[$bit\]"
    }
}

source /opt/signoff/sdc.tcl

# ================================================================
# Clock clk
# ================================================================

set core [at_mean_arrival clk]

# Each interface takes its share of the functional clk period, the
# specification's delays at 800 MHz over 1,250 ps. Shift keeps the
# delays of 800 MHz.
set period     [expr {$sdc_mode eq "func" ? [get_property [get_clocks clk] period] : 1250.0}]
set rx_budget  [expr {0.448 * $period}]
set tx_budget  [expr {0.500 * $period}]
set ack_budget [expr {0.400 * $period}]
set rpl_budget [expr {0.544 * $period}]

# Receive headers
set_input_delay  {*}$core -max $rx_budget [get_ports {rx_hdr_valid rx_hdr_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {rx_hdr_valid rx_hdr_data[*]}]
set_output_delay {*}$core -max $rx_budget [get_ports rx_hdr_ready]
set_output_delay {*}$core -min 0   [get_ports rx_hdr_ready]

# Transmit in
set_input_delay  {*}$core -max $tx_budget [get_ports {tx_in_valid tx_in_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {tx_in_valid tx_in_data[*]}]
set_output_delay {*}$core -max $tx_budget [get_ports tx_in_ready]
set_output_delay {*}$core -min 0   [get_ports tx_in_ready]

# Transmit out
set_output_delay {*}$core -max $tx_budget [get_ports {tx_out_valid tx_out_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {tx_out_valid tx_out_data[*]}]
set_input_delay  {*}$core -max $tx_budget [get_ports tx_out_ready]
set_input_delay  {*}$core -min 0   [get_ports tx_out_ready]

# ACK/NAK out
set_output_delay {*}$core -max $ack_budget [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {ack_valid ack_data[*]}]
set_input_delay  {*}$core -max $ack_budget [get_ports ack_ready]
set_input_delay  {*}$core -min 0   [get_ports ack_ready]

# Replay requests
set_output_delay {*}$core -max $rpl_budget [get_ports {rpl_valid rpl_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {rpl_valid rpl_data[*]}]
set_input_delay  {*}$core -max $rpl_budget [get_ports rpl_ready]
set_input_delay  {*}$core -min 0   [get_ports rpl_ready]

# Scan chains on clk, a fifth of the period each side
set scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set_input_delay  {*}$core -max $scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0            [get_ports $core_scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0            [get_ports $core_scan_out]

# ================================================================
# Clock ring_clk
# ================================================================

set ring [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chain on ring_clk
set scan_budget [expr {0.2 * [get_property [get_clocks ring_clk] period]}]
set_input_delay  {*}$ring -max $scan_budget [get_ports "scan_in\[$ring_bit\]"]
set_input_delay  {*}$ring -min 0            [get_ports "scan_in\[$ring_bit\]"]
set_output_delay {*}$ring -max $scan_budget [get_ports "scan_out\[$ring_bit\]"]
set_output_delay {*}$ring -min 0            [get_ports "scan_out\[$ring_bit\]"]

# ================================================================
# Asynchronous inputs and outputs
# ================================================================

# The asynchronous inputs start at their clock's edge, so that the
# bounds below apply to them.
set_input_delay {*}$core 0 [get_ports cx_iso]

if {$sdc_mode eq "func"} {
    set_input_delay {*}$core 0 [get_ports rst_n]
    set_input_delay {*}$ring 0 [get_ports ring_rst_n]

    # rst_n enters the D input of its two-stage synchronizer, so only the
    # wire to the first stage is bounded, to one clk period.
    set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
    # rst_n has no fixed phase to clk, so its hold check has no meaning
    set_false_path -hold -from [get_ports rst_n]

    # ring_rst_n enters its own two-stage synchronizer on ring_clk
    set_max_delay $period -ignore_clock_latency -from [get_ports ring_rst_n]
    # ring_rst_n has no fixed phase to ring_clk
    set_false_path -hold -from [get_ports ring_rst_n]
} else {
    # In shift, test_mode takes both resets straight from their pins,
    # which the tester drives in step with the shift clocks.
    set_input_delay {*}$core -max $scan_budget [get_ports rst_n]
    set_input_delay {*}$core -min 0            [get_ports rst_n]
    set_input_delay {*}$ring -max $scan_budget [get_ports ring_rst_n]
    set_input_delay {*}$ring -min 0            [get_ports ring_rst_n]

    # The synchronizers' first stages still sample the pins, but in shift
    # nothing reads them, because test_mode selects the pins instead.
    set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_rst_sync.stage1*}]
    # The same holds for the ring reset synchronizer in shift
    set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells {u_ring_rst_sync.stage1*}]
}

# cx_iso comes from the chip power controller into a two-stage
# synchronizer; the bound keeps its wire within one clk period.
set_max_delay $period -ignore_clock_latency -from [get_ports cx_iso]
# cx_iso has no fixed phase to clk
set_false_path -hold -from [get_ports cx_iso]

# cx_iso_ack is a register output that the power controller takes
# through its own synchronizer; the bound holds its wire to one period.
set_max_delay $period -ignore_clock_latency -to [get_ports cx_iso_ack]
# The power controller samples cx_iso_ack on a clock of its own
set_false_path -hold -to [get_ports cx_iso_ack]

# ================================================================
# Crossings between clk and ring_clk
# ================================================================

# Ring requests cross by a handshake whose flag passes a two-stage
# synchronizer; the held data get one clk period to settle.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring responses cross back the same way into ring_clk
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
