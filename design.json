{
  "top": "rf_top",
  "files": [
    "rtl/rf_pkg.sv",
    "rtl/rf_sram_256x64.sv",
    "rtl/rf_clock_gate.sv",
    "rtl/rf_compare_unit.sv",
    "rtl/rf_compare_bank.sv",
    "rtl/rf_combiner.sv",
    "rtl/rf_aligner.sv",
    "rtl/rf_slice_link.sv",
    "rtl/rf_table_loader.sv",
    "rtl/rf_rebuild_context.sv",
    "rtl/rf_rebuilder.sv",
    "rtl/rf_rebuild.sv",
    "rtl/rf_slice.sv",
    "rtl/rf_regfile_128x64.sv",
    "rtl/rf_sync.sv",
    "rtl/rf_reset_sync.sv",
    "rtl/rf_ingress.sv",
    "rtl/rf_page_parser.sv",
    "rtl/rf_dispatch_queue.sv",
    "rtl/rf_dispatch.sv",
    "rtl/rf_bound_server.sv",
    "rtl/rf_csr_rebuild.sv",
    "rtl/rf_csr_core.sv",
    "rtl/rf_csr.sv",
    "rtl/rf_merge_lane.sv",
    "rtl/rf_merge_queue.sv",
    "rtl/rf_merge_reader.sv",
    "rtl/rf_merge.sv",
    "rtl/rf_egress_port.sv",
    "rtl/rf_egress.sv",
    "rtl/rf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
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
    "top": "rf_top_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "models/fakeregfile_128x64.sv",
      "tb/rf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=port16",
      "+test=tables",
      "+test=ties",
      "+test=chunks",
      "+test=malformed",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=csr",
      "+test=uneven",
      "+test=compares"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "rf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}