Stop, first placement (stop-00)
===============================

The first full-size synthesis and placement of ``ring_stop``, at 943 ps with
scan flops, clock gates, 5% OCV, the 10% macro derate and 28/8 ps uncertainty
in, and ideal clocks. It decided the ejection-queue depth and the outline.

.. code-block:: text

   make ci-stop

Cell count and depth
--------------------

The count at the first synthesis is far below the 22,000-cell estimate at
every accepted depth, so ``EJECT_DEPTH`` was set to 12, the largest accepted
value and the one that comes nearest. No logic was added to reach a size.

=========== ======== ==========
EJECT_DEPTH cells    registers
=========== ======== ==========
4           11,853   3,086
8           13,691   3,605
12          15,534   4,124
=========== ======== ==========

At depth 12 the netlist holds 6,911 logic cells, 4,124 flops, 12 clock gates,
16 buffers, 4,463 inverters (the scan flops' QN outputs) and 6 macros. Of the
placed cells 16,056 are RVT, 2,400 LVT and none SLVT.

Outline
-------

The core is sized from the scan netlist rather than the bare synthesis,
because the swap to scan flops alone adds 13% of cell area: (1.15 x 2,540 +
1,404) / 0.46 = 9,404 um2, a core of 68.58 x 137.16 um (die 69.66 x 138.24
um). Placed utilization is 45.4%. Sized from the bare synthesis, an earlier
placement at depth 8 came out at 49.5%, above the plan.

Timing
------

============ =========== ====== ==========
mode         setup (ps)  TNS    hold (ps)
============ =========== ====== ==========
func         +50.2       0      +11.4
mbist        +69.3       0      +11.4
shift        +2,334      0      +11.4
capture      +2,334      0      +11.4
============ =========== ====== ==========

The worst functional path runs from the express credit count
(``u_credit.g_vc[0].u_express.count[4]``) through the allocator to the
injection buffer's packet count, ending in a five-stage carry chain, and
arrives at 837 ps. The macro read path (240 ps, typical plus 10%) through the
crossbar has 428 ps to spare, so no RTL change was needed at this stage.

Checks
------

The flow checks (every constraint matches, no unconstrained endpoint, macros
legal, every supply pin connected), the equivalence proof of the stitched
netlist with ``scan_en`` held at 0, the early sign-off run (SIGNOFF PARTIAL,
nothing failing) and the floorplan and scan check all passed. Each flow check
and the floorplan check was seen to fail once on a deliberately broken input.
Not run at this stage: the clock tree, routing and hold repair.
