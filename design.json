{
  "top": "prc",
  "files": [
    "rtl/prc_candidate.sv",
    "rtl/prc_candidate_ram.sv",
    "rtl/prc_clock_gate.sv",
    "rtl/prc_control.sv",
    "rtl/prc_cost_ram.sv",
    "rtl/prc_cost_store.sv",
    "rtl/prc_egress.sv",
    "rtl/prc_encoder.sv",
    "rtl/prc_host_write.sv",
    "rtl/prc_ingress.sv",
    "rtl/prc_lane.sv",
    "rtl/prc_page_buffer.sv",
    "rtl/prc_page_ram.sv",
    "rtl/prc_reset.sv",
    "rtl/prc_select.sv",
    "rtl/prc_slot_map_ram.sv",
    "rtl/prc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prc_tb",
    "files": [
      "model/prc_model.sv",
      "tb/prc_tb_pkg.sv",
      "tb/prc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=patterns +seed=2",
      "+test=config +seed=3",
      "+test=backpressure +seed=4",
      "+test=fill_writes,held_beat_wait +seed=5,14",
      "+test=phase_writes +seed=6",
      "+test=restarts +seed=7",
      "+test=dirty_sweep +seed=8",
      "+test=reset +seed=9",
      "+test=random,random +seed=10,11",
      "+test=fill_race +seed=12",
      "+test=rescore_picks +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prc_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/prc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluation of hardware data compression in interprocessor links of Elbrus processors (A. V. Surchenko, 2022), section 2.2"
    ]
  }
}
