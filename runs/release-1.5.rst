Release 1.5: run release-1.5
============================

Release 1.5 is the row at a 1.2 GHz speed grade, with revision 2's function
and the repair of four reset and handshake faults of the row's top logic
(5578ae0). Each level has one layout, built at 833 ps, and it is signed off
at both grades: ``stop`` and ``row`` at 1.06 GHz, ``stop_1200`` and
``row_1200`` at 1.2 GHz.

Run release-1.5 is one ``make signoff`` from a fresh clone of commit
ebc425f beside the project's checkout, with an empty build folder and
``HOME``, from 22:31:

.. code-block:: text

   git clone REPOSITORY ../release-1.5 && cd ../release-1.5 && git checkout ebc425f
   ln -s EMPTY build && HOME=EMPTY make signoff

``runs/signoff.csv`` holds the whole runs of the same layouts on the
development build (trial repair-a, ``runs/repair-a.rst``). The release
build's ``stop/eco.def``, ``stop/final.gds``, ``row/eco.def`` and
``row/final.gds`` are byte for byte the development build's, and ``record``
passed in every whole run. The clone lies beside the checkout, so the
``lock`` check ran and passed in all four configurations.

Steps and verdicts
------------------

.. code-block:: text

   PASS stop (191 s)
   PASS row-gds (232 s)
   PASS stop-signoff (953 s)           SIGNOFF PASS stop: 29 passed, lock and record passed
   PASS stop_1200-signoff (983 s)      SIGNOFF PASS stop_1200: 29 passed, goals included
   PASS row-signoff (1515 s)           SIGNOFF PASS row: 30 passed, lock and record passed
   PASS row_1200-signoff (1542 s)      SIGNOFF PASS row_1200: 30 passed, goals included
   PASS stop-check-floorplan, stop-mode-timing, row-clock-report
   PASS stop-traffic, row-traffic, stop_1200-traffic, row_1200-traffic (252 to 284 s)
   PASS row-flat-timing (108 s), row-flat-timing-1200 (112 s)
   PASS row-abstract, row-bump-grid, row-view-compare (169 s) and its self-test
   PASS row-abutment, row-abutment-1200, sim-netlist
   PASS targets (54 lines), targets-selftest, gate-report, gate-report-1200
   PASS handoff (722 s)                21 of 21 own checks passed
   PASS stop-release (1022 s)          SIGNOFF PASS stop: 29 passed, release bars
   PASS row-release (1592 s)           SIGNOFF PASS row: 30 passed, release bars
   PASS stop_1200-release (1165 s)     SIGNOFF PASS stop_1200: 29 passed, release bars
   PASS row_1200-release (1591 s)      SIGNOFF PASS row_1200: 30 passed, release bars
   release release-1.5 commit ebc425f rc=0 seconds=5472

Result
------

Every figure of the four whole runs equals the trial's (setup, hold and
power below are the release run's):

============================== ============== ============== ==============
figure                         stop           row            limit or goal
============================== ============== ============== ==============
setup at SS, 1.2 GHz           +28.3 ps       +13.2 ps       +10 ps
setup at SS, 1.06 GHz          +69.3 ps       +68.2 ps       0
hold at FF                     +6.3 ps        +5.4 ps        +5 / +2 ps
flat setup, 1.2 / 1.06 GHz                    +17.9 / +78.1  +10 / 0 ps
flat hold at FF, both grades                  +5.2 ps        +2 ps
total power, MBIST, 1.06 GHz   22.902 mW      187.967 mW     below 27.233 /
                                                             224.435 mW
total power, MBIST, 1.2 GHz    25.673 mW      210.747 mW
own-cell power, traffic,       8.450 mW       8.043 mW       9.34 / 8.89 mW
1.2 GHz
============================== ============== ============== ==============

The targets script passed all 54 lines. What stays open is in the README:
the hand-off SDC is written at 1.06 GHz alone, the row's clock offset is
1.4 ps beyond the 10 ps that the stop's tile budget counts, the stop's input
registers load every cycle, the whole row has 152,959 placed cells against
the plan's estimate, and two mutants survive in the stop.
