# Synthesis of one partition. Settings come from the environment that tools.mk sets.

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_NETLIST)

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Registers stay as written, so that the rtl check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top $top {*}$::env(SYNTH_RTL)
link_design $top

# Revision cells stay as written, the unread cell of each pair too, so that a
# metal change can move a version bit from one cell to the other.
set_dont_touch [get_cells -quiet -hierarchical *u_revision_*.u_*]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

write_netlist $output
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
