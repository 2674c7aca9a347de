+incdir+tests/unit
rtl/sync_2ff.sv
rtl/sce_tap.sv
rtl/sce_bist_ctl.sv
rtl/sce_mbist.sv
rtl/sram_2048x39.sv
rtl/sram_256x32.sv
tests/unit/stuck/fakeram7_2048x39.sv
tb/macros/fakeram7_256x32.sv
tests/unit/bist_tap_tb.sv
