Release 1.3: revision 2 in metal only (release-1.3)
===================================================

Revision 2 changes one rule of the APB interface: a write to a read-only
register now completes with ``apb_pslverr`` high. IDCODE reports version 2
(0x20050001). The change is made on release 1.2's final row with five spare
gates and metal alone, so that release 1.2's base masks stay as they are.
The stop does not change.

The release run is one ``make signoff`` from a fresh clone of commit
93d7dc4, with empty build folder and ``HOME``. It rebuilds release 1.2's
stop and row from their own scripts, builds revision 2 on them, and runs
every whole sign-off run and own check of both revisions:

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout 93d7dc4 && ln -s EMPTY build
   env -i HOME=EMPTY PATH=/usr/local/bin:/usr/bin:/bin FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 make signoff

Revision 2's figures in ``runs/signoff.csv`` were recorded by
``signoff run signoff/row_rev2.toml --record`` on the development build of
the same layouts (``make base`` and then ``make rev2``, commit b16c904), and
the release run's record check compares with them. Stop and row figures
are release 1.2's trial's. A trial, the same ``make signoff`` from a fresh
clone of b16c904 (run release-1.3-trial), passed every step (the five layout steps, both whole runs, 27 checks and the three release runs) in 147 minutes, and its whole runs passed ``record`` against ``runs/signoff.csv``. Commit 93d7dc4 adds
the hand-off SDC of each corner, the removal of ``make row-checks`` and the
whole-row picture to it; neither layout nor sign-off configuration changed.

Steps and verdicts
------------------

.. code-block:: text

   PASS stop (217 s)
   PASS stop-signoff (1233 s)          SIGNOFF PASS stop: 28 passed
   PASS row-gds (197 s)
   PASS rev2-gds (40 s)
   PASS rev2-synth (3 s)
   PASS row-signoff (2305 s)           SIGNOFF PASS row: 29 passed
   PASS rev2-signoff-run (2333 s)      SIGNOFF PASS row_rev2: 30 passed
   PASS stop-check-floorplan (0 s)
   PASS stop-mode-timing (37 s)
   PASS row-clock-report (8 s)
   PASS stop-traffic (306 s)
   PASS row-traffic (302 s)
   PASS row-flat-timing (169 s)
   PASS row-abstract (63 s)
   PASS row-bump-grid (1 s)            Bump grid: PASS
   PASS row-view-compare (222 s)
   PASS row-view-compare-selftest (2 s)
   PASS row-abutment (3 s)             Abutment fast: PASS
   PASS sim-netlist (33 s)
   PASS targets (7 s)                  TARGETS PASS: 0 of 35 lines failed
   PASS targets-selftest (25 s)
   PASS handoff (844 s)
   PASS base-digest (1 s)              stop and row equal the recorded digests
   PASS base-digest-selftest (2 s)
   PASS layer-digest (9 s)             all 83 layers equal runs/layer_digest.txt
   PASS layer-digest-selftest (24 s)
   PASS rev2-traffic (274 s)
   PASS rev2-clock-report (7 s)
   PASS rev2-targets (6 s)             TARGETS PASS: 0 of 35 lines failed
   PASS rev2-targets-selftest (10 s)
   PASS rev2-drc-draws (25 s)          DRC WINDOWS PASS: all 7 changed windows checked by 1 runs
   PASS rev2-cross-bench (231 s)       Cross bench: PASS, 4 tests fail, every failure on a check of the change
   PASS rev2-cross-bench-selftest (0 s)
   PASS rev2-checks (1364 s)           rev2-checks: all 4 steps passed
   PASS stop-release (1188 s)          SIGNOFF PASS stop: 28 passed (release bars)
   PASS row-release (1746 s)           SIGNOFF PASS row: 29 passed (release bars)
   PASS rev2-release (1855 s)          SIGNOFF PASS row_rev2: 30 passed (release bars)

