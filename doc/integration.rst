Integrating the ring row
========================

The ring row is a hard block of 600.000 by 166.320 um that carries one of the
eight rows of the express-ring fabric. Eight rows abut in a chain, east edge
to west edge, and the east edge of the last row is wired back to the west
edge of the first, so the 64 stops form one ring. Each row also has eight
tile ports on its north edge and its APB, TAP, scan, clock and reset pins on
its south edge. Ports and registers are specified in "Interfaces of the ring
row", and the design and its outline in "Ring row specification".

Abutment of rows
----------------

The ring ports (``ring_west_*`` and ``ring_east_*``) are on M4 at the same
heights on both edges, so two rows placed edge to edge join every lane and
credit wire by abutment, with no wire of the chip's between them. Every lane
and credit wire has one retiming register at each row end, in the end column
beside the pin (12.960 um on the west, 12.534 um on the east). The two end
columns of neighbouring rows form a channel of 25.5 um between the last stop
of one row and the first stop of the next, and the path across it runs from a
retiming register in one row to a retiming register in the other. Every pin
lies inside the row against its edge, so the pins of abutted rows touch along
the joint. "Interfaces of the ring row", section Pin positions, gives their
heights.

Each side of that path is budgeted at 380 ps, counted from the row's mean
register arrival of ``clk``, so a row uses at most 380 ps from its clock to a
ring output and 380 ps from a ring input to its capturing register. Two rows
meet when the sender's share, the receiver's share and the skew between the
two rows' ``clk`` pins add up to no more than the 915 ps that the 943 ps
period leaves after 28 ps of setup uncertainty. Take both shares from the
rows' Liberty views.

The abutment check places two rows from their LEF and functional Liberty
alone. With the guarded views of the release-1.2 layout (the trial of its
layouts), all 660 ring links (645 lane wires and 15 credit and ready wires)
met on one layer, with these results. The guard described under Timing
views of the row takes about 30 ps of setup slack and 35 ps of hold slack
from each link.

========== ================== ================== ==========================
group      setup slack, SS    hold slack, FF     shares of 380 ps, SS
========== ================== ================== ==========================
lanes      402 ps             64 ps              sender 217, receiver 296 ps
credits    427 ps             66 ps
========== ================== ================== ==========================

The credit loop across a row end is 18 cycles at most, against 32 entries
per channel. Each pair of registers that the chip adds between rows (one on
the lanes, one on the credits) adds two cycles to that loop and to the MBIST
quiet window's worst case of 16 cycles. Up to seven pairs keep the loop
within 32 entries, so the reset credit limit still sustains one flit per
cycle.

The node IDs are not fixed in the block. Software writes NODE_i of row ``r``
with node ``8r + i`` and the promotion threshold. The dateline between nodes
63 and 0 then falls on the wire from the last row back to the first.

Tile ports
----------

Each stop has its tile ports on M5 on the north edge above it, and they pass
straight to flops in the stop. Inputs and outputs are budgeted at 470 ps.
The tile must return every ejection credit within a bounded time, keep each
packet to at most 32 flits and never longer than ``tile_inject_limit`` when
the packet starts, and start no packet while ``tile_inject_ready`` is low.
The fabric relies on these for freedom from deadlock.

APB and TAP
-----------

============= ========== ================ ====================================
interface     clock      budget           notes
============= ========== ================ ====================================
APB           pclk       4.5 ns           APB3, 12-bit address, 32-bit data
TAP           tck        40% of period    IEEE 1149.1, TDO on the falling edge
scan          all three  40% of 10 ns     see Scan test
============= ========== ================ ====================================

Inputs are assumed driven by ``BUFx4_ASAP7_75t_L`` and outputs to carry
10 fF. Budgets count from the mean register arrival of the port's clock.

Clocks and resets
-----------------

