# ----------------------------------------------------------------
# sram_access_slow.sdc
# Bad constraints: SRAM access about 130 ps slower
# ----------------------------------------------------------------

source constraints/amarante_rct.func.sdc

# A late derate of 1.70 in place of 1.10 takes the 218 ps access to
# about 370 ps, below the SRAM margin, while the other paths keep more
# than the setup margin.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -late 1.70 -cell_delay [get_lib_cells */$macro]
}