make signoff ended with 5, 1, 1, 27 and 3 steps passed and none failed, in
147 minutes on 15 cores (8,812 s, from 14:59 to 17:26), part of it beside
the trial. Every whole run and release run passed ``record`` against
``runs/signoff.csv`` (19 items at the stop, 20 at the row and at revision
2). Sign-off's ``lock`` check is not applicable in a clone outside the
project's folder, and ``signoff lock`` in the project's checkout passed on
both locked files. The release bars ran on release 1.2's row as well as on
revision 2, so release 1.2's row was signed off once more on its rebuilt
layout.

Revision 2 beside release 1.2
-----------------------------

Worst slack in ps of the whole runs ``row_rev2-full`` and ``row-full`` of
the release run, every mode at every corner:

======== ====== =============== =============== =============== ===============
mode     corner setup, 1.2      setup, rev. 2   hold, 1.2       hold, rev. 2
======== ====== =============== =============== =============== ===============
func     SS     +55.4           +55.4           +33.1           +33.1
func     TT     +183.7          +183.7          +20.5           +20.5
func     FF     +249.7          +249.7          +10.1           +10.1
mbist    SS     +55.4           +55.4           +33.1           +33.1
mbist    TT     +183.7          +183.7          +20.5           +20.5
mbist    FF     +249.7          +249.7          +10.1           +10.1
shift    SS     +714.0          +714.0          +33.1           +33.1
shift    TT     +818.4          +818.4          +20.5           +20.5
shift    FF     +870.5          +870.5          +10.1           +10.1
capture  SS     +714.0          +714.0          +33.1           +33.1
capture  TT     +818.4          +818.4          +20.5           +20.5
capture  FF     +870.5          +870.5          +10.1           +10.1
======== ====== =============== =============== =============== ===============

Every figure is equal to 0.1 ps. The clock arrivals at the stops moved by
less than 2 fs, the wire capacitance rose by 30 fF (45.973 to 46.003 pF),
and power by 0.35 uW.

The worst setup path at SS in func is the same in both: a tile input port
into stop 3, timed against the row's retiming flop clock that the port
budget names.

.. code-block:: text

   Startpoint: tile_inject_flit[505] (input port clocked by clk)
   Endpoint: u_stop_3 (rising edge-triggered flip-flop clocked by clk)
     0.3633 ^ u_west_retime.east_express_flit[373]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.4700    0.8333 v input external delay
     0.0436    0.8778 v input2981/Y (BUFx4_ASAP7_75t_R)
               0.8781 v u_stop_3/tile_inject_flit[121] (ring_stop)
     1.1095 ^ u_stop_3/clk (ring_stop)
    -0.0280    1.0815   clock uncertainty
    -0.1481    0.9334   library setup time
               0.0554   slack (MET)

The worst hold path at FF in func is an APB write data input into a limit
register, behind the ``pclk`` delay chain, also as in release 1.2:

