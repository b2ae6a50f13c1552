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

# The level's constraints source the speed grade from the folder above theirs
# (constraints/grade.sdc), and sign-off's helper from its own folder.
set sdc_root [file normalize [file join [file dirname $::env(SYNTH_SDC)] ..]]
read_sdc -read_dir $sdc_root -read_dir /opt/signoff $::env(SYNTH_SDC)

# Registers that hold under an enable go behind the kit's clock gate, where
# the level asks for it, from SYNTH_CLOCK_GATE_MIN_BITS bits up. On the stop,
# gates for every enable (640 of them, most for 5 bits) cost 171 um2 and a
# deeper tree; 193 gates for 16 bits and more drew 0.1 mW less in the traffic
# window and left 180 um2 less after the tree.
if {[info exists ::env(SYNTH_CLOCK_GATE_MIN_BITS)] && $::env(SYNTH_CLOCK_GATE_MIN_BITS) ne ""} {
    # SYNTH_CLOCK_GATE_NAMES, where set, limits the gates to those registers
    set names {}
    if {[info exists ::env(SYNTH_CLOCK_GATE_NAMES)]} { set names $::env(SYNTH_CLOCK_GATE_NAMES) }
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS) {*}$names
}

synthesize -stages $::env(SYNTH_STAGES)

write_netlist $output
report_cell_usage -flat
report_checks -path_count 5
report_wns
report_tns
