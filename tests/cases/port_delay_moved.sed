# ----------------------------------------------------------------
# port_delay_moved.sed
# Replay output delay changed in a hand-off SDC
# ----------------------------------------------------------------

s/^\(set_output_delay -clock clk -max \)[0-9.]*\( \[get_ports {rpl_valid rpl_data\[\*\]}\]\)$/\1456.615\2/
