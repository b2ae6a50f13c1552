Stop, power grid (stop-02)
==========================

The stop's static IR drop was over its 0.4% share of the specification's
2.4% on both rails. The grid kept its rails, M6 straps and macro
connections, and its M5 straps went from a 5.4 um to a 2.7 um pitch. The
flow and the judged layout are otherwise those of stop-01.

.. code-block:: text

   make BUILD=build/pdn THREADS=4 stop
   signoff run build/pdn/base/stop.toml --only power,ir -j 4 --out build/pdn/signoff-ir-base
   signoff run build/pdn/stop.toml --only power,ir -j 4 --out build/pdn/signoff-ir
   signoff run build/pdn/stop.toml --only timing,routing,drc,lvs,grid,placement -j 4 --out build/pdn/signoff-rest
   signoff run signoff/stop.toml --only power,ir -j 3 -D power_workload=test=mbist \
       -D power_from=mbist_start_ns -D power_to=mbist_end_ns --out build/pdn/signoff-ir-base-mbist
   signoff run build/pdn/stop.toml --only power,ir -j 4 -D power_workload=test=mbist \
       -D power_from=mbist_start_ns -D power_to=mbist_end_ns --out build/pdn/signoff-ir-mbist

``build/pdn/stop.toml`` is ``signoff/stop.toml`` with its files in
``build/pdn/stop``, and ``build/pdn/base/stop.toml`` points at the stop-01
layout as sign-off had exported it (``final.def``, sha256 47840f52). Both
count activity over the uniform-traffic window of the workload run (3,186 to
6,015 ns). An earlier run over the whole workload run
(``build/signoff/targets-ir-stop-workload``) gave 21.4 mW and 0.583% on the
same layout.

Cause
-----

The drop was not in the macros or in the M5 and M6 straps, but at the ends
of the rails beside the macro columns. The rows there are cut at the macro
halo, and the M5 pairs at 17.0 and 27.8 um fall inside the west column's
halo, so the last 4.6 um of each rail west of the west column (16.47 um) and
at the west side of the channel (28.84 um) hung from a single via stack.
The worst cell, ``clkbuf_3_0__f_clk`` at (15.876, 22.95), is 4.1 um from
the stack at 11.83 um. The 15 to 21 uA along that rail piece cost 3.0 mV
in the M1 and M2 rails (the M2 rail is 46 ohm/um), and the stack's 50 uA
cost about 1 mV in its three V2, two V3 and two V4 cuts. Of the 78 VDD pins
over 2.8 mV, 77 lay in these two strips and the last, at 2.80 mV, in the
rows above the columns. These figures are read from
``build/pdn/signoff-ir-base/ir/VDD.current.csv`` and ``VDD.voltage.csv``.

The four active macros came next, at 2.5 mV. Sign-off draws a macro's
current from each M4 bar at the macro's centre, and the west macros had one
M5 strap pair, so their 18 bars fed one M5 strap through two-cut V4 vias,
and that strap carried the macro's current between M6 straps 5.4 um apart. The
M6 straps are sign-off's sources, so they add no drop of their own.

======================== =============== ===============
worst drop, mV (VDD)     before          after
======================== =============== ===============
west of west column      4.18            1.75
channel                  4.10            1.56
east of east column      2.14            2.00
above and below columns  2.80            1.82
macros                   2.46            1.20
======================== =============== ===============

Fix
---

Halving the M5 pitch with the same offset keeps every old pair and adds one
midway. No rail end is then more than 1.9 um from a stack, the number of
V2 to V4 stacks doubles (4,982 to 9,964 ``VIA23`` in the DEF), and each
macro has three pairs, one of them within 0.3 um of the macro's centre. A
wider strap at the old pitch would have left the rail ends as they were. A
denser M6 would have cost the busiest layer over the macros and helped only
the macros.

Results
-------

================================ ===================== =====================
figure                           before (stop-01)      after (stop-02)
================================ ===================== =====================
drop, VDD                        0.598% (4.18 mV)      0.286% (2.00 mV)
drop, VSS                        0.584% (4.08 mV)      0.260% (1.82 mV)
worst pin                        ``clkbuf_3_0__f_clk`` ``clkbuf_3_2__f_clk``
power, uniform traffic           20.19 mW              20.21 mW
macro power                      10.14 mW              10.14 mW
global route overflow, final     0                     0
overflow of the first routes     3,531 tracks          4,149 tracks
tightest area                    121%                  122%
die above 100%                   4.1%                  4.8%
M5 resources in global route     318,361               288,477
wire length, vias                194,242 um, 204,281   194,643 um, 206,656
router violations                0                     0
DRC, judged markers              0                     0
setup, func, SS                  57.6 ps               45.8 ps
setup, mbist, SS                 80.2 ps               65.9 ps
hold, FF                         11.5 ps               13.5 ps
clock skew, port skew            11.6 ps, 5.3 ps       11.2 ps, 5.6 ps
================================ ===================== =====================

The after column is from ``build/pdn/signoff-ir`` and
``build/pdn/signoff-rest``. Placement, lvs, grid, parasitics, electrical,
corners, slack, routing, drc, exceptions, clocks, constrained and sdc all
passed. The before column's timing and routing figures are stop-01's
(``build/signoff/stop-full``). The worst pin after the change sits at the
start of the rails east of the east column, 1.8 um from its stack.

Synthesis and global placement came out as before (the same netlist and
scan chain order), so the routing changes come from the straps alone.
Setup lost 12 ps at the slow corner and the cause was not traced. The
tightest area is still at the west column's west edge, (18.2, 22.8) to
(20.5, 25.1) um, and one of the new pairs runs through it.

Open items
----------

- The MBIST workload was not judged. The substitution of ``[vars]`` works,
  because the run started ``test=mbist`` and the bench reported
  ``mbist_start_ns`` 3087.7 and ``mbist_end_ns`` 7459.1, but the bench fails
  on the final netlist of both layouts, and sign-off then measures neither
  power nor drop:
  ``BENCH FAIL at 16439.137 ns: second run, bit 17 stuck at 0 in stop 3
  u_express_hi, MBIST_FAIL_LO: register 0x044 reads 0x00000000, expected
  0x00200000``. The bench picks the faulty macro by the instance path
  ``u_stop_3.u_express_hi.``, and in the netlist the macro is the flat
  instance ``\u_express_hi.u_macro``, which is probably why the fault is
  never injected. This was not traced further. From the specification's
  2.9 mW a macro, the macro drop under MBIST would be about 1.4 mV. That is
  an estimate, not a run.
- The deck's unjudged markers rose from 15,295 to 22,322, mostly in the stack
  enclosure rules ``V2.M3.AUX.2`` (2,223 to 4,332) and ``V4.M5.AUX.2``
  (4,496 to 8,855), which the stock grid's stacks break too. The deck ran on
  36 of the 98 windows.
- Drop is static with ideal sources on the M6 pins. The row's own share
  covers the M7 feed.
