{
  "top": "sxr_slice",
  "files": [
    "rtl/common/sxr_clock_gate.sv",
    "rtl/common/sxr_sram_sp.sv",
    "rtl/common/sxr_ring_bank.sv",
    "rtl/slice/sxr_cfg_port.sv",
    "rtl/slice/sxr_expand.sv",
    "rtl/slice/sxr_ring_ctrl.sv",
    "rtl/slice/sxr_ring_drain.sv",
    "rtl/slice/sxr_slice.sv",
    "rtl/slice/sxr_spike_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9372,
      "target_ns": 0.9372
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qinling_sxr_tb",
    "files": [
      "rtl/common/sxr_reset_sync.sv",
      "rtl/common/sxr_sync2.sv",
      "rtl/top/qinling_sxr.sv",
      "rtl/top/sxr_apb_regs.sv",
      "rtl/top/sxr_arbiter.sv",
      "rtl/top/sxr_cfg_engine.sv",
      "rtl/top/sxr_config.sv",
      "rtl/top/sxr_counters.sv",
      "rtl/top/sxr_event_buffer.sv",
      "rtl/top/sxr_event_lane.sv",
      "rtl/top/sxr_inject_input.sv",
      "rtl/top/sxr_map.sv",
      "rtl/top/sxr_mesh_input.sv",
      "rtl/top/sxr_route.sv",
      "rtl/top/sxr_switch.sv",
      "model/sxr_model.sv",
      "tb/qinling_sxr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=basic +seed=1",
      "+test=basic +seed=2",
      "+test=workload +seed=1",
      "+test=dr1 +seed=1",
      "+test=dr2 +seed=1",
      "+test=dr3 +seed=1",
      "+test=dr4 +seed=1",
      "+test=dr5 +seed=1",
      "+test=dr6 +seed=1",
      "+test=resets +seed=1",
      "+test=mc_ring +seed=1",
      "+test=mc_link +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sxr_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sxr_slice.tcl",
    "sdc": [
      "flow/constraints/sxr_slice.func.sdc"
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
