Release 1.4 candidate: run release-1.4-a
========================================

Release 1.4 is a new base of the row with revision 2's function, every layer
drawn again. The stop's registers that hold under an enable stand behind
the kit's integrated clock gates, the stop is refitted to its smaller
content, the row is as short as the bump grid allows, hold is repaired to
a stated margin, and every rail above the stops reaches the straps.

Run release-1.4-a is one ``make signoff`` from a fresh clone of commit
9742ae3, with empty build folder and ``HOME``, from 22:56 (15 cores, part of
it beside CI):

.. code-block:: text

   git clone REPOSITORY release && cd release && git checkout 9742ae3 && ln -s EMPTY build
   env -i HOME=EMPTY PATH=/usr/local/bin:/usr/bin:/bin FLOW_HOME=/opt/orfs/flow PYTHON_EXE=/opt/eda/bin/python3 make signoff

``runs/signoff.csv`` holds the whole runs of the same layouts on the
development build, made with ``--record`` (the stop's on the tree of commit
1eb68cf, whose stop is byte for byte this one, the row's on the tree of
9742ae3). No separate fresh-clone trial ran first.

Steps and verdicts
------------------

.. code-block:: text

   PASS stop (180 s)
   PASS stop-signoff (1122 s)          SIGNOFF PASS stop: 28 passed, record 19 of 19
   PASS row-gds (183 s)
   PASS row-signoff (1918 s)           SIGNOFF PASS row: 29 passed, record passed
   PASS stop-check-floorplan, stop-mode-timing, row-clock-report
   PASS stop-traffic (336 s), row-traffic (325 s)
   PASS row-flat-timing (132 s)        every mode at SS and FF: PASS
   PASS row-abstract, row-bump-grid, row-abutment
   FAIL row-view-compare (35 s)        Compare func slow: FAIL, setup at tap_trst_n is
                                       9.4 ps optimistic (view 146.5, flat 155.8)
                                       Compare func slow: FAIL, setup at rst_n is
                                       2.2 ps optimistic (view 444.1, flat 446.3)
   FAIL row-view-compare-selftest (1 s) its inputs are the failed compare's
   PASS sim-netlist (36 s)             IDCODE 0x20050001, scan shift, MBIST
   PASS targets (8 s)                  TARGETS OPEN: 0 of 45 lines failed, 3 listed open
   PASS targets-selftest (29 s)
   PASS gate-report (45 s)
   PASS handoff (902 s)
   PASS stop-release (1198 s)          SIGNOFF PASS stop: 28 passed (release bars)
   PASS row-release (1888 s)           SIGNOFF PASS row: 29 passed (release bars)

make signoff ended with rc 2 after 6,489 s: 5, 1 and 2 layout, whole-run
and release steps passed, and 14 of 16 check steps.

The row's guarded Liberty view adds a fixed margin to the setup arcs of the
three reset pins, which the row bounds with ``-ignore_clock_latency``. It was
sized at 356 ps from release 1.2's widest gap (352.7 ps at ``tap_trst_n``).
On release 1.4 the clock reaches the TAP's registers later, the gap grew to
365.4 ps, and the view stood 9.4 ps optimistic. Commit 52fd221 sets the
margin to 369 ps by the same rule (the widest gap rounded up, plus 3 ps).
On the development build of the same layouts every compare then passed
(func, shift and capture at SS and FF; least setup margin 3.6 ps at
``tap_trst_n``), and the self-test still failed the unguarded view. Only
the row's hand-off views change. Commit 0a7d738, between the two, changed
the stop's own flow check, which ``make signoff`` does not run (CI's
``ci-stop`` failed on the gated stop's mbist mode before it).

Timing
------

Stop, worst slack in ps of the whole runs, release 1.2 (run release-1.3) and release 1.4 (run release-1.4-a):

