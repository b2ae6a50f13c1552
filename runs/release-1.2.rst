Release 1.2: spare cells and a metal revision (release-1.2)
===========================================================

Release 1.1 signed off at every target, but neither level held a spare
cell, and synthesis folded the TAP's IDCODE into the capture logic, so any
later fix would have needed every mask. Release 1.2 adds spare cell groups
to both levels and four revision cells that hold IDCODE's version bits. It
also changes the ECO stage, which now repairs only what sign-off reports
failing, and hands the chip guarded timing views of the row in functional,
shift and capture modes.

The layouts were first built and signed off by a trial, a fresh clone of
commit 6344295 with empty build folder and ``HOME``, which ran its whole
sign-off runs with ``--record`` (``runs/signoff.csv``) and recorded the
base-layer digests (``runs/base_digest.txt``). The release run is one
``make signoff`` from a fresh clone of the release commit dbb0e83, which
adds those two files, the view guards and two script fixes found by the
trial (below). Thread counts are pinned in the Makefiles:

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout dbb0e83 && ln -s EMPTY build
   env -i HOME=EMPTY PATH=... FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 make signoff

Steps and verdicts
------------------

.. code-block:: text

   PASS stop (228 s)
   PASS stop-signoff (1065 s)      SIGNOFF PASS stop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS row-gds (168 s)
   PASS row-signoff (1843 s)       SIGNOFF PASS row: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS stop-check-floorplan (1 s)
   PASS stop-mode-timing (44 s)
   PASS row-clock-report (11 s)
   PASS stop-traffic (319 s)
   PASS row-traffic (290 s)
   PASS row-flat-timing (164 s)
   PASS row-abstract (72 s)
   PASS row-bump-grid (1 s)        Bump grid: PASS
   PASS row-view-compare (256 s)
   PASS row-view-compare-selftest (4 s)
   PASS row-abutment (3 s)
   PASS sim-netlist (30 s)
   PASS targets (9 s)              TARGETS PASS: 0 of 33 lines failed
   PASS targets-selftest (28 s)
   PASS handoff (953 s)
   PASS base-digest (2 s)          stop and row equal the recorded digests
   PASS base-digest-selftest (3 s)
   PASS stop-release (1263 s)      SIGNOFF PASS stop: 28 passed (release bars)
   PASS row-release (1926 s)       SIGNOFF PASS row: 29 passed (release bars)

make signoff ended with 4, 17 and 2 steps passed and none failed, in 108
minutes on 15 cores (6,494 s). Both whole runs passed ``record`` against the
trial's figures: every figure equalled the trial's except the simulator's
run time, which is not recorded.

Base layers
-----------

``make base-digest`` takes every cell's master, place and orientation and
the die from each level's final DEF (taps, fill, decap, spares and macros
included, names left out) and compares the digest with
``runs/base_digest.txt``. The trial and the release run, each built alone
from committed files, gave the same digests:

.. code-block:: text

   stop  6a85c8fd94fceb9db7f6ab378a75cddf8d9fd15e0b4c0cf1f71619c83f5b279a  52,965 components, 198 spares, 2,626 taps, 30,281 fill and decap
   row   dbc0e324b7e64315ce69383e70a3fce5603373d0114470df7ae0c254ffc22c41  77,497 components, 352 spares, 3,208 taps, 51,842 fill and decap

The check's self-test moves one cell of the stop by one site and sees the
digest fail. Two builds of release 1.1 had also matched.

Spare cells and the revision
----------------------------

Each group holds NAND2, NOR2, two inverters, AOI22, OAI22, XOR2, a buffer
and a flop, with its own tie-low and tie-high cells. Every input sits on
the group's ties, no output has a net, and the flop is on the clock tree
with D tied low. The targets script, on the final DEFs:

.. code-block:: text

   spare count, stop     as placed by the spare stage   198 in the layout, 198 listed
   spare cells, stop     report                         198 cells (162 spares and 36 ties), 20.99 um2, 0.99% of 20052 placed standard cells
   spare distance, stop  <= 30 um                       8 kinds; largest 25.3 um, AOI22x1 from output3003 at (46.1, 147.7)
   spare count, row      as placed by the spare stage   352 in the layout, 352 listed
   spare cells, row      report                         352 cells (288 spares and 64 ties), 37.32 um2, 1.57% of 22439 placed standard cells
   spare distance, row   <= 40 um                       8 kinds; largest 36.4 um, DFFHQNx1 from clk_trunk at (299.5, 0.0)