======== ================== ===========================================
clock    func and mbist     shift and capture
======== ================== ===========================================
clk      943 ps (1.06 GHz)  10 ns, from the tester clock
pclk     10 ns              10 ns, the same clock and edge as clk
tck      40 ns              10 ns, the same clock and edge as clk
======== ================== ===========================================

In functional use the three clocks are asynchronous to each other. ``clk``
enters at the centre of the south edge. The row's insertion delay to its
registers is in its Liberty view (311 ps at SS behind the pin, release-1.1).
The chip's tree must drive the ``clk`` pins of neighbouring rows in phase,
within the skew that the abutment slacks above allow.

The three resets are asynchronous inputs, each active low, and each must be
held for at least its minimum length.

================= =========== ============================================
reset             min. length clock that must run
================= =========== ============================================
``rst_n``         200 ns      ``clk`` and ``pclk``
``apb_presetn``   50 ns       ``pclk``
``tap_trst_n``    200 ns      none, TCK may be stopped
================= =========== ============================================

``rst_n`` is a reset of the whole fabric, and every row and every tile must
take it together. Rows and tiles may leave it a few cycles apart, because
each link's ``ready`` stays low until the receiver is out of reset and
configured. Resetting one row alone while traffic runs loses flits and is
not supported.

APB registers survive ``rst_n``, so configuration may be written while it is
asserted. At release the row loads every shadow from them, and
STATUS.config_loaded rises. A typical bring-up is:

1. release ``rst_n`` to all rows and tiles,
2. write NODE_i and LIMITS in every row,
3. set CTRL.ring_enable and CTRL.inject_enable in every row.

Supplies and bumps
------------------

The row takes VDD and VSS through bumps only, from the chip's one bump grid:
VDD bumps on a 50 um grid, and VSS bumps on the same grid moved 25 um in x
and in y, each with a 16 um pad. The row is 600 um wide, twelve pitches, so
the grid runs on unbroken from one row to the next wherever rows abut.

In the row's own coordinates the bumps stand at these places, 48 VDD and 36
VSS bumps in all.

====== ============================ ======================== =======
net    x (um)                       y (um)                   bumps
====== ============================ ======================== =======
VDD    12.5, 62.5, ... 562.5        8.16, 58.16, 108.16,     12 x 4
                                    158.16
VSS    37.5, 87.5, ... 587.5        33.16, 83.16, 133.16     12 x 3
====== ============================ ======================== =======

Every pad lies inside the row, at least 4.5 um from the west and east edges
and 0.16 um from the south and north edges. Across an east-west abutment the
last VSS column of one row (587.5 um) and the first VDD column of the next
(612.5 um) stand 25 um apart, as inside a row, and each net keeps its 50 um
pitch over the joint. The least distance between a VDD and a VSS bump is
35.4 um, inside a row and across the joint alike.

Placing the row. Where the chip's VDD bumps stand at (X0 + 50i, Y0 + 50j),
the row's origin must lie at x = X0 - 12.5 and y = Y0 - 8.16, each modulo
50 um. Rows abutted at the row's width then keep the grid in x. Up and down,
the grid goes on past the row: its next rows are VSS bumps at y = -16.84 um
and 183.16 um in the row's coordinates, over whatever the chip places south
and north of the row, and their pads stay 8.84 um clear of the row's edges.
Seven pad rows fit inside a row only from 166.0 um up, which is why the row
is 166.32 um tall although its stops would allow less.
No pad of the grid stands partly over the row.

The row's top two layers form a mesh of 1.6 um straps at a seventh of the
bump pitch, M8 along the row and M9 across it, with the VDD straps centred
on the VDD bumps and the VSS straps half a mesh pitch away, so that three
straps of its own net run under every pad. The LEF gives every M8 and M9
strap as part of its supply pin and one bump site per bump, the M9 of its
own net under the pad. The bump grid check (``make row-bump-grid``) abuts
two rows from that LEF, and measures each net's pitch in x and y over the
joint, the offset between the nets, pads outside a row and the least
distance between opposite nets.

