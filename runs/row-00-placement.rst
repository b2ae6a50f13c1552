Row, first placement (row-00)
=============================

The first synthesis and placement of ``ring_row`` with the eight stops as
hardened blocks, at the real clocks with ideal trees. The stop's views were
the provisional ones that ``flow/row/stop_abstract.tcl`` writes from the
stop's plan and port budgets, because the stop had not been routed yet.

.. code-block:: text

   make row-place row-timing row-checks row-ir row-early row-early-placed

Results
-------

=============================== ===========================================
item                            figure
=============================== ===========================================
top-logic cells, synthesized    9,197 (estimate 12,000, ceiling 24,000)
top-logic cells, placed         12,062 with port and repair buffers
SLVT share of the top logic     4.6% (560 cells)
outline                         619.488 x 157.140 um
channels between stops          6.048 um
strip and columns, utilization  10.3% and 18.9%
func and mbist, slow, setup     -23.9 ps (TNS -71.8 ps)
hold, all modes                 -6.3 ps (no hold repair before the tree)
shift and capture, setup        +222.6 ps
IR estimate (flow's own)        VDD 0.87%, VSS 0.72% at 472 mW
=============================== ===========================================

The strip is 17.28 um high rather than 16 um because each stop's corner must
sit on a 0.432 x 2.16 um grid, so that its pins land on the row's tracks. The
setup misses are five flit-counter endpoints, where synthesis built the 32-bit
increment as a long gate chain, and four configuration nets that fan out from
one strip register to all eight stops. The hold misses are tile inputs into
the provisional stop view.

The IR figure rests on estimated power: 5.71 mW per macro from the kit's
typical-only macro Liberty at one read and one write a cycle, stop logic at
23.9 mW and top logic at 6.2 mW from placed netlists at TT with 50% input
activity, no wires and no tree. It counts only the row's grid, since stop
current enters at the stops' M6 pins. It is an estimate, not sign-off's
figure, which needs the bench's workload.

The early sign-off run on the synthesized netlist and on the placed DEF gave
SIGNOFF PARTIAL with nothing failing, and sign-off's crossings check on the
placed netlist passed 20 of 20 items.
