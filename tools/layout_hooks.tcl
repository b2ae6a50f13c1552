# Layout steps that OpenROAD's commands do not cover, in the router's own terms

# Wiring faults of the routed database (opens and loose pieces), as a count
proc wiring_faults {} {
    check_wiring
}