The row's IR figures are measured from ideal sources at the bumps, so the
drop in the bumps, the package and the chip's grid comes on top of them.

Scan test
---------

``scan_mode`` is held high for the whole test, which holds the TAP in reset
and replaces every reset synchronizer's output by its reset pin, so the
tester drives ``rst_n``, ``apb_presetn`` and ``tap_trst_n`` directly and holds
them released while it shifts. The tester drives ``clk``, ``pclk`` and
``tck`` from one clock at 10 ns, rising on the same edge on all three pins.

* Shift: ``scan_en`` high, one bit into all 16 chains at once on each pulse.
  The longest chain takes 2,254 pulses.
* Capture: ``scan_en`` low, one pulse on all three clocks together.
* ``scan_en`` changes 4 ns (40%) after the edge, in the cycle before each
  capture pulse and before the first shift pulse after it. Its tree reaches
  about 36,000 scan enables and the clock gates before the next edge.
* Every other input is driven 4 ns after the edge, and every output is
  valid 4 ns before the next edge.

Each chain runs from ``scan_in[k]`` through the west column, the eight stops
from west to east, the east column and the strip to ``scan_out[k]``, and
holds 2,253 or 2,254 scan flops and 12 lockup latches: one at the end of
each stop's segment, and one after each of the west column, the east
column, the strip's pclk run and its tck run, ahead of the strip's clk run. A lockup latch is open
while its clock is low, so it gives the next flop half a cycle of hold. A
chain can therefore be joined to the same chain of another row end to end.
The kit's scan flop has only an inverted output, so the polarity alternates
along a chain, and the chain file gives it at every cell and at the scan-out.

Chain files
-----------

Each level's chain file (``ring_row.scan_chains.txt`` and
``ring_stop.scan_chains.txt``) lists its scan chains in shift order. It is
generated from the final netlist and the flow's chain order, with every link
traced in the netlist, and the scan shift simulation of the hand-off checks
every listed flop. Lines that start with ``#`` are comments. Each chain
starts with a header line and then lists one cell a line from the scan-in
side, for example::

   chain 0 in scan_in[0] out scan_out[0] length 2254 sense_out +
   43 u_stop_0/u_control.event_arrival$_SDFF_PP0_ SDFHx1_ASAP7_75t_R clk rise + partition

``length`` counts scan flops only, and ``sense_out`` is the polarity at the
scan-out. The columns of a cell line are these.

========== ==================================================================
column     meaning
========== ==================================================================
BIT        place from the scan-in side, 1 to ``length``. A lockup latch
           holds no bit and shows ``-``.
INSTANCE   instance path without escape backslashes, ``u_stop_N/...`` inside
           a stop
CELL       library cell
CLOCK      clock port of the row (or the stop) that clocks the cell
EDGE       ``rise`` or ``fall`` for a flop, ``low`` or ``high`` (the open
           phase) for a latch
SENSE      ``+`` where the cell's scan input carries the scan-in value,
           ``-`` where it carries its complement
MARKS      ``lockup`` for a lockup latch, ``partition`` on the first cell
           after a change of partition, ``domain`` on the first cell after a
           change of clock
========== ==================================================================

The stop's file has 16 chains of 257 or 258 flops from ``west_scan_in[k]``
to ``east_scan_out[k]``, each ending in a lockup latch.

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
5. poll MBIST_STAT on the TAP until done is 1, or MBIST_STATUS on APB until
   busy has read 1 and then done reads 1, then read the 48 fail flags
   (MBIST_STAT bits 1 to 48, or MBIST_FAIL_LO and MBIST_FAIL_HI),
6. set CTRL.ring_enable and CTRL.inject_enable again.

A run takes 4,480 operations, about 4.2 us, after the row has been quiet for
64 clk cycles. No reset is needed afterwards. If busy stays high for more
than 10 us, a flit is still in the row. Set the ring enable in every row,
wait for empty again and clear it, and the pending run then starts.

