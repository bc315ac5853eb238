# ----------------------------------------------------------------
# derates.sdc
# On-chip variation derates shared by both levels
# ----------------------------------------------------------------

# Cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM macros have a typical view only, so they get twice the
# derate of the cells at every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set masters [get_lib_cells -quiet */$macro]
    if {[llength $masters] == 0} {
        continue
    }
    set_timing_derate -early 0.90 -cell_delay $masters
    set_timing_derate -late  1.10 -cell_delay $masters
}
