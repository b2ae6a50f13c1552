Row, first route (row-01)
=========================

The row ``ring_row`` was taken from placement through scan stitching, its
clock trunk and trees, routing, fill and GDS, at full size and at the real
clocks, with the routed stop's hand-off views (``build/stop/views``, one
session a corner) in place of the provisional ones. The flow then had whole
sign-off runs, and the row was timed flat with every stop's own netlist and
parasitics. Repair ran with the slow (SS) and fast (FF) corners loaded
together, each with the stop's view of its own corner.

.. code-block:: text

   make row-place row-gds row-scan-chains row-picture row-clock-report
   make row-bumps               # then the sources pasted into signoff/row.toml
   signoff run signoff/row.toml --out build/signoff/row-full -j 6
   signoff run signoff/row.toml --only equiv --out build/signoff/row-equiv -j 2
   signoff run signoff/row.toml --only power,ir --out build/signoff/row-ir -j 6
   make -j 6 row-flat-timing

The flow logs showed ``build/stop/views/ring_stop.lef`` and
``ring_stop_slow.lib`` in every stage and ``STOP_TYPICAL_ONLY=0``, so the
provisional views were no longer read. From the tree on, the stages read
``constraints/row/layout.sdc``. It has the functional clocks and leaves
``scan_en`` free, so that shift paths get hold repair with the rest. It holds
``scan_mode`` at 0 and drops the setup check from ``scan_en``, each with its
reason in the file. Left free against the 943 ps clock, both pins were timed
into the pclk and tck registers as crossings and into 3,000 scan enables,
which no mode asks for (setup -1,516 ps after the tree with both free).

Scan
----

The floorplan stage swaps every plain flop for its scan twin, and the
asynchronous-clear flops of the TAP, its start toggle and the reset
synchronizers stay as they are. After the first global placement
``flow/row/scan_stitch.tcl`` stitches each chain k as follows: ``scan_in[k]``,
a stripe of the west column's retiming registers facing the chain's pin on
stop 0, a clk lockup latch, the eight stops, a stripe of the east column, a
clk lockup, a run of pclk flops, a pclk lockup, a run of tck flops, a tck
lockup, and a run of the strip's clk flops from west to east to
``scan_out[k]``. Lengths are balanced over the whole row, the stop's own
segments counted from its chain order. ``signoff/row.scan_chains.txt`` is
generated from the stitched placement by ``make row-scan-chains``.

============================================ ==========================================
figure                                       value
============================================ ==========================================
top scan flops                               3,065 (660 west, 660 east, 1,390 strip clk,
                                             245 pclk, 110 tck)
flops per chain over the row                 2,253 to 2,254 (0.04% apart)
stop flops per chain                         8 x 258 (chains 0 to 11), 8 x 257 (12 to 15)
lockup latches at the top                    64 (``scan_lockup_{west,east,pclk,tck}_k``)
asynchronous-clear flops off the chains      21
============================================ ==========================================

A trace of the final netlist (``build/row/final.v``) from each
``scan_in[k]`` through SI pins, buffers, the lockups and the stops' scan
ports found 2,253 or 2,254 flops, four lockups and eight stops on every
chain. Inside a stop, the count is taken from the stop's chain order, not
traced. No shift simulation of the row's chains was run.

Clock tree
----------

``flow/row/clock.tcl`` builds the trunk itself. A BUFx24 at the ``clk``
pin drives two BUFx16f at the centres of the stop quartets, four at the
centres of the pairs and eight leaves under the stops' clock pins, all on the
sites that the floorplan kept clear. Each leaf also drives a tap (BUFx12f)
for the top's clk registers nearest to that stop, the end columns on the end
stops' taps. The tree builder then grows trees below the eight taps and for
``pclk`` and ``tck`` (``clock_tree_synthesis -clk_nets``). The taps come out
early, since their trees take 42 to 128 ps against the stop's 153 ps behind
its pin, so BUFx2 delay cells go in ahead of each tap one at a time until its
registers' mean arrival is within 8 ps of the stop pin's arrival plus 153 ps
at the slow corner. That took one cell on the end taps, which carry 802
registers each, and four on each of the others.

The stop's insertion delay (153 ps at SS, 92 ps at FF) is added to its pin's
arrival to stand for its registers. Figures are midway between early and late
arrival, on the final layout with extracted wires (``make
row-clock-report``, ``build/row/reports/clock_final.txt``).

