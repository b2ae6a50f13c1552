# Ring row at the 1.2 GHz speed grade: the grade's clock period and the port
# budgets that follow it. The project's own limits, not locked. Included ahead
# of the locked limits (signoff/row.limits.toml), so that these entries bind
# first for clk and for the ring and tile ports; pclk, tck, the TAP and scan
# ports at 40% of their periods, and the scan modes stay as locked.

# clk runs at 1.2 GHz in the functional and MBIST modes, with the same
# uncertainty as at 1.06 GHz, a fixed jitter and margin that does not scale.
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# The port budgets keep their share of the period, since the abutting rows and
# the tiles run on the same clock: ring ports 380 of 943 ps, tile ports 470.
[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]

[[timing.port]]
name = ["tile_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# Release 1.5's margins at the grade, beyond the uncertainty: setup at least
# +10 ps (the gates' enables among the checks) and hold at least +2 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.002
