{
  "top": "ring_row",
  "files": [
    "build/rev2/source/rtl/common/clock_gate.sv",
    "build/rev2/source/rtl/common/sync_2ff.sv",
    "build/rev2/source/rtl/common/reset_sync.sv",
    "build/rev2/source/rtl/common/sram_64x64.sv",
    "build/rev2/source/rtl/common/revision_bit.sv",
    "build/rev2/source/rtl/stop/stop_config.sv",
    "build/rev2/source/rtl/stop/stop_input.sv",
    "build/rev2/source/rtl/stop/stop_buffer.sv",
    "build/rev2/source/rtl/stop/stop_allocator.sv",
    "build/rev2/source/rtl/stop/stop_credit_counter.sv",
    "build/rev2/source/rtl/stop/stop_credit.sv",
    "build/rev2/source/rtl/stop/stop_crossbar.sv",
    "build/rev2/source/rtl/stop/stop_eject.sv",
    "build/rev2/source/rtl/stop/stop_bypass.sv",
    "build/rev2/source/rtl/stop/stop_mbist.sv",
    "build/rev2/source/rtl/stop/stop_control.sv",
    "build/rev2/source/rtl/stop/ring_stop.sv",
    "build/rev2/source/rtl/row/row_reset.sv",
    "build/rev2/source/rtl/row/row_ring_retime.sv",
    "build/rev2/source/rtl/row/row_mbist_result_copy.sv",
    "build/rev2/source/rtl/row/row_apb_regs.sv",
    "build/rev2/source/rtl/row/row_config_shadow.sv",
    "build/rev2/source/rtl/row/row_flit_counters.sv",
    "build/rev2/source/rtl/row/row_mbist_sequencer.sv",
    "build/rev2/source/rtl/row/row_mbist_bus.sv",
    "build/rev2/source/rtl/row/row_tap.sv",
    "build/rev2/source/rtl/row/ring_row.sv"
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
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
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
    "top": "ring_row_tb",
    "files": [
      "build/rev2/source/tb/ring_model.sv",
      "build/rev2/source/tb/ring_traffic.sv",
      "build/rev2/source/tb/ring_apb_master.sv",
      "build/rev2/source/tb/ring_tap_master.sv",
      "build/rev2/source/tb/ring_row_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "model": "build/rev2/source/tb/ring_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "ring_stop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/row/row.mk",
    "sdc": [
      "constraints/row/func.sdc"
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
