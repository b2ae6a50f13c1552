{
  "top": "ring_stop",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_64x64.sv",
    "rtl/stop/stop_config.sv",
    "rtl/stop/stop_input.sv",
    "rtl/stop/stop_buffer.sv",
    "rtl/stop/stop_allocator.sv",
    "rtl/stop/stop_credit_counter.sv",
    "rtl/stop/stop_credit.sv",
    "rtl/stop/stop_crossbar.sv",
    "rtl/stop/stop_eject.sv",
    "rtl/stop/stop_bypass.sv",
    "rtl/stop/stop_mbist.sv",
    "rtl/stop/stop_control.sv",
    "rtl/stop/ring_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ring_row_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/revision_bit.sv",
      "rtl/row/row_reset.sv",
      "rtl/row/row_ring_retime.sv",
      "rtl/row/row_mbist_result_copy.sv",
      "rtl/row/row_apb_regs.sv",
      "rtl/row/row_config_shadow.sv",
      "rtl/row/row_flit_counters.sv",
      "rtl/row/row_mbist_sequencer.sv",
      "rtl/row/row_mbist_bus.sv",
      "rtl/row/row_tap.sv",
      "rtl/row/ring_row.sv",
      "tb/ring_model.sv",
      "tb/ring_traffic.sv",
      "tb/ring_apb_master.sv",
      "tb/ring_tap_master.sv",
      "tb/ring_row_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_stop_0",
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_edge",
      "+test=resets",
      "+test=apb",
      "+test=tap",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ring_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stop/layout.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
