Ring row specification
======================

The ring row (``ring_row``) is one of the eight rows of the 64-stop
express-ring fabric. It holds eight identical stop partitions (``ring_stop``,
instances ``u_stop_0`` to ``u_stop_7`` from west to east) and the shared top
logic, in ASAP7 at 1.06 GHz. Flits move west to east on five lanes, the local
ring and four express rings, and credits move east to west. Every stop serves
the local ring and one express ring, and carries the other three express rings
through as bypass lanes with one register each. The four express rings are
staggered, so each one stops at every fourth node.

The stop is hardened once and placed eight times side by side. The top logic
stands in a strip along the south edge and in a narrow column at each end of
the row. It holds the APB registers on their own clock, an IEEE 1149.1 TAP,
the MBIST sequencer for the row's 48 macros, the flit counters, the
configuration shadows and a retiming register on every lane at both row ends.

============= ============= ================================ ==========================
level         module        instances                        estimate
============= ============= ================================ ==========================
stop          ``ring_stop`` ``u_stop_0`` to ``u_stop_7``     22,000 cells, 6 macros
row           ``ring_row``  top                              12,000 cells of top logic,
                                                             48 macros in all
============= ============= ================================ ==========================

The stop's one sizing parameter is the ejection queue depth ``EJECT_DEPTH``
(8 planned, 4 to 12 accepted). It is fixed once the first synthesis has
counted cells, because it moves the cell count more than anything else.

Every port, register and reset is specified in the companion document
"Interfaces of the ring row". This specification gives the structure behind
it and derives the sizes and margins. Where the interface states a rule, we
refer to it by its section and do not repeat it.

Flits and links
---------------

The flit format, the link rules, route compute and the lane rotation are
given in "Interfaces of the ring row" (sections Flits, Link rules, Route
compute and Lane rotation). Two consequences shape the stop.

First, the fabric is free of deadlock. Every hop moves a flit closer to its
destination, and the virtual channel only rises, at the dateline between
node 63 and node 0. The channel dependency graph therefore has no cycle, as
long as the ejection link keeps draining.

Second, packets never interleave on a channel and never split. Each output
holds a channel from a packet's first flit to its tail, and later flits
follow the route that route compute gave the first flit.

Both properties hold only if the tile keeps its side of the ejection and
injection links. The tile's obligations are:

* It returns every ejection credit within a bounded time, whatever it is
  doing. A tile that holds credits stops its stop's ejection queue and, behind
  it, the ring.
* It sends packets of at most 32 flits, and never longer than the injection
  limit (``tile_inject_limit``) in force when the packet's first flit is sent.
  The injection input requests an output only once the tail is buffered, so a
  longer packet would wait forever for credits that only its own departure
  can return.
* It starts no packet while ``tile_inject_ready`` is low at its port, and
  finishes a packet that it has started.

The injection limit changes only at a packet boundary. ``tile_inject_limit``
follows ``cfg_inject_limit`` only at an edge after which no injection packet
is open on either channel, so a limit lowered by software in mid-packet
cannot strand the open packet.

The stop
--------

================= ===========================================================
unit              contents
================= ===========================================================
input stage       input registers for the local, express (slot 0) and
                  injection inputs, route compute, a route table for each
                  input and channel
buffers           local, express and injection buffers, each two
                  ``fakeregfile_64x64`` macros (bits 63:0 and 127:64) with
                  32 entries for each channel, read and write pointers in
                  flops, and each entry's route (2 bits) and tail bit in flops
switch allocator  requests from six input channels to three outputs, with
                  credits, channel locks and a round-robin grant in one cycle
crossbar          3x3, from the buffers' read data to the local output, the
                  express output and the ejection queue
credit tracking   outstanding counts for the local and express outputs and the
                  ejection link, credit return for the three buffers, one
                  register on each of the three bypassed credit lanes
bypass lanes      one register on each lane, with the lane rotation
ejection queue    ``EJECT_DEPTH`` entries of 129 bits in flops, and its output
                  register toward the tile
MBIST interface   port muxes on every macro, a 64-bit comparator and a sticky
                  fail flag for each macro
================= ===========================================================

The allocator never waits for macro data. It reads the route and tail of the
entry at each buffer's read pointer from the flops beside the buffer, so a
run of single-flit packets leaves at one per cycle. The route table serves
only the write side, where it gives a packet's later flits the route of its
first flit.

