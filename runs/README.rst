Runs
====

Each run of the layout flow has a record here, with excerpts of its reports
and its pictures. Slack is the worst at any corner in ps (setup at the slow
corner, hold at the fast one) as sign-off measured it, or as the flow did
where sign-off did not reach the stage. Overflow is that of the final global
route, in tracks, and the DRC count is sign-off's judged markers. Area is the
cell area without fill, taps and macros.

==================================== ======= ============= ===== ===== ==== ======== === ==========
run                                  commit  stage reached WNS   TNS   hold overflow DRC area (um2)
==================================== ======= ============= ===== ===== ==== ======== === ==========
`stop-00 <stop-00-placement.rst>`_   eec0bfa placement     50.2  0     11.4 n/a      n/a 2,540
`stop-01 <stop-01-first-route.rst>`_ 9bac91d sign-off      57.6  0     11.5 0        0   2,969.5
`stop-02 <stop-02-power-grid.rst>`_  b38672a sign-off      45.8  0     13.5 0        0   2,970.9
`row-00 <row-00-placement.rst>`_     abb936e placement     -23.9 -71.8 -6.3 n/a      n/a n/a
`row-01 <row-01-first-route.rst>`_   0a33f0b sign-off      32.1  0     13.3 0        0   2,759.6
`row-02 <row-02-signoff.rst>`_       0d5f4dd SIGNOFF PASS  45.2  0     13.6 0        0   n/a
`row-03 <row-03-closure.rst>`_       a6e9237 sign-off      19.3  0     15.0 0        0   2,846.9
`release-1 <release-1.rst>`_         eced485 SIGNOFF PASS  19.3  0     15.0 0        0   2,846.9
`release-1.1 <release-1.1.rst>`_     0cd2cd1 SIGNOFF PASS  19.3  0     13.5 0        0   2,723.2
`release-1.2 <release-1.2.rst>`_     dbb0e83 SIGNOFF PASS  55.4  0     10.1 0        0   2,762.0
`release-1.3 <release-1.3.rst>`_     93d7dc4 SIGNOFF PASS  55.4  0     10.1 0        0   2,762.0
`release-1.4-a <release-1.4-a.rst>`_ 9742ae3 SIGNOFF PASS  32.6  0     6.8  0        0   2,872.0
`release-1.4 <release-1.4.rst>`_     7ab4db6 SIGNOFF PASS  2.2   0     2.4  0        0   2,417.7
`baseline-1.5 <baseline-1.5.rst>`_   57b9f1c timing, 1.2   -52.8 -1520 2.4  n/a      n/a n/a
`grade-1.5-a <grade-1.5-a.rst>`_     20bc93f SIGNOFF PASS  17.2  0     4.4  0        0   2,364.1
`repair-a <repair-a.rst>`_           c94d526 SIGNOFF PASS  13.2  0     5.4  0        0   2,388.2
`release-1.5 <release-1.5.rst>`_     ebc425f SIGNOFF PASS  13.2  0     5.4  0        0   2,388.2
==================================== ======= ============= ===== ===== ==== ======== === ==========

The release-1, release-1.1 and release-1.2 lines are each one make signoff
from a fresh clone, both levels SIGNOFF PASS, the release bars too; their
slack is the row's. Release 1.1 is the row on the bump pitch (600 um wide),
and release 1.2 adds spare cells, the IDCODE revision cells, guarded row
views and an ECO stage that repairs only sign-off's misses. Its record also
covers the trial of the same layouts (commit 6344295), which recorded
``runs/signoff.csv`` and the base-layer digests. Release 1.3 is revision 2
of the row, made with spare cells and metal alone on release 1.2's row,
whose base its run rebuilds with equal digests. Its line gives revision 2's
row. Release-1.4-a is the first clean run of release 1.4 (clock gates in
the stop, a shorter stop and row, hold to a stated margin): both levels
SIGNOFF PASS, the release bars too, but its row view comparison failed, so
it is not the release; its line gives the row. Release-1.4 is the release:
one make signoff from a fresh clone of 7ab4db6, both levels SIGNOFF PASS
with record and the release bars, every own check passed, with the row's
counters behind gates, hold buffers at the row and the power recovery after
routing; its line gives the row. The row-02 line covers the whole runs stop-full3 and row-full3 (both SIGNOFF PASS);
its slack is the row's.

Baseline-1.5 times release 1.4's layouts at 1.2 GHz before any change for
release 1.5, and groups the failing paths by unit and cause; its line gives
the row at 1.2 GHz. Grade-1.5-a is the first trial of release 1.5's layouts,
built at 1.2 GHz and signed off at both grades in all four configurations
(SIGNOFF PASS), with ``runs/signoff.csv`` recorded from it; its line gives
the row at 1.2 GHz. It is not a release run.

Repair-a lays the row out again after the repair of four reset and handshake
faults in its top logic, with the stop unchanged, and signs it off at both
grades in all four configurations (SIGNOFF PASS) on the development build,
with ``runs/signoff.csv`` recorded from it; its line gives the row at
1.2 GHz. It is not a release run.
Release-1.5 is the release: one make signoff from a fresh clone of ebc425f
beside the checkout, all four configurations SIGNOFF PASS with lock, record
and the release bars, every own check passed; its line gives the row at
1.2 GHz.
