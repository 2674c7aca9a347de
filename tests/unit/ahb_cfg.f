rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sce_ahb.sv
rtl/sce_cfg.sv
tests/unit/ahb_cfg_tb.sv
