rtl/sce_mbist.sv
rtl/sram_2048x39.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
tests/unit/stuck/fakeram7_2048x39.sv
tb/macros/fakeram7_256x32.sv
tests/unit/stuck/fakeram_256x64.sv
tb/macros/fakeram_256x128.sv
tests/unit/mbist_tb.sv
