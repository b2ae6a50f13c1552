include = ["signoff/row_1200.limits.toml", "signoff/row.limits.toml", "signoff/row.common.toml"]
design = "designs/row_1200.json"
# The row holds eight stops in full in its GDS, so the decks and extraction
# take several times as long as at the stop.
patience = 3

# The 1.2 GHz grade of the same layout as signoff/row.toml. Its limits file,
# included ahead of the locked limits, gives the grade's clock period and port
# budgets, which bind first; the locked cells, IR, layers and goals still bind.

# The stop's hardened views, from its own flow. Before they exist, point these
# at the provisional ones (-D stop_lef=build/row/provisional/ring_stop.lef and so on),
# which have one view for every corner, with -D stop_typical_only=1.
[vars]
# Power window: MBIST on all macros at once, the larger of the two workloads
# that the specification names (every stop reads and writes its six macros each
# cycle). The uniform-traffic window is measured in a run of its own with
# -D power_workload=test=workload -D power_from=uniform_traffic_start_ns
# -D power_to=uniform_traffic_end_ns.
power_workload = "test=mbist"
power_from = "mbist_start_ns"
power_to = "mbist_end_ns"
stop_lef = "build/stop/views/ring_stop.lef"
stop_gds = "build/stop/final.gds"
stop_lib_slow = "build/stop/views/ring_stop_slow.lib"
stop_lib_typical = "build/stop/views/ring_stop_typical.lib"
stop_lib_fast = "build/stop/views/ring_stop_fast.lib"
stop_typical_only = "0"
row_def = "build/row/eco.def"
clk_period_ps = "833"
stop_report = "build/signoff/stop_1200-full/report.json"
