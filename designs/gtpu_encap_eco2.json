{
  "top": "gtpu_encap",
  "files": [
    "build/eco/eco2/rtl/gtpu_align.sv",
    "build/eco/eco2/rtl/gtpu_apb.sv",
    "build/eco/eco2/rtl/gtpu_bank_ram.sv",
    "build/eco/eco2/rtl/gtpu_cfg.sv",
    "build/eco/eco2/rtl/gtpu_chain_ram.sv",
    "build/eco/eco2/rtl/gtpu_clock_gate.sv",
    "build/eco/eco2/rtl/gtpu_counters.sv",
    "build/eco/eco2/rtl/gtpu_encap.sv",
    "build/eco/eco2/rtl/gtpu_ext.sv",
    "build/eco/eco2/rtl/gtpu_fifo_ram.sv",
    "build/eco/eco2/rtl/gtpu_fixup.sv",
    "build/eco/eco2/rtl/gtpu_intake.sv",
    "build/eco/eco2/rtl/gtpu_lookup.sv",
    "build/eco/eco2/rtl/gtpu_regs.sv",
    "build/eco/eco2/rtl/gtpu_reset.sv",
    "build/eco/eco2/rtl/gtpu_slice.sv",
    "build/eco/eco2/rtl/gtpu_sync.sv",
    "build/eco/eco2/rtl/gtpu_tmpl_ram.sv",
    "build/eco/eco2/rtl/gtpu_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gtpu_encap_tb",
    "files": [
      "build/eco/eco2/tb/gtpu_tb_pkg.sv",
      "build/eco/eco2/tb/gtpu_encap_tb.sv"
    ],
    "inc": [
      "build/eco/eco2/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +directed=tests/cases/directed_eco2.memh",
      "+test=workload",
      "+test=hotbank",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=config",
      "+test=config +seed=2",
      "+test=rstn",
      "+test=presetn",
      "+test=registers",
      "+test=directed +directed=tests/cases/eco2.memh +errors=tests/cases/eco_both.memh"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/eco2/model/gtpu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_2048x39",
    "gtpu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gtpu_encap.func.sdc"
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
