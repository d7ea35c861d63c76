{
  "top": "frangipani_pmu",
  "files": [
    "build/eco/rtl/pmu_pkg.sv",
    "build/eco/rtl/pmu_clock_gate.sv",
    "build/eco/rtl/pmu_sync.sv",
    "build/eco/rtl/pmu_reset_sync.sv",
    "build/eco/rtl/pmu_async_fifo.sv",
    "build/eco/rtl/pmu_counter_ram.sv",
    "build/eco/rtl/pmu_histogram_ram.sv",
    "build/eco/rtl/pmu_port.sv",
    "build/eco/rtl/pmu_rr_arbiter.sv",
    "build/eco/rtl/pmu_crossbar.sv",
    "build/eco/rtl/pmu_bank.sv",
    "build/eco/rtl/pmu_event_queue.sv",
    "build/eco/rtl/pmu_histogram.sv",
    "build/eco/rtl/pmu_config.sv",
    "build/eco/rtl/frangipani_pmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "tests/cases",
      "tests/cases/eco"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=latency +cases=tests/cases/eco",
      "+test=random +cases=tests/cases/eco",
      "+test=burst +cases=tests/cases/eco",
      "+test=overflow +cases=tests/cases/eco",
      "+test=histogram +cases=tests/cases/eco",
      "+test=reset_core +cases=tests/cases/eco",
      "+test=reset_link +cases=tests/cases/eco",
      "+test=dump +cases=tests/cases/eco",
      "+test=critical_entries +cases=tests/cases/eco",
      "+test=critical_order +cases=tests/cases/eco",
      "+test=critical_example +cases=tests/cases/eco"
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
      "constraints/func.sdc"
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
