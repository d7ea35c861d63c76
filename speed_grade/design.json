{
  "top": "frangipani_pmu",
  "files": [
    "rtl/pmu_pkg.sv",
    "rtl/pmu_clock_gate.sv",
    "rtl/pmu_sync.sv",
    "rtl/pmu_reset_sync.sv",
    "rtl/pmu_async_fifo.sv",
    "rtl/pmu_counter_ram.sv",
    "rtl/pmu_histogram_ram.sv",
    "rtl/pmu_port.sv",
    "rtl/pmu_rr_arbiter.sv",
    "rtl/pmu_crossbar.sv",
    "rtl/pmu_bank.sv",
    "rtl/pmu_event_queue.sv",
    "rtl/pmu_histogram.sv",
    "rtl/pmu_config.sv",
    "rtl/frangipani_pmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_frangipani_pmu",
    "files": [
      "tb/tb_frangipani_pmu.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=burst",
      "+test=overflow",
      "+test=histogram",
      "+test=reset_core",
      "+test=reset_link",
      "+test=mix4",
      "+test=dump",
      "+test=hist_drops_carry",
      "+test=entries"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pmu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_1ghz.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
