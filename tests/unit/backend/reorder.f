rtl/rxsec_config.sv
rtl/rxsec_pkg.sv
sim/fakeram_256x64.v
sim/fakeram_256x128.v
rtl/rxsec_sram_256x64.sv
rtl/rxsec_sram_256x128.sv
rtl/rxsec_reorder.sv
rtl/rxsec_replay.sv
tests/unit/backend/reorder_tb.sv