======== ====== =========== =========== =========== ===========
mode     corner setup, 1.2  setup, 1.4  hold, 1.2   hold, 1.4
======== ====== =========== =========== =========== ===========
func     SS     +68.4       +44.9       +10.1       +20.6
func     TT     +109.1      +106.8      +3.9        +11.3
func     FF     +129.8      +128.9      +0.2        +3.6
mbist    SS     +76.1       +61.8       +10.1       +22.1
mbist    TT     +109.1      +108.0      +3.9        +10.6
mbist    FF     +129.8      +129.7      +0.2        +3.2
shift    SS     +2340.4     +2336.3     +10.1       +20.6
shift    TT     +2373.4     +2371.0     +3.9        +11.3
shift    FF     +2394.0     +2393.3     +0.2        +3.6
capture  SS     +2340.4     +2336.1     +10.1       +20.6
capture  TT     +2373.4     +2371.0     +3.9        +11.3
capture  FF     +2394.0     +2393.2     +0.2        +3.6
======== ====== =========== =========== =========== ===========

Row, worst slack in ps of the whole runs, release 1.2 (run release-1.3) and release 1.4 (run release-1.4-a):

======== ====== =========== =========== =========== ===========
mode     corner setup, 1.2  setup, 1.4  hold, 1.2   hold, 1.4
======== ====== =========== =========== =========== ===========
func     SS     +55.4       +32.6       +33.1       +32.0
func     TT     +183.7      +160.9      +20.5       +15.4
func     FF     +249.7      +227.5      +10.1       +6.8
mbist    SS     +55.4       +32.6       +33.1       +32.0
mbist    TT     +183.7      +160.9      +20.5       +15.4
mbist    FF     +249.7      +227.5      +10.1       +6.8
shift    SS     +714.0      +713.0      +33.1       +32.0
shift    TT     +818.4      +816.8      +20.5       +15.4
shift    FF     +870.5      +869.5      +10.1       +6.8
capture  SS     +714.0      +713.0      +33.1       +32.0
capture  TT     +818.4      +816.8      +20.5       +15.4
capture  FF     +870.5      +869.5      +10.1       +6.8
======== ====== =========== =========== =========== ===========


The stop's hold at FF is +3.2 ps (mbist), above the 2 ps that the release
asks; it was +0.2 ps in release 1.2. The route stage repairs the stop's
inputs on the global routes to 3 ps, and the ECO stage pads every end under
3 ps at FF on sign-off's parasitics (71 ends besides sign-off's 14 misses).
The worst hold path is a ring input into an input register, counted from
the register nearest the mean arrival, which now stands behind a gate:

.. code-block:: text

   Startpoint: west_express_flit[3] (input port clocked by clk)
   Endpoint: u_express_input.flit_q[3]$_DFF_P_
     0.1035 ^ clockgate$_60/GCLK (ICGx6p67DC_ASAP7_75t_L)
     0.1042 ^ u_eject.entry[1][38]$_DFFE_PP_/CLK   (reference pin)
     0.1169 v input1555/Y (BUFx2_ASAP7_75t_R)
     0.1285 v hold4590/Y (BUFx2_ASAP7_75t_R)
     0.1402 v hold4591/Y (BUFx2_ASAP7_75t_R)
     0.1403   data arrival time
     0.1219 ^ u_express_input.flit_q[3]$_DFF_P_/CLK
     0.1370   data required time
     0.0032   slack (MET)

The stop's worst setup path at SS runs from the configuration's credit
limit into the injection buffer's read pointer (+44.9 ps). Setup fell by
23.5 ps at the stop and 22.8 ps at the row: the gates add a stage to the
stop's tree (insertion 185.6 ps against 155.1 ps), and the shorter stop is
denser. Flat timing over both levels: setup +16.4 ps (func SS), hold +6.4 ps
(FF), lockup crossings in shift hold +23.3 ps, ``scan_en`` in capture setup
+3,296 ps and hold +40.1 ps.

Power
-----

Sign-off's figures at the typical corner, in mW. The split by unit of both
levels is in ``runs/power-1.4.rst``, made by ``make power-release`` from
this run's build, beside the baseline ``runs/power-baseline.rst``.