Hand-off
--------

``make handoff`` writes ``build/handoff/stop`` and ``build/handoff/row``
afresh from the final layouts, after the ECO stage, and the sign-off run of
each level.

========================================================== ==================================
file (row; the stop's are alike)                           contents
========================================================== ==================================
``ring_row.gds``                                           the routed layout, with the stop
                                                           placed eight times
``ring_row.lef``                                           abstract: signal pins on their
                                                           edges and layers, obstructions on
                                                           M1 to M7 over the die, supply pins
                                                           with the M8 and M9 straps and the
                                                           bump sites
``ring_row_{slow,typical,fast}.lib``                       Liberty at SS, TT and FF,
                                                           functional mode, guarded
``ring_row_{shift,capture}_{slow,fast}.lib``               Liberty of scan shift and scan
                                                           capture at SS and FF, guarded
``ring_row.v``                                             the final netlist
``ring_row_{SS,TT,FF}.spef``                               parasitics of the final layout
``ring_row_{func,mbist,shift,capture}_{SS,TT,FF}.sdc``     one self-contained SDC a mode
                                                           and corner
``ring_row.scan_chains.txt``                               chain order, in the format above
``manifest.txt``                                           MD5 and size of every file, the
                                                           commit and the sign-off runs that
                                                           made them
========================================================== ==================================

Each SDC holds the clocks, uncertainty, derates, case analysis and port
delays as plain numbers, with ``-reference_pin`` on a register clock pin,
and every exception with its reason. It needs no script of the project's.
The reference pin is the register nearest the mean clock arrival at the
file's own corner, which is the one that sign-off picks when it times that
corner, so the chip must load the SDC of the corner it times. Written once
for all three corners, with one pin chosen to serve them all, the SDC gave
the stop's hold at FF as -0.1 ps against sign-off's +0.2 ps at
``west_express_flit[374]`` (release 1.2 and 1.3 builds), because that pin's
clock arrives 0.3 ps earlier at FF than the one that sign-off picked there.
It also left the row's slacks up to 1.5 ps optimistic. With one SDC a
corner, the re-read of the release 1.3 build's stop and row gives sign-off's
worst setup and hold slack in every mode at SS and FF.

Each SDC is read again in a fresh timer session with only the netlist,
Liberty and SPEF, at SS and FF, and its slack is recorded beside sign-off's
in ``check/sdc_check.txt``. The scan shift simulation of the handed-off
netlists checks both chain files.

Releases and their layouts
--------------------------

Release 1.4 has revision 2's function, as release 1.3 has, so IDCODE reads
0x20050001 in both and no register tells them apart. The version in IDCODE
counts function revisions, which is what software needs. The layouts are
not interchangeable, however:

============================ ================== ==================
figure                       release 1.3        release 1.4
============================ ================== ==================
row outline (um)             600.000 x 167.400  600.000 x 166.320
stop outline (um)            66.474 x 148.500   66.474 x 142.020
VDD bump offset from origin  (12.5, 8.7) um     (12.5, 8.16) um
clock gates in a stop         12 (SRAM wrapper)  205 (193 more)
============================ ================== ==================

A chip tells which layout it holds from the row's LEF (its SIZE) and from
the hand-off manifest, which names the commit that built it. Placing a
release 1.4 row on a floorplan made for release 1.3 moves the bump grid by
0.54 um, so the row's origin must follow the offsets above.

Release 1.5 is a faster speed grade of the same function: its one layout is
signed off at 1.06 GHz and at 1.2 GHz, so a chip may run it at either clock.
IDCODE still reads 0x20050001, since no function changed. Its outline, bump
grid and pin positions are release 1.4's, so it drops into the same place,
but its cells, tree and timing views differ. A chip tells release 1.5's
layout from release 1.4's by the hand-off manifest (the commit that built it
and the digests of its GDS, LEF and Liberty files) and by the views' timing,
not by any register. At 1.2 GHz the ring ports of two abutting rows are
budgeted at 336 ps a side and the tile ports at 415 ps, the same share of the
833 ps period as 380 and 470 ps of 943 ps, and both rows must run the same
grade.