.. code-block:: text

   Startpoint: apb_pwdata[11] (input port clocked by pclk)
   Endpoint: u_apb.limits_q[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
     0.1737 ^ u_apb.u_status_sync.sync_q[1]$_DFF_P_/CLK   (reference pin)
     0.0137    0.1888 v input1782/Y (BUFx2_ASAP7_75t_R)
     0.0186    0.2074 v _15726_/Y (AO32x1_ASAP7_75t_R)
     0.0174    0.2248 v hold8683/Y (BUFx4_ASAP7_75t_R)
               0.2249   data arrival time
     0.1992 ^ u_apb.limits_q[9]$_DFFE_PP_/CLK
     0.0080    0.2072   clock uncertainty
     0.0076    0.2148   library hold time
               0.0101   slack (MET)

Rebuilt base
------------

``make base`` built the stop and then the row in make runs of their own. A
fresh clone of the base commit (84d2645) did it in 366 s, and its base-layer
digests (stop 6a85c8fd..., row dbc0e324...) and all 83 GDS layer digests
(``runs/layer_digest.txt``, 35 of the stop and 48 of the row) equalled
release 1.2's. Its GDS, DEF and databases were byte for byte those of
release 1.2's trial and release builds. Before the stop's thread count was
pinned in its own rules, ``make -n build/row/final.gds`` in a fresh tree
gave the stop's stages ``-threads 4``, the row's count.

The change
----------

The ECO stage took ``spare_6`` (17.7 um from the cells it joins) and made 20
connections, listed in ``build/rev2/row/change.tsv``:

.. code-block:: text

   Revision 2: spare group spare_6, mean distance 17.7 um to 7 cells
   Revision 2: 20 pins connected, 17 nets to route
   Revision 2 route: 30509 nets held as 429251 special shapes, 17 nets to route
   Revision 2 route: 0 violations left
   Splice: 17 changed nets from build/rev2/row/route.def, 30520 nets as in build/row/eco.def
   Revision 2 wires: M3 67 M2 99 VIA23 101 VIA12 65 M4 12 M1 7 VIA34 23

The first choice of nets would have rerouted ``_13926_`` (complete out of
reset), whose wires reach M6, and ``apb_pwrite``'s net through a second
term. A search of release 1.2's netlist for equal functions found the
configuration-write decode ``_09579_`` and the pair ``net10102`` and
``_09598_`` on M2 and M3, so the change reads those. ``apb_pwrite`` after
its input buffer (``net1804``) has no copy and is routed again, which takes
its M5 segment and two V4 vias away. A random simulation of the new next
``pslverr`` against the specification's, over all 4,096 addresses, matched
before any layout was touched.

Layers that differ from release 1.2's rebuilt row GDS
(``layer_digest.py --compare``):

.. code-block:: text

   Layer differs: 19/0 (M1)
   Layer differs: 20/0 (M2)
   Layer differs: 21/0 (V1)
   Layer differs: 25/0 (V2)
   Layer differs: 30/0 (M3)
   Layer differs: 35/0 (V3)
   Layer differs: 40/0 (M4)
   Layer differs: 45/0 (V4)
   Layer differs: 50/0 (M5)
   Layer compare: 9 of 48 layers differ between build/row/final.gds and build/rev2/row/final.gds

.. image:: rev2-change.png
   :alt: the changed nets and spare group 6 in the south strip, x 165 to 212 um

Sign-off of revision 2
----------------------

``signoff/row_rev2.toml``, recorded run:

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS row_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

============================= =================== =============== ===============
figure                        limit or goal       release 1.2     revision 2
============================= =================== =============== ===============
setup, func SS                                    +55.4 ps        +55.4 ps
hold, every mode, FF                              +10.1 ps        +10.1 ps
hold, SS / TT                                     +33.2 / +20.5   +33.2 / +20.5
cells added, removed, moved,  0                                   0, 0, 0, 0
resized
nets rerouted                 at most 17                          15
frozen base layers, ports,    unchanged                           0 changes each
pins, pin order, outline,
V5 to M9
wire length                                       260,828 um      260,957 um
DRC judged markers, LVS       0, clean            0, clean        0, clean
IR, MBIST / traffic           2.0%                0.773 / 0.84%   0.773 / 0.84%
mutants, all / control                            96.7 / 95.0%    96.7 / 95.0%
coverage, lines / branches                        99.2 / 99.1%    99.2 / 99.1%
============================= =================== =============== ===============

The two nets of 17 that sign-off does not count as rerouted are the
single-pin nets that the IDCODE swap leaves on the unused revision cells;
they have no wires.

Benches on the other revision's netlists
----------------------------------------

Each bench ran under sign-off's gate-level check on the other revision's
synthesized and final netlists (``make rev2-cross-bench``), from three
random starts and all ones. Both fail, and ``scripts/cross_bench.py``
passes each only when every failure is one that the change explains:

.. code-block:: text

   release 1.2's bench on revision 2's netlists
   Cross bench: final test=apb: 80 failures of the change       APB write of 0x004 ... 0x0bc: pslverr 1
   Cross bench: final test=tap: 32 failures of the change       IDCODE reads 20050001
   Cross bench: final test=resets: 24 failures of the change
   Cross bench: final test=mbist: 4 failures of the change
   revision 2's bench on release 1.2's netlists
   Cross bench: final test=apb: 160 failures of the change      APB write of 0x...: pslverr 0
   Cross bench: final test=tap: 32 failures of the change       IDCODE reads 10050001

The same counts came from the synthesized netlists. workload, mbist_edge,
review and both random runs pass in both directions. The reader's self-test
fails the first run when pslverr on read-only writes is not among the
change's checks. At RTL the two benches fail the same way (20 and 46
distinct checks in apb, 8 in tap, 6 in resets, 1 in mbist); the bench
prints at most 40 failures a run.

