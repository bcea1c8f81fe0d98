{
  "top": "gmm_slice",
  "files": [
    "rtl/gmm_pkg.sv",
    "rtl/gmm_bank_pair.sv",
    "rtl/gmm_clock_gate.sv",
    "rtl/gmm_compressor_4to2.sv",
    "rtl/gmm_frame_buffer.sv",
    "rtl/gmm_lane.sv",
    "rtl/gmm_lane_array.sv",
    "rtl/gmm_lane_column.sv",
    "rtl/gmm_loader.sv",
    "rtl/gmm_logadd.sv",
    "rtl/gmm_operand_select.sv",
    "rtl/gmm_passthrough.sv",
    "rtl/gmm_prm_fifo.sv",
    "rtl/gmm_prm_framer.sv",
    "rtl/gmm_prm_parser.sv",
    "rtl/gmm_reset_sync.sv",
    "rtl/gmm_score_buffer.sv",
    "rtl/gmm_sequencer.sv",
    "rtl/gmm_slice.sv",
    "rtl/gmm_sram_256x64.sv",
    "rtl/gmm_sram_64x256.sv",
    "rtl/gmm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gmm_slice_tb",
    "files": [
      "tb/gmm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_small",
      "+test=config",
      "+test=malformed",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=reset_fabric",
      "+test=reset_core",
      "+test=reset_both +seed=3",
      "+test=reset_random +seed=4",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gmm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gmm_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_scores_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
