+incdir+tests/unit
rtl/sync_2ff.sv
rtl/sce_tap.sv
rtl/sce_bist_ctl.sv
tests/unit/tap_tb.sv