Metal-only changes
------------------

Both levels are ready for a fix in metal alone. Spare cells are spread over
every area that holds standard cells (the specification's section on spare
cells gives the groups, their ties and their distances), and IDCODE's version
bits come from revision cells, so that a metal revision can report itself
(see the interface document, IDCODE version).

A metal-only change is judged against the base layers of the release: the
same cells, masters, places and orientations, fill and taps included. The
base is therefore rebuilt from the release commit, in an empty folder with
the thread counts of its rules, and not copied from a machine that may be
gone. The change is then a script on the rebuilt ``eco.odb`` of the level
that takes spare inputs off their tie nets, connects them and routes only
the changed nets with every other net held, with its own sign-off
configuration and a ``[frozen]`` table against the base. Revision 2 was
made this way on release 1.2 (release 1.3). Its scripts, the base and layer
digests that proved the untouched masks equal, and its configuration are in
commit 93d7dc4, which builds release 1.3.

A change in the stop alters the stop's GDS and timing views, so the row is
then routed again on its own base, with its placement unchanged.

Timing views of the row
-----------------------

The row has a Liberty view for each mode and corner. Each one is written
from the routed row in a session of its own, with that mode's constraints
and one corner loaded, and then guarded as described below.

========= ============================================ ========= ======================================
mode      constraints                                  corners   files
========= ============================================ ========= ======================================
func      ``scan_mode`` and ``scan_en`` at 0,          SS TT FF  ``ring_row_{slow,typical,fast}.lib``
          ``clk`` at 943 ps
shift     ``scan_mode`` and ``scan_en`` at 1, all      SS FF     ``ring_row_shift_{slow,fast}.lib``
          three clocks at 10 ns on one edge
capture   ``scan_mode`` at 1, ``scan_en`` timed, all   SS FF     ``ring_row_capture_{slow,fast}.lib``
          three clocks at 10 ns on one edge
========= ============================================ ========= ======================================

We give a view per mode rather than one view with the arcs of all three.
Liberty has no mode on an arc that every timer honours, and arcs of several
modes on one pin would be timed as the worst of them, so the chip could not
time its functional paths apart from its scan paths. The chip loads the view
of the mode it times, as it loads the row's SDC for that mode and corner.
The shift and capture views also carry arcs on the functional ports,
because the kit's scan flop has no condition on its data arcs. Those arcs
match the functional ones, since the clock trees are the same. In capture,
``scan_en`` has setup and hold arcs against ``clk``.

Every arc of a view is at least as pessimistic as flat timing of the row at
its port. The views as written were up to 22 ps optimistic against flat
timing at the data ports and up to 445 ps at the resets, so each one is
guarded by a fixed amount for each kind of arc.

=============================== ========== =========================================
arc                             guard      widest optimistic gap before the guard
=============================== ========== =========================================
setup                           +5 ps      1.3 ps (``apb_pwdata[19]``, 1.2, SS)
setup of the three resets       +450 ps    444.7 ps (``apb_presetn``, run repair-a,
                                           func SS)
hold                            +16 ps     12.7 ps (``tile_inject_flit[274]``, 1.2,
                                           SS)
clock-to-output, late           +26 ps     22.3 ps (``scan_out[0]``, 1.2, SS)
clock-to-output, early          -18 ps     14.4 ps (``scan_out[13]``, 1.1, SS)
=============================== ========== =========================================