Pipeline
~~~~~~~~

Without contention a flit that stays on its level takes four cycles from one
stop's input register to the next one's.

==== =========================================================================
edge stage
==== =========================================================================
0    the flit is captured in the input register
1    route compute has run. The flit is written to its buffer, its route and
     tail to the entry's flops, and for a first flit its route to the table.
2    the allocator has granted. The read address has passed the MBIST port
     mux and is registered in the macro.
3    macro read and crossbar have run. The flit is in the local or express
     output register, which drives the east port, or in the ejection queue.
4    the next stop's input register (its edge 0)
==== =========================================================================

A read and a write never meet on one address in one cycle, because a slot's
credit is returned only after its read and the sender cannot reuse the slot
sooner.

The read is the critical path. The macro's clock-to-output is about 240 ps
at the slow corner (the Liberty's 218 ps with 10% added, because the macro
has a typical view only, so this figure is an estimate). The crossbar's 3:1
mux and the wire from the channel between the macro columns to the output
registers in the east band share the rest of the 915 ps left after setup
uncertainty. The allocator path, from the route flops and outstanding counts
through the grant to the macro's address pins, is the second.

Throughput and credit loops
---------------------------

Every ring output carries one flit per cycle while the ring inputs stay
saturated. Each buffer writes one flit and reads one flit a cycle (the macros
are 1R1W), and the allocator grants each output once a cycle. The remaining
condition is that credits come back before the sender runs out, so the credit
loop must be shorter than the 32 entries that each channel owns.

We count a loop from the edge at which the sender's allocator spends a
credit to the first edge at which it can spend that credit again. The local
loop between neighbouring stops runs as follows.

==== ============================================================
edge event
==== ============================================================
0    sender grants, outstanding count rises
1    flit in the sender's output register
2    receiver's input register
3    receiver's buffer write
4    receiver's grant
5    receiver's read. The credit pulse is in its west credit register.
6    sender's credit input register
7    sender's outstanding count falls
8    sender grants again on this credit
==== ============================================================

The express loop adds the three bypass registers on the lane and the three on
the credit lane, because the next stop on the same express ring is four
stops east. Crossing a row end adds the two retiming registers on the lane
(east end of one row, west end of the next) and two on the credit lane.

============================== ========== ================ ========
loop                           base       row end          total
============================== ========== ================ ========
local, inside a row            8          none             8
local, across a row end        8          4                12
express, inside a row          8 + 6      none             14
express, across a row end      8 + 6      4                18
============================== ========== ================ ========

The longest loop, 18 cycles, is well inside the 32 entries of a channel. A
credit limit of 18 or more therefore sustains one flit per cycle on every
link, and the reset value of 32 leaves 14 cycles for contention and for
registers that an integrator may add between rows. The workload run of the
testbench measures the rate (see Verification).

Top logic
---------

====================== ======================================================
unit                   contents
====================== ======================================================
row-end retiming       one register on every lane and credit wire at the west
                       end and at the east end
APB registers (pclk)   the registers of "Interfaces of the ring row", section
                       APB registers
configuration shadows  clk copies of CTRL, LIMITS and NODE_i that drive the
(clk)                  stops' ``cfg_`` inputs
flit counters (clk)    two 32-bit counters for each stop, fed from its event
                       outputs, with snapshot registers for APB
TAP (tck)              IEEE 1149.1 controller, instruction register, IDCODE,
                       BYPASS, MBIST_START and MBIST_STAT
MBIST sequencer (clk)  March C- with seven backgrounds, broadcast to all
                       stops through a pipelined bus
reset and clock        reset synchronizers, release pipeline, clock gates and
                       synchronizers, each behind its wrapper
====================== ======================================================

Configuration. After a clk reset every shadow is loaded from the APB
registers on one handshake, and ``cfg_ring_enable`` stays low until that load
is done. Later, each APB write loads only its own register's shadow, and a
write waits while an earlier load is in flight, so the stops see writes in
the order issued. The APB registers survive a clk reset, which is how a
configuration written during ``rst_n`` reaches the stops after it.

Injection enable. CTRL.inject_enable drives ``cfg_inject_enable``. While it is
clear, ``tile_inject_ready`` is low, so tiles start no new packet while the
ring keeps running and drains. This is the first step of the drain procedure
below.

Counters. Each counter counts its stop's ``event_inject`` or ``event_eject``
pulses in clk. A snapshot copies all sixteen into holding registers at one
clk edge, and APB reads only the holding registers.

