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
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": null,
  "model": null,
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/stop/layout.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
