# Stop clock tree, then setup and hold repair at the slow and fast corners

source flow/common/save.tcl
source flow/common/report_cells.tcl
source flow/stop/report_stage.tcl
source flow/stop/setup.tcl
source flow/stop/corners.tcl
source flow/common/spares.tcl

read_db $::env(STAGE_DIR)/place_detail.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
source flow/common/vt.tcl
restrict_slvt
set_routing_layers -signal $signal_layers -clock $clock_layers

# tree
# LVT buffers and leaves of 40 flops kept the insertion near 165 ps at the slow
# corner after the tree, against about 235 ps with the default RVT cells and
# smaller leaves.
# The leaf stage was the slowest (38 to 46 ps from a BUFx12f into 40 clock
# pins), so the leaves are driven by BUFx16f, which took 4.5 ps off the mean
# arrival of the 148.5 um tall stop.
# The macros' rclk and wclk sit behind the sram wrapper's clock gates, which stay
# on clk: the builder sizes each gate, buffers behind it where the macro pin needs
# it, and balances the branch with the flops. Taken off the tree and hung on a leaf
# afterwards, the RTL's ICGx1 drove the 25 fF macro pin alone and reached it about
# 220 ps after the flops.
# The spare flops are sinks like any other, so they leave dont_touch for the
# builder, which stops on a kept flop (ODB-0370), and rejoin it after.
set spare_flops [spare_flops]
foreach flop $spare_flops { $flop setDoNotTouch 0 }
# At 1.2 GHz the tree's buffers are SLVT: with LVT ones the routed stop's mean
# register arrival was 185.7 ps at the slow corner in sign-off, against the
# clock target of 135 to 165 ps.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_buffer_cells [get_lib_cells [lmap name $clock_buffers { string cat */ $name }]]
unset_dont_use $clock_buffer_cells
clock_tree_synthesis -max_skew 20 -sink_clustering_size 40 -sink_clustering_buffer BUFx16f_ASAP7_75t_SL \
    -buf_list $clock_buffers
set_dont_use $clock_buffer_cells
foreach flop $spare_flops { $flop setDoNotTouch 1 }

# constraints again, with port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

proc report_tree {} {
    report_clock_latency
    report_clock_skew
    report_clock_skew -hold
    foreach scene [sta::scenes] {
        puts [format "Clock: mean register arrival at %s %.1f ps" [$scene name] [mean_clock_arrival clk [$scene name]]]
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {rclk wclk}} continue
        foreach scene [sta::scenes] { report_arrival -scene [$scene name] -digits 1 $pin }
    }
}
puts "Clock tree as built"
report_tree
report_stage tree

# repair
# Hold is repaired with scan_en free, so shift paths get their padding too.
repair_design
with_slvt { repair_timing -setup -setup_margin 20 }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

save_stage cts

estimate_parasitics -placement
report_design_area
report_cells cts
puts "Clock tree after repair"
report_tree
report_stage repaired
