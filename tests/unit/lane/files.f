rtl/rxsec_config.sv
rtl/rxsec_pkg.sv
sim/asap7_cells.v
sim/fakeram_256x128.v
rtl/rxsec_clock_gate.sv
rtl/rxsec_sram_256x128.sv
rtl/rxsec_aes_inverse.sv
rtl/rxsec_aes_round.sv
rtl/rxsec_ghash_multiplier.sv
rtl/rxsec_lane.sv
tests/unit/lane/lane_tb.sv
