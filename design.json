{
  "top": "rsq_top",
  "files": [
    "rtl/rsq_pkg.sv",
    "rtl/common/rsq_clock_gate.sv",
    "rtl/common/rsq_clock_mux.sv",
    "rtl/common/rsq_lockup_latch.sv",
    "rtl/common/rsq_reset_sync.sv",
    "rtl/common/rsq_rf_128x64.sv",
    "rtl/common/rsq_rf_64x64.sv",
    "rtl/common/rsq_scan_dffr.sv",
    "rtl/common/rsq_sram_256x128.sv",
    "rtl/common/rsq_sync_bit.sv",
    "rtl/slice/rsq_age_scan.sv",
    "rtl/slice/rsq_arrival.sv",
    "rtl/slice/rsq_bist_engine.sv",
    "rtl/slice/rsq_desc_fifo.sv",
    "rtl/slice/rsq_egress.sv",
    "rtl/slice/rsq_flow_update.sv",
    "rtl/slice/rsq_init_engine.sv",
    "rtl/slice/rsq_input_fifo.sv",
    "rtl/slice/rsq_pointer_fifo.sv",
    "rtl/slice/rsq_prefix_adder.sv",
    "rtl/slice/rsq_readout.sv",
    "rtl/slice/rsq_slice_regs.sv",
    "rtl/slice/rsq_slot_alloc.sv",
    "rtl/slice/rsq_slice.sv",
    "rtl/top/rsq_arbiter.sv",
    "rtl/top/rsq_axi_regs.sv",
    "rtl/top/rsq_bist_control.sv",
    "rtl/top/rsq_csr_master.sv",
    "rtl/top/rsq_distributor.sv",
    "rtl/top/rsq_lane_register.sv",
    "rtl/top/rsq_lane_tap.sv",
    "rtl/top/rsq_plane_port.sv",
    "rtl/top/rsq_tap_controller.sv",
    "rtl/top/rsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
  "bench": {
    "top": "rsq_top_tb",
    "files": [
      "tb/rsq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=traffic,skips +seed=2",
      "+test=credits",
      "+test=plane_errors +seed=3",
      "+test=axi",
      "+test=resets +seed=4",
      "+test=reset_sweep +seed=5",
      "+test=tap",
      "+test=mbist",
      "+test=mbist_fail,status_reset +sram_stuck=u_macro:77:37:1",
      "+test=mbist_fail,mbist_abort +sram_stuck=u_flow_state:45:50:0",
      "+test=buffer +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rsq_ref.py",
  "macros": [
    "rsq_slice",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsq_top/config.mk",
    "sdc": [
      "sdc/rsq_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ]
}
