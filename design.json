{
  "top": "ace",
  "files": [
    "rtl/ace.sv",
    "rtl/carrier.sv",
    "rtl/carrier_round.sv",
    "rtl/carrier_saturate.sv",
    "rtl/cipher.sv",
    "rtl/cipher_core.sv",
    "rtl/cipher_sbox.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/code_builder.sv",
    "rtl/fe_capture.sv",
    "rtl/lane.sv",
    "rtl/lane_addsub.sv",
    "rtl/lane_booth.sv",
    "rtl/lane_butterfly.sv",
    "rtl/lane_cmul.sv",
    "rtl/lane_csa.sv",
    "rtl/lane_peak.sv",
    "rtl/lane_round15.sv",
    "rtl/lane_twiddle_rom.sv",
    "rtl/regs.sv",
    "rtl/regs_handshake.sv",
    "rtl/regs_key_store.sv",
    "rtl/reset_sync.sv",
    "rtl/result_port.sv",
    "rtl/sample_fifo.sv",
    "rtl/sequencer.sv",
    "rtl/snapshot.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_bit.sv",
    "rtl/trk_feedthrough.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.775,
      "target_ns": 9.775
    },
    {
      "port": "fe_clk",
      "period_ns": 24.438,
      "target_ns": 24.438
    },
    {
      "port": "trk_clk",
      "period_ns": 12.219,
      "target_ns": 12.219
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ace_tb",
    "files": [
      "tb/ace_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=key_commit",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=fe_reset",
      "+test=resets_min",
      "+test=fe_stop",
      "+test=fifo_full",
      "+test=period_end",
      "+test=weak"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
