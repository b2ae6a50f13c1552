Release 1.5 baseline: release 1.4's layouts at 1.2 GHz (run baseline-1.5)
==========================================================================

Before any change for the 1.2 GHz grade, release 1.4's layouts were timed at
the grade's period of 833 ps, at both levels and flat, in every mode at SS,
TT and FF, the clock gates' enables included. The layout files are those of
commit 7ab4db6 (release 1.4), as the development build holds them byte for
byte; the constraints and configurations are those of commit 57b9f1c, whose
grade parameter gives 833 ps (``CLK_PERIOD_PS``) and whose configurations
``stop_1200`` and ``row_1200`` hold the grade's limits. Run on 2026-12-25:

.. code-block:: text

   signoff run signoff/stop_1200.toml --only timing --out build/signoff/b1-stop_1200
   signoff run signoff/stop.toml --only timing --out build/signoff/b1-stop
   signoff run signoff/row_1200.toml --only timing --out build/signoff/b1-row_1200
   CLK_PERIOD_PS=833 make paths PATHS_STOP_RUN=build/signoff/b1-stop_1200 PATHS_ROW_RUN=build/signoff/b1-row_1200
   CLK_PERIOD_PS=833 make row-flat-timing ROW_FLAT_ROW=build/signoff/b1-row_1200 \
       ROW_FLAT_STOP=build/signoff/b1-stop_1200 ROW_FLAT_CORNERS="slow typical fast" [ROW_FLAT_PATHS=1]
   CLK_PERIOD_PS=833 make gate-report GATES_STOP_RUN=build/signoff/b1-stop_1200 GATES_ROW_RUN=build/signoff/b1-row_1200

The stop's run at 1.06 GHz through the new configuration gives release 1.4's
figures again (setup +26.9 ps, hold +5.5 ps), so the configurations' split
into a shared file and a file a grade changed nothing that sign-off times.

Verdicts at 1.2 GHz
-------------------

