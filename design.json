{
  "top": "denc_slice",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_128x64.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x256.sv",
    "rtl/engine/eng_expand.sv",
    "rtl/engine/eng_fingerprint.sv",
    "rtl/engine/eng_aligner.sv",
    "rtl/engine/eng_load.sv",
    "rtl/engine/eng_index.sv",
    "rtl/engine/eng_scan.sv",
    "rtl/engine/eng_verify.sv",
    "rtl/engine/eng_extend.sv",
    "rtl/engine/eng_emit.sv",
    "rtl/engine/eng_ctrl.sv",
    "rtl/engine/denc_engine.sv",
    "rtl/top/clk_rst.sv",
    "rtl/top/axil_regs.sv",
    "rtl/top/fab_rx.sv",
    "rtl/top/stage_ctrl.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/merge.sv",
    "rtl/top/out_fifo.sv",
    "rtl/top/slice_stats.sv",
    "rtl/top/denc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "scan_clk_top",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk_eng0",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk_eng1",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk_eng2",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk_eng3",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "denc_tb",
    "files": [
      "tb/denc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=nomatch +seed=2",
      "+test=idle +seed=3",
      "+test=shift +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_beats +seed=6",
      "+test=reset_axi +seed=7",
      "+test=protocol +seed=8",
      "+test=backpressure +seed=9",
      "+test=registers +seed=10",
      "+test=runs +seed=11",
      "+test=packing +seed=12"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/denc.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeram_256x128",
    "denc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/denc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nomatch_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
