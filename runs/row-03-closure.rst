Closure of both levels: scan clocks, outline, ECO stage (row-03)
=================================================================

This run took both levels through the closure changes (scan clocks, a
refitted outline and the ECO stage) on one build folder and step by step
(the trial of ``make signoff``), at commit a6e9237 for the layouts and the
whole runs. Its purpose was to find what the clean run would fail on and to
record the figures that the sign-off record check compares against. The
clean run from a fresh checkout is ``release-1``.

.. code-block:: text

   make stop                        # to GDS and views, ECO stage included
   make stop-signoff stop-traffic   # build/signoff/stop-full, stop-traffic
   make row-gds row-signoff row-traffic
   make row-flat-timing row-abstract row-view-compare row-abutment
   make sim-netlist targets targets-selftest handoff

Scan clocking
-------------

The scan modes had dropped hold between clk, pclk and tck and bounded their
crossings ignoring the trees (clk about 336 ps to the top's registers, pclk
and tck 70 to 86 ps). With the three clocks timed as one tester clock in
shift and capture, the old layout read back with hold at -150 ps (SS) and
-116 ps (FF) on those paths (hand-off SDC trial on the row-full3 layout).
The row's clock stage now delays pclk and tck ahead of their roots:

.. code-block:: text

   Clock trunk: pclk delayed by 12 buffers to -5.6 ps of clk at the slow corner
   Clock trunk: tck delayed by 13 buffers to -14.4 ps of clk at the slow corner

The layout SDC keeps the cross-domain hold check, so the flow pads the rest.
Sign-off then met every mode at the row (hold +15.0 ps at FF in all four).
Flat timing of both levels in shift reports every lockup crossing:

.. code-block:: text

   Flat shift fast: lockup in hold worst 20.6 ps at scan_lockup_pclk_15
   Flat shift fast: 192 lockup latches, 0 crossings with negative slack
   Flat capture slow: scan_en setup worst 3593.6 ps at u_east_retime.east_express_flit[370]$_DFF_P_/SE
   Flat capture fast: scan_en hold worst 43.6 ps at u_counters.snapshot_q[286]$_DFFE_PP_/SE

Outline
-------

The targets script now holds the routed stop to 46% within half a point; on
the first outline (stop-full3) it failed::

   utilization of the routed stop  46% +- 0.5  47.3%  build/targets/selftest/stop_dense.json  FAIL

The core was sized again from the routed content, 4,448 um2 / 0.46, to
69.552 x 139.050 um. The routed stop came out at 45.8%.

ECO stage
---------

``route.tcl`` ends at detailed route; the repair on extracted wires is the
ECO stage's. Sign-off's slack and electrical checks on the filled layouts
read no failing item at either level, and the stage still padded hold that
the repair found too narrow:

====== ============= ======= ======= ========== ======================
level  items failing added   resized nets again hold at FF, sign-off
====== ============= ======= ======= ========== ======================
stop   0 of 109      545     200     2,471      +6.3 ps
row    0 of 109      446     56      4,121      +15.0 ps
====== ============= ======= ======= ========== ======================

What failed
-----------

* ``record`` at both levels, since ``runs/signoff.csv`` held the first
  outline's figures (core 9,406 um2, 20.2 mW in the traffic window).
  ``scripts/record_figures.py`` wrote this run's figures into it.
* ``gatesim`` at the row, 0 of 16: the pointer-range check of the ejection
  queue fired on start-up state, because in the row's gate-level runs the top's
  reset pipeline starts at random and a stop saw ``rst_n`` high before its
  first reset::

     fail synth/test=workload: fails from ones: %Error: stop_eject.sv:72: Assertion failed in
     ring_row_tb.dut.u_u_stop_0.u_eject.pointer_range: ejection queue pointer out of range: head 15, tail 15

  The check is now armed by the first reset (3b96dd6); the netlist is
  unchanged.
* ``levels`` at the row, because the stop's whole run had failed ``record``.
* The flat side of the view comparison stopped on a rebuffer output with no
  load that the ECO left; it now skips a driver without a load, as flat
  timing does.
* The committed chain files still held the first outline's stitch. The scan
  shift simulation passed with them, since it reads only the lengths; the
  hand-off's chain tracer would not have. They were written again.

Figures
-------

============================== ================= ================= ===========================
figure                         stop (stop-full)  row (row-full)    specification
============================== ================= ================= ===========================
setup, func and mbist, SS      +53.7 ps          +19.3 ps          met
hold, every mode, FF           +6.3 ps           +15.0 ps          met
setup, shift and capture, SS   +2,348 ps         +710 ps           met
flat, every mode, SS / FF                        setup +22.6 ps,   met
                                                 hold +13.6 ps
power and IR, MBIST window     26.9 mW, 0.280%   221.2 mW, 0.810%  0.4%, 2.0%
power and IR, traffic window   20.2 mW, 0.275%   224.6 mW, 0.811%  (stops at MBIST power)
IR at 1.25 x the larger                          1.36% (MBIST,     3%
                                                 both levels)
utilization                    45.8%                               46% +- 0.5
die area                       9,897.7 um2       100,681 um2       9,950 / 101,500
channels                                         6.264 um          at most 10 um
chains                         16 x 257-258      16 x 2,253-2,254  within 1%
clock insertion, skew          158.8 ps, 10.6 ps 379.4 ps, 48.6 ps
SLVT share                     0%                0.7% of the row   at most 35%
============================== ================= ================= ===========================

Not run here: the release bars at the row (the stop's release run failed only
``record``, before the figures were written).

The layouts of this run are those of release 1.0, so its worst paths are
the ones that the release-1 record gives (Worst paths in func): the row's
setup on a tile input into stop 1, and the stop's hold on a bypass lane.
