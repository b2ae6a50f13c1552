Netlist simulations (sim-netlist)
=================================

We simulated the final netlists of the stop and the row in the simulator, in
four states and from X, on the kit's RVT cell models with the specify blocks
off. The kit models no LVT or SLVT cell, so ``scripts/sim/netlist_cells.py``
maps those cells to their RVT twins in a copy under ``build/sim`` and fails on
any cell that is left without a model. The macros run on the project's model
with its stuck-bit package.

.. code-block:: text

   make sim-scan-stop sim-scan-row sim-four-state sim-mbist-netlist

All four targets together take about 30 seconds on two threads. The inputs
were ``build/stop/final.v`` (49,656 instances), ``build/row/final.v`` with the
eight stops taken from the stop's netlist (125,140 instances in the copy), and
``build/row/synth/ring_row.v``, as the flows left them at the time of the run.

Results
-------

============================================ ============================ ======
run                                          checked                      result
============================================ ============================ ======
scan shift, stop                             16 chains, 257 or 258 flops  pass
scan shift, row                              16 chains, 2,253 or 2,254    pass
control outputs after reset, RTL             TCK running and stopped      pass
control outputs, synthesized row             TCK running and stopped      pass
control outputs, final row                   TCK running and stopped      pass
MBIST, stop netlist in the row RTL           committed testbench          pass
MBIST, final row                             committed testbench          pass
MBIST, stop netlist and final row            testbench of the work tree   fail
============================================ ============================ ======

Scan shift
----------

``scripts/sim/scan_shift.py`` reads a chain file, looks up every element in
the netlist and accepts only scan flops (``SDFH``) and lockup latches, so it
derives each chain's length and inversion from the cells themselves. A row
segment of a stop must name exactly the flop count of the stop's own chain.
The generated testbench holds ``scan_mode`` and ``scan_en`` high and every
reset released, drives clk, pclk and tck from one shift clock, and shifts a
random stream three times the longest chain through all chains at once. Each
output bit is compared with the input delayed by the chain length and
inverted once for every flop.

.. code-block:: text

   chain 0: 2254 flops, not inverting, 4523 bits compared, 0 wrong
   chain 12: 2253 flops, inverting, 4524 bits compared, 0 wrong
   SCAN PASS 16 chains

The check was seen to fail on a stop chain file with one flop of chain 5
removed and the later positions renumbered. On a missing netlist or chain
file, and on an unparsed line, it stops before the simulation.

.. code-block:: text

   chain 5: output follows the input after 258 cycles, not inverted
   chain 5: 257 flops, inverting, 532 bits compared, 269 wrong
   ERROR: build/sim/scan_stop_tb.sv:162: SCAN FAIL 1 of 16 chains

Control outputs after reset
---------------------------

``scripts/sim/four_state_tb.sv`` asserts all three resets at time 0 for
exactly their minimum lengths, with every input at a known value and TCK
either running or stopped low during ``tap_trst_n``. Every bit of the ring and
tile credits, readies and valids, ``tile_inject_limit``, ``apb_pready``,
``apb_pslverr``, ``tap_tdo`` and ``scan_out`` was 0 or 1 at 600 ns and at
1,200 ns after the last release, in all six runs. The data buses stay X, as
expected (1,664 flit bits, qualified by their valids). ``apb_prdata`` was
known.

.. code-block:: text

   201.0 ns: resets released, TCK stopped during tap_trst_n
   801.0 ns, after reset: 0 control ports with unknown bits
   1401.0 ns, later: 0 control ports with unknown bits
   FOUR STATE PASS

With ``+omit_reset=rst_n`` the RTL run fails with nine ports unknown. Without
``apb_presetn`` or without ``tap_trst_n`` it still passes, because ``rst_n``
also clears the pclk and tck halves through their synchronized copies, and
TMS held high resets the TAP once TCK runs. The final row's netlist passes even
with ``rst_n`` left out, so the netlist runs are weaker evidence than the RTL
run. The cause was not traced.

MBIST
-----

The row testbench's ``+test=mbist`` ran on the netlists with its March C- runs
on all 48 macros, the stuck bits in stop 3 ``u_express_hi`` and stop 6
``u_local_lo`` (read over the TAP and APB), and the start conditions. The
macros keep their RTL instance paths in the netlists
(``u_stop_3.u_express_hi.u_macro``, an escaped name that the simulator prints
without its backslash), so the fault package finds them. With the committed
testbench both netlist runs pass. A stop netlist whose macro instances were
renamed made the bench fail 37 checks, because the stuck bits then never
appear.

.. code-block:: text

   FIGURE mbist_end_ns 7459.1
   mbist: first run took 4636 clk cycles from Update-DR to done read
   BENCH PASS

The testbench in the work tree, which adds a drain across rows, fails five of
its own checks in the RTL as well as in both netlists, so this failure
belongs to the testbench and the RTL, not to the layout.

.. code-block:: text

   BENCH FAIL at 48024.161 ns: drain across rows: the second flit should wait in the row (tile 7 took 1, 0 in flight)
   BENCH FAIL 5 checks failed in test mbist

The testbench prints its verdict and the simulator exits 0 after a failed
bench, so ``scripts/sim/run_sim.sh`` also requires the pass line and no fail
line.

Not done
--------

Verilator was tried on the stop's scan testbench with the kit's cell models
(``--binary --timing --x-initial unique --x-assign unique``, run with
``+verilator+rand+reset+2``). It built in 150 seconds and accepted the kit's
primitives, but every chain came out about half as long as it is (119 to 137
cycles), the pattern of zero-delay races between the clock tree and the
chain. The MBIST runs were therefore made in the
simulator alone. No run used SDF or specify delays, so hold on the shift paths
rests on the layout's timing alone.
