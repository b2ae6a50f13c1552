Release 1.1: the row on the bump pitch (release-1.1)
====================================================

Release 1.0 was 633.096 um wide, so rows abutted at that width broke the
chip's bump grid. Release 1.1 is the same RTL in a 600 um row, twelve bump
pitches, with a narrower and taller stop. Both levels were laid out again,
closed and signed off, first step by step on one build folder (the trial)
and then by one ``make signoff`` from a fresh clone of commit 0cd2cd1, with
``build/`` an empty folder and an empty ``HOME`` (REPOSITORY is the
project's repository):

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout 0cd2cd1 && ln -s EMPTY build
   env -i HOME=EMPTY PATH=... FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 make signoff

Thread counts are pinned in the Makefile, so the release run repeats the
trial's layouts, and its whole runs compare their figures with those that
the trial recorded in ``runs/signoff.csv`` (the trial ran
``signoff run ... --record``).

Steps and verdicts
------------------

.. code-block:: text

   PASS stop (165 s)
   PASS stop-signoff (1063 s)      SIGNOFF PASS stop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS row-gds (206 s)
   PASS row-signoff (1794 s)       SIGNOFF PASS row: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS stop-check-floorplan (1 s)
   PASS stop-mode-timing (35 s)
   PASS row-clock-report (9 s)
   PASS stop-traffic (282 s)
   PASS row-traffic (259 s)
   PASS row-flat-timing (129 s)
   PASS row-abstract (22 s)
   PASS row-bump-grid (1 s)        Bump grid: PASS
   PASS row-view-compare (54 s)
   PASS row-abutment (3 s)
   PASS sim-netlist (34 s)
   PASS targets (5 s)              TARGETS PASS: 0 of 27 lines failed
   PASS targets-selftest (12 s)
   PASS handoff (898 s)
   PASS stop-release (1106 s)      SIGNOFF PASS stop: 28 passed (release bars)
   PASS row-release (1790 s)       SIGNOFF PASS row: 29 passed (release bars)

make signoff ended with 4, 14 and 2 steps passed and none failed, in 102
minutes on 15 cores (6,124 s).

Outline
-------

=================== ============================ ============================
figure              release 1.0                  release 1.1
=================== ============================ ============================
stop core           69.552 x 139.050 um          65.394 x 147.420 um
stop die            70.632 x 140.130 um, 9,898   66.474 x 148.500 um, 9,871
                    um2                          um2
stop utilization    45.8%                        46.2%
row                 633.096 x 159.030 um,        600.000 x 167.400 um,
                    100,681 um2                  100,440 um2
end columns         12.096 and 12.096 um         12.960 and 12.534 um
channels            6.264 um                     6.102 um
bumps               39 VDD, 52 VSS, 32 pads      48 VDD, 36 VSS, every pad
                    half outside the row         inside the row
=================== ============================ ============================

The bump grid check abuts two rows from the LEF. On the 1.0 row (a build of
eced485 in a worktree of its own) it fails, and on this one it passes:

.. code-block:: text

   1.0   VDD pitch x: 26 columns 25.000 to 1258.108 um, spacing 33.084 to 50.001 um, across the joint 33.084 um (pitch 50.000): FAIL
   1.0   Pads outside a row: 32 (A VSS -0.001 0.000, A VSS -0.001 50.000, ...): FAIL
   1.0   Least opposite-net distance across the joint: 26.274 um (A VDD 625.012 25.000 to B VSS 633.095 0.000), against 35.355 um inside: FAIL
   1.0   Bump grid: FAIL (VDD pitch x, VSS pitch x, pads outside a row, opposite-net distance across the joint)
   1.1   VDD pitch x: 24 columns 12.500 to 1162.511 um, spacing 49.989 to 50.001 um, across the joint 49.989 um (pitch 50.000): pass
   1.1   Offset VSS from VDD: row A 25.000 25.000 um, row B 25.000 25.000 um (x y), half a pitch 25.000 um: pass
   1.1   Pads outside a row: 0: pass
   1.1   Least opposite-net distance across the joint: 35.348 um (A VSS 587.511 133.700 to B VDD 612.500 108.700), against 35.355 um inside: pass
   1.1   Bump grid: PASS

The targets script's new line on the row's width failed on the same 1.0
row (``633.096 um, 12.6619 pitches``) and passes here.

What the taller stop changed
----------------------------

Clock insertion. The first layout of the 148.5 um stop reached its
registers at 169.8 ps mean at SS (sign-off), past the 150 ps target with
its 10% allowance. The clock path showed 24 ps from the pin to the tree's
root, 59 um up the stop, and 38 to 46 ps in the leaf stage. The tree
settings alone (cluster sizes, skew limits, root cell) moved the mean by
less than 5 ps in placed trials. Two changes followed. The leaves are driven
by BUFx16f (4.5 ps), and the pin is driven in the constraints by a BUFx8
in place of a BUFx4. The row drives the pin from a BUFx16f of its trunk, but
sign-off refuses a port driver stronger than drive 8
(``clk: BUFx16f_ASAP7_75t_L is no mid-size cell (drive 8 at most)``), so
BUFx8 is the strongest that it admits. The mean is now 150.9 ps and the skew
20.0 ps. The row's taps are delayed to the stop's flow figure, 157.3 ps at
SS and 95.8 ps at FF.

Pins and the ECO stage. The row's pins had been centred on the die edge.
The router laid each port wire to the pin's far end outside the die, and
an incremental route cut such wires along every edge: with the port nets
left alone, the row's ECO route ended with 453 nets open and 489
violations, and rerouting the open nets round by round did not converge
(483, 184, 272, 331 open). The row's pins now lie inside the die like the
stop's, and the ECO stage routes only the nets it changed:

.. code-block:: text

   level  nets changed  new  routed  port nets off the die  rounds  violations  open  wiring faults
   stop            792  529    1340                      0       1           0     0              0
   row             741  499    1240                      0       1           0     0              0

(On the first layouts of this outline the stage as it was routed 2,336 and
4,661 nets.)

Setup and hold by mode and corner
---------------------------------

Worst slack in ps from each level's whole run (stop-full, row-full), and
from flat timing of both levels' final netlists and parasitics. Each cell
is setup / hold.

===== ====== ============== ============== ============== ==============
level corner func           mbist          shift          capture
===== ====== ============== ============== ============== ==============
stop  SS     +56.8 / +27.6  +71.2 / +27.6  +2,335 / +27.6 +2,335 / +27.6
stop  TT     +108.4 / +15.5 +108.4 / +15.5 +2,373 / +15.5 +2,373 / +15.5
stop  FF     +128.7 / +8.3  +128.7 / +8.3  +2,393 / +8.3  +2,393 / +8.3
row   SS     +19.3 / +34.2  +19.3 / +34.2  +713 / +34.2   +713 / +34.2
row   TT     +159.5 / +22.5 +159.5 / +22.5 +818 / +22.5   +818 / +22.5
row   FF     +234.2 / +13.5 +234.2 / +13.5 +870 / +13.5   +870 / +13.5
flat  SS     +9.1 / +34.2   +9.1 / +34.2   +691 / +34.2   +691 / +34.2
flat  FF     +232.5 / +11.9 +232.5 / +11.9 +860 / +11.9   +860 / +11.9
===== ====== ============== ============== ============== ==============

In shift, flat timing reports every one of the 192 lockup latches into and
out of the latch: worst hold +19.7 ps at FF (``scan_lockup_pclk_14``), no
crossing negative. ``scan_en``, left free in capture, meets setup by
+3,915 ps at SS and hold by +43.6 ps at FF.

Worst paths in func
-------------------

Stop, setup at SS (+56.8 ps): ``u_local_buffer.read_pointer[0][0]`` to
``u_credit.g_vc[0].u_local.count[2]``, from a buffer's read pointer through
the allocator's request and grant logic into a credit count. The launch
clock arrives at 158 ps, the flop takes 94 ps, and 18 cells of logic take
723 ps; the capture clock arrives at 133 ps after the edge, less 28 ps of
uncertainty and 22 ps of setup.

Stop, hold at FF (+8.3 ps): ``west_express_flit[154]`` to the bypass
register ``u_bypass.east_flit[26]``. The input counts from the mean
register arrival (85.2 ps) with 0 ps of minimum delay, and reaches the
flop through its port buffer at 114.5 ps, while that flop is clocked at
97.5 ps, 12 ps after the mean; 8 ps of uncertainty and 0.7 ps of hold
leave 8.3 ps.

Row, setup at SS (+19.3 ps): ``tile_inject_flit[121]`` to stop 0's pin
``tile_inject_flit[121]``. The input's 470 ps count from the row's mean
register arrival (359.4 ps); the port buffer (BUFx4, 39.8 ps) and a hold
buffer that the ECO stage added (``hold14001``, BUFx2, 32.2 ps) bring it to
the pin at 902.4 ps. The stop's clock pin sees the next edge at 1,105.1 ps,
less 28 ps of uncertainty and the 155.4 ps setup requirement of the stop's
Liberty at that pin.

Row, hold at FF (+13.5 ps): the scan input of ``u_counters.count_q[238]``
from ``u_reset.core_rst_q``, two registers on the same tap, with 29.4 ps
of clock-to-output against 8 ps of uncertainty and 7.2 ps of hold.

What moved the row's setup
--------------------------

The same path family has set the row's worst setup since row-02. Timed
again by ``signoff run signoff/row.toml --only slack`` on builds of the
row-02 commit (0d5f4dd) and the release 1.0 commit (eced485) in worktrees
of their own, in ps:

====================================== ======== =========== ===========
stage                                  row-02   release 1.0 release 1.1
====================================== ======== =========== ===========
row's mean register arrival            361.1    363.3       359.4
port buffer                            24.0     34.7        39.8
                                       (BUFx2,  (BUFx2,     (BUFx4,
                                       LVT)     RVT)        RVT)
ECO hold buffer                        none     none        32.2
stop's clock pin, next edge            1,103.5  1,111.1     1,105.1
stop's setup requirement at the pin    176.1    194.5       155.4
slack                                  +43.1    +19.3       +19.3
====================================== ======== =========== ===========

(The record of row-02 gives +45.2 ps; the rebuild of its commit times
+43.1 ps.) From row-02 to release 1.0 the stop's setup requirement at its
tile inputs grew by 18.4 ps and the port buffer became an RVT cell
(+10.7 ps). In release 1.1 the new stop needs 39 ps less at the pin, but
the ECO stage, which pads hold by a 10 ps margin even when no sign-off item
fails, put a BUFx2 ahead of the pin: the row read +49.1 ps of setup on
sign-off's parasitics before the stage and +19.1 ps after it. What would
win it back: let the ECO stage pad hold only where sign-off reports a
miss, or only where setup keeps its margin; keep the tile port buffers on
LVT; and put the tile input registers of the stop nearer its north pins,
which lowers its setup requirement there. None of these was made for this
release, which meets its targets without them.

Other figures
-------------

============================== ===================== ===================== ======================
figure                         stop                  row                   specification
============================== ===================== ===================== ======================
IR, MBIST window (whole run)   0.297%, 27.2 mW       0.770%, 223.1 mW      0.4%, 2.0%
IR, traffic window             0.227%, 20.4 mW       0.771%, 226.1 mW      0.4%, 2.0%
IR at 1.25 x the larger                              1.33% (sum of both    3% per rail
                                                     levels)
utilization, routed            46.2%                                       46% +- 0.5
die area                       9,871.4 um2           100,440 um2           9,950 / 101,500 um2
chains                         16 x 257-258, a       16 x 2,253-2,254,     16 within 1%
                               lockup at each end    0.04% apart, 12
                                                     lockups a chain
clock insertion, skew          150.9 ps, 20.0 ps     361.9 ps, 47.4 ps
cells                          15,528 synthesized    9,209 top, 185,750
                                                     placed in the row
SLVT share                     0%                    0.8% of all cells     at most 35%
DRC judged markers, LVS        0, clean              0, clean              none
coverage, lines and branches   99.0%, 98.6%          99.2%, 99.1%          90%
mutants, all and control       100%, 100%            96.7%, 95.0%          85%, 70%
throughput                     1.0 flit per cycle                          1.0
============================== ===================== ===================== ======================

The row's traffic-window power counts each stop at its MBIST power, the
larger of the two. Every macro figure rests on the macro's typical-only
Liberty and is an estimate.

Mutants. At the stop all 30 drawn mutants are caught. The run
``mbist_edge`` catches the allocator's ``enable`` stuck at 1 (it had
survived release 1.0), and the macro model's check of gated clocks catches
a clock gate's ``test_enable`` stuck at 1. At the row two of 30 survive:
the crossbar's ``idle`` term ``~express_valid`` stuck at 1 in ``u_stop_5``
(no input that keeps the link rules shows it at a port, since the express
output's outstanding count already reports the stop busy in that cycle),
and the lost reset of the allocator's ``above_winner`` in ``u_stop_7``,
control (it changes only the order of the first grant after reset, which
the interface leaves free).

Hand-off and views
------------------

``make handoff`` wrote build/handoff/stop and build/handoff/row with the
manifest of commit 0cd2cd1 (tree clean). Each written SDC, read in a fresh
session with only the handed-off netlist, Liberty and SPEF, against
sign-off:

.. code-block:: text

   level mode     corner     setup   signoff      diff      hold   signoff      diff unconstrained  same SDC
   stop  func     SS          56.8      56.8       0.0      27.7      27.6       0.1             0       yes
   stop  func     FF         128.7     128.7      -0.0       8.3       8.3      -0.0             0       yes
   stop  mbist    SS          71.2      71.2       0.0      27.7      27.6       0.1             0       yes
   stop  mbist    FF         128.7     128.7      -0.0       8.3       8.3      -0.0             0       yes
   stop  shift    SS        2335.5    2335.4       0.1      27.7      27.6       0.1             0       yes
   stop  shift    FF        2393.0    2393.0       0.0       8.3       8.3      -0.0             0       yes
   stop  capture  SS        2335.5    2335.4       0.1      27.7      27.6       0.1             0       yes
   stop  capture  FF        2393.0    2393.0       0.0       8.3       8.3      -0.0             0       yes
   row   func     SS          21.0      19.3       1.7      34.2      34.2      -0.0             0       yes
   row   func     FF         232.8     234.2      -1.4      13.5      13.5      -0.0             0       yes
   row   mbist    SS          21.0      19.3       1.7      34.2      34.2      -0.0             0       yes
   row   mbist    FF         232.8     234.2      -1.4      13.5      13.5      -0.0             0       yes
   row   shift    SS         713.1     713.1      -0.0      34.2      34.2      -0.0             0       yes
   row   shift    FF         871.0     870.2       0.8      13.5      13.5      -0.0             0       yes
   row   capture  SS         713.1     713.1      -0.0      34.2      34.2      -0.0             0       yes
   row   capture  FF         871.0     870.2       0.8      13.5      13.5      -0.0             0       yes

The chain files were traced in the final netlists, and the scan shift
simulation checked every listed flop against them (SCAN PASS, 16 chains at
each level).

The row's Liberty against flat timing: setup requirements 1 to 5 ps
pessimistic (9 ps at the worst port), hold requirements up to 3 ps
optimistic (8 ps), clock-to-output within 3 ps (8 ps). Two rows abutted
from their LEF and Liberty: all 660 ring links meet; lanes +415 ps setup
(SS) and +103 ps hold (FF), credits +501 ps and +83 ps; the sender's and
receiver's shares of the 380 ps lane budgets are 201 and 300 ps at SS. The
abutment trial finds no supply shape of row A on the joint: the row's
rails and straps stop short of its east edge (its last site ends 6 nm
before it). Supply comes from each row's own bumps, so nothing needs to be
joined there.

What was not run or not judged
------------------------------

* ``frozen``, ``antenna`` (no antenna rules in the kit's LEF), ``rebuilt``
  and ``faults`` have nothing to judge; ``levels`` is judged at the row
  only; ``record`` is not applicable in the trial, which wrote the record.
* ``lock`` was not applicable in the release run, because the clone had no
  copy of the locked limits beside it to compare with. It passed in the
  trial's whole runs and in CI (``make test``).
* The DRC deck runs on a sample of each die's windows; markers of the rules
  that stock blocks break too are not judged.
* The three changes that would win back the row's setup (above) were not
  tried.
* The bump grid check reads bump centres from the M9 under each pad, so a
  missing strap in the middle of a pad, or a missing bump site inside the
  grid, is not seen.
