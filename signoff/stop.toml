include = ["signoff/stop.limits.toml", "signoff/stop.common.toml"]
design = "designs/stop.json"

# The 1.06 GHz grade, which the locked limits judge. signoff/stop_1200.toml
# judges the same layout at 1.2 GHz.
# Power window: MBIST on all macros at once, the larger of the two workloads
# that the specification names (every stop reads and writes its six macros each
# cycle). The uniform-traffic window is measured in a run of its own with
# -D power_workload=test=workload -D power_from=uniform_traffic_start_ns
# -D power_to=uniform_traffic_end_ns.
[vars]
power_workload = "test=mbist"
power_from = "mbist_start_ns"
power_to = "mbist_end_ns"
stop_def = "build/stop/eco.def"
clk_period_ps = "943"

# Port budgets of the functional modes at 1.06 GHz (943 ps), derived with the
# constraints: (943 + 35) / 2 on ring lanes, (471.5 + 35) / 2 on the scan lane,
# and the row's 470 ps plus 35 on tile ports.
[[timing.port]]
name = ["west_local_valid", "west_local_flit", "west_express_valid", "west_express_flit",
        "east_local_credit", "east_local_ready", "east_express_credit", "east_express_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.489]

[[timing.port]]
name = ["west_local_credit", "west_local_ready", "west_express_credit", "west_express_ready",
        "east_local_valid", "east_local_flit", "east_express_valid", "east_express_flit"]
modes = ["func", "mbist"]
output_ns = [-0.03, 0.489]

[[timing.port]]
name = ["west_scan_in"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.253]

[[timing.port]]
name = ["tile_inject_valid", "tile_inject_flit", "tile_eject_credit", "tile_eject_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.505]

[[timing.port]]
name = ["tile_inject_credit", "tile_inject_ready", "tile_inject_limit", "tile_eject_valid", "tile_eject_flit"]
modes = ["func", "mbist"]
output_ns = [-0.03, 0.505]