DRC windows
-----------

The deck checks 204 of the row's 1,020 windows of 10 by 9.847 um. The
changed nets lie in seven of them (columns 17 to 20 in the strip and the
revision cells at column 41), and the whole run's own draw checked all
seven, so no further draw was needed:

.. code-block:: text

   window c17r1 (170.000 9.847 180.000 19.694): nets _09579_, _09598_, _10104_, _13978_, net10102, net1804, rev2_complete_n, ...; checked by build/signoff/row_rev2-full
   window c41r0 (410.000 0.000 420.000 9.847): nets _13866_, _13870_; checked by build/signoff/row_rev2-full
   DRC WINDOWS PASS: all 7 changed windows checked by 1 runs

Windows whose only change is the removal of ``net1804``'s old wires are not
listed; they lie in the same columns.

Own checks of revision 2
------------------------

* Netlist simulations: scan shift through all 16 chains, the four-state
  runs on the patched RTL and both netlists with TCK running and stopped
  (IDCODE 0x20050001), and MBIST on the final netlist pass. A netlist with
  bit 28 moved back reads 0x30050001 and fails.
* Views: the row's LEF equals release 1.2's, all 3,606 pins. The guarded
  views pass the comparison with flat timing in every mode at SS and FF
  (least 3.3 ps, as in release 1.2). Abutment: lanes +401.9 ps setup (SS),
  +63.9 ps hold (FF).
* Flat timing: setup +59.6 ps, hold +8.9 ps, as in release 1.2.
* Targets: 0 of 35 lines failed. Five of the row's 288 spare gates are
  used (one each of NAND2, NOR2, AOI22, OAI22 and INV, all in group 6),
  the other 283 gates and the 64 tie cells are as placed, and every spare
  pin is on the net that the change's report names. The distance to the nearest
  unused spare of each kind is now 58.1 um (an OAI22, from a counter flop
  at x = 175.8 um), reported and not judged: group 6 held the strip's
  only OAI22 for 50 um either side, and the 40 um of the spare plan holds
  on the release's base, which the revision leaves as it was.
* Hand-off: ``build/rev2/handoff`` with the row's files from revision 2 and
  the stop's from release 1.2, the SDC re-read and the bump grid.

Findings from the review of release 1.2
---------------------------------------

Hand-off SDC. The stop's hold at FF read -0.1 ps from the hand-off set
against sign-off's +0.2 ps. The port delays of each SDC count from the
register nearest the mean clock arrival (``-reference_pin``). Sign-off
times each corner in a session of its own and so picks that register per
corner, while the hand-off SDC was written once with all three corners
loaded. At FF its register (``u_inject_buffer.entry_route[31][0]``,
89.28 ps) is clocked 0.3 ps before sign-off's
(``u_express_buffer.entry_tail[24]``, 89.6 ps), and the two hold paths at
``west_express_flit[374]`` differ in that line alone. The hand-off set now
has one SDC a mode and corner, each written in a session of that corner,
and the integration notes tell the chip to load the SDC of the corner it
times. The re-read of the release run's hand-off set
(``check/sdc_check.txt``):

============ ============ ============ ================== =================
level        figure       sign-off     read back, before  read back, now
============ ============ ============ ================== =================
stop         hold FF      +0.2         -0.1               +0.2
stop         hold SS      +10.1        +9.6               +10.1
stop         setup mbist  +76.1        +75.3              +76.1
row          hold FF      +10.1        +10.6              +10.1
row          setup SS     +55.4        +55.6              +55.4
============ ============ ============ ================== =================

