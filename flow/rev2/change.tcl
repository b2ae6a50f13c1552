# Revision 2 of the row: the change, as connections on release 1.2's final row

# Existing nets of release 1.2's netlist that the new logic reads. Their names
# come from that netlist, which the base digest holds fixed.
#   net1804   apb_pwrite after its input buffer
#   net10102  the APB side out of reset (a buffered copy of the synchronized reset)
#   _09598_   complete: an access that ends in this cycle
#   _10104_   not COUNT_CTRL (an inverter on its decode)
#   _09579_   not a configuration write (CTRL, LIMITS or NODE_i written this cycle)
#   _13978_   revision 1's next pslverr (completed, in reset or not mapped)
#   load_slew10487  the buffer that drives pslverr_q's D from _13978_
#
# The new next pslverr is _13978_ or a completed write out of reset that is
# neither a configuration write nor COUNT_CTRL. Such a write is to a read-only
# register or unmapped, and unmapped ones already err, so the result is the
# specification's.
set eco_inputs {net1804 net10102 _09598_ _10104_ _09579_ _13978_}

# New logic on one spare group: kind pin net
set eco_gates {
    nand  A   net1804
    nand  B   net10102
    nand  Y   rev2_write_n
    oai   A1  _09598_
    oai   B1  _10104_
    oai   Y   rev2_complete_n
    nor   A   rev2_write_n
    nor   B   rev2_complete_n
    nor   Y   rev2_write_done
    aoi   A1  rev2_write_done
    aoi   A2  _09579_
    aoi   B1  _13978_
    aoi   Y   rev2_error_n
    inv_a A   rev2_error_n
    inv_a Y   rev2_error
}

# Pins of existing cells that move: instance pin net
# IDCODE 0x20050001: bit 28 moves to its tie-low cell and bit 29 to its
# tie-high cell. The nets swap between the two cells of each pair, so the cell
# left unused keeps a net of its own, as in revision 1.
set eco_moves {
    load_slew10487              A  rev2_error
    u_tap.u_revision_0.u_high   H  _13979_
    u_tap.u_revision_0.u_low    L  _13866_
    u_tap.u_revision_1.u_low    L  _13981_
    u_tap.u_revision_1.u_high   H  _13870_
}

# Routing of the changed nets. Every other net keeps its wires.
set eco_bottom_layer M1
set eco_top_layer M4
