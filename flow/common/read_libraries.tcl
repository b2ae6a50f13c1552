# Slow-corner Liberty of every flavour in use, macros last

foreach file $::env(CELL_LIBS) {
    read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
    read_liberty $file
}
