{
  "top": "myeik_fme",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_sync.sv",
    "rtl/fme_reset_sync.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_mbist_collar.sv",
    "rtl/fme_sram_256x128.sv",
    "rtl/fme_sram_256x64.sv",
    "rtl/fme_regfile_64x64.sv",
    "rtl/fme_bitmap_bank.sv",
    "rtl/fme_entry_cache.sv",
    "rtl/fme_change_log.sv",
    "rtl/fme_harvester_ship.sv",
    "rtl/fme_harvester.sv",
    "rtl/fme_slice_queue.sv",
    "rtl/fme_slice.sv",
    "rtl/fme_intake.sv",
    "rtl/fme_crc32.sv",
    "rtl/fme_egress_lane.sv",
    "rtl/fme_egress.sv",
    "rtl/fme_rob.sv",
    "rtl/fme_reg_port.sv",
    "rtl/fme_phase_ctrl.sv",
    "rtl/fme_mbist_ctrl.sv",
    "rtl/fme_tap.sv",
    "rtl/myeik_fme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fme_tb",
    "files": [
      "tb/macros/fme_macro_fault_pkg.sv",
      "model/fme_ref_pkg.sv",
      "tb/fme_tb_pkg.sv",
      "tb/fme_tb_events.sv",
      "tb/fme_tb_flow_memory.sv",
      "tb/fme_tb_egress.sv",
      "tb/fme_tb_reg_host.sv",
      "tb/fme_tb_tap.sv",
      "tb/fme_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=misses",
      "+test=replay",
      "+test=starvation",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=bist_fault",
      "+test=collisions +seed=2",
      "+test=misses +seed=3",
      "+test=replay +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fme_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
