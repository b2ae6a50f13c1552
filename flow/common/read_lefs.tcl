# Technology, cells and macros

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
