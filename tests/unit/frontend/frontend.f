rtl/rxsec_config.sv
rtl/rxsec_pkg.sv
rtl/rxsec_clock_gate.sv
rtl/rxsec_sram_256x64.sv
sim/fakeram_256x64.v
sim/asap7_cells.v
rtl/rxsec_delimiter_scanner.sv
rtl/rxsec_header_parser.sv
rtl/rxsec_staging.sv
tests/unit/frontend/tb_frontend.sv
