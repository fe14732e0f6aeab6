{
  "top": "wdec",
  "files": [
    "build/eco2/rtl/wdec_pkg.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/codebook_ram.sv",
    "build/eco2/rtl/slice_bf16_mul.sv",
    "build/eco2/rtl/slice_codebook_input.sv",
    "build/eco2/rtl/slice_control.sv",
    "build/eco2/rtl/slice_hash.sv",
    "build/eco2/rtl/slice_lane.sv",
    "build/eco2/rtl/slice_row.sv",
    "build/eco2/rtl/slice_select.sv",
    "build/eco2/rtl/slice_tile_buffer.sv",
    "build/eco2/rtl/slice_window.sv",
    "build/eco2/rtl/wdec_slice.sv",
    "build/eco2/rtl/sync_2ff.sv",
    "build/eco2/rtl/reset_sync.sv",
    "build/eco2/rtl/cdc_handshake.sv",
    "build/eco2/rtl/top_ahb_slave.sv",
    "build/eco2/rtl/top_codebook_write.sv",
    "build/eco2/rtl/top_crossbar.sv",
    "build/eco2/rtl/top_dispatch.sv",
    "build/eco2/rtl/top_ingress.sv",
    "build/eco2/rtl/top_stall.sv",
    "build/eco2/rtl/top_status.sv",
    "build/eco2/rtl/top_word_group.sv",
    "build/eco2/rtl/wdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wdec_tb",
    "files": [
      "build/eco2/rtl/model/fakeram_256x64.sv",
      "build/eco2/rtl/model/ICGx1_ASAP7_75t_L.sv",
      "tb/wdec_ref_pkg.sv",
      "tb/wdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +revision=eco2",
      "+test=latency +hclk_phase_ns=1.1 +revision=eco2",
      "+test=stalls +seed=1 +revision=eco2",
      "+test=random +seed=2 +revision=eco2",
      "+test=random +seed=3 +hclk_phase_ns=0.77 +revision=eco2",
      "+test=codebook +seed=1 +revision=eco2",
      "+test=codebook +seed=4 +hclk_phase_ns=1.45 +revision=eco2",
      "+test=resets +seed=5 +revision=eco2",
      "+test=sweep +seed=6 +hclk_phase_ns=1.9 +revision=eco2",
      "+test=control +seed=7 +hclk_phase_ns=0.55 +revision=eco2",
      "+test=ready +seed=1 +revision=eco2",
      "+test=vectors +seed=1 +revision=eco2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/wdec_model.py",
  "macros": [
    "fakeram_256x64",
    "wdec_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdec.mk",
    "sdc": [
      "constraints/wdec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_weights_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
