include = "signoff/row.limits.toml"
design = "designs/row.json"
# The row holds eight stops in full in its GDS, so the decks and extraction
# take several times as long as at the stop.
patience = 3

# The stop's hardened views, from its own flow. Before they exist, point these
# at the provisional ones (-D stop_lef=build/row/provisional/ring_stop.lef and so on),
# which have one view for every corner, with -D stop_typical_only=1.
[vars]
# Power window: the uniform-traffic part of the workload run; the MBIST window
# is chosen with -D power_workload=test=mbist -D power_from=mbist_start_ns
# -D power_to=mbist_end_ns.
power_workload = "test=workload"
power_from = "uniform_traffic_start_ns"
power_to = "uniform_traffic_end_ns"
stop_lef = "build/stop/views/ring_stop.lef"
stop_gds = "build/stop/final.gds"
stop_lib_slow = "build/stop/views/ring_stop_slow.lib"
stop_lib_typical = "build/stop/views/ring_stop_typical.lib"
stop_lib_fast = "build/stop/views/ring_stop_fast.lib"
stop_typical_only = "0"
row_def = "build/row/final.def"

[files]
synth = "build/row/synth/ring_row.v"
def = "$row_def"
gds = "build/row/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/row/func.sdc"]
vars = { STOP_TYPICAL_ONLY = "$stop_typical_only" }

[[mode]]
name = "mbist"
sdc = ["constraints/row/mbist.sdc"]
vars = { STOP_TYPICAL_ONLY = "$stop_typical_only" }

[[mode]]
name = "shift"
sdc = ["constraints/row/shift.sdc"]
vars = { STOP_TYPICAL_ONLY = "$stop_typical_only" }

[[mode]]
name = "capture"
sdc = ["constraints/row/capture.sdc"]
vars = { STOP_TYPICAL_ONLY = "$stop_typical_only" }

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/sram_fault.sv", "models/fakeregfile_64x64.sv"]

[[macro]]
name = "ring_stop"
lef = "$stop_lef"
gds = "$stop_gds"
lib = { slow = "$stop_lib_slow", typical = "$stop_lib_typical", fast = "$stop_lib_fast" }

# Crossings between pclk and clk: the configuration load and the counter snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.load_req_q*", "u_apb.snapshot_req_q*"]
reason = "request toggles from the APB registers, each on its own two-flop synchronizer in clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ctrl_q*", "u_apb.limits_q*", "u_apb.node_id_q*", "u_apb.threshold_q*", "u_apb.load_mask_q*"]
reason = "configuration held in pclk while a load is open, taken into the shadows when the synchronized request toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.load_seen_q*", "u_counters.snapshot_seen_q*"]
reason = "acknowledge toggles back to the APB side, each on its own two-flop synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.loaded_q*", "u_stop_*"]
reason = "config_loaded and each stop's event_empty are independent status levels, each on its own two-flop synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_q*"]
reason = "counter snapshot held from the clk edge that takes it until the next request; APB reads it only after the synchronized acknowledge"

# Crossings of the MBIST result into pclk and tck, and the start from tck
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.toggle_q*", "u_mbist.busy_q*"]
reason = "result toggle and busy level, each on its own two-flop synchronizer in pclk and in tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.done_q*", "u_mbist.flags_q*"]
reason = "done and the 48 fail flags are held from the end of a run until the next start, and copied when the synchronized result toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack_delay_q*"]
reason = "start acknowledge toggle back to the TAP, on a two-flop synchronizer in tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle_q*"]
reason = "MBIST start toggle from the TAP's Update-DR, on a two-flop synchronizer in clk"

