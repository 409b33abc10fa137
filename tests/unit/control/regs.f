rtl/rxsec_config.sv
rtl/rxsec_pkg.sv
rtl/rxsec_sync.sv
rtl/rxsec_regs_crossing.sv
rtl/rxsec_regs_install.sv
rtl/rxsec_regs.sv
tests/unit/control/tb_regs.sv
