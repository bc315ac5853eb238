rtl/sram_models/fakeram_256x128.sv
rtl/sram_models/fakeram_256x64.sv
rtl/sram_models/fakeregfile_128x64.sv