Each guard is the widest gap of its kind over all modes, ports and both
checked corners of the release 1.1 and 1.2 layouts, rounded up to a whole
picosecond, plus 3 ps. Guards sized on the 1.1 layout alone (hold 14 ps,
late 22 ps) left ``scan_out[0]`` 0.3 ps optimistic on the 1.2 layout, and
the compare failed on it. The 3 ps
allow for the chip's own driving cells and loads, which move the table
lookups, and for a rebuild of the row. The scan outputs leave through the
lockup latch at the end of each chain, which the model times less exactly
than the flops behind the other outputs. The resets need a guard of their
own because their setup arcs credit the capture clock's insertion, while the
row's constraints bound every reset path as a plain delay that ignores clock
latency. Their gap grows with the insertion of the pclk and tck trees, which
are delayed to the clk registers', so their guard follows the latest layout
(352.7 ps on release 1.2, 405.8 ps on release 1.5's first trial). The guard is applied to the written view by
``scripts/handoff/guard_view.py``, which holds the figures above, and each
view's header comment states it.

``make row-view-compare`` checks the guard. It times every port in each mode
at SS and FF twice against its own clock's edge at the row's pin, with no
port delay and no uncertainty: once through the view under a one-row top,
and once flat across the row's and the stops' sign-off netlists and
parasitics. Both keep the SDC's driving cells, loads, derates and
exceptions. The check fails on any arc where the view is less pessimistic
than flat timing, and names the port and the arc. Because the chip derates
the row's clock-to-output by 5% like its own cells, that guard counts 5%
more or less in the check. ``make row-view-compare-selftest`` shows the check
failing on the functional SS view without its guard: on the release 1.2
layout it finds 3,342 optimistic arcs, the first being the hold at
``tile_inject_flit[274]`` (12.7 ps optimistic).

The least margin of each kind, view minus flat timing, from ``make
row-view-compare`` on the release-1.1 layout, is given below before and
after the guards as first sized (ps, below 0 is optimistic). On the release
1.2 layout with the guards above, the least margins are 3.7 ps (setup),
3.3 ps (hold), 3.9 ps (late clock-to-output) and 6.2 ps (early) at SS, and
4.5, 5.7, 6.0 and 12.4 ps at FF, the same in all three modes.

============ =============== =============== =============== =============== ===============
mode, corner setup           reset setup     hold            clock-to-output clock-to-output
                                                             late            early
============ =============== =============== =============== =============== ===============
func SS      -1.1 / 3.9      -352.7 / 3.3    -8.2 / 5.8      -18.9 / 4.2     -14.4 / 2.7
func FF      -0.4 / 4.6      -189.0 / 167.0  -6.1 / 7.9      -17.6 / 5.5     -7.1 / 10.0
shift SS     -1.1 / 3.9      -300.2 / 55.8   -8.2 / 5.8      -18.9 / 4.2     -14.4 / 2.7
shift FF     -0.4 / 4.6      -183.8 / 172.2  -6.1 / 7.9      -17.6 / 5.5     -7.1 / 10.0
capture SS   -1.1 / 3.9      -300.2 / 55.8   -10.2 / 3.8     -18.9 / 4.2     -14.4 / 2.7
capture FF   -0.4 / 4.6      -183.8 / 172.2  -6.1 / 7.9      -17.6 / 5.5     -7.1 / 10.0
============ =============== =============== =============== =============== ===============

Limits of the views
-------------------

* The typical views are guarded like the others but are not compared with
  flat timing, which is run at SS and FF only.
* The scan views are given at SS and FF only, and MBIST has no view. MBIST
  timing of the row comes from its SDC with the netlist and SPEF.
* Setup and hold arcs carry the SDC's 5% derates. Clock-to-output arcs carry
  no derate, and no arc includes clock uncertainty, so the chip applies its
  own derates and uncertainty to the row as to its own cells.
* The guard was sized on the release-1.1 layout. A new layout is checked by
  the compare, which fails where a guard falls short.
* ``fakeregfile_64x64`` has a typical view only. Every macro path and the
  macro power, and with it the IR drop, are estimates. Macro cells carry
  twice the usual derate at every corner.