.. image:: stop-spares.png
   :alt: the stop with its 18 spare groups marked

.. image:: row-spares.png
   :alt: the row with its 32 spare groups and the revision cells marked

The stop's 18 groups stand on three columns (west side, macro channel, east
side) and six rows from the MBIST band to the north band. The row's 32
groups run along the south strip and the north margin at a 50 um pitch,
with four in each end column. The revision cells are the four pairs in the
strip near x = 411 um, next to the TAP's capture flops of IDCODE bits 28 to
31. The ECO stage saw all of them (198 at the stop, 360 at the row) and
touched none. The chains keep their lengths without spares: 16 x 257-258
flops in the stop and 16 x 2,253-2,254 in the row.

The four-state simulations of the RTL, the synthesized and the final row
netlist read IDCODE through the TAP as 0x10050001, with TCK running and
stopped. Their self-test moves bit 28's net to the other tie cell of its
pair in a copy of the final netlist, and the simulation then fails with
``IDCODE reads 00050001, expected 10050001``.

The stop's routed utilization is 46.0% with its spares. A trial build of
the spares through the release 1.1 ECO stage read 46.54%: that stage padded
every hold end to 10 ps and added 624 buffers for one end that was 0.4 ps
short.

The ECO stage
-------------

The stage now repairs hold only at the ends that sign-off reports short,
ahead of each by what it lacks plus 2 ps, and repairs setup and the
electrical limits only on a failing item. Sign-off's worst slack on the
final layout (the ECO check) and on the ECO layout (the whole run), in ps:

===== ===================== ===================== ============ =================
level before, setup / hold  after, setup / hold   hold buffers nets rerouted
===== ===================== ===================== ============ =================
stop  +68.4 / -0.4          +68.4 / +0.2          1            2, in one round
row   +55.4 / +10.1         +55.4 / +10.1         0            none
===== ===================== ===================== ============ =================

The stop's one miss was ``west_express_flit[150]`` into the bypass register
``u_bypass.east_flit[22]``, 0.4 ps short at FF in every mode. One BUFx2
(``hold_eco4960``) took it to +12.6 ps in the stage's own timing. In release
1.1 the stage made 529 new nets at the stop and 499 at the row, and the row's
setup fell from +49.1 ps on sign-off's parasitics before the stage to
+19.3 ps after it. With no hold miss at the row, nothing is added now, and
the row's worst setup is +55.4 ps both before and after.

The worst setup path of the row is still a tile input into a stop
(``tile_inject_flit[505]`` into ``u_stop_3``, below), now without the hold
buffer. The LVT tile port buffers and the stop's tile input registers
nearer its north pins, which the release 1.1 record named, were not made:
the path has +55.4 ps, the same ports are the worst for hold at FF in flat
timing, and a faster buffer would take from that.

``make eco-items-selftest`` shows the item reader failing on a report whose
hold table lists no short end and on one without the table.

Setup and hold by mode and corner
---------------------------------

Worst slack in ps from each level's whole run (stop-full, row-full), and
from flat timing of both levels' final netlists and parasitics. Each cell
is setup / hold.

===== ====== ============== ============== ============== ==============
level corner func           mbist          shift          capture
===== ====== ============== ============== ============== ==============
stop  SS     +68.4 / +10.1  +76.1 / +10.1  +2,340 / +10.1 +2,340 / +10.1
stop  TT     +109.1 / +3.9  +109.1 / +3.9  +2,373 / +3.9  +2,373 / +3.9
stop  FF     +129.8 / +0.2  +129.8 / +0.2  +2,394 / +0.2  +2,394 / +0.2
row   SS     +55.4 / +33.1  +55.4 / +33.1  +714 / +33.1   +714 / +33.1
row   TT     +183.7 / +20.5 +183.7 / +20.5 +818 / +20.5   +818 / +20.5
row   FF     +249.7 / +10.1 +249.7 / +10.1 +871 / +10.1   +871 / +10.1
flat  SS     +59.6 / +33.2  +59.6 / +33.2  +691 / +33.2   +691 / +33.2
flat  FF     +243.8 / +8.9  +243.8 / +8.9  +860 / +8.9    +860 / +8.9
===== ====== ============== ============== ============== ==============