MBIST
-----

Algorithm
~~~~~~~~~

The sequencer applies March C- (10N) to all 48 macros at once, one operation
per clk cycle:

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

With N = 64 words that is 640 operations for one background. March C- with
solid data finds stuck-at, transition and coupling faults between words, but
a short between two bits of one word goes unseen, because both bits always
hold the same value. We therefore run seven backgrounds: solid, and stripes
of 1, 2, 4, 8, 16 and 32 bits (the bit pattern is given in "Interfaces of the
ring row", section Stop behaviour seen at the ports). Any two bit positions
of a 64-bit word differ in at least one of the six bits of their index, so
some stripe background puts opposite values on them.

A run takes 7 x 640 = 4,480 operations, about 4.2 us at 1.06 GHz, plus the
quiet window and the bus pipeline.

Read side
~~~~~~~~~

Each stop computes the expected word from ``mbist_background`` and
``mbist_invert``, compares each macro's read data with it in the read
pipeline, and sets that macro's sticky fail flag on a mismatch. The
sequencer gathers the 48 flags.

A signature register was the other option for the read side. The signature
analyzer in "A Switching Activity Reducing Technique for the Signature
Analyzer" (Murashko and Yarmolik) compacts several response bits per clock
pulse, and so spends fewer clock transitions for each compacted bit than a
scan path feeding an LFSR (section "Switching activity estimation for new
structure of signature analyzer"). We use comparators instead. The March
data is known at every read, so each macro's pass or fail comes directly from
its comparison, there is no signature to precompute for each background, and
the per-macro sticky flag is exactly what the TAP and APB must report. A
shared signature would tell only that some macro failed. We also expect the
macros' own access energy, about 2.9 mW each during MBIST, to dominate the
MBIST workload, so a saving in the compactor's clock activity would hardly
move it (see Power).

Start condition
~~~~~~~~~~~~~~~

Only the TAP starts MBIST. The start is a toggle that the TAP flips in
Update-DR of MBIST_START. The clk side passes it through a two-flop
synchronizer, compares it with its own copy of the last toggle seen, and
takes either change as a start. That copy is returned to tck as the
acknowledge. The TAP ignores a further MBIST_START update while its previous
start is not yet acknowledged, so at most one start is ever pending.

The sequencer accepts a start when it is idle. A start that arrives during a
run stays pending and is accepted when the run ends. On accepting, the
sequencer sets busy, clears done and acknowledges. It then waits until
CTRL.ring_enable is clear and every stop has reported ``event_empty`` with
no ``event_arrival`` for 64 consecutive cycles. Any arrival, a non-empty
stop or a set ring enable restarts the count. The run then sets
``mbist_active``, clears the flags and runs.

We derive the 64 cycles from the longest time between the sequencer seeing
the ring enable clear and the last flit that a sender can still start under
the old ``ready``. Senders act on a registered copy of ``ready``, so we count
the ready path back and the flit path forward. The worst case is an express
lane across a row end.

=================================================== =======
step                                                cycles
=================================================== =======
``cfg_ring_enable`` register, receiver's ready      2
register
west retiming (receiver's row)                      1
east retiming (sender's row)                        1
three bypass registers on the credit lane           3
sender's ready input register                       1
last grant on the old ready, output register        1
three bypass registers on the lane                  3
east and west retiming                              2
receiver's input and ``event_arrival`` registers    1
sequencer's arrival register                        1
total                                               16
=================================================== =======

A local lane across a row end takes 10 cycles by the same count. We take 64
cycles, four times the worst case, so that registers added between rows (two
cycles for each pair) stay covered and a 6-bit counter suffices. A tile
cannot beat the window, because a packet that it has started sits in the
injection buffer until its tail is in, so its stop is not empty.

MBIST leaves the pointers, route flops and outstanding counts as they were.
Traffic resumes when software sets ring_enable again, with no reset.

Drain procedure
~~~~~~~~~~~~~~~

A row whose ring enable is clear cannot drain, because its stops drop
``ready`` toward their senders. Software therefore drains the whole fabric
first, as "Interfaces of the ring row" states in section MBIST:

1. clear CTRL.inject_enable in every row,
2. write COUNT_CTRL.snapshot in every row and add up all EJECT_COUNT
   registers,
3. write COUNT_CTRL.snapshot in every row again and add up all INJECT_COUNT
   registers, repeating from step 2 until the two sums are equal,
4. clear CTRL.ring_enable,
5. start MBIST through the TAP.

The sums work because every injected flit is ejected exactly once and the
counts only grow. With ejections counted before injections, equal sums mean
that nothing was injected between the two snapshots and that every flit
injected before them had already left. We first drained by reading
STATUS.stop_empty row by row, but the rows are read one after another, so a
flit that crosses from an unread row into a row already read escapes that
check. It then stops in a row whose ring enable is clear, and that row's
MBIST waits with busy high. The link model shows both the failure and the
fix. Nothing is lost in that case, and the pending start stays armed:
software that sees busy for more than 10 us sets ring_enable in every row,
drains again and clears it, and the run then starts.

Status copies
~~~~~~~~~~~~~

The sequencer holds done and the 48 flags, and flips a result toggle when a
run ends. Busy falls two cycles before the toggle flips. Done and flags stay
unchanged until the next start is accepted. Each reading domain keeps its own
copy, taken when its synchronized result toggle changes, and serves reads
only from it.

* The pclk side clears its copy of done while its synchronized busy is high,
  except in a cycle in which it takes a copy. Because busy falls first, the
  toggle is never seen while the old busy is still high.
* The tck side clears its copy in the Update-DR that issues a start, and
  takes no copy while that start is pending. A run that ends just after the
  start was issued can then not be reported as its answer, because by the
  time the acknowledge is seen the sequencer has cleared done. A copy is
  taken when TCK runs again if TCK was stopped during a run.
* A copy is taken at least one period of the reading clock after the toggle
  flips. A start pending at the end of a run is accepted, and done cleared,
  within a few clk cycles, so a reader never copies a stale done into a new
  run.
* APB sees a start two or three pclk periods after the sequencer accepts it,
  the time its busy takes to cross.

Clocks, resets and crossings
----------------------------

======== ====== ==================== =====================
clock    pin    func, mbist          shift, capture
======== ====== ==================== =====================
clk      clk    0.943 ns (1.06 GHz)  10 ns
pclk     pclk   10 ns                10 ns
tck      tck    40 ns                10 ns
======== ====== ==================== =====================

The three clocks are asynchronous to each other. Uncertainty is 28 ps for
setup and 8 ps for hold on every clock in every mode. Every crossing uses one
of the schemes below, and each data crossing is bounded with ``set_max_delay
-ignore_clock_latency`` of one clk period (0.943 ns) and ``set_false_path
-hold``, so held data always settles before its qualifier is seen.

======== ======== ============================= ==============================
from     to       signals                       scheme
======== ======== ============================= ==============================
pclk     clk      CTRL, LIMITS, NODE_i          held in pclk, loaded on a
                                                request toggle (two flops),
                                                acknowledged by a toggle back
clk      pclk     load acknowledge              two-flop synchronizer
pclk     clk      snapshot request              toggle, two flops
clk      pclk     flit counters                 held after the snapshot,
                                                qualified by an acknowledge
                                                toggle (two flops)
clk      pclk     config_loaded, stop_empty,    level, two-flop synchronizer
                  busy                          on each bit
clk      pclk     done, 48 flags                held from the result toggle,
                                                copied on the synchronized
                                                toggle (two flops)
clk      tck      done, 48 flags, busy          as for pclk
tck      clk      MBIST start                   toggle, two flops, start on
                                                either change
clk      tck      start acknowledge             two-flop synchronizer
pins     clk,     ``rst_n``, ``apb_presetn``,   reset synchronizer in each
         pclk,    ``tap_trst_n``                domain that the reset clears,
         tck                                    asynchronous assert, release
                                                through two flops
======== ======== ============================= ==============================

A reset of the sending side changes its toggle with no request behind it, so
the clk side must follow that change rather than act on it. Every clk
receiver copies the other side's toggle without acting while either side is
in reset, and for two cycles after, which we call its hold window.

Resets
~~~~~~

Each reset pin has a synchronizer of asynchronous-clear flops in every domain
that it clears: its own, and the others through a copy. Each asserts at once
and releases after two edges of its own clock. In clk the synchronized
``rst_n`` then passes a pipeline of three registers, the last one shared by
each pair of stops, to every stop, both end columns and the strip, so all of
them enter and leave reset at the same edge. The stops' flops have
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
TAP controller, the instruction register and the start toggle clear
asynchronously on ``tap_trst_n`` itself, stay off the scan chains, and clear
with TCK stopped.

The minimum length follows from the hold windows. When a reset clears the
other side of a handshake, that side's synchronous flops clear at its first
clock edge after the pin falls, and the toggle that they clear must reach the
clk receiver before its hold window ends. Take ``apb_presetn``. The pclk
request toggle clears at most one pclk period (10 ns) after the fall and
needs up to three clk cycles to cross. The clk hold window lasts until two
clk edges after the rise for the copy's release and two cycles more, four clk
cycles in all. The pulse must therefore last at least 10 ns less one clk
cycle, about 9 ns. For ``rst_n`` the pclk half clears in the same 10 ns,
while the clk side is held for the synchronizer, the three-stage pipeline and
the two cycles, seven clk cycles after the rise, so about 4 ns would do. The
tck half of ``rst_n`` is only the TAP's status copy, which sends nothing back.
For ``tap_trst_n`` the start toggle clears asynchronously at the fall, well
inside the clk hold window, so any length works.

We do not run the resets at these edges. Each reset is held for four periods
of the slowest clock that it clears, so that every domain has taken it at
several edges while the pin is still low and does not rest on its
synchronizer's release, and we add a quarter for clock tolerance.

================= ============================ ============ =========== =========
reset             domains it clears            slowest      need        minimum
================= ============================ ============ =========== =========
``rst_n``         clk, pclk half, tck half     tck, 40 ns   about 4 ns  200 ns
``apb_presetn``   pclk, clk half               pclk, 10 ns  about 9 ns  50 ns
``tap_trst_n``    tck, clk half                tck, 40 ns   none        200 ns
================= ============================ ============ =========== =========

These lengths assume TCK runs. If TCK is stopped during ``rst_n`` or
``tap_trst_n``, the tck synchronizer stays asserted until two TCK edges after
TCK restarts, so the TAP's synchronous flops, its status copy among them,
clear at the first TCK edge. That edge comes before any instruction can be
shifted, so a stopped TCK changes nothing that software can see. The clk
half of a TAP reset is covered by the clk hold window while TCK is stopped.
pclk must run during ``rst_n`` and ``apb_presetn``, because the pclk half of
each is what the length protects.

The final lengths are entered in "Interfaces of the ring row", section
Resets.

A reset of one domain alone does what "Interfaces of the ring row" states in
section Resets. In short, a pclk reset alone leaves the shadows and traffic
as they were, and APB reads show reset values until software writes again. A
clk reset alone reloads every shadow from the APB registers before
``cfg_ring_enable`` rises, and loses the flits in the row, so it is supported
only as part of the fabric-wide ``rst_n``. A TAP reset alone returns the TAP
to Test-Logic-Reset with IDCODE loaded, never starts MBIST, and leaves a run
in progress to finish. No port accepts a transfer while the logic behind it
is in reset.

In the scan modes the synchronizers' outputs are replaced by the reset pins,
so the tester controls every reset, and ``scan_mode`` holds the TAP in reset.

Modes
-----

=========== ============ ======================================================
mode        clocks       held by case analysis
=========== ============ ======================================================
``func``    functional   ``scan_mode`` 0, ``scan_en`` 0
``mbist``   functional   ``scan_mode`` 0, ``scan_en`` 0, the MBIST-active
                         register 1
``shift``   all 10 ns    ``scan_mode`` 1, ``scan_en`` 1
``capture`` all 10 ns    ``scan_mode`` 1, ``scan_en`` 0
=========== ============ ======================================================

Both levels are timed in all four modes. In ``mbist`` the macros' inputs come
from the MBIST bus, so the functional paths into the macros drop out and the
MBIST bus, comparators and flag paths are timed at full rate. In ``func`` the
MBIST-active register is left free, which times both sets of paths. In the
scan modes every port is held to 40% of 10 ns.

Floorplan
---------

Stop
~~~~

The stop is a rectangle twice as tall as wide at 46% utilization, because the
lanes, not the cells, set its size. Cell area grows 8 to 24% from the scan
netlist to the routed design, so we size the core as

   core area = (1.15 x synthesized cell area + 1,404 um2) / 0.46

where 1,404 um2 is the six macros (8.36 by 28 um each). Until the first
synthesis we take the 22,000-cell estimate at an assumed average ASAP7 cell
area of 0.12 um2 (about one flop of 0.29 um2 in seven cells, the rest small
gates), which gives 2,640 um2 of cells and a core of 9,650 um2. At 1:2 that
is about 69 by 138 um. The outline is fitted again from the first synthesis
and once more after the first routed run.

The stop is cut into bands by the data flow.

============ ===================================================================
band         contents
============ ===================================================================
middle       two macro columns of three (84 um tall) with a 16 um channel
             between them. The west column holds bits 63:0 and the east column
             bits 127:64 of the express, local and injection buffers, from
             south to north. Pin edges face the channel, so the west column
             is mirrored. The channel holds the buffer control, MBIST muxes,
             comparators and crossbar.
west         input registers and route compute, beside the west column
east         output registers, allocator and credit counters, beside the east
             column
north        injection stage and ejection queue, under the tile pins
south        MBIST and configuration logic, over the control pins
============ ===================================================================

The channel is 16 um wide so that its rows keep tap cells, which the
placement leaves out of rows under 14 um beside a macro.

Pins. Lane pins are on M4 along the west and east edges at the same heights
on both edges, grouped by slot, so each stop's east pins meet its neighbour's
west pins straight across the channel. The bypass slots' pins stand in the
north and south bands, so the bypass lanes run beside the macro columns and
not over them. Credit pins sit beside their lane's group. Tile pins are on M5
along the north edge and control pins (``cfg_``, ``mbist_``, ``event_``,
``clk``, ``rst_n``, ``scan_en``, ``scan_mode``) on M5 along the south edge,
with ``clk`` at the centre.

Routing. The macros block M1 to M4 and M5 runs north to south, so only M6
crosses a macro column east to west. M6 over the columns is left to the
buffers' own write and read data, about 310 wires across each column by our
count, against about 700 if the bypass lanes crossed too. The stop routes
signals and supply on M1 to M6, with supply pins on M6.

Row
~~~

The row is 618 by 156 um by construction:

* width: 12 um west column, eight stops of 69 um with seven 6 um channels,
  12 um east column (12 + 552 + 42 + 12 = 618 um),
* height: 16 um south strip, 138 um of stops, 2 um along the north edge for
  the tile wires (16 + 138 + 2 = 156 um).

The west column holds the west retiming registers and the east column the
east ones, beside the pins they serve. The south strip holds the APB
registers, the TAP, the MBIST sequencer, the counters and the shadows, each
under or between the stops that it serves. The row's ring ports are on the
west and east edges at the stops' pin heights, tile ports on the north edge
above each stop's tile pins, and APB, TAP, scan, clocks and ``rst_n`` on the
south edge. The row routes signals on M1 to M7 (only M7 crosses a stop) and
supply on M7 to M9.

Clock structure
---------------

``clk`` enters at the centre of the south edge. A trunk in the strip splits
three times, binary and symmetric, to the centres of the eight stops' south
edges. Stop ``i`` has its clock pin at x = 46.5 + 75i um, so the branches
are 150, 75 and 37.5 um long at the three levels, and every stop sees the
same wire. The end columns and the strip's clk flops are tapped from the
trunk with delay that matches the stops' own insertion delay.

Inside the stop one tree from the pin reaches every flop and the macros'
clock pins, which are balanced with the registers. The stop's insertion
delay target is 150 ps at the slow corner, and its skew within the stop
30 ps. Between the port registers of two neighbouring stops the skew target
is 20 ps. ``pclk`` and ``tck`` are small trees in the strip.

The stop's port budgets follow from the skew. A path between neighbouring
stops has the period less uncertainty, 915 ps, for both halves, the 6 um
channel wire (about 5 ps) and the 20 ps of skew. With the same external delay
E on every stop port, each half gets 915 - E, so 2 x (915 - E) = 915 - 25
gives E = 470 ps. The stop's ring, credit, control and scan ports therefore
carry 470 ps of input and output delay, and its tile ports 480 ps (the row's
470 ps plus the 2 um of wire to the row edge). Flat timing of the row
confirms these budgets.

Power
-----

Static IR drop must stay within 3% per rail at 1.25 times the larger of two
workloads, full uniform traffic and MBIST on all 48 macros at once. Drop
scales with current, so at the workload itself the limit is 3% / 1.25 = 2.4%.
We share it as 0.4% for the stop and 2.0% for the row, because the drops of
the two levels add. The split may move after the first IR runs, with the sum
held at 2.4%.

Macro power. The requirements take 1.6 mW per macro, reading and writing
every cycle, as an estimate. The kit's macro Liberty charges 1.345 pJ on each
edge of ``rclk`` and ``wclk``, which is 4 x 1.345 pJ x 1.06 GHz = 5.7 mW per
macro at one read and one write per cycle. Sign-off takes its power from that
Liberty, so its figure is the harder one, and ``power.macro_mw`` is not set,
so that no macro counts twice. The SRAM wrapper gates ``rclk`` and ``wclk``
with the read and write enables, so an idle macro draws no access power.
MBIST does one operation per cycle, about 2.9 mW per macro and 137 mW for the
48. Traffic can reach both operations per cycle in a busy buffer. The
project's power script measures both workloads and runs IR on the larger,
first on the first placed row. All macro figures rest on a typical-only
Liberty and are estimates.

Bumps. VDD bumps stand on a 50 um grid over the whole row and VSS bumps on
the same grid offset by 25 um in x and y, about 36 of each. Each bump is
modelled as a set of source points on the M9 straps under its pad.

Grid. The stop has rails along the rows on M1 and M2, M5 straps that join
the macros' M4 supply pins, and M6 straps that form the block's supply pins.
The row adds M7 straps over the stops and a dense M8 and M9 mesh under the
bumps.

Test
----

Sixteen scan chains each run from ``scan_in[k]`` through the top's west end,
all eight stops from west to east, the east end and the strip to
``scan_out[k]``. Each stop carries sixteen segments, one per chain, from
``west_scan_in[k]`` to ``east_scan_out[k]``, each ending in a lockup latch.
In the top a lockup latch ends every segment before a partition or a change
of clock domain. Chains are stitched by placement.

Lengths stay within 1% of one another. The sixteen segments of the stop are
balanced to within one flop, and so are the top's, so two chains differ by
about ten flops at most. With roughly 3,000 flops a stop, a chain holds about
1,700 flops, where 1% is 17.

Clock gates take ``scan_en`` on their test input, and ``scan_en`` gets its
own buffer tree. The TAP's asynchronous-clear flops are off the chains, and
``scan_mode`` holds the TAP in reset. Shift runs at 10 ns on all three clock
pins, and its hold across eight partitions on one clock tree is closed by
the lockup latches and the matched trunk.

MBIST runs under TAP control at full clk rate in the ``mbist`` mode, and each
macro's pass or fail is read through MBIST_STAT on the TAP or MBIST_FAIL_LO
and MBIST_FAIL_HI on APB.

Verification
------------

The specification and a reference model in SystemVerilog come before the
RTL. The self-checking testbench of the row is written from "Interfaces of
the ring row" by someone other than the RTL's author, and tests the stops
where they stand in the row. Its runs are selected by ``+test=NAME``.

============ ==================================================================
run          what it shows
============ ==================================================================
workload     saturates every ring input with flits that stay on their lanes
             and prints ``FIGURE ring_output_flits_per_cycle``, the lowest
             rate of any stop's local and express outputs over at least 1,000
             cycles. It then runs full uniform traffic as the power window.
mbist        runs with and without planted macro faults, including shorts
             between bits of one word, the drain procedure, arrivals in the
             quiet window, repeated runs and status reads across run ends
resets       each reset alone and together, at its minimum length, in mid
             traffic, from a random start state, in each cycle of a transfer
             between clocks, and an access in the first cycle after each
apb          every register, unmapped addresses, ordering of writes, snapshots
tap          every instruction, starts, TAP reset with TCK stopped
random       random traffic against the reference model
review       the cases of the design review that no other run covers
============ ==================================================================

The link protocol and the stop pipeline are model-checked in Murphi before
their RTL, at the smallest size at which requests collide: one model of the
messages between two stops and a tile, and one of the stop's pipeline cycle
by cycle with its route table, route flops and credit counts. They check
ownership of slots and channel locks, data, order and deadlock. The models
have not been run yet. Their findings, and the choices made in writing them,
will be added to this section, and each counterexample becomes a testbench
case.

Our own scripts cover what sign-off does not measure: a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing of the row, the SLVT share (at
most 35% of cells), utilization, channel widths, pin sides, chain lengths,
IR at both workloads, skew and insertion delay, and the cell counts against
the estimates. Results are recorded in runs/, and no figure in this document
comes from a run yet.
