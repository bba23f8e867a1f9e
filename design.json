{
  "top": "rbi",
  "files": [
    "rtl/rbi_pkg.sv",
    "rtl/rbi.sv",
    "rtl/rbi_adder.sv",
    "rtl/rbi_apb.sv",
    "rtl/rbi_apb_cdc.sv",
    "rtl/rbi_body_buffer.sv",
    "rtl/rbi_carry_save.sv",
    "rtl/rbi_clock_gate.sv",
    "rtl/rbi_const.sv",
    "rtl/rbi_drift.sv",
    "rtl/rbi_frame.sv",
    "rtl/rbi_full_adder.sv",
    "rtl/rbi_kick.sv",
    "rtl/rbi_lane_rebuild.sv",
    "rtl/rbi_lane_reduce.sv",
    "rtl/rbi_multiplier.sv",
    "rtl/rbi_multiply_sum.sv",
    "rtl/rbi_pos_out.sv",
    "rtl/rbi_reduce_sum.sv",
    "rtl/rbi_regs.sv",
    "rtl/rbi_reset_sync.sv",
    "rtl/rbi_rotate.sv",
    "rtl/rbi_rotate_series.sv",
    "rtl/rbi_scale_dt.sv",
    "rtl/rbi_seq.sv",
    "rtl/rbi_site_in.sv",
    "rtl/rbi_sram_128x64.sv",
    "rtl/rbi_sram_256x64.sv",
    "rtl/rbi_store.sv",
    "rtl/rbi_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbi_tb",
    "files": [
      "tb/rbi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=mixed",
      "+test=rebuild",
      "+test=axes",
      "+test=errors",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=apb",
      "+test=resets +seed=1",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rbi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_body",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dimitrov, Imbert and Zakaluzny, Sublinear Constant Multiplication Algorithms"
    ]
  }
}