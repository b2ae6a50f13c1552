# The stop's sign-off settings that both speed grades share: the power window,
# the layout files, the modes, the macro, the ports whose budgets do not follow
# the clock period, the inserted scan ports and the allowed latches. Each grade's
# configuration (signoff/stop.toml at 1.06 GHz, signoff/stop_1200.toml at
# 1.2 GHz) includes it and sets the variables that it names: the power window,
# the layout's DEF and the clock period, which the modes pass to the SDC as
# CLK_PERIOD_PS.

[power]
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/stop/synth.v"
def = "$stop_def"
gds = "build/stop/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stop/func.sdc"]
vars = { CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "mbist"
sdc = ["constraints/stop/mbist.sdc"]
vars = { CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/stop/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/stop/capture.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/sram_fault.sv", "models/fakeregfile_64x64.sv"]

# Ports whose budgets do not follow the clock period. Each grade's configuration
# or limits file gives the ring, scan and tile budgets of the functional modes,
# derived with the constraints: half of the period plus channel wire and
# partition skew on ring lanes, half of half a period on the scan lanes behind
# their lockup latches, the row's budget plus wire and skew on tile ports.
# The south strip's registers take the control ports.
# clk is driven by the last buffer of the row's clock trunk (BUFx16f), under
# the pin; BUFx8 is the strongest port driver that sign-off admits. The entry
# stands ahead of "*", so that it binds for clk.
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [-0.03, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["mbist_fail", "event_inject", "event_eject", "event_empty", "event_arrival"]
output_ns = [-0.03, 0.45]

[[timing.port]]
name = ["west_local_valid", "west_local_flit", "west_express_valid", "west_express_flit",
        "east_local_credit", "east_local_ready", "east_express_credit", "east_express_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.017]

[[timing.port]]
name = ["west_local_credit", "west_local_ready", "west_express_credit", "west_express_ready",
        "east_local_valid", "east_local_flit", "east_express_valid", "east_express_flit"]
modes = ["shift", "capture"]
output_ns = [-0.03, 5.017]

[[timing.port]]
name = ["west_scan_in"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.517]

[[timing.port]]
name = ["east_scan_out"]
modes = ["shift", "capture"]
output_ns = [-0.03, 2.517]

[[timing.port]]
name = ["tile_inject_valid", "tile_inject_flit", "tile_eject_credit", "tile_eject_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.035]

[[timing.port]]
name = ["tile_inject_credit", "tile_inject_ready", "tile_inject_limit", "tile_eject_valid", "tile_eject_flit"]
modes = ["shift", "capture"]
output_ns = [-0.03, 4.035]

[[inserted]]
hold = { scan_en = 0 }
ports = ["west_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties the scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends in a lockup latch that opens on the falling edge"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the row's scan mode reaches every partition, but the stop has no asynchronous reset, clock mux or test point for it to hold"
