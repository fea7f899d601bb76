{
  "top": "saltarello_trg",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/hist_ram.sv",
    "rtl/trg_hist_bank.sv",
    "rtl/trg_hist_levels.sv",
    "rtl/trg_hist_select.sv",
    "rtl/trg_histogram.sv",
    "rtl/trg_level.sv",
    "rtl/trg_interp.sv",
    "rtl/trg_pairing.sv",
    "rtl/trg_compact.sv",
    "rtl/trg_classifier.sv",
    "rtl/trg_slice_regs.sv",
    "rtl/trg_slice.sv",
    "rtl/trg_reset.sv",
    "rtl/trg_ingress.sv",
    "rtl/reg_front.sv",
    "rtl/reg_bridge.sv",
    "rtl/rec_ram.sv",
    "rtl/rec_buffer.sv",
    "rtl/trg_timestamp.sv",
    "rtl/trg_boolean.sv",
    "rtl/trg_sequence.sv",
    "rtl/trg_cross.sv",
    "rtl/trg_record_out.sv",
    "rtl/trg_top_regs.sv",
    "rtl/saltarello_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saltarello_trg_tb",
    "files": [
      "tb/saltarello_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=resets",
      "+test=reset_xfer",
      "+test=histogram",
      "+test=aging",
      "+test=levels",
      "+test=edges",
      "+test=trigger",
      "+test=records",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trg_model.py",
  "macros": [
    "trg_slice",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top_config.tcl",
    "sdc": [
      "constraints/saltarello_trg_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