.. code-block:: text

   stop_1200  FAIL slack: setup/func/SS -83.1 ps, u_eject.head[0] to u_eject.reserved[4];
                          183 of 8,937 endpoints miss (5.143 ns in all); mbist/SS 21 miss
   row_1200   FAIL slack: setup/func/SS -52.8 ps, tile_inject_flit[758] to u_stop_5/tile_inject_flit[118];
                          60 of 13,169 endpoints miss; min_period/func/SS -93.6 ps at u_stop_0/clk
                          (the stop view's own worst path, 8 of 8 stops)
              FAIL clocks: port_skew/func/SS 46.5 ps against 41.65 (5% of 833 ps),
                          u_counters.eject_q[6] at 314.5 ps, mean 361.0 ps
   flat       setup -84.0 ps (func SS), -83.5 ps (mbist SS); hold +2.3 ps (FF); every
              other mode and corner met
   gates      least enable setup at SS: stop -73.0 ps (u_inject_hi's read gate, func),
              row +28.0 ps; hold at FF: stop +73.4 ps, row +44.5 ps

Hold is met at the grade as at 1.06 GHz, since it does not depend on the
period: stop +5.5 ps and row +2.4 ps at FF. No end is under the hold margins
(+5 ps at the stop, +2 ps at the row and flat).

Per-mode timing, stop (ps)
--------------------------

======= ====== ========================= ========================
mode    corner setup, 1.4, 1.06 GHz (ps) setup, 1.4, 1.2 GHz (ps)
======= ====== ========================= ========================
func    SS     +26.9                     -83.1
func    TT     +100.9                    +73.4
func    FF     +124.7                    +97.2
mbist   SS     +26.9                     -83.1
mbist   TT     +104.5                    +77.0
mbist   FF     +127.1                    +99.6
shift   SS     +2330.3                   +2330.3
shift   TT     +2365.2                   +2365.2
shift   FF     +2389.0                   +2389.0
capture SS     +2330.2                   +2330.2
capture TT     +2365.2                   +2365.2
capture FF     +2388.9                   +2388.9
======= ====== ========================= ========================

======= ====== ======================== =======================
mode    corner hold, 1.4, 1.06 GHz (ps) hold, 1.4, 1.2 GHz (ps)
======= ====== ======================== =======================
func    SS     +25.4                    +25.4
func    TT     +15.1                    +15.1
func    FF     +6.0                     +6.0
mbist   SS     +25.4                    +25.4
mbist   TT     +15.1                    +15.1
mbist   FF     +5.5                     +5.5
shift   SS     +25.4                    +25.4
shift   TT     +15.1                    +15.1
shift   FF     +6.0                     +6.0
capture SS     +25.4                    +25.4
capture TT     +15.1                    +15.1
capture FF     +6.0                     +6.0
======= ====== ======================== =======================

Per-mode timing, row (ps)
-------------------------

The 1.06 GHz column is the row's whole run in release run release-1.4.

======= ====== ========================= ========================
mode    corner setup, 1.4, 1.06 GHz (ps) setup, 1.4, 1.2 GHz (ps)
======= ====== ========================= ========================
func    SS     +2.2                      -52.8
func    TT     +151.8                    +96.8
func    FF     +227.8                    +172.8
mbist   SS     +2.2                      -52.8
mbist   TT     +151.8                    +96.8
mbist   FF     +227.8                    +172.8
shift   SS     +734.5                    +734.5
shift   TT     +832.0                    +832.0
shift   FF     +880.5                    +880.5
capture SS     +734.5                    +734.5
capture TT     +832.0                    +832.0
capture FF     +880.5                    +880.5
======= ====== ========================= ========================

======= ====== ======================== =======================
mode    corner hold, 1.4, 1.06 GHz (ps) hold, 1.4, 1.2 GHz (ps)
======= ====== ======================== =======================
func    SS     +20.8                    +20.8
func    TT     +12.3                    +12.3
func    FF     +2.4                     +2.4
mbist   SS     +20.8                    +20.8
mbist   TT     +12.3                    +12.3
mbist   FF     +2.4                     +2.4
shift   SS     +13.2                    +13.2
shift   TT     +12.3                    +12.3
shift   FF     +2.4                     +2.4
capture SS     +13.2                    +13.2
capture TT     +12.3                    +12.3
capture FF     +2.4                     +2.4
======= ====== ======================== =======================

Flat timing at 1.2 GHz (ps)
---------------------------

========= ====== ========== ==========
mode      corner setup      hold
========= ====== ========== ==========
func      SS     -84.0      +20.8
func      TT     +106.3     +12.3
func      FF     +171.4     +2.3
mbist     SS     -83.5      +20.8
mbist     TT     +107.1     +12.3
mbist     FF     +173.2     +2.3
shift     SS     +710.9     +11.1
shift     TT     +816.2     +12.3
shift     FF     +869.5     +2.3
capture   SS     +710.9     +11.1
capture   TT     +816.2     +12.3
capture   FF     +869.5     +2.3
========= ====== ========== ==========

Failing paths by unit and cause
-------------------------------

Every endpoint with less than +10 ps of setup at any corner, grouped by level
(S stop, R row, F flat, where each stop's endpoints count in all eight
copies), unit and cause, as ``scripts/path_groups.py`` assigns them: port
budget where a path starts or ends at a port (or, at the row, at a stop's
pin from a port); hold repair where hold cells add 20 ps or more and at least
half the shortfall; clock where the clock works 20 ps or more against it and
for at least half the shortfall; wire where nets take 30% of the data delay;
fanout where a driver has 16 loads or more; logic depth otherwise. Cells is
the mean number of cells on the groups' paths, skew the mean capture less
launch latency with the reconvergence credit. Every end lies in func or mbist
at SS; none at TT or FF, and none in shift or capture. The whole table, with a
worst path a group, is ``runs/baseline-1.5-groups.tsv``, and one line a path
is written beside it by the same run (not committed).

=== ===================== ================== ======== ============= ========== ========== ===== =========
id  unit                  cause              ends < 0 ends 0 to +10 worst (ps) modes      cells skew (ps)
=== ===================== ================== ======== ============= ========== ========== ===== =========
S01 u_eject               fanout             3        1             -83.1      func mbist 15.5  -13.5
S02 u_inject_buffer       logic depth        6        0             -80.3      func       16.0  -33.1
S03 u_inject_buffer       fanout             68       1             -74.9      func       15.4  -10.3
S04 u_inject_hi           gate enable, clock 1        0             -73.0      func       15.0  -61.7
S05 u_express_buffer      fanout             12       3             -72.3      func       17.9  -20.2
S06 u_mbist               fanout             6        0             -71.7      func mbist 13.0  -2.7
S07 u_local_buffer        fanout             11       4             -69.1      func       16.5  -21.5
S08 u_credit              logic depth        1        0             -65.8      func       17.0  -32.7
S09 u_credit              fanout             13       2             -63.2      func       15.3  -18.8
S10 u_local_hi            gate enable, clock 1        0             -55.5      func       15.0  -66.0
S11 u_inject_buffer       clock              10       0             -55.2      func       15.0  -31.3
S12 u_local_buffer        clock              1        0             -46.7      func       18.0  -29.6
S13 u_credit              clock              4        3             -43.1      func       16.3  -30.4
S14 u_allocator           clock              18       0             -42.9      func       16.6  -31.4
S15 u_local_lo            gate enable, clock 1        0             -36.9      func       15.0  -53.1
S16 u_eject               clock              2        3             -35.2      func mbist 13.2  -25.1
S17 u_inject_hi           hold repair        1        0             -27.6      func       16.0  3.6
S18 u_express_hi          gate enable, clock 1        0             -24.6      func       11.0  -68.5
S19 u_express_lo          gate enable, clock 1        0             -22.1      func       11.0  -65.7
S20 u_control             port budget        5        1             -16.9      func mbist 9.5   162.1
S21 u_allocator           fanout             11       0             -13.9      func       14.2  -18.8
S22 u_eject               gate enable, clock 5        3             -5.4       func mbist 12.0  -31.8
S23 u_inject_lo           gate enable, clock 1        0             -1.7       func       14.0  -62.4
S24 u_express_lo          hold repair        0        2             2.4        func       14.0  1.4
S25 u_mbist               port budget        0        1             8.1        func mbist 5.0   9.2
R01 stop pins             port budget        24       0             -52.8      func mbist 1.0   160.9
R02 u_counters            clock              12       3             -42.0      func mbist 22.4  -29.1
R03 u_counters            fanout             22       6             -40.5      func mbist 22.6  -7.9
R04 u_reset               clock              2        0             -1.5       func mbist 4.0   -169.8
F01 stop u_eject          fanout             24       8             -83.1      func mbist 15.5  -13.6
F02 stop u_inject_buffer  logic depth        48       0             -80.3      func       16.0  -33.1
F03 stop u_inject_buffer  fanout             544      8             -74.9      func       15.4  -10.3
F04 stop u_inject_hi      gate enable, clock 8        0             -73.0      func       15.0  -61.8
F05 stop u_express_buffer fanout             96       24            -72.3      func       17.9  -20.2
F06 stop u_mbist          fanout             48       0             -71.7      func mbist 13.0  -2.7
F07 stop u_local_buffer   fanout             88       32            -69.1      func       16.5  -21.5
F08 stop u_credit         logic depth        8        0             -65.8      func       17.0  -32.7
F09 stop u_credit         fanout             104      16            -63.2      func       15.3  -18.8
F10 stop u_local_hi       gate enable, clock 8        0             -55.5      func       15.0  -66.1
F11 stop u_inject_buffer  clock              80       0             -55.2      func       15.0  -31.3
F12 stop u_local_buffer   clock              8        0             -46.7      func       18.0  -29.6
F13 stop u_credit         clock              32       24            -43.1      func       16.3  -30.4
F14 stop u_allocator      clock              144      0             -42.9      func       16.6  -31.4
F15 u_counters            clock              12       3             -42.0      func mbist 22.4  -29.1
F16 u_counters            fanout             22       6             -40.5      func mbist 22.6  -8.0
F17 stop u_local_lo       gate enable, clock 8        0             -36.9      func       15.0  -53.1
F18 stop u_eject          clock              16       24            -35.2      func mbist 13.2  -25.2
F19 stop u_inject_hi      hold repair        8        0             -27.6      func       16.0  3.6
F20 stop u_control        port budget        44       4             -26.3      func mbist 9.7   313.5
F21 stop u_express_hi     gate enable, clock 8        0             -24.6      func       11.0  -68.5
F22 stop u_express_lo     gate enable, clock 8        0             -22.1      func       11.0  -65.7
F23 stop u_allocator      fanout             88       0             -13.9      func       14.2  -18.8
F24 stop logic            gate enable, clock 40       24            -5.4       func mbist 12.0  -31.8
F25 stop u_inject_lo      gate enable, clock 8        0             -1.7       func       14.0  -62.4
F26 stop u_express_lo     hold repair        0        16            2.4        func       14.0  1.4
=== ===================== ================== ======== ============= ========== ========== ===== =========

Reading
-------

- Logic depth and fanout inside the stop (S01 to S03, S05 to S09, S21; F01 to
  F09): paths of 15 to 20 cells, most of them RVT, from the ejection queue's
  head, the buffers' read pointers, the credit counts, the MBIST state and
  the configuration registers, which fan out to 20 to 30 loads. The layout
  was built at 943 ps, so setup repair stopped there. Answered by building
  the layout at 833 ps with setup repair free to take LVT and, on the paths
  that miss, SLVT cells (levers 2 and 4 of the plan).
- Clock inside the stop (S11 to S14, S16; F11 to F14, F18): registers behind
  the clock gates launch some 30 ps after the ungated registers that capture,
  since the gate's delay is not balanced out. Answered by the clock tree
  (lever 1).
- Clock gates' enables (S04, S10, S15, S18, S19, S22, S23): the SRAM
  wrappers' read gates take enables 11 to 15 cells deep, and each gate's own
  clock comes some 60 ps before the registers'. Lever 3 (review finding S4).
- Hold repair in a path (S17, S24): the MBIST write data and the read
  address into the macros, where hold repair pads the macros' inputs.
- Port budgets (S20, R01, F20): the tile inputs. At the row the path reaches
  the stop 415 ps after a reference register behind a counter gate (402.6 ps),
  through a 45.7 ps HB2xp67 port buffer. Lever 5 (review finding S2).
- The row's counters (R02, R03, F15, F16) and its port skew: the counters'
  registers behind gates arrive some 60 ps after the tap's other registers,
  and the port budgets count from a register among them (K2, lever 1).
- The row's reset into the stops (R04, -1.5 ps): the region reset register on
  its tap against the stop pins' earlier clock.
- The row's min_period miss (-93.6 ps at every stop's clk) is the stop view's
  own worst internal path, and goes with the stop's fixes.