The row's figures before were up to 1.5 ps optimistic for the same reason.
Every mode of both levels now reads sign-off's figure at SS and FF.
The release run's table, stop and row alike:

.. code-block:: text

   level mode     corner     setup   signoff      diff      hold   signoff      diff
   stop  func     SS          68.4      68.4      -0.0      10.1      10.1      -0.0
   stop  func     FF         129.8     129.8       0.0       0.2       0.2      -0.0
   row   func     SS          55.4      55.4       0.0      33.1      33.1      -0.0
   row   func     FF         249.7     249.7      -0.0      10.1      10.1      -0.0

``make row-checks``. Its constraint check and its macro and supply check
on the placed row repeat sign-off's sdc, constrained, macros and grid
checks, which the early run on the placed row (``make row-early-placed``)
and the whole run make. It failed on the timer's model warnings (STA-3793)
on the 1.1 and 1.2 layouts and ran in neither CI nor ``make signoff``. It
was removed. The stop's flow checks stay, since they also read the layout
SDC, which sign-off does not judge.

IR at 1.25 times the larger workload. At the row the traffic window is the
larger workload, so the figure is 1.25 x (0.297% + 0.84%) = 1.42%, against
3% (the README gave 1.34% from both MBIST windows). The row's traffic-window
drop rose from 0.771% in release 1.1 to 0.84% with 0.5% more power. A
rebuild of release 1.1 (commit 0cd2cd1, fresh clone, base digests equal to
its record) and this release's runs give:

=============================== ======================== ========================
figure                          release 1.1              release 1.2 and 1.3
=============================== ======================== ========================
power, MBIST / traffic          223.1 / 226.1 mW         224.4 / 227.3 mW
VSS worst, MBIST                5.39 mV, ``u_stop_3``    5.41 mV, ``u_stop_3``
VSS worst, traffic              5.40 mV, ``u_stop_3``    5.90 mV, ``input2513``
VDD worst, both windows         5.21 mV, ``u_stop_4``    5.22 mV, ``u_stop_4``
top VSS rail over stop 7        4.96 mV                  5.90 mV
tile input buffers on that rail 57 (1 BUFx4), 7.8 uW     54 (31 BUFx4), 10.2 uW
stop power counted at the row   27.17 mW                 27.23 mW
=============================== ======================== ========================

In release 1.2 the worst traffic-window node moved from stop 3 to the VSS
rail along the die's top edge over stop 7, at the tile input buffer
``input2513`` (551.2, 167.4 um). The row's route stage upsized the tile
input buffers over stops 4 to 7 to BUFx4 in its hold repair, where release
1.1's had upsized those over stops 0 to 3. The rail's drop profile shows it
fed from its ends alone, so 2.4 uW more on it raises its drop by 0.94 mV.
With the 30 upsized buffers over stop 7 set back to their release 1.1 power
in a trial solve of sign-off's own VSS script, the worst node returned to
stop 3 at 0.774%. The bench window (3,186.4 to 6,015.4 ns), the grid, the
bump feed points and the stops' placement are the same in both releases.
The extra 1.3 mW is mostly the stops (+0.55 mW) and the clock tree to the
spare flops (+0.70 mW), none of it on that rail. The via stacks under the
rail were not traced, and about 0.5 mV of the rise stays unexplained in a
second trial that set every input buffer to its release 1.1 power.

Open
----

* The top VSS rail over the stops is fed from its ends alone, and it sets
  the row's traffic-window drop (0.84%, against 2.0%). A strap or via
  stack into it was not tried in this release, since the layout of release
  1.2 stays as it was.
* The spare distance after revision 2 (58.1 um) is over the spare plan's
  40 um around ``spare_6``. A further fix near the APB registers would take
  ``spare_4`` or ``spare_8``, 50 um away.
* The IDCODE swap leaves ``_13979_`` and ``_13981_`` as single-pin nets on
  the unused revision cells, as revision 1 left the other two.
* The stop's hold at FF stays +0.2 ps, as in release 1.2.
