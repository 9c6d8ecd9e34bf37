{
  "top": "rtm",
  "files": [
    "rtl/rtm_pkg.sv",
    "rtl/rtm_sync.sv",
    "rtl/rtm_reset_sync.sv",
    "rtl/rtm_clock_gate.sv",
    "rtl/rtm_sram_tag.sv",
    "rtl/rtm_sram_data.sv",
    "rtl/rtm_sram_spill.sv",
    "rtl/rtm_bank_fifo.sv",
    "rtl/rtm_bank_fill_buffer.sv",
    "rtl/rtm_bank_waiters.sv",
    "rtl/rtm_bank.sv",
    "rtl/rtm_lane.sv",
    "rtl/rtm_xlate.sv",
    "rtl/rtm_xmq.sv",
    "rtl/rtm_freeze.sv",
    "rtl/rtm_front.sv",
    "rtl/rtm_sched.sv",
    "rtl/rtm_return.sv",
    "rtl/rtm_l1.sv",
    "rtl/rtm_counters.sv",
    "rtl/rtm_cdc_control.sv",
    "rtl/rtm_apb.sv",
    "rtl/rtm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rtm_tb",
    "files": [
      "tb/rtm_tb_pkg.sv",
      "tb/rtm_ref_pkg.sv",
      "tb/rtm_tb_pipe.sv",
      "tb/rtm_tb_spill.sv",
      "tb/rtm_tb_l1.sv",
      "tb/rtm_tb_mmu.sv",
      "tb/rtm_tb_apb.sv",
      "tb/rtm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hits +seed=1",
      "+test=workload +seed=2",
      "+test=misses +seed=3",
      "+test=misses +seed=4",
      "+test=faults +seed=5",
      "+test=faults +seed=6",
      "+test=apb +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2",
      "+test=resets +seed=9 +verilator+rand+reset+2",
      "+test=random +seed=10",
      "+test=random +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rtm_ref_pkg.sv",
  "macros": [
    "rtm_bank",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/rtm_func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_nodes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
