{
  "top": "mastic_ilv",
  "files": [
    "rtl/ilv_clk_gate.sv",
    "rtl/ilv_clk_mux.sv",
    "rtl/ilv_copy.sv",
    "rtl/ilv_cpl_sync.sv",
    "rtl/ilv_egress_fifo.sv",
    "rtl/ilv_egress_xbar.sv",
    "rtl/ilv_hash.sv",
    "rtl/ilv_ingress.sv",
    "rtl/ilv_local_reg.sv",
    "rtl/ilv_migctl.sv",
    "rtl/ilv_occupancy.sv",
    "rtl/ilv_regfile_64x64.sv",
    "rtl/ilv_regs.sv",
    "rtl/ilv_remap.sv",
    "rtl/ilv_rst_sync.sv",
    "rtl/ilv_sampler.sv",
    "rtl/ilv_sram_256x128.sv",
    "rtl/ilv_sram_256x64.sv",
    "rtl/ilv_sram_64x256.sv",
    "rtl/ilv_sync.sv",
    "rtl/ilv_tracker.sv",
    "rtl/mastic_ilv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_mc",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_fab_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mastic_ilv_tb",
    "files": [
      "tb/ilv_ref_model.sv",
      "tb/ilv_tb_if.sv",
      "tb/ilv_bench.sv",
      "tb/ilv_ctrl_model.sv",
      "tb/ilv_lane_driver.sv",
      "tb/mastic_ilv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets,fab_stale,fab_cand +seed=2",
      "+test=reset_min,fab_cut +seed=3",
      "+test=reset_cross,reset_phase,fab_beats,fab_epoch +seed=4 +power_on_min +verilator+rand+reset+2",
      "+test=copy_rate,copy_held +seed=5",
      "+test=stream_admit,table_refuse,copy_held_fab +seed=6",
      "+test=copy_reset +seed=7",
      "+test=ahb,flip_read,copy_shuffle,side_full +seed=8",
      "+test=order +seed=9",
      "+test=hash,cut_write +seed=10",
      "+test=sampler,retire_full,egress_stall +seed=11",
      "+test=stress,chunk_turns +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ilv_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