=============================================== ================= ================= ======================
figure                                          slow (SS)         fast (FF)         stop alone (stop-01)
=============================================== ================= ================= ======================
arrival at the stops' clock pins                167.7 to 169.7 ps 112.0 to 113.7 ps
stop registers (pin plus the stop's insertion)  320.7 to 322.7 ps 204.0 to 205.7 ps 153.4 ps at SS (mean)
top clk registers, mean of each tap             326.6 to 339.2 ps 198.2 to 209.5 ps
top clk registers, all                          322.8 to 341.5 ps 196.8 to 212.9 ps
spread over stop and top registers              20.8 ps           16.1 ps           12.9 ps within the stop
pclk tree latency as built                      83 to 86 ps
tck tree latency as built                       70 to 75 ps
clock skew (sign-off)                           31.5 ps                             11.6 ps
port skew (sign-off)                            11.9 ps                             5.3 ps
clock latency (sign-off)                        337.6 ps
clock slew at registers (sign-off)              29.1 ps                             29.6 ps
=============================================== ================= ================= ======================

The trunk's eight ends lie within 2.0 ps of one another. The row's
insertion to the stop's registers is 320 ps at SS, about twice the stop's own,
because the trunk spans 600 um of strip.

Timing
------

The flow's figures use the layout constraints. Slack is in ps, worst and
total negative. Placement uses ideal clocks and the slow corner alone,
the tree and global route estimates, and the last two rows extracted wires.

=================================== ============= ============== ============= =============
stage                               setup, slow   hold, slow     setup, fast   hold, fast
=================================== ============= ============== ============= =============
placed, ideal clocks                35.8 / 0      19.1 / 0
tree as built, taps matched         -2.1 / -3.5   -47.5 / -26853 185.5 / 0     -40.8 / -23729
tree, after repair                  14.5 / 0      31.7 / 0       171.4 / 0     10.1 / 0
global route                        -38.5 / -512  20.9 / 0       211.4 / 0     -6.1 / -7.9
global route, after repair          29.1 / 0      34.1 / 0       229.4 / 0     12.7 / 0
detailed route, after repair        33.8 / 0      38.4 / 0       237.2 / 0     13.4 / 0
final, after fill                   33.8 / 0      38.4 / 0       237.1 / 0     13.4 / 0
=================================== ============= ============== ============= =============

The placed row had shown -24 ps on the flit counters with the provisional
views. With the real views it met by 79 ps before scan and 36 ps after. At
global route the counters missed again (-38.5 ps): ``u_reset.core_rst_q``
drives the counters' clear and snapshot logic under all eight stops through a
chain of BUFx2 with 100 ps slews, and the placement estimate had been short.
``flow/row/route.tcl`` now repairs on the global routes and reroutes
incrementally before detailed routing. The configuration and MBIST buses from
the strip's centre to all eight stops close with room (extracted, slow):
``cfg_`` inputs +164.6 ps, ``mbist_`` inputs +142.4 ps, and the stops'
``mbist_fail`` outputs +206.1 ps against the stop's own budgets, with hold
+73 ps or more at fast. The stop's south-edge input budget of 200 ps does not
bind, so it was left as it is. No RTL change is needed for these paths.

Routing and area
----------------

================================== ==============================================
figure                             value
================================== ==============================================
global route overflow              0 (first routes 25 tracks; gone after the extra passes)
tightest area                      (337.4, 8.0) to (339.7, 10.3) um, 116%, 1.1% of the die over 100%
router violations                  0
antenna                            0 nets
wire length, vias                  272,592 um, 214,022
signal layers                      M2 to M7 (M1 for pin access), supply M7 to M9
die                                626.076 x 157.140 um
top-logic cells (flow count)       23,312 without macros and fill, of which 14,040 buffers
SLVT share of the top logic        6.0%
================================== ==============================================

About 5,700 of the buffers are hold cells (3,106 after the tree, 2,228 on the
global routes, 334 after detailed routing), and 2,160 are the tile ports'
buffers. Sign-off's size check counts the synthesized netlist (9,182 cells,
buffers and ties aside, against 24,000 planned), so these do not count there.
``runs/row-route.png`` shows the routed row without M1, M2 and the supply.

Sign-off
--------

Four whole runs were started on successive layouts. The first and the third
were stopped after about six minutes, once they had shown their new faults,
and the fixes between the runs are under "Cause and fix". The last whole run
(``build/signoff/row-full``, 35 minutes) ends in FAIL with 27 checks passing (lock, placement, size, structure, design,
grid, crossings, parasitics, electrical, slack, corners, lvs, macros, bench,
power, coverage, routing, gatesim, rtl, equiv, exceptions, clocks,
constrained, sdc, mutants, drc, goals). ``runs/row-01-signoff.txt`` holds its
report lines. Its slack in ps, with the stop timed by its Liberty views:

