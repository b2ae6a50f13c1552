Stop, first route (stop-01)
===========================

The stop partition ``ring_stop`` was taken from the committed placement
through its clock tree, routing, fill and GDS to the row's hand-off views, at
full size and for the 943 ps clock, and then given a whole sign-off run. The
tree and all repairs ran with the slow (SS) and fast (FF) Liberty loaded
together. The macro has a typical view only and is derated by 10% in both.

.. code-block:: text

   make ci-stop
   make stop
   make stop-mode-timing stop-pictures stop-scan-chains
   signoff run signoff/stop.toml --out build/signoff/stop-full -j 6
   signoff run signoff/stop.toml --only design,macros --out build/signoff/stop-macros -j 6
   signoff run signoff/stop.toml --only drc,lvs --out build/signoff/stop-decks -j 6

``make stop`` runs the clock tree, routing, fill, the KLayout merge and the
views in about 40 seconds on 5 threads. The whole sign-off took 10 minutes.
The GDS writer then stopped writing timestamps, so that the merge gives the
same file each time, and drc and lvs passed again on that file.

Timing
------

The flow's figures below use the layout constraints, in which ``scan_en`` and
``scan_mode`` are left free, so that shift paths are repaired with the rest.
Slack is in ps, worst and total negative. Placement and the tree use
placement estimates, global route its own estimate, and the last two rows
extracted wires.

================================ ============= ============= ============= =============
stage                            setup, slow   hold, slow    setup, fast   hold, fast
================================ ============= ============= ============= =============
placed, ideal clocks             50.2 / 0      11.4 / 0      123.0 / 0     1.2 / 0
tree as built                    23.0 / 0      -30.0 / -8643 111.1 / 0     -24.9 / -7347
tree, after repair               52.3 / 0      24.3 / 0      114.9 / 0     10.0 / 0
global route                     43.1 / 0      13.7 / 0      123.7 / 0     0.2 / 0
detailed route, before repair    48.2 / 0      6.7 / 0       126.8 / 0     -1.5 / -2.1
final, after repair and fill     48.2 / 0      31.2 / 0      126.8 / 0     10.0 / 0
================================ ============= ============= ============= =============

Each mode's own constraints give the same hold figures on the final layout
(``build/stop/reports/modes_final_*.rpt``). Sign-off's own extraction and
corners (``build/signoff/stop-full/report.json``) read as follows, with no
negative slack anywhere:

======== ============= ============ ============= ============ ============= ============
mode     setup, SS     hold, SS     setup, TT     hold, TT     setup, FF     hold, FF
======== ============= ============ ============= ============ ============= ============
func     57.6          32.0         114.4         25.3         132.9         11.5
mbist    80.2          32.0         114.4         25.3         132.9         11.5
shift    2344.4        32.0         2378.6        25.3         2397.2        11.5
capture  2344.4        32.0         2378.6        25.3         2397.2        11.5
======== ============= ============ ============= ============ ============= ============

Clock tree
----------

The tree is built from the south-centre ``clk`` pin with LVT buffers
(BUFx12f, BUFx16f, BUFx24), leaves of up to 40 sinks, ``-max_skew 20`` and
clock wires priced as M5. It has 132 buffers and 4,986 um of wire. The sram
wrapper's clock gates stay on ``clk``, and the tree builder balances their
branches with the flops (each gate was sized to ICGx2 or ICGx8DC, with a buffer
behind it where the macro pin needed one).

========================================= ============ ====================================
figure                                    target       measured
========================================= ============ ====================================
insertion, registers' mean at slow        150 ps       153.4 ps final (158.9 ps after CTS)
insertion, registers' mean at fast                     92.4 ps final
skew within the stop, registers           30 ps        12.9 ps slow, 10.8 ps fast (final)
skew by the timer, with OCV derates                    37.9 ps (CTS-0928, after the tree)
port skew (sign-off)                      20 ps        5.3 ps
macro rclk and wclk at slow, midway                    160 to 167 ps, register mean 159 ps
clock slew at registers (sign-off)        60 ps        29.6 ps
========================================= ============ ====================================

Insertion misses the first target by 3 ps. The skew figure that the timer
reports with derates and without reconvergence credit is over 30 ps, while the
tree's own spread and sign-off's ``clock_skew_ns`` (11.6 ps) are well inside.

Routing and area
----------------

Global routing left no overflow. Its first routes overflowed 3,531 tracks on
1,506 gcell edges, and two extra iterations cleared them. The tightest area is
at the west macro column's pin edge, (18.2, 22.8) to (20.5, 25.1) um, at 121%
of what detailed routing can fill, and 4.1% of the die is over 100%. Usage is
22.9% over M2 to M6 (``runs/stop-congestion.png``, from
``build/stop/reports/congestion_map.txt``). Signal routing uses M2 to M6, as
set in the stop's settings, with M1 for pin access only.

