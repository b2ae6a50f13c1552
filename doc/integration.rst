Integrating the ring row
========================

The ring row is a hard block of about 618 by 156 um that carries one of the
eight rows of the express-ring fabric. Eight rows abut in a chain, east edge
to west edge, and the east edge of the last row is wired back to the west
edge of the first, so the 64 stops form one ring. Each row also has eight
tile ports on its north edge and its APB, TAP, scan, clock and reset pins on
its south edge. Ports and registers are specified in "Interfaces of the ring
row", and the design in "Ring row specification".

Abutment of rows
----------------

The ring ports (``ring_west_*`` and ``ring_east_*``) stand at the same
heights on both edges, so two rows meet pin to pin. Every lane and credit
wire has one retiming register at each row end, beside the pin, so a row
adds one cycle at each end and the wire between two rows is a plain
register-to-register path.

Each ring port is budgeted at 380 ps, the share of the 943 ps period that the
row on the other side may take. A row therefore uses at most 943 - 380 - 28
= 535 ps from its clock pin to a ring output, and the same from a ring input
to its capturing register. Two abutted rows meet if one row's output time,
the wire between them, the other row's input time and the skew between the
two rows' ``clk`` pins add up to no more than 915 ps. Take the output and
input times from the rows' Liberty views.

The credit loop across a row end is 18 cycles at most, against 32 entries
per channel. Each pair of registers added between rows (one on the lanes, one
on the credits) adds two cycles to that loop and to the MBIST quiet window's
worst case of 16 cycles. Up to seven pairs keep the loop within 32 entries,
so the reset credit limit still sustains one flit per cycle.

The node IDs are not fixed in the block. Software writes NODE_i of row ``r``
with node ``8r + i`` and the promotion threshold. The dateline between nodes
63 and 0 then falls on the wire from the last row back to the first.

Tile ports
----------

Each stop has its tile ports on the north edge above it, and they pass
straight to flops in the stop. Inputs and outputs are budgeted at 470 ps.
The tile must return every ejection credit within a bounded time, keep each
packet to at most 32 flits and never longer than ``tile_inject_limit`` when
the packet starts, and start no packet while ``tile_inject_ready`` is low.
The fabric relies on these for freedom from deadlock.

APB, TAP and scan
-----------------

============= ========== ================ ====================================
interface     clock      budget           notes
============= ========== ================ ====================================
APB           pclk       4.5 ns           APB3, 12-bit address, 32-bit data
TAP           tck        40% of period    IEEE 1149.1, TDO on the falling edge
scan          each       40% of period    16 chains, ``scan_en``,
                                          ``scan_mode``
============= ========== ================ ====================================

In the scan modes all three clock pins run at 10 ns and every port is held to
40% of that period. Inputs are assumed driven by ``BUFx4_ASAP7_75t_L`` and
outputs to carry 10 fF. The sixteen chains each run through the top and all
eight stops, with lockup latches at every partition crossing and clock domain
change, so chains of several rows can be joined end to end. ``scan_mode``
holds the TAP in reset.

Clocks and resets
-----------------

``clk`` (1.06 GHz), ``pclk`` (100 MHz) and ``tck`` (25 MHz) are asynchronous
to each other. ``clk`` enters at the centre of the south edge, and the row's
insertion delay is in its Liberty view. The chip's tree must drive the
``clk`` pins of neighbouring rows in phase within the skew that the abutment
budget above allows.

The three resets are asynchronous inputs, each active low. Their minimum
lengths are in "Interfaces of the ring row", section Resets. ``pclk`` must
run during ``rst_n`` and ``apb_presetn``. TCK may be stopped during any
reset.

Reset sequencing. ``rst_n`` is a reset of the whole fabric, and every row and
every tile must take it together. Rows and tiles may leave it a few cycles
apart, because each link's ``ready`` stays low until the receiver is out of
reset and configured. Resetting one row alone while traffic runs loses flits
and is not supported.

APB registers survive ``rst_n``, so configuration may be written while it is
asserted. At release the row loads every shadow from them, and
STATUS.config_loaded rises. A typical bring-up is:

1. release ``rst_n`` to all rows and tiles,
2. write NODE_i and LIMITS in every row,
3. set CTRL.ring_enable and CTRL.inject_enable in every row.

Drain and MBIST
---------------

MBIST runs on all 48 macros of a row at once and needs the fabric empty,
because a row with its ring enable clear cannot drain. The procedure is:

1. clear CTRL.inject_enable in every row,
2. drain by the counters: snapshot every row and add up all EJECT_COUNT
   registers, then snapshot every row again and add up all INJECT_COUNT
   registers, and repeat until the two sums are equal (STATUS.stop_empty
   read row by row can miss a flit that moves between rows),
3. clear CTRL.ring_enable in the row to be tested,
4. load MBIST_START on the row's TAP and pass Update-DR,
5. poll MBIST_STAT on the TAP, or MBIST_STATUS on APB, until done is 1,
   then read the 48 fail flags,
6. set CTRL.ring_enable and CTRL.inject_enable again.

A run takes about 4.2 us after the row has been quiet for 64 clk cycles. No
reset is needed afterwards. If busy stays high for more than 10 us, a flit
is still in the row. Set the ring enable in every row,
wait for empty again and clear it, and the pending run then starts.

Deliverables
------------

================ ============ =================================================
view             levels       contents
================ ============ =================================================
GDS              row, stop    the routed layout, with the stop placed eight
                              times in the row
LEF              row, stop    abstracts with pins and blockages
Liberty          row, stop    timing views at the slow and fast corners
netlist          row, stop    scan-inserted netlists with the chain order
SPEF             row, stop    parasitics of the final layout
SDC              row, stop    one file for each mode: ``func``, ``mbist``,
                              ``shift``, ``capture``
================ ============ =================================================

The Makefile builds every view from a clean checkout.

What is not yet delivered
-------------------------

The design is not signed off. No view above has been released yet, and the
layout results that exist come from runs recorded under runs/, where each
record names what was run and what failed. Figures that rest on the macro's
typical-only timing and power view are estimates. Until the row signs off in
every mode and the MBIST and scan shift simulations pass on the final
netlist, every view is a working copy and may change.