======== ============= ============ ============= ============ ============= ============
mode     setup, SS     hold, SS     setup, TT     hold, TT     setup, FF     hold, FF
======== ============= ============ ============= ============ ============= ============
func     32.1          38.2         167.4         22.9         233.8         13.3
mbist    32.1          38.2         167.4         22.9         233.8         13.3
shift    132.1         38.2         371.9         22.9         498.8         13.3
capture  132.1         38.2         371.9         22.9         498.8         13.3
======== ============= ============ ============= ============ ============= ============

The worst setup path runs from ``tile_inject_flit[1017]`` into stop 7, and
the worst hold is a shift path, ``u_counters.inject_q[3]`` to the SI of
``u_counters.eject_q[3]``. Cell area is 2,759.6 um2 of top logic, DRC has 0
judged markers (the deck ran on 202 of 1,008 windows), and the router left
no violation. Power on the bench's workload is 8.0 mW for the top logic alone,
since the stops' views carry no power.

Sign-off's IR check then ran alone with the corrected sources
(``--only power,ir``, ``build/signoff/row-ir``): 0.46% on VDD and 0.43% on
VSS against the row's share of 2.0%, at 8.0 mW.

================= ================================================== ==================================
class             check                                              state
================= ================================================== ==================================
supply sources    ir (VSS feed points off the straps)                fixed: passes in a run of its own
stop's run        levels (``build/signoff/stop-decks`` says PARTIAL) open: the stop needs a whole run
                                                                     that passes on this GDS
record            record (no row in ``runs/signoff.csv``)            open
================= ================================================== ==================================


Flat timing
-----------

``scripts/flat_timing.tcl`` (``make row-flat-timing``) reads the kit's
Liberty of one corner, the stop's and the row's final netlists from their
sign-off runs (``build/signoff/stop-full``, ``build/signoff/row-full``),
links the row with every stop as its netlist, and reads the row's SPEF and
the stop's SPEF once for each copy (``read_spef -path u_stop_i``). It then
times one mode's constraints, one mode and one corner a session, and reports
the worst setup and hold, and the worst hold into the stops' west edges (the
scan lanes in shift mode, the ring lanes otherwise). It exits non-zero on a
missing input, on a driver without parasitics other than an unused input or a
tie cell, on a result that does not parse, and on negative slack.

=========== ============= ============= ============ ============ ================================
mode        setup, SS     hold, SS      setup, FF    hold, FF     hold into the stops' west edges
=========== ============= ============= ============ ============ ================================
func        41.9          32.0          240.9        9.6          168.8 (SS), 64.6 (FF)
mbist       41.9          32.0          242.9        9.6          168.8 (SS), 64.6 (FF)
shift       159.2         32.0          536.2        9.6          5,052.9 (SS), 5,016.8 (FF)
capture     159.2         32.0          536.2        9.6          168.8 (SS), 64.6 (FF)
=========== ============= ============= ============ ============ ================================

All eight sessions passed, in 20 s each with one thread. Against sign-off's
figures from the stop's views, flat setup at SS is 9.8 ps better (41.9
against 32.1 ps) and flat hold at FF 3.7 ps worse (9.6 against 13.3 ps). In
shift mode every scan lane into a stop has about half a period of hold
slack, because the lockup latch ahead of it opens on the falling edge. The
script was seen to fail on bad inputs: with the stop's FF SPEF missing it
stopped with ``Flat shift fast: FAIL, missing input:
.../parasitics/FF.spef`` (exit 2), and with the row's SPEF given in place of
the stop's it stopped on the tool's error (``STA-1644``). One buffer left by
repair drives nothing (``rebuffer145``), and the script names it without
failing. Only the SS and FF corners were run.

The stop's sign-off run (``build/signoff/stop-full``) is older than the stop
layout whose views and GDS the row uses: its ``final.def`` has 52,168
components, and ``build/stop/final.def`` 52,268. As a cross-check, the
current stop was extracted with the kit's rules (one set for both corners,
as sign-off uses) and the flat runs were repeated with it
(``ROW_FLAT_STOP`` pointing there). All eight passed again: setup 35.7 ps at
SS (func), hold 8.5 ps at FF, and 5,018.2 ps into the scan lanes at FF in
shift mode.

Cause and fix
-------------

The first full sign-off stopped in every check that reads the final netlist
with Yosys (rtl, structure, crossings, equiv):

