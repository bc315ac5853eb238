# ----------------------------------------------------------------
# unconstrained_output.sdc
# Bad constraints: read data without output delays
# ----------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 1000 [get_ports {bank_rst bk*_ce bk*_we bk*_addr[*] bk*_ctx_wdata[*] bk*_rpt_wdata[*] scan_in}]
