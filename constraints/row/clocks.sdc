# Clocks of the row: clk, pclk and tck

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
# In the functional modes the clocks are asynchronous. Every crossing goes
# through a two-flop synchronizer or is held data qualified by one, so it needs
# no phase relation. Each is bounded to one functional clk period (943 ps at
# 1.06 GHz, 833 ps at 1.2 GHz), so that held
# data settles before its qualifier arrives, and its hold check is dropped
# because the launching and capturing edges are unrelated.
# In shift and capture the tester drives clk, pclk and tck from one clock, all
# three on the same edge, so the paths between them are timed as paths of one
# clock, with no exception. The pclk and tck trees are delayed to clk's
# insertion at the top's registers, so that such paths hold across the trees,
# and every scan path that changes clock does so through a lockup latch.
# The layout runs keep the bound and the hold check together, so that the
# repair pads what the scan modes need.
if {$clock_relation ni {asynchronous tester layout}} {
    error "clock_relation is $clock_relation"
}
if {$clock_relation ne "tester"} {
    foreach {from to} {clk pclk pclk clk clk tck tck clk} {
        # Asynchronous clocks: the bound is kept
        set_max_delay $clk_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        if {$clock_relation eq "asynchronous"} {
            # Asynchronous clocks: the hold check is meaningless
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}
