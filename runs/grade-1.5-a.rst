Release 1.5, first layouts at 1.2 GHz (run grade-1.5-a)
========================================================

Both levels were laid out again at the 1.2 GHz grade (833 ps) and signed off
at both grades from one layout each. The layout files are those of commit
20bc93f (the stop's flow of 43f743b, the row's of 20bc93f), built on the
development build; the configurations are those of 8ab1c10, whose later
commits add the grades' goals, the targets script's new lines and the view
checks at both grades without changing a layout file. Whole runs with
``--record`` wrote ``runs/signoff.csv`` for all four configurations. This is a
trial of the layouts, not the release run, which is one clean ``make
signoff`` from a fresh clone and has not been made.

.. code-block:: text

   SIGNOFF PASS stop: 28 passed (1.06 GHz)
   SIGNOFF PASS stop_1200: 28 passed, goals included (1.2 GHz)
   SIGNOFF PASS row: 29 passed (1.06 GHz)
   SIGNOFF PASS row_1200: 29 passed, goals included (1.2 GHz)
   record not applicable in each, since each run wrote its figures

Own checks on the same build, all passed: stop-check-floorplan,
stop-mode-timing, row-clock-report, the traffic runs of both levels at both
grades, row-flat-timing and row-flat-timing-1200, row-abstract,
row-bump-grid, row-view-compare with its self-test, row-abutment and
row-abutment-1200, sim-netlist, gate-report and gate-report-1200, targets
(54 lines), targets-selftest and handoff. The hand-off set failed first,
because the committed chain order of the row (``signoff/row.scan_chains.txt``)
was still that of release 1.4's placement. Written again with ``make
row-scan-chains`` (as ``signoff/stop.scan_chains.txt`` was for the stop), it
passed, and the netlist simulations and the targets passed again on it.

A first attempt at ``row_1200`` failed ``power``, ``ir`` and ``levels``,
because it started while the stop's 1.2 GHz run was being run again and
its report did not exist yet. The row did not fall back on the stop's
1.06 GHz run (review finding S1). Run again after the stop's runs ended, it
passed.

What each change gained
-----------------------

============================== ============== ============== ==================================
figure at 1.2 GHz              release 1.4    release 1.5    change (baseline rows)
============================== ============== ============== ==================================
stop setup, SS                 -83.1 ps       +28.3 ps       layout at 833 ps with SLVT in setup
                                                             repair only (S01 to S16, S21)
stop least enable setup, SS    -73.0 ps       +37.5 ps       the same (S04, S10, S15, S18,
                                                             S19, S22, S23)
stop hold, FF                  +5.5 ps        +6.3 ps        hold floor in the ECO, tile inputs
                                                             repaired for a 10 ps offset
stop insertion, skew (SS)      185.7, 29.8 ps 143.7, 18.5 ps SLVT tree buffers, skew bound in the
                                                             power recovery (K3)
row setup, SS                  -52.8 ps       +17.2 ps       gated branches balanced (R02, R03),
                                                             plain tile buffers (R01)
row hold, FF                   +2.4 ps        +4.4 ps
row port skew, SS              46.5 ps        34.9 ps        gated branches balanced (K2)
row least enable setup, SS     +28.0 ps       +88.0 ps
flat setup, SS                 -84.0 ps       +25.8 ps
flat hold, FF                  +2.3 ps        +4.4 ps
============================== ============== ============== ==================================

The stop met 1.2 GHz once synthesis and the layout aimed at 833 ps: the
baseline's deep paths (15 to 20 cells, most of them RVT) were the flow
stopping at the margin of the 943 ps clock. The first build at 833 ps read
no clock in synthesis, since the synthesis script could not reach
``constraints/grade.sdc`` (fixed in a585ec6), and that build was not used.
Setup repair took 152 SLVT cells at the stop (0.9%), most of them the tree's
buffers. The row's counters behind their gates came within 17.7 ps of the
taps' other registers at SS (release 1.4: about 60 ps), which brought the
register from which the port budgets count back into the mean.

