{
  "top": "rsq_slice",
  "files": [
    "rtl/rsq_pkg.sv",
    "rtl/common/rsq_reset_sync.sv",
    "rtl/common/rsq_clock_gate.sv",
    "rtl/common/rsq_sram_256x128.sv",
    "rtl/common/rsq_rf_64x64.sv",
    "rtl/common/rsq_rf_128x64.sv",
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
    "rtl/slice/rsq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rsq_slice_tb",
    "files": [
      "tb/rsq_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=slots",
      "+test=timeout,aging,skip_pause",
      "+test=backpressure",
      "+test=csr,reset",
      "+test=mbist,mbist_scanner",
      "+test=mbist_fault +sram_stuck=u_payload2:77:5:1",
      "+test=mbist_fault +sram_stuck=u_payload1:200:100:0",
      "+test=mbist_fault +sram_stuck=u_pointer1:100:63:0",
      "+test=mbist_fault +sram_stuck=u_flow_state1:5:0:1",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rsq_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsq_slice/config.mk",
    "sdc": [
      "sdc/rsq_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
