rtl/cell_models/ICGx2_ASAP7_75t_R.sv
rtl/cell_models/tie_cells.sv