Per-mode timing, stop (ps)
--------------------------

======= ====== ========================= ========================= ========================
mode    corner setup, 1.4, 1.06 GHz (ps) setup, 1.5, 1.06 GHz (ps) setup, 1.5, 1.2 GHz (ps)
======= ====== ========================= ========================= ========================
func    SS     +26.9                     +69.3                     +28.3
func    TT     +100.9                    +106.4                    +78.9
func    FF     +124.7                    +127.0                    +99.5
mbist   SS     +26.9                     +71.2                     +31.5
mbist   TT     +104.5                    +107.7                    +80.2
mbist   FF     +127.1                    +128.8                    +101.3
shift   SS     +2330.3                   +2333.8                   +2333.8
shift   TT     +2365.2                   +2370.8                   +2370.8
shift   FF     +2389.0                   +2391.3                   +2391.3
capture SS     +2330.2                   +2333.6                   +2333.6
capture TT     +2365.2                   +2370.7                   +2370.7
capture FF     +2388.9                   +2391.3                   +2391.3
======= ====== ========================= ========================= ========================

======= ====== ======================== ======================== =======================
mode    corner hold, 1.4, 1.06 GHz (ps) hold, 1.5, 1.06 GHz (ps) hold, 1.5, 1.2 GHz (ps)
======= ====== ======================== ======================== =======================
func    SS     +25.4                    +26.1                    +26.1
func    TT     +15.1                    +15.1                    +15.1
func    FF     +6.0                     +6.3                     +6.3
mbist   SS     +25.4                    +26.1                    +26.1
mbist   TT     +15.1                    +15.1                    +15.1
mbist   FF     +5.5                     +6.3                     +6.3
shift   SS     +25.4                    +26.1                    +26.1
shift   TT     +15.1                    +15.1                    +15.1
shift   FF     +6.0                     +6.3                     +6.3
capture SS     +25.4                    +26.1                    +26.1
capture TT     +15.1                    +15.1                    +15.1
capture FF     +6.0                     +6.3                     +6.3
======= ====== ======================== ======================== =======================

Per-mode timing, row (ps)
-------------------------

======= ====== ========================= ========================= ========================
mode    corner setup, 1.4, 1.06 GHz (ps) setup, 1.5, 1.06 GHz (ps) setup, 1.5, 1.2 GHz (ps)
======= ====== ========================= ========================= ========================
func    SS     +2.2                      +72.2                     +17.2
func    TT     +151.8                    +189.2                    +134.2
func    FF     +227.8                    +255.7                    +200.7
mbist   SS     +2.2                      +72.2                     +17.2
mbist   TT     +151.8                    +189.2                    +134.2
mbist   FF     +227.8                    +255.7                    +200.7
shift   SS     +734.5                    +713.8                    +713.8
shift   TT     +832.0                    +818.4                    +818.4
shift   FF     +880.5                    +870.5                    +870.5
capture SS     +734.5                    +713.8                    +713.8
capture TT     +832.0                    +818.4                    +818.4
capture FF     +880.5                    +870.5                    +870.5
======= ====== ========================= ========================= ========================

======= ====== ======================== ======================== =======================
mode    corner hold, 1.4, 1.06 GHz (ps) hold, 1.5, 1.06 GHz (ps) hold, 1.5, 1.2 GHz (ps)
======= ====== ======================== ======================== =======================
func    SS     +20.8                    +17.0                    +17.0
func    TT     +12.3                    +15.3                    +15.3
func    FF     +2.4                     +4.4                     +4.4
mbist   SS     +20.8                    +17.0                    +17.0
mbist   TT     +12.3                    +15.3                    +15.3
mbist   FF     +2.4                     +4.4                     +4.4
shift   SS     +13.2                    +17.0                    +17.0
shift   TT     +12.3                    +15.3                    +15.3
shift   FF     +2.4                     +4.4                     +4.4
capture SS     +13.2                    +17.0                    +17.0
capture TT     +12.3                    +15.3                    +15.3
capture FF     +2.4                     +4.4                     +4.4
======= ====== ======================== ======================== =======================

