{
  "top": "kunene_rti",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/regfile_128x64.sv",
    "rtl/credit_pacer.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_add.sv",
    "rtl/recip_table.sv",
    "rtl/event_counters.sv",
    "rtl/stream_pipe.sv",
    "rtl/tri_staging.sv",
    "rtl/node_queue.sv",
    "rtl/ray_store.sv",
    "rtl/compactor.sv",
    "rtl/dispatcher.sv",
    "rtl/test_lane.sv",
    "rtl/recip_unit.sv",
    "rtl/hit_update.sv",
    "rtl/retire.sv",
    "rtl/drain.sv",
    "rtl/axi_regs.sv",
    "rtl/kunene_rti.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kunene_rti_tb",
    "files": [
      "tb/kunene_rti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+core_ns=0.95 +fabric_ns=2.1 +fabric_phase_ns=0.77 +test=backpressure",
      "+core_ns=1.05 +fabric_ns=1.9 +fabric_phase_ns=0.0 +test=core_reset",
      "+core_ns=0.909 +fabric_phase_ns=1.1 +test=fabric_reset",
      "+core_ns=0.85 +fabric_ns=2.1 +fabric_phase_ns=0.5 +test=both_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+core_ns=0.909 +fabric_phase_ns=0.77 +test=reset_phase",
      "+core_ns=0.95 +fabric_ns=2.1 +fabric_phase_ns=0.25 +test=axi",
      "+core_ns=1.05 +fabric_ns=1.9 +fabric_phase_ns=0.6 +test=fp",
      "+core_ns=0.909 +fabric_phase_ns=0.0 +test=review",
      "+core_ns=0.85 +fabric_ns=1.9 +fabric_phase_ns=1.4 +test=random +seed=3",
      "+core_ns=0.909 +fabric_ns=2.1 +fabric_phase_ns=0.4 +test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kunene_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/kunene_rti.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Elementary Function Evaluation without Range Reduction"
    ]
  }
}
