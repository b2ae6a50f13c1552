Release 1.0: one clean make signoff (release-1)
===============================================

A fresh clone of commit eced485 (REPOSITORY below is the project's
repository), with ``build/`` an empty folder and an empty ``HOME``, ran
``make signoff`` once. Thread counts are pinned in the Makefile (5 for the
stop, 4 and 6 for the row's stages, 1 for each timing session), so the
layouts repeat exactly: every figure of the whole runs equals that of the
trial (row-03) but the coverage and mutant draws.

.. code-block:: text

   git clone REPOSITORY release && cd release && ln -s EMPTY build
   env -i HOME=EMPTY PATH=... FLOW_HOME=/opt/orfs/flow make signoff

Steps and verdicts
------------------

.. code-block:: text

   PASS stop (169 s)
   PASS stop-signoff (994 s)       SIGNOFF PASS stop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS row-gds (181 s)
   PASS row-signoff (1851 s)       SIGNOFF PASS row: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS stop-check-floorplan (1 s)
   PASS stop-mode-timing (40 s)
   PASS row-clock-report (9 s)
   PASS stop-traffic (342 s)
   PASS row-traffic (307 s)
   PASS row-flat-timing (148 s)
   PASS row-abstract (22 s)
   PASS row-view-compare (62 s)
   PASS row-abutment (4 s)
   PASS sim-netlist (37 s)
   PASS targets (6 s)              TARGETS PASS: 0 of 26 lines failed
   PASS targets-selftest (14 s)
   PASS handoff (908 s)
   PASS stop-release (1236 s)      SIGNOFF PASS stop: 29 passed (release bars)
   PASS row-release (1902 s)       SIGNOFF PASS row: 30 passed (release bars)

make signoff ended with 4, 13 and 2 steps passed and none failed, in 105
minutes on 15 cores.

Setup and hold by mode and corner
---------------------------------

Worst slack in ps from each level's whole run (stop-full, row-full), and
from flat timing of both levels' final netlists and parasitics.

===== ====== ============== ============== ============== ==============
level corner func           mbist          shift          capture
===== ====== ============== ============== ============== ==============
stop  SS     +53.7 / +21.6  +53.7 / +21.6  +2,348 / +21.6 +2,348 / +21.6
stop  TT     +112.6 / +13.3 +112.6 / +13.3 +2,377 / +13.3 +2,377 / +13.3
stop  FF     +129.0 / +6.3  +129.0 / +6.3  +2,393 / +6.3  +2,393 / +6.3
row   SS     +19.3 / +42.5  +19.3 / +42.5  +710 / +42.5   +710 / +42.5
row   TT     +152.4 / +26.2 +152.4 / +26.2 +816 / +26.2   +816 / +26.2
row   FF     +222.0 / +15.0 +222.0 / +15.0 +870 / +15.0   +870 / +15.0
flat  SS     +22.6 / +40.4  +22.6 / +40.4  +686 / +40.4   +686 / +40.4
flat  FF     +227.5 / +13.6 +237.8 / +13.6 +859 / +13.6   +859 / +13.6
===== ====== ============== ============== ============== ==============

Each cell is setup / hold. In shift, flat timing reports every one of the
192 lockup latches (64 at the top, 16 in each stop) into and out of the
latch: worst hold +20.6 ps at FF (``scan_lockup_pclk_15``), no crossing
negative. ``scan_en``, left free in capture, meets setup by +3,594 ps at SS
and hold by +43.6 ps at FF.

Worst paths in func
-------------------

Added later from a rebuild of eced485 in a worktree of its own, timed by
``signoff run ... --only slack`` at both levels. Its slack equals this
run's (stop +53.7 / +6.3 ps, row +19.3 / +15.0 ps).

* Stop, setup at SS (+53.7 ps): ``u_mbist.compare_background[0]`` to
  ``u_mbist.fail[5]``, the MBIST comparator. Launch clock 173 ps, flop
  150 ps (a slow RVT flop driving the comparator's fanout), 12 cells of
  logic 667 ps, through three OR5 stages of the 64-bit compare.
* Stop, hold at FF (+6.3 ps): ``west_express_flit[132]`` to the bypass
  register ``u_bypass.east_flit[4]``: 0 ps of minimum input delay from the
  mean register arrival (88.7 ps), the port buffer (21.8 ps) and wire to
  the flop at 119.1 ps, against that flop's clock at 103.4 ps, 15 ps after
  the mean, plus 8 ps of uncertainty and 1.4 ps of hold.
* Row, setup at SS (+19.3 ps): ``tile_inject_flit[249]`` to stop 1's pin
  ``tile_inject_flit[121]``: 470 ps from the mean register arrival
  (363.3 ps), an RVT BUFx2 port buffer (34.7 ps), and the stop Liberty's
  setup requirement of 194.5 ps at the pin against its clock pin at
  1,111.1 ps. In row-02 the same path had +43.1 ps (rebuilt), with an LVT
  port buffer (24.0 ps) and 176.1 ps at the stop's pin. The record of
  release 1.1 compares the three.
* Row, hold at FF (+15.0 ps): the scan input of ``u_counters.eject_q[7]``
  from ``u_counters.inject_q[7]``, on one tap.

Other figures
-------------

============================== ===================== ===================== ======================
figure                         stop                  row                   specification
============================== ===================== ===================== ======================
IR, MBIST window (whole run)   0.280%, 26.9 mW       0.810%, 221.2 mW      0.4%, 2.0%
IR, traffic window             0.275%, 20.2 mW       0.811%, 224.6 mW      0.4%, 2.0%
IR at 1.25 x the larger                              1.36% (MBIST, sum     3% per rail
                                                     of both levels)
utilization, routed            45.8%                                       46% +- 0.5
die area                       9,897.7 um2           100,681 um2           9,950 / 101,500 um2
channels                                             6.264 um, 12.096 um   at most 10 um
                                                     end columns
chains                         16 x 257-258, a       16 x 2,253-2,254,     16 within 1%
                               lockup at each end    0.04% apart, 12
                                                     lockups a chain
clock insertion, skew          158.8 ps, 10.6 ps     379.4 ps, 48.6 ps
cells                          15,528 synthesized    9,182 top, 185,515
                                                     placed in the row
SLVT share                     0%                    0.7% of all cells     at most 35%
DRC judged markers, LVS        0, clean              0, clean              none
coverage, lines and branches   99.0%, 98.6%          99.2%, 99.1%          90%
mutants, all and control       90.0%, 100%           96.7%, 95.0%          85%, 70%
throughput                     1.0 flit per cycle                          1.0
============================== ===================== ===================== ======================

The row's traffic-window power counts each stop at its MBIST power, the
larger of the two, so its traffic drop is the upper one. Every macro figure
rests on the macro's typical-only Liberty and is an estimate.

Hand-off
--------

``make handoff`` wrote build/handoff/stop and build/handoff/row with the
manifest of commit eced485 (tree clean). Each written SDC, read in a fresh
session with only the handed-off netlist, Liberty and SPEF, against sign-off:

.. code-block:: text

   level mode     corner     setup   signoff      diff      hold   signoff      diff unconstrained  same SDC
   stop  func     SS          53.7      53.7      -0.0      21.5      21.6      -0.1             0       yes
   stop  func     FF         129.0     129.0       0.0       6.2       6.3      -0.1             0       yes
   stop  mbist    SS          53.7      53.7      -0.0      21.5      21.6      -0.1             0       yes
   stop  mbist    FF         129.0     129.0       0.0       6.2       6.3      -0.1             0       yes
   stop  shift    SS        2349.5    2348.3       1.2      21.5      21.6      -0.1             0       yes
   stop  shift    FF        2393.3    2393.2       0.1       6.2       6.3      -0.1             0       yes
   stop  capture  SS        2349.5    2348.3       1.2      21.5      21.6      -0.1             0       yes
   stop  capture  FF        2393.3    2393.2       0.1       6.2       6.3      -0.1             0       yes
   row   func     SS          21.0      19.3       1.7      42.5      42.5      -0.0             0       yes
   row   func     FF         220.0     222.0      -2.0      15.0      15.0       0.0             0       yes
   row   mbist    SS          21.0      19.3       1.7      42.5      42.5      -0.0             0       yes
   row   mbist    FF         220.0     222.0      -2.0      15.0      15.0       0.0             0       yes
   row   shift    SS         710.2     710.2       0.0      42.5      42.5      -0.0             0       yes
   row   shift    FF         870.2     869.5       0.7      15.0      15.0       0.0             0       yes
   row   capture  SS         710.2     710.2       0.0      42.5      42.5      -0.0             0       yes
   row   capture  FF         870.2     869.5       0.7      15.0      15.0       0.0             0       yes

The chain files were traced in the final netlists, and the scan shift
simulation checked every listed flop against them (SCAN PASS, 16 chains at
each level). The row's Liberty against flat timing: setup requirements 4 to
9 ps pessimistic (12 ps at the worst port), hold requirements 4 to 7 ps
optimistic (13 ps), clock-to-output within 10 ps. Two rows abutted from
their LEF and Liberty: all 660 ring links meet; lanes +395 ps setup (SS) and
+91 ps hold (FF), credits +499 ps and +80 ps; the sender's and receiver's
shares of the 380 ps budgets on the lanes are 190 and 329 ps at SS.

What was not run or not judged
------------------------------

* ``frozen``, ``antenna`` (no antenna rules in the kit's LEF), ``rebuilt``
  and ``faults`` have nothing to judge; ``levels`` is judged at the row only.
* The stop's DRC deck ran on 36 of the die's 120 windows (its sampling);
  markers of the 12 rules that stock blocks break too are not judged.
* The row's Liberty view is functional only; the abutment trial and the
  view comparison are in ``build/row/views`` of this run.