.. code-block:: text

   ERROR: Cannot add cell `\clk_leaf_0' because a signal with the same name
   was already created

The trunk's buffers and their output nets had the same names. The nets now
end in ``_out``, and the delay cells' nets have names of their own.

The first detailed route ended at -67.4 ps of setup with 61 router
violations. Hold repair had put buffers on the tile ports, which pass straight
between the north edge and the stops, and with no rows above the stops those
buffers stood in the strip, 140 um away:

.. code-block:: text

   u_stop_2/tile_eject_flit[125] (ring_stop)    397.2  580.0 ^
   hold12832/Y (BUFx2_ASAP7_75t_R)              200.1  780.1 ^
   tile_eject_flit[381] (out)                    44.1  824.2 ^
   slack (VIOLATED)                                     -67.4

Repair is now kept off the tile ports' nets. Five spacing faults on M6 were
left where a strip strap pair crossing the strip's top edge had been cut at a
stop's corner; the M6 pairs now sit 1.08 um higher and meet the stop's own M6
straps above the strip. The next route ended with no violations.

The second full run failed three checks that the flow or the configuration
could mend:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 2160 ports meet logic with no buffer or pad
                      between: tile_eject_credit[0], ...
   FAIL  equiv        fail macros: 16 of 6912 macro inputs differ from the synthesised
                      netlist: u_stop_0/west_scan_in[0], ...
   FAIL  structure    fail unread_input: 8 unread inputs not listed ...: apb_pwdata[14], ...

The margin above the stops now keeps its rows, and each tile port gets its
buffer there, under its pin. Stop 0's scan inputs come from the west column's
lockup latches in the layout and from ``scan_in`` in the RTL. With
``scan_en`` low they reach only the stop's SI pins, so ``[[inserted]]`` now
holds them at 0 for the comparison (naming them under ``ports`` was refused:
"matches no port of the final netlist"). The APB registers' fields are at
most six bits from a byte's start, so bits 7:6, 15:14, 23:22 and 31:30 of
``apb_pwdata`` are never read; they are listed under ``[[allow]]`` with that
reason. A third run then showed ``tap_trst_n`` without a port buffer, since
repair had hung a gate on the port directly; ``route.tcl`` now buffers any
port that repair left bare, before detailed routing (it found ``rst_n`` and
``tap_trst_n``).

The fourth run's ir check could not start:

.. code-block:: text

   ERROR ir     error drop/VSS: power.sources: ['M9', 7.142, 1.0] lies on no wire of VSS

The M9 straps end 2.8 to 6.3 um inside the die, so the feed points of the
pads on the south and north edges lay off the metal. ``flow/row/bumps.tcl``
now keeps only the points on a strap, and the sources in
``signoff/row.toml`` were pasted again from its output. They had also been
written for the provisional outline (619.5 um wide), so the VDD bumps rose
from 36 to 39.

=================================== ================================ ================================
change                              before                           after
=================================== ================================ ================================
names of the trunk's nets           rtl, structure, crossings,       read
                                    equiv: ERROR
repair kept off the tile ports      setup -67.4 ps, 61 violations    setup +26.3 ps, 5 violations
M6 pairs clear of the strip's edge  5 spacing faults on M6           0 violations
repair on the global routes         -38.5 ps at global route         +29.1 ps, +33.8 ps final
tile port buffers in the margin     electrical FAIL (2,160 ports)    electrical PASS
bare ports buffered after repair    electrical FAIL (tap_trst_n)     electrical PASS
stop 0's scan inputs held           rtl, equiv FAIL (16 pins)        rtl, equiv PASS
unused apb_pwdata bits listed       structure FAIL (8 inputs)        structure PASS
feed points on the straps only      ir ERROR                         ir PASS, 0.46% VDD, 0.43% VSS
=================================== ================================ ================================

Open and unchecked
------------------

- levels stays open until the stop has a whole run that passes on the GDS
  that the row merges. The stop's last whole run is older than that GDS (see
  above).
- runs/signoff.csv has no row for the row (check record).
- The power and IR figures count the top logic alone, because the stop's
  views carry no power. The 48 macros and the stops' logic, which draw most of
  the row's current, are missing, so 0.46% is far below the real drop.
- No shift simulation of the row's chains was run; the chains were traced in
  the netlist only, and inside a stop only counted.
- The tree builder grew the trees under taps 3 and 4 to 279 and 223
  registers, against the 254 and 248 that the trunk script gave them; the
  taps were matched on the first assignment, and the final skew (20.8 ps at
  SS) includes the difference.
- Signals route on M2 to M7 as the row's settings give; M1 is used for pin
  access only.
- About 5,700 hold cells were added, most on the lane inputs at the row's
  ends, whose minimum input delay is 0 against the mean clock arrival, and
  on shift paths. One repair buffer drives nothing (``rebuffer145``).
- The typical-only SRAM view is derated by 10% in both directions, and the
  stop is timed by its Liberty views except in the flat runs.
