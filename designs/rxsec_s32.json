{
  "top": "rxsec_s32",
  "files": [
    "rtl/rxsec_s32_config.sv",
    "rtl/rxsec_pkg.sv",
    "rtl/rxsec_sync.sv",
    "rtl/rxsec_clock_gate.sv",
    "rtl/rxsec_sram_256x64.sv",
    "rtl/rxsec_sram_256x128.sv",
    "rtl/rxsec_delimiter_scanner.sv",
    "rtl/rxsec_header_parser.sv",
    "rtl/rxsec_staging.sv",
    "rtl/rxsec_aes_inverse.sv",
    "rtl/rxsec_aes_round.sv",
    "rtl/rxsec_ghash_multiplier.sv",
    "rtl/rxsec_lane.sv",
    "rtl/rxsec_key_sbox.sv",
    "rtl/rxsec_key_schedule.sv",
    "rtl/rxsec_drain.sv",
    "rtl/rxsec_reorder.sv",
    "rtl/rxsec_replay.sv",
    "rtl/rxsec_regs_crossing.sv",
    "rtl/rxsec_regs_install.sv",
    "rtl/rxsec_regs.sv",
    "rtl/rxsec.sv",
    "rtl/rxsec_s32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxsec_tb",
    "files": [
      "tb/rxsec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r5 +then=vectors_r8,requests",
      "+test=mixed +gaps=20 +bp=30 +seed=3",
      "+test=r4 +bp=10",
      "+test=r6 +gaps=5",
      "+test=r7 +install_hold=500",
      "+test=order +bp=20 +seed=2",
      "+test=resets +bp=10 +seed=4",
      "+test=m3_windows +gaps=10 +bp=20 +seed=5",
      "+test=interleave +gaps=10 +bp=15 +seed=7",
      "+test=mld +gaps=10 +bp=20 +seed=13",
      "+test=throughput/maxmpdu +max_mpdu +min_landing_mpdus=3"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "RXSEC_DUT=rxsec_s32",
      "RXSEC_STAGING_BANKS=16",
      "RXSEC_START_WORDS=256"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxsec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/s32/settings.tcl",
    "sdc": [
      "constraints/rxsec_func.sdc"
    ]
  },
  "goal": {
    "figure": "ccmp_max_mpdu_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
