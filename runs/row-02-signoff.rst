Row and stop, whole sign-off (stop-02 layout, row-02)
=====================================================

After the stop's grid change (stop-02) the stop was rebuilt, its GDS merged
again and the row's GDS merged again with it. A whole sign-off of each level
followed, with the bench configured at both levels.

.. code-block:: text

   make stop stop-gds row-gds
   signoff run signoff/stop.toml --record --out build/signoff/stop-full3 -j 4
   signoff run signoff/row.toml --record --out build/signoff/row-full3 -j 6
   signoff run signoff/stop.toml --only power,ir -D power_workload=test=mbist \
       -D power_from=mbist_start_ns -D power_to=mbist_end_ns --out build/signoff/targets-ir-stop-mbist
   signoff run signoff/row.toml --only power,ir --out build/signoff/targets-ir-row-traffic
   signoff run signoff/row.toml --only power,ir -D power_workload=test=mbist \
       -D power_from=mbist_start_ns -D power_to=mbist_end_ns --out build/signoff/targets-ir-row-mbist

What failed first
-----------------

The first whole stop run after the grid change (``stop-full2``) failed three
checks. ``drc`` and ``lvs`` read a GDS from before the rebuild, because the
rebuild had stopped at the views and never reached the merge::

   fail gds/cells: 5640 cells differ between the GDS and the database

``gatesim`` failed the mbist run on both netlists, because sign-off's
flattening names a macro ``u_u_express_hi.u_macro`` and the testbench's
stuck bit never reached it::

   fail final/test=mbist: ... MBIST_FAIL_LO: register 0x044 reads 0x00000000, expected 0x00200000

The GDS was merged again, and the macro model now compares fault patterns
without escape characters and without the ``u_`` prefixes of each name. The
stop's gatesim then passed 16 of 16 items. The first whole row run
(``row-full2``) passed every check but ``levels``, which read the failing stop
run.

Results
-------

Both whole runs end in SIGNOFF PASS: ``stop-full3`` (28 passed) and
``row-full3`` (29 passed, ``levels`` included).

============================= ================ ================
figure                        stop-full3       row-full3
============================= ================ ================
setup slack, worst (SS)       +45.8 ps         +45.2 ps
hold slack, worst (FF)        +13.5 ps         +13.6 ps
clock insertion, skew         153.8 ps, 11.2   335.9 ps, 23.4
power, workload run           20.2 mW          169.8 mW
IR drop, workload run         0.286%           0.609%
mutants (all, control)        90%, 100%        96.7%, 95%
coverage (lines, branches)    100%, 98.6%      99.7%, 99.1%
DRC judged markers            0                0
============================= ================ ================

IR at both workloads
--------------------

================== ================ ================ =================
level              uniform traffic  MBIST            limit at workload
================== ================ ================ =================
stop               20.2 mW, 0.286%  26.9 mW, 0.318%  0.4%
row                170.8 mW, 0.610% see below        2.0%
================== ================ ================ =================

MBIST is the larger workload at the stop. The row's MBIST run gave 167.6 mW
and 0.608%, but it counts each stop at the power of the stop's own whole run,
which is the traffic window, so it is not the MBIST figure. Scaled by current
to eight stops at 26.9 mW plus the top's 5.9 mW (221 mW), the row's MBIST drop
is about 0.80%. The sum at MBIST is then about 1.12%, or 1.40% at 1.25 times,
against 3%. This scaled figure is an estimate and stands in
``signoff/pending`` until a run measures it. Macro power rests on the
typical-only Liberty of ``fakeregfile_64x64``.

Not run
-------

``make signoff`` from a clean checkout was not run in one go; the levels were
built and judged step by step on one build folder.

Flat timing
-----------

``make row-flat-timing ROW_FLAT_ROW=build/signoff/row-full3
ROW_FLAT_STOP=build/signoff/stop-full3`` read both levels' final netlists and
SPEF and passed every mode at SS and FF: setup +45.3 ps (func, SS), hold
+8.6 ps (every mode, FF), and shift-mode hold into the stops' west edges
+5,014 ps at FF, since each lockup latch opens on the falling edge.
