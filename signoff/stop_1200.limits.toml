# Stop partition at the 1.2 GHz speed grade: the grade's clock period and the
# port budgets that follow it. The project's own limits, not locked. Included
# ahead of the locked limits (signoff/stop.limits.toml), so that these entries
# bind first for the clock and the ports they name.

# clk runs at 1.2 GHz in the functional and MBIST modes, with the same
# uncertainty as at 1.06 GHz, a fixed jitter and margin that does not scale.
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# Port budgets of the functional modes at 833 ps, derived with the constraints
# (constraints/stop/interface.sdc): (833 + 35) / 2 = 434 ps on ring lanes,
# (416.5 + 35) / 2 = 225.75 ps on the scan lanes behind their lockup latches,
# and the row's 415 ps tile budget plus 35 ps of wire and skew on tile ports.
[[timing.port]]
name = ["west_local_valid", "west_local_flit", "west_express_valid", "west_express_flit",
        "east_local_credit", "east_local_ready", "east_express_credit", "east_express_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.434]

[[timing.port]]
name = ["west_local_credit", "west_local_ready", "west_express_credit", "west_express_ready",
        "east_local_valid", "east_local_flit", "east_express_valid", "east_express_flit"]
modes = ["func", "mbist"]
output_ns = [-0.03, 0.434]

[[timing.port]]
name = ["west_scan_in"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.225]

[[timing.port]]
name = ["east_scan_out"]
modes = ["func", "mbist"]
output_ns = [-0.03, 0.225]

[[timing.port]]
name = ["tile_inject_valid", "tile_inject_flit", "tile_eject_credit", "tile_eject_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["tile_inject_credit", "tile_inject_ready", "tile_inject_limit", "tile_eject_valid", "tile_eject_flit"]
modes = ["func", "mbist"]
output_ns = [-0.03, 0.450]

# Release 1.5's margins at the grade, beyond the uncertainty: setup at least
# +10 ps (the gates' enables among the checks), hold at least +5 ps at the
# stop, so that flat timing, some 3 to 6 ps worse, keeps +2 ps (review finding
# S5), and the clock target: insertion 135 to 165 ps at SS, skew at most 25 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "clock_latency_ns"
min = 0.135
max = 0.165

[[goal]]
figure = "clock_skew_ns"
max = 0.025
