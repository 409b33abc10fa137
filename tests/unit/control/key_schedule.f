rtl/rxsec_config.sv
rtl/rxsec_pkg.sv
rtl/rxsec_key_sbox.sv
rtl/rxsec_key_schedule.sv
tests/unit/control/tb_key_schedule.sv