In shift, flat timing reports each of the 192 lockup latches into and out of
the latch: worst hold +20.0 ps at FF (``scan_lockup_pclk_1``), no crossing
negative. ``scan_en``, left free in capture, meets setup by +4,218 ps at SS
and hold by +43.5 ps at FF.

The stop's hold at FF, +0.2 ps, is thin. The ECO stage no longer pads ends
that sign-off passes, and this end (``west_express_flit[374]`` into
``u_bypass.east_flit[246]``) counts its input from the stop's mean register
arrival with no minimum delay. In the row the same ports are driven by the
west column's retiming flops or the next stop, and flat timing has +8.9 ps
of hold at FF over both levels.

Worst paths in func
-------------------

Stop, setup at SS (+68.4 ps): ``u_mbist.mbist_active_q`` to the route
flop of the injection buffer's head, ``u_inject_buffer.g_head[0].route_q[1]``.
The launch clock arrives at 168.7 ps, the flop takes 84 ps, a hold buffer
from an earlier stage 55 ps and 16 cells of the buffer's read and route
logic 667 ps; the capture clock arrives at 1,082.6 ps, with 11.8 ps of
reconvergence credit, less 28 ps of uncertainty and 24 ps of setup.

Stop, hold at FF (+0.2 ps): ``west_express_flit[374]`` to the bypass
register ``u_bypass.east_flit[246]``. The input counts from the launch
clock at 89.6 ps with no minimum delay and reaches the flop through its
port buffer at 117.4 ps, while that flop is clocked at 107.5 ps; 8 ps of
uncertainty and 1.6 ps of hold leave 0.2 ps.

Row, setup at SS (+55.4 ps): ``tile_inject_flit[505]`` to stop 3's pin
``tile_inject_flit[121]``. The input's 470 ps count from the row's register
arrival (363.3 ps), and the port buffer (BUFx4, RVT, 43.6 ps) brings it to
the pin at 878.1 ps. The stop's clock pin sees the next edge at 1,109.5 ps,
less 28 ps of uncertainty and the 148.1 ps setup requirement of the stop's
Liberty at that pin.

Row, hold at FF (+10.1 ps): ``apb_pwdata[11]`` to ``u_apb.limits_q[9]``
on pclk, whose input counts from the pclk register arrival with no minimum
delay.

Row views
---------

The row's Liberty views are now written per mode (func at SS, TT and FF;
shift and capture at SS and FF) and guarded so that no arc is optimistic
against flat timing. The trial's compare failed on one arc, the late
clock-to-output of ``scan_out[0]``, 0.3 ps optimistic, because the guards
had been sized on the release 1.1 layout alone:

.. code-block:: text

   Compare func slow: FAIL, c2o max at scan_out[0] is 0.3 ps optimistic (view 760.0, flat 760.3)

The guards were sized again over both layouts (hold 16 ps, late
clock-to-output 26 ps; integration notes, Timing views of the row). With
them every mode passes at both corners, with least margins of 3.7 ps
(setup), 3.3 ps (hold), 3.9 ps (late) and 6.2 ps (early) at SS. The
self-test finds 3,342 optimistic arcs on the unguarded func SS view. Two
rows abutted from the LEF and the guarded views: lanes +401.9 ps setup (SS)
and +63.9 ps hold (FF), credits +427.4 ps and +66.1 ps.

What the trial found
--------------------

Besides the view guard, the trial's ``make signoff`` failed flat timing and
the view compare's flat side on the same cause:

.. code-block:: text

   Compare flat slow: FAIL, 1584 drivers without parasitics, such as spare_0_aoi/Y spare_0_buf/Y spare_0_flop/QN spare_0_inv_a/Y spare_0_inv_b/Y

Both scripts pass an output that drives nothing, but a spare's output has
no net at all, which they did not allow for. They now take an output with
no net as driving nothing. The three steps were run again in the trial's
folder with the fixed scripts and passed; the release run runs them from
the release commit.

