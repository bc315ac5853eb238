# ----------------------------------------------------------------
# rct_cx.ports.sdc
# Port budgets of the bank partition, both modes
# ----------------------------------------------------------------

# ================================================================
# Drivers, loads and derates
# ================================================================

# The partition's timing views leave the drivers out (SDC_VIEW), as
# the view would count the clock driver into every arc.
if {![info exists ::env(SDC_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
source constraints/derates.sdc

# ================================================================
# Clock clk
# ================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The partition keeps 250 ps of the functional period for the wire
# from a command pin to its bank register, as at 800 MHz. With 200 ps
# it kept +19.3 ps after routing, while the flat command paths kept
# +158 ps. It keeps 400 ps for the read data, the macros' 240 ps
# access with the derate of a typical-only view and the wire to the
# pin, since the access does not shrink with the period. Shift keeps
# the delays of 800 MHz.
set period        [expr {$sdc_mode eq "func" ? [get_property [get_clocks clk] period] : 1250.0}]
set command_delay [expr {$period - 250.0}]
set read_delay    [expr {$period - 400.0}]

# Bank commands from the top's P1 stage, and the scan input
set commands [get_ports {bank_rst bk*_ce bk*_we bk*_addr[*] bk*_ctx_wdata[*] bk*_rpt_wdata[*] scan_in}]
set_input_delay {*}$core -max $command_delay $commands
set_input_delay {*}$core -min 0    $commands

# Read data and read-valid to the top's P3 stage, and the scan output
set reads [get_ports {bk*_ctx_rdata[*] bk*_rpt_rdata[*] bk*_rvalid scan_out}]
set_output_delay {*}$core -max $read_delay $reads
set_output_delay {*}$core -min 0   $reads

