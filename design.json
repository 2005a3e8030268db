{
  "top": "rxl_top",
  "files": [
    "rtl/rxl_reset_sync.sv",
    "rtl/rxl_clock_gate.sv",
    "rtl/rxl_sram_256x128.sv",
    "rtl/rxl_rf_64x64.sv",
    "rtl/rxl_ingress.sv",
    "rtl/rxl_replay_tracker.sv",
    "rtl/rxl_unpacker.sv",
    "rtl/rxl_row_manager.sv",
    "rtl/rxl_data_buffer.sv",
    "rtl/rxl_slot_queue.sv",
    "rtl/rxl_bank_arbiter.sv",
    "rtl/rxl_read_crossbar.sv",
    "rtl/rxl_egress_channel.sv",
    "rtl/rxl_cfg_regs.sv",
    "rtl/rxl_noc_pipe.sv",
    "rtl/rxl_top.sv",
    "macros/fakeram_256x128.sv",
    "macros/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "noc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rxl_tb",
    "files": [
      "tb/rxl_ref_model.sv",
      "tb/rxl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=crc +seed=2",
      "+test=replay +seed=3",
      "+test=wrap +seed=4",
      "+test=straddle +seed=5",
      "+test=credits +seed=6",
      "+test=conflict +seed=7",
      "+test=registers +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_cfg,reset_transfer +seed=10",
      "+test=reset_min +seed=11 +verilator+rand+reset+2",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rxl_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}