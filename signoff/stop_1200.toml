include = ["signoff/stop_1200.limits.toml", "signoff/stop.limits.toml", "signoff/stop.common.toml"]
design = "designs/stop_1200.json"

# The 1.2 GHz grade of the same layout as signoff/stop.toml. Its limits file,
# included ahead of the locked limits, gives the grade's clock periods and port
# budgets, which bind first; the locked cells, IR, layers and goals still bind.
# Power window: MBIST on all macros at once, the larger of the two workloads
# that the specification names. The uniform-traffic window is measured in a
# run of its own with -D power_workload=test=workload
# -D power_from=uniform_traffic_start_ns -D power_to=uniform_traffic_end_ns.
[vars]
power_workload = "test=mbist"
power_from = "mbist_start_ns"
power_to = "mbist_end_ns"
stop_def = "build/stop/eco.def"
clk_period_ps = "833"
