{
  "top": "wdec_slice",
  "files": [
    "build/eco1/rtl/wdec_pkg.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/codebook_ram.sv",
    "build/eco1/rtl/slice_bf16_mul.sv",
    "build/eco1/rtl/slice_codebook_input.sv",
    "build/eco1/rtl/slice_control.sv",
    "build/eco1/rtl/slice_hash.sv",
    "build/eco1/rtl/slice_lane.sv",
    "build/eco1/rtl/slice_row.sv",
    "build/eco1/rtl/slice_select.sv",
    "build/eco1/rtl/slice_tile_buffer.sv",
    "build/eco1/rtl/slice_window.sv",
    "build/eco1/rtl/wdec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wdec_tb",
    "files": [
      "build/eco1/rtl/sync_2ff.sv",
      "build/eco1/rtl/reset_sync.sv",
      "build/eco1/rtl/cdc_handshake.sv",
      "build/eco1/rtl/top_ahb_slave.sv",
      "build/eco1/rtl/top_codebook_write.sv",
      "build/eco1/rtl/top_crossbar.sv",
      "build/eco1/rtl/top_dispatch.sv",
      "build/eco1/rtl/top_ingress.sv",
      "build/eco1/rtl/top_stall.sv",
      "build/eco1/rtl/top_status.sv",
      "build/eco1/rtl/top_word_group.sv",
      "build/eco1/rtl/wdec.sv",
      "build/eco1/rtl/model/fakeram_256x64.sv",
      "build/eco1/rtl/model/ICGx1_ASAP7_75t_L.sv",
      "tb/wdec_ref_pkg.sv",
      "tb/wdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +revision=eco1",
      "+test=latency +hclk_phase_ns=1.1 +revision=eco1",
      "+test=stalls +seed=1 +revision=eco1",
      "+test=random +seed=2 +revision=eco1",
      "+test=random +seed=3 +hclk_phase_ns=0.77 +revision=eco1",
      "+test=codebook +seed=1 +revision=eco1",
      "+test=codebook +seed=4 +hclk_phase_ns=1.45 +revision=eco1",
      "+test=resets +seed=5 +revision=eco1",
      "+test=resets +seed=6 +hclk_phase_ns=1.9 +revision=eco1",
      "+test=ready +seed=1 +revision=eco1",
      "+test=vectors +seed=1 +revision=eco1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/wdec_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wdec_slice.mk",
    "sdc": [
      "constraints/wdec_slice.func.sdc"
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
