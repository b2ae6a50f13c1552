# Clocks of the row: clk, pclk and tck, asynchronous to one another

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Views with a typical corner only get twice the derate. The stop's view counts
# as typical-only while STOP_TYPICAL_ONLY is 1, as for its provisional view.
set typical_only [get_lib_cells */fakeregfile_64x64]
if {[info exists ::env(STOP_TYPICAL_ONLY)] && $::env(STOP_TYPICAL_ONLY)} {
    lappend typical_only {*}[get_lib_cells */ring_stop]
}
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Crossings
# Every crossing goes through a two-flop synchronizer or is held data qualified
# by one, so it needs no phase relation. Each is bounded to one clk period
# (943 ps), so that held data settles before its qualifier arrives, and its hold
# check is dropped because the launching and capturing edges are unrelated.
foreach {from to} {clk pclk pclk clk clk tck tck clk} {
    # Asynchronous clocks: the bound is kept, the hold check is meaningless
    set_max_delay 943 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