================================== ==============================================
figure                             value
================================== ==============================================
router violations                  0 (and 0 in sign-off's routing check)
antenna                            0 nets (the kit has no antenna rules)
DRC (sign-off)                     0 judged markers
wire length, vias                  194,242 um, 204,281
die, core                          69.66 x 138.24 um, 9,406 um2 of core
cell area (sign-off)               2,969.5 um2, 20,396 placed cells
utilization                        47.3%
hold cells                         1,820, of 4,146 buffers
================================== ==============================================

``runs/stop-route.png`` is the routed stop without M1, M2 and the supply.

Sign-off
--------

The verdict is FAIL, with 18 checks passing (timing, clocks, electrical, sdc,
constrained, exceptions, corners, parasitics, routing, drc, lvs, grid,
placement, equiv, rtl, crossings, size, lock). ``runs/stop-01-signoff.txt``
holds the report's lines. The failing checks fall into four classes:

========================== ================================================ ==========================
class                      checks                                           state
========================== ================================================ ==========================
no bench yet               design (bench), bench, coverage, mutants,        open until the row's
                           gatesim, power, ir, goals                        bench is configured
macro model                macros (model), design (ports)                   fixed, see below
RTL interface              structure (unread_input ``scan_mode``)           open, reported
record                     record (no row in ``runs/signoff.csv``)          open
========================== ================================================ ==========================

Since power has no workload, IR drop against the stop's 0.4% share was not
judged in this run. The drc deck ran on 36 of the die's 98 windows, and lvs
traced metal and vias to the cells' pins without extracting devices.

``structure`` fails because ``rtl/stop/ring_stop.sv`` declares the input
``scan_mode`` and nothing in the stop reads it, before or after scan
stitching. The stop's resets are synchronous and its clock gates take
``scan_en``, so the port has no use inside the stop. Either the RTL gives it a
reader or ``signoff/stop.toml`` lists it under ``[[allow]]`` with
``what = "unread_input"`` and that reason. The choice belongs to the RTL and
was left open.

Cause and fix
-------------

The first tree followed the usual advice for macros. The twelve clock gates in
front of the macros' ``rclk`` and ``wclk`` were taken off ``clk`` before the
tree, and each was hung afterwards on the leaf net of its nearest flop. The
gates are the RTL's ICGx1, and each drives a 25 fF macro clock pin, which gave
386 ps of slew and 195 ps of delay at the slow corner. The macro pins then saw
the clock up to 463 ps after the source, against about 235 ps at the flops,
so every flop-to-macro path needed over 200 ps of hold padding. Hold repair
ended at -110.7 ps (slow) and -75.4 ps (fast) with 22 ns and 18 ns of total
negative slack. We left the gates on ``clk`` instead. The tree builder then
sizes them, buffers behind them and balances their branches with the flops.
LVT tree buffers and larger leaves brought insertion from about 240 ps to
165 ps at the same time.

After detailed routing the fast corner missed hold by 1.5 ps on extracted
wires, since the placement estimate had been slightly optimistic on short
paths. ``route.tcl`` now runs ``repair_routed_timing`` with a 10 ps hold
margin and 5 ps of setup margin before the antenna check. The margin covers
the 4 to 6 ps that hold inside a block loses in flat timing at the row.

Sign-off could not read the macro model, because
``models/fakeregfile_64x64.sv`` uses the package in
``models/sram_fault.sv``. That file now comes first in the macro's model list
in ``signoff/stop.toml``, as in the row's configuration, and ``macros`` passes.

============================== ================================== ==================================
change                         before                             after
============================== ================================== ==================================
clock gates left on the tree,  macro pins up to 463 ps late,      macro pins 160 to 167 ps, flops
LVT tree, leaves of 40         flops 237 to 243 ps; hold after    159 to 171 ps; hold after repair
                               repair -110.7 / -75.4 ps           +24.3 / +10.0 ps
repair on extracted wires      fast hold -1.5 ps, total -2.1 ps   +10.0 ps, 589 hold buffers
sram_fault in the macro model  macros and design (ports) ERROR    macros PASS, design bench only
============================== ================================== ==================================

Weaknesses
----------

Hold repair added 1,820 cells. Of the pins they drive, 638 are D pins of the
lane input flops (``u_*_input.flit_q``, ``u_bypass.east_flit``), whose inputs
carry a minimum delay of 0 against the mean clock arrival, 252 are gates in
front of the macros' write data, which needs 50 ps of hold, 55 are scan inputs
and 723 are further hold cells of a chain. Paths through the macros are timed from a typical view only. The row's
views were written from the layout constraints with ``set_driving_cell`` left
out, one corner a session, and were not compared with flat timing. The
abstract LEF blocks M1 to M6 over the whole stop apart from its pins.

Hand-off views
--------------

========================================= ========================================
file                                      content
========================================= ========================================
build/stop/views/ring_stop.lef            abstract, 69.66 x 138.24 um, 1,690 pins
build/stop/views/ring_stop_slow.lib       SS cells, library ``ring_stop_slow``
build/stop/views/ring_stop_fast.lib       FF cells, library ``ring_stop_fast``
build/stop/views/ring_stop_typical.lib    TT cells, library ``ring_stop_typical``
build/stop/final.gds                      merged layout, macros as black boxes
========================================= ========================================
