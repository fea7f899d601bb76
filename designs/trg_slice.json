{
  "top": "trg_slice",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/clock_gate.sv",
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
    "rtl/trg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_smp",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "saltarello_trg_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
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
      "rtl/saltarello_trg.sv",
      "tb/saltarello_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "instance": "dut.u_slice0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trg_slice.cfg.tcl",
    "sdc": [
      "constraints/trg_slice_flow.sdc"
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