# Asynchronous inputs
[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap.*"]
modes = ["func", "mbist"]
reason = "IEEE 1149.1 reset: it clears the TAP controller, instruction register and start toggle at once, also with TCK stopped, and the controller stays in Test-Logic-Reset after release while TMS is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn", "tap_trst_n"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn", "tap_trst_n"]
modes = ["shift", "capture"]
reason = "scan mode bypasses the reset synchronizers and holds the TAP in reset, so the tester drives every reset directly"

[[inserted]]
hold = { scan_en = 0, "u_stop_0/west_scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement and the RTL ties the scan outputs low. Stop 0's scan inputs come from the west column's lockup latches instead of scan_in, and with scan_en low they reach only the stop's scan flops' SI, so they are held for the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top scan segment ends in a lockup latch that opens on the falling edge of its own clock, before a stop or another clock"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register field is at most 6 bits wide and starts on a byte, so the top two bits of each byte are unused in every register and read 0"

# Bumps: VDD and VSS each on a 50 um grid, the VSS grid 25 um off the VDD grid
# in both directions, so that VSS bumps also stand on the row's edges. Each bump
# feeds the M9 straps under its 16 um pad at 2 um steps, inside the row. The
# points below are written by flow/row/bumps.tcl (build/row/bumps.toml), and the
# row's make target fails when they differ from its output.
[power]
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [["M9", 17.857, 18.000], ["M9", 25.000, 18.000], ["M9", 32.143, 18.000], ["M9", 17.857, 20.000], ["M9", 25.000, 20.000], ["M9", 32.143, 20.000], ["M9", 17.857, 22.000], ["M9", 25.000, 22.000], ["M9", 32.143, 22.000], ["M9", 17.857, 24.000], ["M9", 25.000, 24.000], ["M9", 32.143, 24.000], ["M9", 17.857, 26.000], ["M9", 25.000, 26.000], ["M9", 32.143, 26.000], ["M9", 17.857, 28.000], ["M9", 25.000, 28.000], ["M9", 32.143, 28.000], ["M9", 17.857, 30.000], ["M9", 25.000, 30.000], ["M9", 32.143, 30.000], ["M9", 17.857, 32.000], ["M9", 25.000, 32.000], ["M9", 32.143, 32.000], ["M9", 17.857, 68.000], ["M9", 25.000, 68.000], ["M9", 32.143, 68.000], ["M9", 17.857, 70.000], ["M9", 25.000, 70.000], ["M9", 32.143, 70.000], ["M9", 17.857, 72.000], ["M9", 25.000, 72.000], ["M9", 32.143, 72.000], ["M9", 17.857, 74.000], ["M9", 25.000, 74.000], ["M9", 32.143, 74.000], ["M9", 17.857, 76.000], ["M9", 25.000, 76.000], ["M9", 32.143, 76.000], ["M9", 17.857, 78.000], ["M9", 25.000, 78.000], ["M9", 32.143, 78.000], ["M9", 17.857, 80.000], ["M9", 25.000, 80.000], ["M9", 32.143, 80.000], ["M9", 17.857, 82.000], ["M9", 25.000, 82.000], ["M9", 32.143, 82.000], ["M9", 17.857, 118.000], ["M9", 25.000, 118.000], ["M9", 32.143, 118.000], ["M9", 17.857, 120.000], ["M9", 25.000, 120.000], ["M9", 32.143, 120.000], ["M9", 17.857, 122.000], ["M9", 25.000, 122.000], ["M9", 32.143, 122.000], ["M9", 17.857, 124.000], ["M9", 25.000, 124.000], ["M9", 32.143, 124.000], ["M9", 17.857, 126.000], ["M9", 25.000, 126.000], ["M9", 32.143, 126.000], ["M9", 17.857, 128.000], ["M9", 25.000, 128.000], ["M9", 32.143, 128.000], ["M9", 17.857, 130.000], ["M9", 25.000, 130.000], ["M9", 32.143, 130.000], ["M9", 17.857, 132.000], ["M9", 25.000, 132.000], ["M9", 32.143, 132.000], ["M9", 67.858, 18.000], ["M9", 75.001, 18.000], ["M9", 82.144, 18.000], ["M9", 67.858, 20.000], ["M9", 75.001, 20.000], ["M9", 82.144, 20.000], ["M9", 67.858, 22.000], ["M9", 75.001, 22.000], ["M9", 82.144, 22.000], ["M9", 67.858, 24.000], ["M9", 75.001, 24.000], ["M9", 82.144, 24.000], ["M9", 67.858, 26.000], ["M9", 75.001, 26.000], ["M9", 82.144, 26.000], ["M9", 67.858, 28.000], ["M9", 75.001, 28.000], ["M9", 82.144, 28.000], ["M9", 67.858, 30.000], ["M9", 75.001, 30.000], ["M9", 82.144, 30.000], ["M9", 67.858, 32.000], ["M9", 75.001, 32.000], ["M9", 82.144, 32.000], ["M9", 67.858, 68.000], ["M9", 75.001, 68.000], ["M9", 82.144, 68.000], ["M9", 67.858, 70.000], ["M9", 75.001, 70.000], ["M9", 82.144, 70.000], ["M9", 67.858, 72.000], ["M9", 75.001, 72.000], ["M9", 82.144, 72.000], ["M9", 67.858, 74.000], ["M9", 75.001, 74.000], ["M9", 82.144, 74.000], ["M9", 67.858, 76.000], ["M9", 75.001, 76.000], ["M9", 82.144, 76.000], ["M9", 67.858, 78.000], ["M9", 75.001, 78.000], ["M9", 82.144, 78.000], ["M9", 67.858, 80.000], ["M9", 75.001, 80.000], ["M9", 82.144, 80.000], ["M9", 67.858, 82.000], ["M9", 75.001, 82.000], ["M9", 82.144, 82.000], ["M9", 67.858, 118.000], ["M9", 75.001, 118.000], ["M9", 82.144, 118.000], ["M9", 67.858, 120.000], ["M9", 75.001, 120.000], ["M9", 82.144, 120.000], ["M9", 67.858, 122.000], ["M9", 75.001, 122.000], ["M9", 82.144, 122.000], ["M9", 67.858, 124.000], ["M9", 75.001, 124.000], ["M9", 82.144, 124.000], ["M9", 67.858, 126.000], ["M9", 75.001, 126.000], ["M9", 82.144, 126.000], ["M9", 67.858, 128.000], ["M9", 75.001, 128.000], ["M9", 82.144, 128.000], ["M9", 67.858, 130.000], ["M9", 75.001, 130.000], ["M9", 82.144, 130.000], ["M9", 67.858, 132.000], ["M9", 75.001, 132.000], ["M9", 82.144, 132.000], ["M9", 117.859, 18.000], ["M9", 125.002, 18.000], ["M9", 132.145, 18.000], ["M9", 117.859, 20.000], ["M9", 125.002, 20.000], ["M9", 132.145, 20.000], ["M9", 117.859, 22.000], ["M9", 125.002, 22.000], ["M9", 132.145, 22.000], ["M9", 117.859, 24.000], ["M9", 125.002, 24.000], ["M9", 132.145, 24.000], ["M9", 117.859, 26.000], ["M9", 125.002, 26.000], ["M9", 132.145, 26.000], ["M9", 117.859, 28.000], ["M9", 125.002, 28.000], ["M9", 132.145, 28.000], ["M9", 117.859, 30.000], ["M9", 125.002, 30.000], ["M9", 132.145, 30.000], ["M9", 117.859, 32.000], ["M9", 125.002, 32.000], ["M9", 132.145, 32.000], ["M9", 117.859, 68.000], ["M9", 125.002, 68.000], ["M9", 132.145, 68.000], ["M9", 117.859, 70.000], ["M9", 125.002, 70.000], ["M9", 132.145, 70.000], ["M9", 117.859, 72.000], ["M9", 125.002, 72.000], ["M9", 132.145, 72.000], ["M9", 117.859, 74.000], ["M9", 125.002, 74.000], ["M9", 132.145, 74.000], ["M9", 117.859, 76.000], ["M9", 125.002, 76.000], ["M9", 132.145, 76.000], ["M9", 117.859, 78.000], ["M9", 125.002, 78.000], ["M9", 132.145, 78.000], ["M9", 117.859, 80.000], ["M9", 125.002, 80.000], ["M9", 132.145, 80.000], ["M9", 117.859, 82.000], ["M9", 125.002, 82.000], ["M9", 132.145, 82.000], ["M9", 117.859, 118.000], ["M9", 125.002, 118.000], ["M9", 132.145, 118.000], ["M9", 117.859, 120.000], ["M9", 125.002, 120.000], ["M9", 132.145, 120.000], ["M9", 117.859, 122.000], ["M9", 125.002, 122.000], ["M9", 132.145, 122.000], ["M9", 117.859, 124.000], ["M9", 125.002, 124.000], ["M9", 132.145, 124.000], ["M9", 117.859, 126.000], ["M9", 125.002, 126.000], ["M9", 132.145, 126.000], ["M9", 117.859, 128.000], ["M9", 125.002, 128.000], ["M9", 132.145, 128.000], ["M9", 117.859, 130.000], ["M9", 125.002, 130.000], ["M9", 132.145, 130.000], ["M9", 117.859, 132.000], ["M9", 125.002, 132.000], ["M9", 132.145, 132.000], ["M9", 167.860, 18.000], ["M9", 175.003, 18.000], ["M9", 182.146, 18.000], ["M9", 167.860, 20.000], ["M9", 175.003, 20.000], ["M9", 182.146, 20.000], ["M9", 167.860, 22.000], ["M9", 175.003, 22.000], ["M9", 182.146, 22.000], ["M9", 167.860, 24.000], ["M9", 175.003, 24.000], ["M9", 182.146, 24.000], ["M9", 167.860, 26.000], ["M9", 175.003, 26.000], ["M9", 182.146, 26.000], ["M9", 167.860, 28.000], ["M9", 175.003, 28.000], ["M9", 182.146, 28.000], ["M9", 167.860, 30.000], ["M9", 175.003, 30.000], ["M9", 182.146, 30.000], ["M9", 167.860, 32.000], ["M9", 175.003, 32.000], ["M9", 182.146, 32.000], ["M9", 167.860, 68.000], ["M9", 175.003, 68.000], ["M9", 182.146, 68.000], ["M9", 167.860, 70.000], ["M9", 175.003, 70.000], ["M9", 182.146, 70.000], ["M9", 167.860, 72.000], ["M9", 175.003, 72.000], ["M9", 182.146, 72.000], ["M9", 167.860, 74.000], ["M9", 175.003, 74.000], ["M9", 182.146, 74.000], ["M9", 167.860, 76.000], ["M9", 175.003, 76.000], ["M9", 182.146, 76.000], ["M9", 167.860, 78.000], ["M9", 175.003, 78.000], ["M9", 182.146, 78.000], ["M9", 167.860, 80.000], ["M9", 175.003, 80.000], ["M9", 182.146, 80.000], ["M9", 167.860, 82.000], ["M9", 175.003, 82.000], ["M9", 182.146, 82.000], ["M9", 167.860, 118.000], ["M9", 175.003, 118.000], ["M9", 182.146, 118.000], ["M9", 167.860, 120.000], ["M9", 175.003, 120.000], ["M9", 182.146, 120.000], ["M9", 167.860, 122.000], ["M9", 175.003, 122.000], ["M9", 182.146, 122.000], ["M9", 167.860, 124.000], ["M9", 175.003, 124.000], ["M9", 182.146, 124.000], ["M9", 167.860, 126.000], ["M9", 175.003, 126.000], ["M9", 182.146, 126.000], ["M9", 167.860, 128.000], ["M9", 175.003, 128.000], ["M9", 182.146, 128.000], ["M9", 167.860, 130.000], ["M9", 175.003, 130.000], ["M9", 182.146, 130.000], ["M9", 167.860, 132.000], ["M9", 175.003, 132.000], ["M9", 182.146, 132.000], ["M9", 217.861, 18.000], ["M9", 225.004, 18.000], ["M9", 232.147, 18.000], ["M9", 217.861, 20.000], ["M9", 225.004, 20.000], ["M9", 232.147, 20.000], ["M9", 217.861, 22.000], ["M9", 225.004, 22.000], ["M9", 232.147, 22.000], ["M9", 217.861, 24.000], ["M9", 225.004, 24.000], ["M9", 232.147, 24.000], ["M9", 217.861, 26.000], ["M9", 225.004, 26.000], ["M9", 232.147, 26.000], ["M9", 217.861, 28.000], ["M9", 225.004, 28.000], ["M9", 232.147, 28.000], ["M9", 217.861, 30.000], ["M9", 225.004, 30.000], ["M9", 232.147, 30.000], ["M9", 217.861, 32.000], ["M9", 225.004, 32.000], ["M9", 232.147, 32.000], ["M9", 217.861, 68.000], ["M9", 225.004, 68.000], ["M9", 232.147, 68.000], ["M9", 217.861, 70.000], ["M9", 225.004, 70.000], ["M9", 232.147, 70.000], ["M9", 217.861, 72.000], ["M9", 225.004, 72.000], ["M9", 232.147, 72.000], ["M9", 217.861, 74.000], ["M9", 225.004, 74.000], ["M9", 232.147, 74.000], ["M9", 217.861, 76.000], ["M9", 225.004, 76.000], ["M9", 232.147, 76.000], ["M9", 217.861, 78.000], ["M9", 225.004, 78.000], ["M9", 232.147, 78.000], ["M9", 217.861, 80.000], ["M9", 225.004, 80.000], ["M9", 232.147, 80.000], ["M9", 217.861, 82.000], ["M9", 225.004, 82.000], ["M9", 232.147, 82.000], ["M9", 217.861, 118.000], ["M9", 225.004, 118.000], ["M9", 232.147, 118.000], ["M9", 217.861, 120.000], ["M9", 225.004, 120.000], ["M9", 232.147, 120.000], ["M9", 217.861, 122.000], ["M9", 225.004, 122.000], ["M9", 232.147, 122.000], ["M9", 217.861, 124.000], ["M9", 225.004, 124.000], ["M9", 232.147, 124.000], ["M9", 217.861, 126.000], ["M9", 225.004, 126.000], ["M9", 232.147, 126.000], ["M9", 217.861, 128.000], ["M9", 225.004, 128.000], ["M9", 232.147, 128.000], ["M9", 217.861, 130.000], ["M9", 225.004, 130.000], ["M9", 232.147, 130.000], ["M9", 217.861, 132.000], ["M9", 225.004, 132.000], ["M9", 232.147, 132.000], ["M9", 267.862, 18.000], ["M9", 275.005, 18.000], ["M9", 282.148, 18.000], ["M9", 267.862, 20.000], ["M9", 275.005, 20.000], ["M9", 282.148, 20.000], ["M9", 267.862, 22.000], ["M9", 275.005, 22.000], ["M9", 282.148, 22.000], ["M9", 267.862, 24.000], ["M9", 275.005, 24.000], ["M9", 282.148, 24.000], ["M9", 267.862, 26.000], ["M9", 275.005, 26.000], ["M9", 282.148, 26.000], ["M9", 267.862, 28.000], ["M9", 275.005, 28.000], ["M9", 282.148, 28.000], ["M9", 267.862, 30.000], ["M9", 275.005, 30.000], ["M9", 282.148, 30.000], ["M9", 267.862, 32.000], ["M9", 275.005, 32.000], ["M9", 282.148, 32.000], ["M9", 267.862, 68.000], ["M9", 275.005, 68.000], ["M9", 282.148, 68.000], ["M9", 267.862, 70.000], ["M9", 275.005, 70.000], ["M9", 282.148, 70.000], ["M9", 267.862, 72.000], ["M9", 275.005, 72.000], ["M9", 282.148, 72.000], ["M9", 267.862, 74.000], ["M9", 275.005, 74.000], ["M9", 282.148, 74.000], ["M9", 267.862, 76.000], ["M9", 275.005, 76.000], ["M9", 282.148, 76.000], ["M9", 267.862, 78.000], ["M9", 275.005, 78.000], ["M9", 282.148, 78.000], ["M9", 267.862, 80.000], ["M9", 275.005, 80.000], ["M9", 282.148, 80.000], ["M9", 267.862, 82.000], ["M9", 275.005, 82.000], ["M9", 282.148, 82.000], ["M9", 267.862, 118.000], ["M9", 275.005, 118.000], ["M9", 282.148, 118.000], ["M9", 267.862, 120.000], ["M9", 275.005, 120.000], ["M9", 282.148, 120.000], ["M9", 267.862, 122.000], ["M9", 275.005, 122.000], ["M9", 282.148, 122.000], ["M9", 267.862, 124.000], ["M9", 275.005, 124.000], ["M9", 282.148, 124.000], ["M9", 267.862, 126.000], ["M9", 275.005, 126.000], ["M9", 282.148, 126.000], ["M9", 267.862, 128.000], ["M9", 275.005, 128.000], ["M9", 282.148, 128.000], ["M9", 267.862, 130.000], ["M9", 275.005, 130.000], ["M9", 282.148, 130.000], ["M9", 267.862, 132.000], ["M9", 275.005, 132.000], ["M9", 282.148, 132.000], ["M9", 317.863, 18.000], ["M9", 325.006, 18.000], ["M9", 332.149, 18.000], ["M9", 317.863, 20.000], ["M9", 325.006, 20.000], ["M9", 332.149, 20.000], ["M9", 317.863, 22.000], ["M9", 325.006, 22.000], ["M9", 332.149, 22.000], ["M9", 317.863, 24.000], ["M9", 325.006, 24.000], ["M9", 332.149, 24.000], ["M9", 317.863, 26.000], ["M9", 325.006, 26.000], ["M9", 332.149, 26.000], ["M9", 317.863, 28.000], ["M9", 325.006, 28.000], ["M9", 332.149, 28.000], ["M9", 317.863, 30.000], ["M9", 325.006, 30.000], ["M9", 332.149, 30.000], ["M9", 317.863, 32.000], ["M9", 325.006, 32.000], ["M9", 332.149, 32.000], ["M9", 317.863, 68.000], ["M9", 325.006, 68.000], ["M9", 332.149, 68.000], ["M9", 317.863, 70.000], ["M9", 325.006, 70.000], ["M9", 332.149, 70.000], ["M9", 317.863, 72.000], ["M9", 325.006, 72.000], ["M9", 332.149, 72.000], ["M9", 317.863, 74.000], ["M9", 325.006, 74.000], ["M9", 332.149, 74.000], ["M9", 317.863, 76.000], ["M9", 325.006, 76.000], ["M9", 332.149, 76.000], ["M9", 317.863, 78.000], ["M9", 325.006, 78.000], ["M9", 332.149, 78.000], ["M9", 317.863, 80.000], ["M9", 325.006, 80.000], ["M9", 332.149, 80.000], ["M9", 317.863, 82.000], ["M9", 325.006, 82.000], ["M9", 332.149, 82.000], ["M9", 317.863, 118.000], ["M9", 325.006, 118.000], ["M9", 332.149, 118.000], ["M9", 317.863, 120.000], ["M9", 325.006, 120.000], ["M9", 332.149, 120.000], ["M9", 317.863, 122.000], ["M9", 325.006, 122.000], ["M9", 332.149, 122.000], ["M9", 317.863, 124.000], ["M9", 325.006, 124.000], ["M9", 332.149, 124.000], ["M9", 317.863, 126.000], ["M9", 325.006, 126.000], ["M9", 332.149, 126.000], ["M9", 317.863, 128.000], ["M9", 325.006, 128.000], ["M9", 332.149, 128.000], ["M9", 317.863, 130.000], ["M9", 325.006, 130.000], ["M9", 332.149, 130.000], ["M9", 317.863, 132.000], ["M9", 325.006, 132.000], ["M9", 332.149, 132.000], ["M9", 367.864, 18.000], ["M9", 375.007, 18.000], ["M9", 382.150, 18.000], ["M9", 367.864, 20.000], ["M9", 375.007, 20.000], ["M9", 382.150, 20.000], ["M9", 367.864, 22.000], ["M9", 375.007, 22.000], ["M9", 382.150, 22.000], ["M9", 367.864, 24.000], ["M9", 375.007, 24.000], ["M9", 382.150, 24.000], ["M9", 367.864, 26.000], ["M9", 375.007, 26.000], ["M9", 382.150, 26.000], ["M9", 367.864, 28.000], ["M9", 375.007, 28.000], ["M9", 382.150, 28.000], ["M9", 367.864, 30.000], ["M9", 375.007, 30.000], ["M9", 382.150, 30.000], ["M9", 367.864, 32.000], ["M9", 375.007, 32.000], ["M9", 382.150, 32.000], ["M9", 367.864, 68.000], ["M9", 375.007, 68.000], ["M9", 382.150, 68.000], ["M9", 367.864, 70.000], ["M9", 375.007, 70.000], ["M9", 382.150, 70.000], ["M9", 367.864, 72.000], ["M9", 375.007, 72.000], ["M9", 382.150, 72.000], ["M9", 367.864, 74.000], ["M9", 375.007, 74.000], ["M9", 382.150, 74.000], ["M9", 367.864, 76.000], ["M9", 375.007, 76.000], ["M9", 382.150, 76.000], ["M9", 367.864, 78.000], ["M9", 375.007, 78.000], ["M9", 382.150, 78.000], ["M9", 367.864, 80.000], ["M9", 375.007, 80.000], ["M9", 382.150, 80.000], ["M9", 367.864, 82.000], ["M9", 375.007, 82.000], ["M9", 382.150, 82.000], ["M9", 367.864, 118.000], ["M9", 375.007, 118.000], ["M9", 382.150, 118.000], ["M9", 367.864, 120.000], ["M9", 375.007, 120.000], ["M9", 382.150, 120.000], ["M9", 367.864, 122.000], ["M9", 375.007, 122.000], ["M9", 382.150, 122.000], ["M9", 367.864, 124.000], ["M9", 375.007, 124.000], ["M9", 382.150, 124.000], ["M9", 367.864, 126.000], ["M9", 375.007, 126.000], ["M9", 382.150, 126.000], ["M9", 367.864, 128.000], ["M9", 375.007, 128.000], ["M9", 382.150, 128.000], ["M9", 367.864, 130.000], ["M9", 375.007, 130.000], ["M9", 382.150, 130.000], ["M9", 367.864, 132.000], ["M9", 375.007, 132.000], ["M9", 382.150, 132.000], ["M9", 417.865, 18.000], ["M9", 425.008, 18.000], ["M9", 432.151, 18.000], ["M9", 417.865, 20.000], ["M9", 425.008, 20.000], ["M9", 432.151, 20.000], ["M9", 417.865, 22.000], ["M9", 425.008, 22.000], ["M9", 432.151, 22.000], ["M9", 417.865, 24.000], ["M9", 425.008, 24.000], ["M9", 432.151, 24.000], ["M9", 417.865, 26.000], ["M9", 425.008, 26.000], ["M9", 432.151, 26.000], ["M9", 417.865, 28.000], ["M9", 425.008, 28.000], ["M9", 432.151, 28.000], ["M9", 417.865, 30.000], ["M9", 425.008, 30.000], ["M9", 432.151, 30.000], ["M9", 417.865, 32.000], ["M9", 425.008, 32.000], ["M9", 432.151, 32.000], ["M9", 417.865, 68.000], ["M9", 425.008, 68.000], ["M9", 432.151, 68.000], ["M9", 417.865, 70.000], ["M9", 425.008, 70.000], ["M9", 432.151, 70.000], ["M9", 417.865, 72.000], ["M9", 425.008, 72.000], ["M9", 432.151, 72.000], ["M9", 417.865, 74.000], ["M9", 425.008, 74.000], ["M9", 432.151, 74.000], ["M9", 417.865, 76.000], ["M9", 425.008, 76.000], ["M9", 432.151, 76.000], ["M9", 417.865, 78.000], ["M9", 425.008, 78.000], ["M9", 432.151, 78.000], ["M9", 417.865, 80.000], ["M9", 425.008, 80.000], ["M9", 432.151, 80.000], ["M9", 417.865, 82.000], ["M9", 425.008, 82.000], ["M9", 432.151, 82.000], ["M9", 417.865, 118.000], ["M9", 425.008, 118.000], ["M9", 432.151, 118.000], ["M9", 417.865, 120.000], ["M9", 425.008, 120.000], ["M9", 432.151, 120.000], ["M9", 417.865, 122.000], ["M9", 425.008, 122.000], ["M9", 432.151, 122.000], ["M9", 417.865, 124.000], ["M9", 425.008, 124.000], ["M9", 432.151, 124.000], ["M9", 417.865, 126.000], ["M9", 425.008, 126.000], ["M9", 432.151, 126.000], ["M9", 417.865, 128.000], ["M9", 425.008, 128.000], ["M9", 432.151, 128.000], ["M9", 417.865, 130.000], ["M9", 425.008, 130.000], ["M9", 432.151, 130.000], ["M9", 417.865, 132.000], ["M9", 425.008, 132.000], ["M9", 432.151, 132.000], ["M9", 467.866, 18.000], ["M9", 475.009, 18.000], ["M9", 482.152, 18.000], ["M9", 467.866, 20.000], ["M9", 475.009, 20.000], ["M9", 482.152, 20.000], ["M9", 467.866, 22.000], ["M9", 475.009, 22.000], ["M9", 482.152, 22.000], ["M9", 467.866, 24.000], ["M9", 475.009, 24.000], ["M9", 482.152, 24.000], ["M9", 467.866, 26.000], ["M9", 475.009, 26.000], ["M9", 482.152, 26.000], ["M9", 467.866, 28.000], ["M9", 475.009, 28.000], ["M9", 482.152, 28.000], ["M9", 467.866, 30.000], ["M9", 475.009, 30.000], ["M9", 482.152, 30.000], ["M9", 467.866, 32.000], ["M9", 475.009, 32.000], ["M9", 482.152, 32.000], ["M9", 467.866, 68.000], ["M9", 475.009, 68.000], ["M9", 482.152, 68.000], ["M9", 467.866, 70.000], ["M9", 475.009, 70.000], ["M9", 482.152, 70.000], ["M9", 467.866, 72.000], ["M9", 475.009, 72.000], ["M9", 482.152, 72.000], ["M9", 467.866, 74.000], ["M9", 475.009, 74.000], ["M9", 482.152, 74.000], ["M9", 467.866, 76.000], ["M9", 475.009, 76.000], ["M9", 482.152, 76.000], ["M9", 467.866, 78.000], ["M9", 475.009, 78.000], ["M9", 482.152, 78.000], ["M9", 467.866, 80.000], ["M9", 475.009, 80.000], ["M9", 482.152, 80.000], ["M9", 467.866, 82.000], ["M9", 475.009, 82.000], ["M9", 482.152, 82.000], ["M9", 467.866, 118.000], ["M9", 475.009, 118.000], ["M9", 482.152, 118.000], ["M9", 467.866, 120.000], ["M9", 475.009, 120.000], ["M9", 482.152, 120.000], ["M9", 467.866, 122.000], ["M9", 475.009, 122.000], ["M9", 482.152, 122.000], ["M9", 467.866, 124.000], ["M9", 475.009, 124.000], ["M9", 482.152, 124.000], ["M9", 467.866, 126.000], ["M9", 475.009, 126.000], ["M9", 482.152, 126.000], ["M9", 467.866, 128.000], ["M9", 475.009, 128.000], ["M9", 482.152, 128.000], ["M9", 467.866, 130.000], ["M9", 475.009, 130.000], ["M9", 482.152, 130.000], ["M9", 467.866, 132.000], ["M9", 475.009, 132.000], ["M9", 482.152, 132.000], ["M9", 517.867, 18.000], ["M9", 525.010, 18.000], ["M9", 532.153, 18.000], ["M9", 517.867, 20.000], ["M9", 525.010, 20.000], ["M9", 532.153, 20.000], ["M9", 517.867, 22.000], ["M9", 525.010, 22.000], ["M9", 532.153, 22.000], ["M9", 517.867, 24.000], ["M9", 525.010, 24.000], ["M9", 532.153, 24.000], ["M9", 517.867, 26.000], ["M9", 525.010, 26.000], ["M9", 532.153, 26.000], ["M9", 517.867, 28.000], ["M9", 525.010, 28.000], ["M9", 532.153, 28.000], ["M9", 517.867, 30.000], ["M9", 525.010, 30.000], ["M9", 532.153, 30.000], ["M9", 517.867, 32.000], ["M9", 525.010, 32.000], ["M9", 532.153, 32.000], ["M9", 517.867, 68.000], ["M9", 525.010, 68.000], ["M9", 532.153, 68.000], ["M9", 517.867, 70.000], ["M9", 525.010, 70.000], ["M9", 532.153, 70.000], ["M9", 517.867, 72.000], ["M9", 525.010, 72.000], ["M9", 532.153, 72.000], ["M9", 517.867, 74.000], ["M9", 525.010, 74.000], ["M9", 532.153, 74.000], ["M9", 517.867, 76.000], ["M9", 525.010, 76.000], ["M9", 532.153, 76.000], ["M9", 517.867, 78.000], ["M9", 525.010, 78.000], ["M9", 532.153, 78.000], ["M9", 517.867, 80.000], ["M9", 525.010, 80.000], ["M9", 532.153, 80.000], ["M9", 517.867, 82.000], ["M9", 525.010, 82.000], ["M9", 532.153, 82.000], ["M9", 517.867, 118.000], ["M9", 525.010, 118.000], ["M9", 532.153, 118.000], ["M9", 517.867, 120.000], ["M9", 525.010, 120.000], ["M9", 532.153, 120.000], ["M9", 517.867, 122.000], ["M9", 525.010, 122.000], ["M9", 532.153, 122.000], ["M9", 517.867, 124.000], ["M9", 525.010, 124.000], ["M9", 532.153, 124.000], ["M9", 517.867, 126.000], ["M9", 525.010, 126.000], ["M9", 532.153, 126.000], ["M9", 517.867, 128.000], ["M9", 525.010, 128.000], ["M9", 532.153, 128.000], ["M9", 517.867, 130.000], ["M9", 525.010, 130.000], ["M9", 532.153, 130.000], ["M9", 517.867, 132.000], ["M9", 525.010, 132.000], ["M9", 532.153, 132.000], ["M9", 567.868, 18.000], ["M9", 575.011, 18.000], ["M9", 582.154, 18.000], ["M9", 567.868, 20.000], ["M9", 575.011, 20.000], ["M9", 582.154, 20.000], ["M9", 567.868, 22.000], ["M9", 575.011, 22.000], ["M9", 582.154, 22.000], ["M9", 567.868, 24.000], ["M9", 575.011, 24.000], ["M9", 582.154, 24.000], ["M9", 567.868, 26.000], ["M9", 575.011, 26.000], ["M9", 582.154, 26.000], ["M9", 567.868, 28.000], ["M9", 575.011, 28.000], ["M9", 582.154, 28.000], ["M9", 567.868, 30.000], ["M9", 575.011, 30.000], ["M9", 582.154, 30.000], ["M9", 567.868, 32.000], ["M9", 575.011, 32.000], ["M9", 582.154, 32.000], ["M9", 567.868, 68.000], ["M9", 575.011, 68.000], ["M9", 582.154, 68.000], ["M9", 567.868, 70.000], ["M9", 575.011, 70.000], ["M9", 582.154, 70.000], ["M9", 567.868, 72.000], ["M9", 575.011, 72.000], ["M9", 582.154, 72.000], ["M9", 567.868, 74.000], ["M9", 575.011, 74.000], ["M9", 582.154, 74.000], ["M9", 567.868, 76.000], ["M9", 575.011, 76.000], ["M9", 582.154, 76.000], ["M9", 567.868, 78.000], ["M9", 575.011, 78.000], ["M9", 582.154, 78.000], ["M9", 567.868, 80.000], ["M9", 575.011, 80.000], ["M9", 582.154, 80.000], ["M9", 567.868, 82.000], ["M9", 575.011, 82.000], ["M9", 582.154, 82.000], ["M9", 567.868, 118.000], ["M9", 575.011, 118.000], ["M9", 582.154, 118.000], ["M9", 567.868, 120.000], ["M9", 575.011, 120.000], ["M9", 582.154, 120.000], ["M9", 567.868, 122.000], ["M9", 575.011, 122.000], ["M9", 582.154, 122.000], ["M9", 567.868, 124.000], ["M9", 575.011, 124.000], ["M9", 582.154, 124.000], ["M9", 567.868, 126.000], ["M9", 575.011, 126.000], ["M9", 582.154, 126.000], ["M9", 567.868, 128.000], ["M9", 575.011, 128.000], ["M9", 582.154, 128.000], ["M9", 567.868, 130.000], ["M9", 575.011, 130.000], ["M9", 582.154, 130.000], ["M9", 567.868, 132.000], ["M9", 575.011, 132.000], ["M9", 582.154, 132.000], ["M9", 617.869, 18.000], ["M9", 625.012, 18.000], ["M9", 617.869, 20.000], ["M9", 625.012, 20.000], ["M9", 617.869, 22.000], ["M9", 625.012, 22.000], ["M9", 617.869, 24.000], ["M9", 625.012, 24.000], ["M9", 617.869, 26.000], ["M9", 625.012, 26.000], ["M9", 617.869, 28.000], ["M9", 625.012, 28.000], ["M9", 617.869, 30.000], ["M9", 625.012, 30.000], ["M9", 617.869, 32.000], ["M9", 625.012, 32.000], ["M9", 617.869, 68.000], ["M9", 625.012, 68.000], ["M9", 617.869, 70.000], ["M9", 625.012, 70.000], ["M9", 617.869, 72.000], ["M9", 625.012, 72.000], ["M9", 617.869, 74.000], ["M9", 625.012, 74.000], ["M9", 617.869, 76.000], ["M9", 625.012, 76.000], ["M9", 617.869, 78.000], ["M9", 625.012, 78.000], ["M9", 617.869, 80.000], ["M9", 625.012, 80.000], ["M9", 617.869, 82.000], ["M9", 625.012, 82.000], ["M9", 617.869, 118.000], ["M9", 625.012, 118.000], ["M9", 617.869, 120.000], ["M9", 625.012, 120.000], ["M9", 617.869, 122.000], ["M9", 625.012, 122.000], ["M9", 617.869, 124.000], ["M9", 625.012, 124.000], ["M9", 617.869, 126.000], ["M9", 625.012, 126.000], ["M9", 617.869, 128.000], ["M9", 625.012, 128.000], ["M9", 617.869, 130.000], ["M9", 625.012, 130.000], ["M9", 617.869, 132.000], ["M9", 625.012, 132.000]]
sources.VSS = [["M9", 7.142, 7.000], ["M9", 7.142, 43.000], ["M9", 7.142, 45.000], ["M9", 7.142, 47.000], ["M9", 7.142, 49.000], ["M9", 7.142, 51.000], ["M9", 7.142, 53.000], ["M9", 7.142, 55.000], ["M9", 7.142, 57.000], ["M9", 7.142, 93.000], ["M9", 7.142, 95.000], ["M9", 7.142, 97.000], ["M9", 7.142, 99.000], ["M9", 7.142, 101.000], ["M9", 7.142, 103.000], ["M9", 7.142, 105.000], ["M9", 7.142, 107.000], ["M9", 7.142, 143.000], ["M9", 7.142, 145.000], ["M9", 7.142, 147.000], ["M9", 7.142, 149.000], ["M9", 42.857, 7.000], ["M9", 50.000, 7.000], ["M9", 57.143, 7.000], ["M9", 42.857, 43.000], ["M9", 50.000, 43.000], ["M9", 57.143, 43.000], ["M9", 42.857, 45.000], ["M9", 50.000, 45.000], ["M9", 57.143, 45.000], ["M9", 42.857, 47.000], ["M9", 50.000, 47.000], ["M9", 57.143, 47.000], ["M9", 42.857, 49.000], ["M9", 50.000, 49.000], ["M9", 57.143, 49.000], ["M9", 42.857, 51.000], ["M9", 50.000, 51.000], ["M9", 57.143, 51.000], ["M9", 42.857, 53.000], ["M9", 50.000, 53.000], ["M9", 57.143, 53.000], ["M9", 42.857, 55.000], ["M9", 50.000, 55.000], ["M9", 57.143, 55.000], ["M9", 42.857, 57.000], ["M9", 50.000, 57.000], ["M9", 57.143, 57.000], ["M9", 42.857, 93.000], ["M9", 50.000, 93.000], ["M9", 57.143, 93.000], ["M9", 42.857, 95.000], ["M9", 50.000, 95.000], ["M9", 57.143, 95.000], ["M9", 42.857, 97.000], ["M9", 50.000, 97.000], ["M9", 57.143, 97.000], ["M9", 42.857, 99.000], ["M9", 50.000, 99.000], ["M9", 57.143, 99.000], ["M9", 42.857, 101.000], ["M9", 50.000, 101.000], ["M9", 57.143, 101.000], ["M9", 42.857, 103.000], ["M9", 50.000, 103.000], ["M9", 57.143, 103.000], ["M9", 42.857, 105.000], ["M9", 50.000, 105.000], ["M9", 57.143, 105.000], ["M9", 42.857, 107.000], ["M9", 50.000, 107.000], ["M9", 57.143, 107.000], ["M9", 42.857, 143.000], ["M9", 50.000, 143.000], ["M9", 57.143, 143.000], ["M9", 42.857, 145.000], ["M9", 50.000, 145.000], ["M9", 57.143, 145.000], ["M9", 42.857, 147.000], ["M9", 50.000, 147.000], ["M9", 57.143, 147.000], ["M9", 42.857, 149.000], ["M9", 50.000, 149.000], ["M9", 57.143, 149.000], ["M9", 92.858, 7.000], ["M9", 100.001, 7.000], ["M9", 107.144, 7.000], ["M9", 92.858, 43.000], ["M9", 100.001, 43.000], ["M9", 107.144, 43.000], ["M9", 92.858, 45.000], ["M9", 100.001, 45.000], ["M9", 107.144, 45.000], ["M9", 92.858, 47.000], ["M9", 100.001, 47.000], ["M9", 107.144, 47.000], ["M9", 92.858, 49.000], ["M9", 100.001, 49.000], ["M9", 107.144, 49.000], ["M9", 92.858, 51.000], ["M9", 100.001, 51.000], ["M9", 107.144, 51.000], ["M9", 92.858, 53.000], ["M9", 100.001, 53.000], ["M9", 107.144, 53.000], ["M9", 92.858, 55.000], ["M9", 100.001, 55.000], ["M9", 107.144, 55.000], ["M9", 92.858, 57.000], ["M9", 100.001, 57.000], ["M9", 107.144, 57.000], ["M9", 92.858, 93.000], ["M9", 100.001, 93.000], ["M9", 107.144, 93.000], ["M9", 92.858, 95.000], ["M9", 100.001, 95.000], ["M9", 107.144, 95.000], ["M9", 92.858, 97.000], ["M9", 100.001, 97.000], ["M9", 107.144, 97.000], ["M9", 92.858, 99.000], ["M9", 100.001, 99.000], ["M9", 107.144, 99.000], ["M9", 92.858, 101.000], ["M9", 100.001, 101.000], ["M9", 107.144, 101.000], ["M9", 92.858, 103.000], ["M9", 100.001, 103.000], ["M9", 107.144, 103.000], ["M9", 92.858, 105.000], ["M9", 100.001, 105.000], ["M9", 107.144, 105.000], ["M9", 92.858, 107.000], ["M9", 100.001, 107.000], ["M9", 107.144, 107.000], ["M9", 92.858, 143.000], ["M9", 100.001, 143.000], ["M9", 107.144, 143.000], ["M9", 92.858, 145.000], ["M9", 100.001, 145.000], ["M9", 107.144, 145.000], ["M9", 92.858, 147.000], ["M9", 100.001, 147.000], ["M9", 107.144, 147.000], ["M9", 92.858, 149.000], ["M9", 100.001, 149.000], ["M9", 107.144, 149.000], ["M9", 142.859, 7.000], ["M9", 150.002, 7.000], ["M9", 157.145, 7.000], ["M9", 142.859, 43.000], ["M9", 150.002, 43.000], ["M9", 157.145, 43.000], ["M9", 142.859, 45.000], ["M9", 150.002, 45.000], ["M9", 157.145, 45.000], ["M9", 142.859, 47.000], ["M9", 150.002, 47.000], ["M9", 157.145, 47.000], ["M9", 142.859, 49.000], ["M9", 150.002, 49.000], ["M9", 157.145, 49.000], ["M9", 142.859, 51.000], ["M9", 150.002, 51.000], ["M9", 157.145, 51.000], ["M9", 142.859, 53.000], ["M9", 150.002, 53.000], ["M9", 157.145, 53.000], ["M9", 142.859, 55.000], ["M9", 150.002, 55.000], ["M9", 157.145, 55.000], ["M9", 142.859, 57.000], ["M9", 150.002, 57.000], ["M9", 157.145, 57.000], ["M9", 142.859, 93.000], ["M9", 150.002, 93.000], ["M9", 157.145, 93.000], ["M9", 142.859, 95.000], ["M9", 150.002, 95.000], ["M9", 157.145, 95.000], ["M9", 142.859, 97.000], ["M9", 150.002, 97.000], ["M9", 157.145, 97.000], ["M9", 142.859, 99.000], ["M9", 150.002, 99.000], ["M9", 157.145, 99.000], ["M9", 142.859, 101.000], ["M9", 150.002, 101.000], ["M9", 157.145, 101.000], ["M9", 142.859, 103.000], ["M9", 150.002, 103.000], ["M9", 157.145, 103.000], ["M9", 142.859, 105.000], ["M9", 150.002, 105.000], ["M9", 157.145, 105.000], ["M9", 142.859, 107.000], ["M9", 150.002, 107.000], ["M9", 157.145, 107.000], ["M9", 142.859, 143.000], ["M9", 150.002, 143.000], ["M9", 157.145, 143.000], ["M9", 142.859, 145.000], ["M9", 150.002, 145.000], ["M9", 157.145, 145.000], ["M9", 142.859, 147.000], ["M9", 150.002, 147.000], ["M9", 157.145, 147.000], ["M9", 142.859, 149.000], ["M9", 150.002, 149.000], ["M9", 157.145, 149.000], ["M9", 192.860, 7.000], ["M9", 200.003, 7.000], ["M9", 207.146, 7.000], ["M9", 192.860, 43.000], ["M9", 200.003, 43.000], ["M9", 207.146, 43.000], ["M9", 192.860, 45.000], ["M9", 200.003, 45.000], ["M9", 207.146, 45.000], ["M9", 192.860, 47.000], ["M9", 200.003, 47.000], ["M9", 207.146, 47.000], ["M9", 192.860, 49.000], ["M9", 200.003, 49.000], ["M9", 207.146, 49.000], ["M9", 192.860, 51.000], ["M9", 200.003, 51.000], ["M9", 207.146, 51.000], ["M9", 192.860, 53.000], ["M9", 200.003, 53.000], ["M9", 207.146, 53.000], ["M9", 192.860, 55.000], ["M9", 200.003, 55.000], ["M9", 207.146, 55.000], ["M9", 192.860, 57.000], ["M9", 200.003, 57.000], ["M9", 207.146, 57.000], ["M9", 192.860, 93.000], ["M9", 200.003, 93.000], ["M9", 207.146, 93.000], ["M9", 192.860, 95.000], ["M9", 200.003, 95.000], ["M9", 207.146, 95.000], ["M9", 192.860, 97.000], ["M9", 200.003, 97.000], ["M9", 207.146, 97.000], ["M9", 192.860, 99.000], ["M9", 200.003, 99.000], ["M9", 207.146, 99.000], ["M9", 192.860, 101.000], ["M9", 200.003, 101.000], ["M9", 207.146, 101.000], ["M9", 192.860, 103.000], ["M9", 200.003, 103.000], ["M9", 207.146, 103.000], ["M9", 192.860, 105.000], ["M9", 200.003, 105.000], ["M9", 207.146, 105.000], ["M9", 192.860, 107.000], ["M9", 200.003, 107.000], ["M9", 207.146, 107.000], ["M9", 192.860, 143.000], ["M9", 200.003, 143.000], ["M9", 207.146, 143.000], ["M9", 192.860, 145.000], ["M9", 200.003, 145.000], ["M9", 207.146, 145.000], ["M9", 192.860, 147.000], ["M9", 200.003, 147.000], ["M9", 207.146, 147.000], ["M9", 192.860, 149.000], ["M9", 200.003, 149.000], ["M9", 207.146, 149.000], ["M9", 242.861, 7.000], ["M9", 250.004, 7.000], ["M9", 257.147, 7.000], ["M9", 242.861, 43.000], ["M9", 250.004, 43.000], ["M9", 257.147, 43.000], ["M9", 242.861, 45.000], ["M9", 250.004, 45.000], ["M9", 257.147, 45.000], ["M9", 242.861, 47.000], ["M9", 250.004, 47.000], ["M9", 257.147, 47.000], ["M9", 242.861, 49.000], ["M9", 250.004, 49.000], ["M9", 257.147, 49.000], ["M9", 242.861, 51.000], ["M9", 250.004, 51.000], ["M9", 257.147, 51.000], ["M9", 242.861, 53.000], ["M9", 250.004, 53.000], ["M9", 257.147, 53.000], ["M9", 242.861, 55.000], ["M9", 250.004, 55.000], ["M9", 257.147, 55.000], ["M9", 242.861, 57.000], ["M9", 250.004, 57.000], ["M9", 257.147, 57.000], ["M9", 242.861, 93.000], ["M9", 250.004, 93.000], ["M9", 257.147, 93.000], ["M9", 242.861, 95.000], ["M9", 250.004, 95.000], ["M9", 257.147, 95.000], ["M9", 242.861, 97.000], ["M9", 250.004, 97.000], ["M9", 257.147, 97.000], ["M9", 242.861, 99.000], ["M9", 250.004, 99.000], ["M9", 257.147, 99.000], ["M9", 242.861, 101.000], ["M9", 250.004, 101.000], ["M9", 257.147, 101.000], ["M9", 242.861, 103.000], ["M9", 250.004, 103.000], ["M9", 257.147, 103.000], ["M9", 242.861, 105.000], ["M9", 250.004, 105.000], ["M9", 257.147, 105.000], ["M9", 242.861, 107.000], ["M9", 250.004, 107.000], ["M9", 257.147, 107.000], ["M9", 242.861, 143.000], ["M9", 250.004, 143.000], ["M9", 257.147, 143.000], ["M9", 242.861, 145.000], ["M9", 250.004, 145.000], ["M9", 257.147, 145.000], ["M9", 242.861, 147.000], ["M9", 250.004, 147.000], ["M9", 257.147, 147.000], ["M9", 242.861, 149.000], ["M9", 250.004, 149.000], ["M9", 257.147, 149.000], ["M9", 292.862, 7.000], ["M9", 300.005, 7.000], ["M9", 307.148, 7.000], ["M9", 292.862, 43.000], ["M9", 300.005, 43.000], ["M9", 307.148, 43.000], ["M9", 292.862, 45.000], ["M9", 300.005, 45.000], ["M9", 307.148, 45.000], ["M9", 292.862, 47.000], ["M9", 300.005, 47.000], ["M9", 307.148, 47.000], ["M9", 292.862, 49.000], ["M9", 300.005, 49.000], ["M9", 307.148, 49.000], ["M9", 292.862, 51.000], ["M9", 300.005, 51.000], ["M9", 307.148, 51.000], ["M9", 292.862, 53.000], ["M9", 300.005, 53.000], ["M9", 307.148, 53.000], ["M9", 292.862, 55.000], ["M9", 300.005, 55.000], ["M9", 307.148, 55.000], ["M9", 292.862, 57.000], ["M9", 300.005, 57.000], ["M9", 307.148, 57.000], ["M9", 292.862, 93.000], ["M9", 300.005, 93.000], ["M9", 307.148, 93.000], ["M9", 292.862, 95.000], ["M9", 300.005, 95.000], ["M9", 307.148, 95.000], ["M9", 292.862, 97.000], ["M9", 300.005, 97.000], ["M9", 307.148, 97.000], ["M9", 292.862, 99.000], ["M9", 300.005, 99.000], ["M9", 307.148, 99.000], ["M9", 292.862, 101.000], ["M9", 300.005, 101.000], ["M9", 307.148, 101.000], ["M9", 292.862, 103.000], ["M9", 300.005, 103.000], ["M9", 307.148, 103.000], ["M9", 292.862, 105.000], ["M9", 300.005, 105.000], ["M9", 307.148, 105.000], ["M9", 292.862, 107.000], ["M9", 300.005, 107.000], ["M9", 307.148, 107.000], ["M9", 292.862, 143.000], ["M9", 300.005, 143.000], ["M9", 307.148, 143.000], ["M9", 292.862, 145.000], ["M9", 300.005, 145.000], ["M9", 307.148, 145.000], ["M9", 292.862, 147.000], ["M9", 300.005, 147.000], ["M9", 307.148, 147.000], ["M9", 292.862, 149.000], ["M9", 300.005, 149.000], ["M9", 307.148, 149.000], ["M9", 342.863, 7.000], ["M9", 350.006, 7.000], ["M9", 357.149, 7.000], ["M9", 342.863, 43.000], ["M9", 350.006, 43.000], ["M9", 357.149, 43.000], ["M9", 342.863, 45.000], ["M9", 350.006, 45.000], ["M9", 357.149, 45.000], ["M9", 342.863, 47.000], ["M9", 350.006, 47.000], ["M9", 357.149, 47.000], ["M9", 342.863, 49.000], ["M9", 350.006, 49.000], ["M9", 357.149, 49.000], ["M9", 342.863, 51.000], ["M9", 350.006, 51.000], ["M9", 357.149, 51.000], ["M9", 342.863, 53.000], ["M9", 350.006, 53.000], ["M9", 357.149, 53.000], ["M9", 342.863, 55.000], ["M9", 350.006, 55.000], ["M9", 357.149, 55.000], ["M9", 342.863, 57.000], ["M9", 350.006, 57.000], ["M9", 357.149, 57.000], ["M9", 342.863, 93.000], ["M9", 350.006, 93.000], ["M9", 357.149, 93.000], ["M9", 342.863, 95.000], ["M9", 350.006, 95.000], ["M9", 357.149, 95.000], ["M9", 342.863, 97.000], ["M9", 350.006, 97.000], ["M9", 357.149, 97.000], ["M9", 342.863, 99.000], ["M9", 350.006, 99.000], ["M9", 357.149, 99.000], ["M9", 342.863, 101.000], ["M9", 350.006, 101.000], ["M9", 357.149, 101.000], ["M9", 342.863, 103.000], ["M9", 350.006, 103.000], ["M9", 357.149, 103.000], ["M9", 342.863, 105.000], ["M9", 350.006, 105.000], ["M9", 357.149, 105.000], ["M9", 342.863, 107.000], ["M9", 350.006, 107.000], ["M9", 357.149, 107.000], ["M9", 342.863, 143.000], ["M9", 350.006, 143.000], ["M9", 357.149, 143.000], ["M9", 342.863, 145.000], ["M9", 350.006, 145.000], ["M9", 357.149, 145.000], ["M9", 342.863, 147.000], ["M9", 350.006, 147.000], ["M9", 357.149, 147.000], ["M9", 342.863, 149.000], ["M9", 350.006, 149.000], ["M9", 357.149, 149.000], ["M9", 392.864, 7.000], ["M9", 400.007, 7.000], ["M9", 407.150, 7.000], ["M9", 392.864, 43.000], ["M9", 400.007, 43.000], ["M9", 407.150, 43.000], ["M9", 392.864, 45.000], ["M9", 400.007, 45.000], ["M9", 407.150, 45.000], ["M9", 392.864, 47.000], ["M9", 400.007, 47.000], ["M9", 407.150, 47.000], ["M9", 392.864, 49.000], ["M9", 400.007, 49.000], ["M9", 407.150, 49.000], ["M9", 392.864, 51.000], ["M9", 400.007, 51.000], ["M9", 407.150, 51.000], ["M9", 392.864, 53.000], ["M9", 400.007, 53.000], ["M9", 407.150, 53.000], ["M9", 392.864, 55.000], ["M9", 400.007, 55.000], ["M9", 407.150, 55.000], ["M9", 392.864, 57.000], ["M9", 400.007, 57.000], ["M9", 407.150, 57.000], ["M9", 392.864, 93.000], ["M9", 400.007, 93.000], ["M9", 407.150, 93.000], ["M9", 392.864, 95.000], ["M9", 400.007, 95.000], ["M9", 407.150, 95.000], ["M9", 392.864, 97.000], ["M9", 400.007, 97.000], ["M9", 407.150, 97.000], ["M9", 392.864, 99.000], ["M9", 400.007, 99.000], ["M9", 407.150, 99.000], ["M9", 392.864, 101.000], ["M9", 400.007, 101.000], ["M9", 407.150, 101.000], ["M9", 392.864, 103.000], ["M9", 400.007, 103.000], ["M9", 407.150, 103.000], ["M9", 392.864, 105.000], ["M9", 400.007, 105.000], ["M9", 407.150, 105.000], ["M9", 392.864, 107.000], ["M9", 400.007, 107.000], ["M9", 407.150, 107.000], ["M9", 392.864, 143.000], ["M9", 400.007, 143.000], ["M9", 407.150, 143.000], ["M9", 392.864, 145.000], ["M9", 400.007, 145.000], ["M9", 407.150, 145.000], ["M9", 392.864, 147.000], ["M9", 400.007, 147.000], ["M9", 407.150, 147.000], ["M9", 392.864, 149.000], ["M9", 400.007, 149.000], ["M9", 407.150, 149.000], ["M9", 442.865, 7.000], ["M9", 450.008, 7.000], ["M9", 457.151, 7.000], ["M9", 442.865, 43.000], ["M9", 450.008, 43.000], ["M9", 457.151, 43.000], ["M9", 442.865, 45.000], ["M9", 450.008, 45.000], ["M9", 457.151, 45.000], ["M9", 442.865, 47.000], ["M9", 450.008, 47.000], ["M9", 457.151, 47.000], ["M9", 442.865, 49.000], ["M9", 450.008, 49.000], ["M9", 457.151, 49.000], ["M9", 442.865, 51.000], ["M9", 450.008, 51.000], ["M9", 457.151, 51.000], ["M9", 442.865, 53.000], ["M9", 450.008, 53.000], ["M9", 457.151, 53.000], ["M9", 442.865, 55.000], ["M9", 450.008, 55.000], ["M9", 457.151, 55.000], ["M9", 442.865, 57.000], ["M9", 450.008, 57.000], ["M9", 457.151, 57.000], ["M9", 442.865, 93.000], ["M9", 450.008, 93.000], ["M9", 457.151, 93.000], ["M9", 442.865, 95.000], ["M9", 450.008, 95.000], ["M9", 457.151, 95.000], ["M9", 442.865, 97.000], ["M9", 450.008, 97.000], ["M9", 457.151, 97.000], ["M9", 442.865, 99.000], ["M9", 450.008, 99.000], ["M9", 457.151, 99.000], ["M9", 442.865, 101.000], ["M9", 450.008, 101.000], ["M9", 457.151, 101.000], ["M9", 442.865, 103.000], ["M9", 450.008, 103.000], ["M9", 457.151, 103.000], ["M9", 442.865, 105.000], ["M9", 450.008, 105.000], ["M9", 457.151, 105.000], ["M9", 442.865, 107.000], ["M9", 450.008, 107.000], ["M9", 457.151, 107.000], ["M9", 442.865, 143.000], ["M9", 450.008, 143.000], ["M9", 457.151, 143.000], ["M9", 442.865, 145.000], ["M9", 450.008, 145.000], ["M9", 457.151, 145.000], ["M9", 442.865, 147.000], ["M9", 450.008, 147.000], ["M9", 457.151, 147.000], ["M9", 442.865, 149.000], ["M9", 450.008, 149.000], ["M9", 457.151, 149.000], ["M9", 492.866, 7.000], ["M9", 500.009, 7.000], ["M9", 507.152, 7.000], ["M9", 492.866, 43.000], ["M9", 500.009, 43.000], ["M9", 507.152, 43.000], ["M9", 492.866, 45.000], ["M9", 500.009, 45.000], ["M9", 507.152, 45.000], ["M9", 492.866, 47.000], ["M9", 500.009, 47.000], ["M9", 507.152, 47.000], ["M9", 492.866, 49.000], ["M9", 500.009, 49.000], ["M9", 507.152, 49.000], ["M9", 492.866, 51.000], ["M9", 500.009, 51.000], ["M9", 507.152, 51.000], ["M9", 492.866, 53.000], ["M9", 500.009, 53.000], ["M9", 507.152, 53.000], ["M9", 492.866, 55.000], ["M9", 500.009, 55.000], ["M9", 507.152, 55.000], ["M9", 492.866, 57.000], ["M9", 500.009, 57.000], ["M9", 507.152, 57.000], ["M9", 492.866, 93.000], ["M9", 500.009, 93.000], ["M9", 507.152, 93.000], ["M9", 492.866, 95.000], ["M9", 500.009, 95.000], ["M9", 507.152, 95.000], ["M9", 492.866, 97.000], ["M9", 500.009, 97.000], ["M9", 507.152, 97.000], ["M9", 492.866, 99.000], ["M9", 500.009, 99.000], ["M9", 507.152, 99.000], ["M9", 492.866, 101.000], ["M9", 500.009, 101.000], ["M9", 507.152, 101.000], ["M9", 492.866, 103.000], ["M9", 500.009, 103.000], ["M9", 507.152, 103.000], ["M9", 492.866, 105.000], ["M9", 500.009, 105.000], ["M9", 507.152, 105.000], ["M9", 492.866, 107.000], ["M9", 500.009, 107.000], ["M9", 507.152, 107.000], ["M9", 492.866, 143.000], ["M9", 500.009, 143.000], ["M9", 507.152, 143.000], ["M9", 492.866, 145.000], ["M9", 500.009, 145.000], ["M9", 507.152, 145.000], ["M9", 492.866, 147.000], ["M9", 500.009, 147.000], ["M9", 507.152, 147.000], ["M9", 492.866, 149.000], ["M9", 500.009, 149.000], ["M9", 507.152, 149.000], ["M9", 542.867, 7.000], ["M9", 550.010, 7.000], ["M9", 557.153, 7.000], ["M9", 542.867, 43.000], ["M9", 550.010, 43.000], ["M9", 557.153, 43.000], ["M9", 542.867, 45.000], ["M9", 550.010, 45.000], ["M9", 557.153, 45.000], ["M9", 542.867, 47.000], ["M9", 550.010, 47.000], ["M9", 557.153, 47.000], ["M9", 542.867, 49.000], ["M9", 550.010, 49.000], ["M9", 557.153, 49.000], ["M9", 542.867, 51.000], ["M9", 550.010, 51.000], ["M9", 557.153, 51.000], ["M9", 542.867, 53.000], ["M9", 550.010, 53.000], ["M9", 557.153, 53.000], ["M9", 542.867, 55.000], ["M9", 550.010, 55.000], ["M9", 557.153, 55.000], ["M9", 542.867, 57.000], ["M9", 550.010, 57.000], ["M9", 557.153, 57.000], ["M9", 542.867, 93.000], ["M9", 550.010, 93.000], ["M9", 557.153, 93.000], ["M9", 542.867, 95.000], ["M9", 550.010, 95.000], ["M9", 557.153, 95.000], ["M9", 542.867, 97.000], ["M9", 550.010, 97.000], ["M9", 557.153, 97.000], ["M9", 542.867, 99.000], ["M9", 550.010, 99.000], ["M9", 557.153, 99.000], ["M9", 542.867, 101.000], ["M9", 550.010, 101.000], ["M9", 557.153, 101.000], ["M9", 542.867, 103.000], ["M9", 550.010, 103.000], ["M9", 557.153, 103.000], ["M9", 542.867, 105.000], ["M9", 550.010, 105.000], ["M9", 557.153, 105.000], ["M9", 542.867, 107.000], ["M9", 550.010, 107.000], ["M9", 557.153, 107.000], ["M9", 542.867, 143.000], ["M9", 550.010, 143.000], ["M9", 557.153, 143.000], ["M9", 542.867, 145.000], ["M9", 550.010, 145.000], ["M9", 557.153, 145.000], ["M9", 542.867, 147.000], ["M9", 550.010, 147.000], ["M9", 557.153, 147.000], ["M9", 542.867, 149.000], ["M9", 550.010, 149.000], ["M9", 557.153, 149.000], ["M9", 592.868, 7.000], ["M9", 600.011, 7.000], ["M9", 607.154, 7.000], ["M9", 592.868, 43.000], ["M9", 600.011, 43.000], ["M9", 607.154, 43.000], ["M9", 592.868, 45.000], ["M9", 600.011, 45.000], ["M9", 607.154, 45.000], ["M9", 592.868, 47.000], ["M9", 600.011, 47.000], ["M9", 607.154, 47.000], ["M9", 592.868, 49.000], ["M9", 600.011, 49.000], ["M9", 607.154, 49.000], ["M9", 592.868, 51.000], ["M9", 600.011, 51.000], ["M9", 607.154, 51.000], ["M9", 592.868, 53.000], ["M9", 600.011, 53.000], ["M9", 607.154, 53.000], ["M9", 592.868, 55.000], ["M9", 600.011, 55.000], ["M9", 607.154, 55.000], ["M9", 592.868, 57.000], ["M9", 600.011, 57.000], ["M9", 607.154, 57.000], ["M9", 592.868, 93.000], ["M9", 600.011, 93.000], ["M9", 607.154, 93.000], ["M9", 592.868, 95.000], ["M9", 600.011, 95.000], ["M9", 607.154, 95.000], ["M9", 592.868, 97.000], ["M9", 600.011, 97.000], ["M9", 607.154, 97.000], ["M9", 592.868, 99.000], ["M9", 600.011, 99.000], ["M9", 607.154, 99.000], ["M9", 592.868, 101.000], ["M9", 600.011, 101.000], ["M9", 607.154, 101.000], ["M9", 592.868, 103.000], ["M9", 600.011, 103.000], ["M9", 607.154, 103.000], ["M9", 592.868, 105.000], ["M9", 600.011, 105.000], ["M9", 607.154, 105.000], ["M9", 592.868, 107.000], ["M9", 600.011, 107.000], ["M9", 607.154, 107.000], ["M9", 592.868, 143.000], ["M9", 600.011, 143.000], ["M9", 607.154, 143.000], ["M9", 592.868, 145.000], ["M9", 600.011, 145.000], ["M9", 607.154, 145.000], ["M9", 592.868, 147.000], ["M9", 600.011, 147.000], ["M9", 607.154, 147.000], ["M9", 592.868, 149.000], ["M9", 600.011, 149.000], ["M9", 607.154, 149.000]]
