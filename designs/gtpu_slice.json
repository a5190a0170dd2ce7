{
  "top": "gtpu_slice",
  "files": [
    "rtl/gtpu_align.sv",
    "rtl/gtpu_cfg.sv",
    "rtl/gtpu_chain_ram.sv",
    "rtl/gtpu_clock_gate.sv",
    "rtl/gtpu_ext.sv",
    "rtl/gtpu_fifo_ram.sv",
    "rtl/gtpu_fixup.sv",
    "rtl/gtpu_intake.sv",
    "rtl/gtpu_slice.sv",
    "rtl/gtpu_sync.sv",
    "rtl/gtpu_tmpl_ram.sv",
    "rtl/gtpu_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "gtpu_encap_tb",
    "files": [
      "rtl/gtpu_apb.sv",
      "rtl/gtpu_bank_ram.sv",
      "rtl/gtpu_counters.sv",
      "rtl/gtpu_encap.sv",
      "rtl/gtpu_lookup.sv",
      "rtl/gtpu_regs.sv",
      "rtl/gtpu_reset.sv",
      "tb/gtpu_tb_pkg.sv",
      "tb/gtpu_encap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=directed",
      "+test=workload",
      "+test=hotbank",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=config",
      "+test=config +seed=2",
      "+test=rstn",
      "+test=presetn",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/gtpu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gtpu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_efficiency_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}