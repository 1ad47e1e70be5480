{
  "top": "fsu_top",
  "files": [
    "rtl/fsu_pkg.sv",
    "rtl/fsu_arbiter.sv",
    "rtl/fsu_clock_gate.sv",
    "rtl/fsu_clock_mux.sv",
    "rtl/fsu_combine.sv",
    "rtl/fsu_fill_dist.sv",
    "rtl/fsu_gather.sv",
    "rtl/fsu_issue.sv",
    "rtl/fsu_lerp_line.sv",
    "rtl/fsu_lerp_plane.sv",
    "rtl/fsu_mbist_ctrl.sv",
    "rtl/fsu_mbist_engine.sv",
    "rtl/fsu_out_queue.sv",
    "rtl/fsu_regfile_128x64.sv",
    "rtl/fsu_regs.sv",
    "rtl/fsu_reset_sync.sv",
    "rtl/fsu_return.sv",
    "rtl/fsu_sample_queue.sv",
    "rtl/fsu_slice.sv",
    "rtl/fsu_sram_256x128.sv",
    "rtl/fsu_sram_256x64.sv",
    "rtl/fsu_sync.sv",
    "rtl/fsu_tap.sv",
    "rtl/fsu_top.sv",
    "rtl/fsu_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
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
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsu_tb",
    "files": [
      "tb/fsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=isolated",
      "+test=backpressure +case=random +seed=1",
      "+test=cases +cases=edges,swaps,linefill,rounding",
      "+test=cases +cases=random +sink=70 +drop=10 +gap=20 +seed=2",
      "+test=scene",
      "+test=resets +case=isolated +seed=3",
      "+test=reset_mbist",
      "+test=mbist",
      "+test=tap +mbist_sa1=t0_even +mbist_rise=t2_odd +mbist_fall=line_t0 +mbist_cf_w0s0_high=t0_odd +mbist_cf_w1s0_high=t2_even +mbist_cf_w0s1_high=line_t2 +mbist_cf_w1s1_low=sample +mbist_cf_w1s1_high=_lo +mbist_cf_w0s1_low=_hi",
      "+test=mbist_fault +mbist_fault=_t1 +mbist_cf_w1s1_low=t0_even +mbist_cf_w0s0_low=t0_odd +mbist_cf_w1s1_high=line_t0 +mbist_cf_w1s0_low=t2_even +mbist_cf_w0s1_low=t2_odd +sweep_dense=30 +sweep_step=5",
      "+test=mbist_fault +mbist_fault=u_macro +no_sweeps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fsu_top/config.mk",
    "sdc": [
      "flow/fsu_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