Flat timing (ps)
----------------

========= ====== ============ ============ ======
mode      corner setup 1.06   setup 1.2    hold
========= ====== ============ ============ ======
func      slow   +81.1        +25.8        +17.0
func      fast   +251.0       +196.0       +4.4
mbist     slow   +112.5       +25.8        +17.0
mbist     fast   +276.9       +219.9       +4.4
shift     slow   +691.2       +691.2       +17.0
shift     fast   +860.3       +860.3       +4.4
capture   slow   +691.2       +691.2       +17.0
capture   fast   +860.3       +860.3       +4.4
========= ====== ============ ============ ======

Worst paths at 1.2 GHz
----------------------

The stop's worst setup path at SS (func) runs from the local buffer's write
pointer to the inject buffer's packet count, +28.3 ps. The row's worst setup
path at SS is a tile input (``tile_inject_valid[6]``) into ``u_stop_6``,
+17.2 ps, through its plain port buffer. Flat, the worst setup is +25.8 ps
(func and mbist, SS), and the worst hold +4.4 ps at FF, against the stop's
own +6.3 ps.

Clocks
------

============================================ ================ ================
figure                                       SS               FF
============================================ ================ ================
stop insertion in sign-off                   143.7 ps
stop skew in sign-off                        18.5 ps
stop insertion behind its pin (views)        134.2 ps         89.3 ps
row, gated registers from the taps' others   +17.7 ps         -1.5 ps
row, offset of its mean from the stops'      +11.3 ps         -3.4 ps
registers
row registers in sign-off                    355.4 ps, skew   
                                             53.4 ps
============================================ ================ ================

Clock gates, least enable slack (gate-report and gate-report-1200):

======= ================= ================= =================
level   setup SS, 1.06    setup SS, 1.2     hold FF
======= ================= ================= =================
stop    +147.5 ps         +37.5 ps          +91.2 ps
row     +198.0 ps         +88.0 ps          +75.3 ps
======= ================= ================= =================

Cells and power
---------------

SLVT: 152 of 16,806 cells at the stop (0.9%), 1,311 of 17,937 at the top
(7.3%), 2,527 of 152,385 over the whole row (1.7%). The stop has 16,806
placed cells at 46.1% routed utilization in its 66.474 x 142.020 um outline;
the row is 600.000 x 166.320 um.

================================ =========== =========== ============ ============
figure (mW)                      stop 1.06   stop 1.2    row 1.06     row 1.2
================================ =========== =========== ============ ============
total, MBIST window              22.902      25.673      188.001      210.784
total, uniform traffic           17.612      19.834      190.392      213.495
own cells, uniform traffic       7.465       8.450       7.172        8.108
bound at 1.2 GHz                             9.34                     8.89
================================ =========== =========== ============ ============

IR at the workload, worst rail: stop 0.33% at 1.2 GHz (VDD, 2.32 mV at
``u_express_hi.u_macro``), row 0.75% (VDD, 5.26 mV inside ``u_stop_4``); at
1.25 times the larger workload both levels add to 1.36% at 1.2 GHz and 1.21%
at 1.06 GHz, against 3%. Macro power and IR rest on the macro's typical-only
view and are estimates.

Open
----

The release run of release 1.5 (one ``make signoff`` of the four
configurations from a fresh clone beside the project's checkout) has not
been made, so release 1.5 is not released. The hand-off set's SDC files
are written at the 1.06 GHz grade only.

The power split by unit at both grades is in ``runs/power-1.5-a-1060.rst``
and ``runs/power-1.5-a-1200.rst`` (with their tables), written by
``scripts/power_units.py`` from this trial's whole and traffic runs. At
1.2 GHz the stop's own cells draw 8.450 mW in the traffic window, of which
the clock tree takes 3.036 mW, the bypass lanes 1.699 mW, the buffers' side
flops 1.218 mW and the input stage 0.874 mW.