Other figures
-------------

============================== ===================== ===================== ======================
figure                         stop                  row                   specification
============================== ===================== ===================== ======================
IR, MBIST window (whole run)   0.297%, 27.2 mW       0.773%, 224.4 mW      0.4%, 2.0%
IR, traffic window             0.23%, 20.4 mW        0.84%, 227.3 mW       0.4%, 2.0%
IR at 1.25 x the larger                              1.34% (sum of both    3% per rail
                                                     levels)
utilization, routed            46.0%                                       46% +- 0.5
die area                       9,871.4 um2           100,440 um2           9,950 / 101,500 um2
spare cells                    198, 21.0 um2, 0.99%  352, 37.3 um2, 1.57%  about 1%
spare of each kind within      25.3 um               36.4 um               30 um, 40 um
chains                         16 x 257-258, a       16 x 2,253-2,254,     16 within 1%
                               lockup at each end    0.04% apart, 12
                                                     lockups a chain
clock insertion, skew          155.1 ps, 9.4 ps      360.4 ps, 47.6 ps
cells                          15,528 synthesized,   9,207 top, 182,855
                               20,052 placed         placed in the row
SLVT share                     0%                    0.7% of all cells     at most 35%
DRC judged markers, LVS        0, clean              0, clean              none
coverage, lines and branches   99.0%, 98.6%          99.2%, 99.1%          90%
mutants, all and control       100%, 100%            96.7%, 95.0%          85%, 70%
throughput                     1.0 flit per cycle                          1.0
============================== ===================== ===================== ======================

Placed cells count standard cells without fill, taps and decap. The row's
traffic-window power counts each stop at its MBIST power, the larger of the
two. Every macro figure rests on the macro's typical-only Liberty and is an
estimate.

Mutants. At the stop all 30 drawn mutants are caught. At the row the same
two of 30 survive as in release 1.1: the crossbar's ``idle`` term
``~express_valid`` stuck at 1 in ``u_stop_5`` (no input that keeps the
link rules shows it at a port) and the lost reset of the allocator's
``above_winner`` in ``u_stop_7``, control (it changes only the order of the
first grant after reset, which the interface leaves free). No mutant was
drawn in the revision cells.

The hand-off set was written afresh (``make handoff``), with the row's
shift and capture views. Each written SDC, read in a fresh session with
only the handed-off netlist, Liberty and SPEF, gives the row's slack within
1.5 ps of sign-off's at every mode and corner, and the stop's within 0.9 ps
(setup) and 0.5 ps (hold). At the stop's thin hold end that leaves -0.1 ps
at FF in the re-read, against +0.2 ps in sign-off:

.. code-block:: text

   level mode     corner     setup   signoff      diff      hold   signoff      diff unconstrained  same SDC
   stop  func     FF         129.6     129.8      -0.2      -0.1       0.2      -0.3             0       yes

The chain files were traced in the final netlists (SCAN PASS, 16 chains at
each level).

What was not run or not judged
------------------------------

* ``frozen``, ``antenna`` (no antenna rules in the kit's LEF), ``rebuilt``
  and ``faults`` have nothing to judge; ``levels`` is judged at the row
  only; ``record`` is not applicable in the trial, which wrote the record.
* ``lock`` was not applicable in the trial and the release run, because a
  clone has no copy of the locked limits beside it. It passed in CI.
* The DRC deck runs on a sample of each die's windows; markers of the rules
  that stock blocks break too are not judged.
* No metal-only change was made on the spares; their use is planned, not
  tried.
* The stop's hold at FF (+0.2 ps in sign-off, -0.1 ps in the hand-off SDC's
  re-read) was not given more room: a hold margin on the stop's input
  ports in the earlier stages would change the layouts, and with them the
  trial and the release run.
* The typical row view is guarded but not compared with flat timing, which
  runs at SS and FF.
* ``make row-checks`` (the row's constraint checks on the placed row) stops
  on model warnings of the stops' ``scan_en`` and ``cfg_*`` pins in func,
  mbist and shift, on this layout and on release 1.1 alike. It is in neither
  CI nor ``make signoff`` and was not mended.
