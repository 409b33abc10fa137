rtl/rxsec_config.sv
rtl/rxsec_pkg.sv
rtl/rxsec_drain.sv
tests/unit/backend/drain_tb.sv
