rtl/rxsec_config.sv
rtl/rxsec_pkg.sv
tests/unit/control/rxsec_sync_model.sv
rtl/rxsec_regs_crossing.sv
rtl/rxsec_regs_install.sv
rtl/rxsec_regs.sv
tests/unit/control/tb_regs.sv
