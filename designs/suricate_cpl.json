{
  "top": "suricate_cpl",
  "files": [
    "rtl/cpl_clock_gate.sv",
    "rtl/cpl_sync.sv",
    "rtl/cpl_reset_sync.sv",
    "rtl/cpl_sram_128x64.sv",
    "rtl/cpl_slice.sv",
    "rtl/cpl_lfsr.sv",
    "rtl/cpl_split.sv",
    "rtl/cpl_credit_fit.sv",
    "rtl/cpl_credit.sv",
    "rtl/cpl_age_matrix.sv",
    "rtl/cpl_table.sv",
    "rtl/cpl_sched.sv",
    "rtl/cpl_read_sched.sv",
    "rtl/cpl_cmd_half.sv",
    "rtl/cpl_col_return.sv",
    "rtl/cpl_merge.sv",
    "rtl/cpl_ret_desc.sv",
    "rtl/cpl_realign.sv",
    "rtl/cpl_cpl_out.sv",
    "rtl/cpl_ret_path.sv",
    "rtl/cpl_req_in.sv",
    "rtl/cpl_wr_fanout.sv",
    "rtl/cpl_csr.sv",
    "rtl/cpl_csr_bridge.sv",
    "rtl/suricate_cpl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_csr",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "suricate_cpl_tb",
    "files": [
      "tb/cpl_tb_pkg.sv",
      "tb/cpl_tb_link.sv",
      "tb/cpl_tb_request.sv",
      "tb/cpl_tb_csr.sv",
      "tb/cpl_tb_checker.sv",
      "tb/cpl_tb_slice_unit.sv",
      "tb/suricate_cpl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency+offsets",
      "+test=reorder",
      "+test=credits",
      "+test=scaled_credits",
      "+test=pass_limit",
      "+test=table_full",
      "+test=core_reset",
      "+test=reset_edge",
      "+test=same_row",
      "+test=registers",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpl_model.py",
  "macros": [
    "fakeregfile_128x64",
    "cpl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/suricate_cpl/config.mk",
    "sdc": [
      "flow/suricate_cpl.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cpl_beats_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}