============================ ========= ========= ========= =========
figure                       stop 1.2  stop 1.4  row 1.2   row 1.4
============================ ========= ========= ========= =========
total, MBIST                 27.233    23.087    224.435   191.360
total, uniform traffic       20.415    17.976    227.284   194.496
own cells, MBIST             9.782     5.636     6.567     6.667
own cells, uniform traffic   10.267    7.834     9.417     9.803
clock, traffic               2.713     3.128     2.738     2.824
sequential, traffic          5.660     2.780     4.165     4.163
combinational, traffic       1.894     1.926     2.514     2.816
============================ ========= ========= ========= =========

At the stop, own-cell power in the traffic window is 23.7% below release
1.2's (target: 10%). At the row it is 4.1% above: the row's own logic has
no enable of 16 bits or more besides its MBIST flags, and hold repair at the
west ring inputs grew to about 3,700 buffers, because the west column's
registers hang from one tap of 827 pins whose tree arrives after the
register from which the input budget counts. The target stays open in
``tb/pending``.

Clock gates
-----------

From ``make gate-report`` on this run's stop (``build/gates/summary.txt``):

.. code-block:: text

   level   gates  on macros  flops behind  all flops   share
   stop      205         12          3082       4142   74.4%
   stop   SS   least enable setup  74.7 ps (u_inject_hi.u_read_gate), hold 161.7 ps (clockgate$_178)
   stop   FF   least enable setup 485.9 ps (clockgate$_4), hold 73.5 ps (clockgate$_178)
   row: no clock gates in the final netlist

In mbist the mode holds 36 enables constant, whose registers are not
clocked there. The row takes no gates, as ``flow/row/row.mk`` explains.

Area and outline
----------------

=================== ==================== ====================
figure              release 1.2          release 1.4
=================== ==================== ====================
stop outline        66.474 x 148.500 um  66.474 x 142.020 um
stop die area       9,871.4 um2          9,440.6 um2
stop utilization    46.0%                46.2%
stop placed cells   20,052               16,499
row outline         600.000 x 167.400 um 600.000 x 166.320 um
row die area        100,440 um2          99,792 um2
row placed cells    22,439 own           23,998 own
=================== ==================== ====================

The stop's lane routing over the shorter macro columns was judged at global
route first: the tightest area read 120% of what detailed routing can fill,
with 5.4% of the die above 100% (119% and 2.9% in the old outline), and
detailed routing left no violation.

IR drop
-------

=================== ============ ============ =====================================
run                 release 1.2  release 1.4  worst node, release 1.4
=================== ============ ============ =====================================
stop, MBIST         0.297%       0.297%       VDD at ``u_express_hi.u_macro``
stop, traffic       0.23%        0.26%        VDD at ``clkbuf_leaf_50_clk``
row, MBIST          0.773%       0.68%        VDD at ``u_stop_4`` (336.5, 86.2)
row, traffic        0.84%        0.68%        VDD at ``u_stop_4`` (336.5, 86.2)
=================== ============ ============ =====================================

In release 1.2 the row's traffic-window drop was set by the VSS rail on the
top edge over the stops (5.90 mV at ``input2513``, 551.2 by 167.4 um), which
had vias up only at the channels. In release 1.4 the rows end one row below
the top edge, every rail of the band above the stops reaches a via within
10.8 um (the grid stage's check, which fails release 1.2's grid at 59.4
um), and the row's worst node moved into the stops. At 1.25 times the
larger workload of each level the drop is 1.22% against 3%.

Pictures
--------

.. image:: row-route.png
   :alt: the routed release 1.4 row

``stop-route.png``, ``stop-spares.png``, ``stop-congestion.png`` and
``row-spares.png`` show the same layouts.

Not run or open
---------------

The row view compare after the fix in a fresh clone, and a clean run of one
commit, are the release run of 52fd221.
Sizing after routing was not done. The row's own-cell power and the stop's
insertion delay are open in ``tb/pending``.
