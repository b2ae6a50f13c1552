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

============= ============= ============================ ========================== ==================
level         module        instances                    estimate                   synthesized
============= ============= ============================ ========================== ==================
stop          ``ring_stop`` ``u_stop_0`` to ``u_stop_7`` 22,000 cells, 6 macros     15,528 cells
                                                                                    (stop-full3)
row           ``ring_row``  top                          12,000 cells of top logic, 9,199 cells of top
                                                         48 macros in all           logic (row-full3)
============= ============= ============================ ========================== ==================

The stop's one sizing parameter is the ejection queue depth ``EJECT_DEPTH``
(4 to 12 accepted), which moves the cell count more than anything else. The
first synthesis came out below the estimate at every accepted depth
(stop-00), so the depth is 12, the largest accepted value.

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

The ejection queue's head and tail are 4-bit pointers over 12 entries, so
four codes of each are never reached. The equivalence proof leaves a read at
those codes free, so an immediate assertion in ``stop_eject``
(``pointer_range``) checks in every simulation that head and tail stay below
``EJECT_DEPTH``.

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
shared signature would tell only that some macro failed. The macros' own
access energy, about 2.9 mW each during MBIST, dominates the MBIST workload,
so a saving in the compactor's clock activity would hardly move it (see
Power).

Start condition
~~~~~~~~~~~~~~~

Only the TAP starts MBIST. The start is a toggle that the TAP flips in
Update-DR of MBIST_START. The clk side passes it through a two-flop
synchronizer, compares it with its own copy of the last toggle seen, and
takes either change as a start. That copy is returned to tck as the
acknowledge. The TAP ignores a further MBIST_START update while its previous
start is not yet acknowledged, so at most one start is ever pending.

The sequencer accepts a start when it is idle and out of reset. A start that
arrives during a run, or while the clk side is in reset, stays pending and is
accepted when the run ends or the reset is over. On accepting, the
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
  takes no copy while that start is pending. The TAP marks its own start as
  open until the acknowledge returns. ``tap_trst_n`` clears the toggle and the
  mark but not the copy, so the toggle then differs from the acknowledge with
  no start behind it, and the copy keeps the last run's result. A run that ends just after the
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

In ``func`` and ``mbist`` the three clocks are asynchronous to each other.
Uncertainty is 28 ps for setup and 8 ps for hold on every clock in every
mode. Every crossing uses one of the schemes below. In the functional modes
each pair of clocks is bounded with ``set_max_delay -ignore_clock_latency``
of one clk period (0.943 ns), so held data always settles before its
qualifier is seen, and its hold check is dropped with ``set_false_path
-hold``, because the launching and capturing edges are unrelated.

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
the clk side must follow that change rather than act on it. A clk receiver
copies the other side's toggle without acting while that side is in reset
and for two cycles after, which we call its hold window. The receivers of the
pclk toggles (configuration load and snapshot) also hold through a clk reset
and two cycles after it, because the shadows and counters are being cleared
and the full reload after a clk reset covers any load that they drop. The
MBIST start receiver holds for a TAP reset only, so a start issued during a
clk reset stays pending.

The window's reset terms come from synchronizers that assert asynchronously
with the pin. Each receiver therefore registers its window before the window
gates a load, a snapshot or a start, and a reset that falls at the edge of a
load or a start reaches every flop of it alike, so the load or start is taken
whole or not at all. The register costs none of the window, since a toggle
that a reset moves needs two more clk edges through its synchronizer. For the
same reason the APB side registers its copy of ``rst_n`` before it gates a
reload.

Scan clocking
~~~~~~~~~~~~~

In shift and capture the tester drives ``clk``, ``pclk`` and ``tck`` from
one clock at 10 ns, all three rising on the same edge. Shift pulses them
together in every cycle, and capture pulses all three together once. The
paths between the domains are then paths of one clock, and the scan modes
time them so, with no exception between the three clocks. They are real
paths in both modes: a chain that changes clock passes from a register of
one domain into one of another, and a capture pulse clocks every crossing at
once.

Such a path holds only if both ends see the edge at nearly the same time.
The clk trunk spans the row, so the top's clk registers see the edge about
336 ps after the pin at the slow corner (row-02), while the pclk and tck
trees alone take 70 to 86 ps (row-01). The row's clock stage therefore puts
buffers ahead of the pclk and tck roots, one at a time, until the mean
arrival at their registers is within 8 ps of that of the top's clk registers
at the slow corner. The release run took 12 buffers on pclk and 13 on tck.
The layout constraints keep the functional bound on each crossing together
with its hold check, so that the flow's hold repair pads the cross-domain
hold that the scan modes need. Every scan path that changes clock also goes
through a lockup latch (see Test).

``scan_en`` is left free in capture at both levels, so its tree from the pin
to about 36,000 scan enables and the clock gates is timed against the
tester's cycle. The tester changes it 4 ns (40%) into the cycle before a
capture pulse and before the first shift pulse after it. The row's capture
constraints give it that input delay, and the stop's add 300 ps for the
row's own tree from its pin to the stop's.

Resets
~~~~~~

Each reset pin has a synchronizer of asynchronous-clear flops in every domain
that it clears: its own, and the others through a copy. Each asserts at once
and releases after two edges of its own clock. In clk the synchronized
``rst_n`` then passes a pipeline of three registers, the last one shared by
each pair of stops, to every stop, both end columns and the strip, so all of
them enter and leave reset at the same edge. The stops' flops have
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
TAP controller, the instruction register, the start toggle and its open mark
clear asynchronously on ``tap_trst_n`` itself, stay off the scan chains, and clear
with TCK stopped.

The minimum length follows from the hold windows. When a reset clears the
other side of a handshake, that side's synchronous flops clear at its first
clock edge after the pin falls, and the toggle that they clear must reach the
clk receiver before its hold window ends. Take ``apb_presetn``. The pclk
request toggle clears at most one pclk period (10 ns) after the fall and
needs up to three clk cycles to cross. The clk hold window lasts until two
clk edges after the rise for the copy's release, two cycles more and one for
its register, five clk cycles in all. The pulse must therefore last at least
10 ns less two clk cycles, about 8 ns. For ``rst_n`` the pclk half clears in
the same 10 ns, while the clk receivers of the pclk toggles are held for the
synchronizer, the three-stage pipeline, the two cycles and the register,
eight clk cycles after the rise, so about 3 ns would do. The tck half of
``rst_n`` is only the TAP's status copy, which sends nothing back.
For ``tap_trst_n`` the start toggle clears asynchronously at the fall, well
inside the clk hold window, so any length works.

We do not run the resets at these edges. Each reset is held for four periods
of the slowest clock that it clears, so that every domain has taken it at
several edges while the pin is still low and does not rest on its
synchronizer's release, and we add a quarter for clock tolerance.

================= ============================ ============ =========== =========
reset             domains it clears            slowest      need        minimum
================= ============================ ============ =========== =========
``rst_n``         clk, pclk half, tck half     tck, 40 ns   about 3 ns  200 ns
``apb_presetn``   pclk, clk half               pclk, 10 ns  about 8 ns  50 ns
``tap_trst_n``    tck, clk half                tck, 40 ns   none        200 ns
================= ============================ ============ =========== =========

These lengths assume TCK runs. If TCK is stopped during ``rst_n``, its tck
synchronizer stays asserted until two TCK edges after TCK restarts, so the
TAP's status copy clears at the first TCK edge. That edge comes before any
instruction can be shifted, so a stopped TCK changes nothing that software
can see. ``tap_trst_n`` clears its flops asynchronously, so it needs no TCK,
and it leaves the status copy as it was. The clk half of a TAP reset is
covered by the clk hold window while TCK is stopped.

``clk`` and ``pclk`` must run while ``rst_n`` is low, and ``pclk`` while
``apb_presetn`` is low. The clk side resets only on clk edges, since the
release pipeline has no reset and the stops' flops reset synchronously, so
``rst_n`` needs at least the clk cycles of its synchronizer, the three-stage
pipeline and the stops' reset, which the 200 ns minimum gives at the rated
period.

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
is in reset. The APB response flops reset at the first pclk edge of
``apb_presetn``, so ``apb_pready`` and ``apb_pslverr`` are also masked by a
synchronizer of their own, which clears with the pin.

In the scan modes the synchronizers' outputs are replaced by the reset pins,
so the tester controls every reset, and ``scan_mode`` holds the TAP in reset.
The APB response's synchronizer is the exception and keeps its flops, so that
no path runs from ``apb_presetn`` to the APB outputs.

Modes
-----

=========== ============ ======================================================
mode        clocks       held by case analysis
=========== ============ ======================================================
``func``    functional   ``scan_mode`` 0, ``scan_en`` 0
``mbist``   functional   ``scan_mode`` 0, ``scan_en`` 0, the MBIST-active
                         register 1
``shift``   one, 10 ns   ``scan_mode`` 1, ``scan_en`` 1
``capture`` one, 10 ns   ``scan_mode`` 1 (``scan_en`` left free)
=========== ============ ======================================================

Both levels are timed in all four modes. In ``mbist`` the macros' inputs come
from the MBIST bus, so the functional paths into the macros drop out and the
MBIST bus, comparators and flag paths are timed at full rate. In ``func`` the
MBIST-active register is left free, which times both sets of paths. In the
scan modes the three clocks are one, as described in Scan clocking, and every
port is held to 40% of 10 ns. Capture leaves ``scan_en`` free, which times
its tree and the shift paths as well.

Floorplan
---------

Stop
~~~~

The stop is a rectangle about twice as tall as wide, and its routed content
fills 46% of the core, within half a point either way. The lanes, not the
cells, set its size. The outline is fitted to what the routed stop holds:

   core area = (routed cell area + 1,404 um2 + tap area) / 0.46

where 1,404 um2 is the six macros (8.36 by 28 um each). The first outline was
sized from the scan netlist, (1.15 x 2,540 + 1,404) / 0.46 = 9,404 um2,
allowing 15% growth of the cell area through the clock trees, hold buffers
and repair. The cells grew 17% and the routed stop reached 47.3%
(stop-full3), so the outline was fitted again to the routed content, and
routed at 45.8% (release-1) with 4,429 um2 of cells, taps and macros.
Release 1.4 puts the registers that hold under an enable behind clock gates
(see Layout flow), which takes out their enable multiplexers. Its first
gated stop routed 4,241 um2 in the old outline, so the outline was fitted
again, and the routed stop holds 4,250 um2.

The width is then set by the row, which must be a whole number of bump
pitches (see Row below). Eight stops, seven channels and two end columns in
600 um leave 66.474 um a stop, a core of 1,211 sites (65.394 um). The height
gives the area, 4,241 / 0.46 = 9,220 um2, which is 522 rows (140.940 um).
Release 1.2's stop was 546 rows (147.420 um) for 4,429 um2.

=================== ============================== ==========
figure              size                           area (um2)
=================== ============================== ==========
core                65.394 x 140.940 um            9,217
die (0.54 um ring)  66.474 x 142.020 um            9,441
=================== ============================== ==========

Sign-off holds the die to at most 9,950 um2, and the targets script holds
the routed stop's utilization to 46% within half a point. The aspect ratio
is 2.14.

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

The row is 600 um wide, twelve bump pitches, so that rows abutted east edge
to west edge stand on one bump grid (see Power). Every stop's corner must lie
on the sites, the rows and the M4 and M5 tracks, which come in steps of
0.432 um across and 2.16 um up. The channels are set at 6 um and the strip at
16 um, each fitted to those steps: the stop pitch rounds up to 72.576 um and
the channel takes the rest. The stops are centred on the row, and the two end
columns take what is left of the 600 um.

* width: 12.960 um west column, eight stops of 66.474 um with seven
  6.102 um channels, 12.534 um east column (12.960 + 531.792 + 42.714 +
  12.534 = 600.000 um),
* height: 17.280 um south strip, 142.020 um of stops, 7.020 um along the
  north edge for the tile wires (17.280 + 142.020 + 7.020 = 166.320 um).

The row's height is set by the bump grid and not by the stops. Pads are
16 um and their rows alternate VDD and VSS every 25 um, so seven pad rows fit
inside a row only from 6 x 25 + 16 = 166.0 um up, and six only up to 159.0
um. Between the two, a pad of the chip's grid would straddle the row's edge.
The stops and strip take 159.3 um, so the north band takes the rest of the
166.32 um. The placement rows stop one row below the top edge, so that the
topmost rail gets vias up to the straps like every other.

The die is 99,792 um2 (release 1.2: 100,440 um2), and sign-off holds it to
at most 101,500 um2.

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
edges. Stop ``i`` has its clock pin at x = 46.188 + 72.576i um, so the
branches are 145.2, 72.6 and 36.3 um long at the three levels, and every
stop sees the same wire. The end columns and the strip's clk flops are tapped from the
trunk with delay that matches the stops' own insertion delay, which the
stop's view sessions write beside its views (134.2 ps at SS and 89.3 ps at FF
for release 1.5's stop). The tree builder does not balance a gate's branch
against its tap, so each gate's clock pin is first moved up its tap's tree,
or given delay cells, until its registers' mean is as near the tap's as a
step allows. In release 1.4, without that step, the counters' gated
registers saw ``clk`` some 60 ps after the rest of the strip and moved the
register from which the port budgets count. The taps are matched after the
gates, because the gates' moves load the taps' trees, and the match counts
the registers that no clock gate clocks. A delay cell goes ahead of a tap
only where it brings the gap nearer zero.

The row's clock target is the offset of its mean register arrival from the
stops' registers, which the row's clock report gives and which the stops'
tile budget counts as 10 ps. Every tap hangs behind its stop's leaf, because
the two end columns hold half of the top's clk registers and their ring
inputs are padded for hold against the mean. Inner taps beside their leaves
brought the offset within 7 ps at both corners, but left the columns 9 ps
after the mean at FF and their inputs with more padding. The routed row has
+11.4 ps at SS and -3.4 ps at FF (run repair-a). The 1.4 ps over the budget's
10 ps comes out of the stops' own margin, and the tile inputs keep +13.2 ps
of setup at 1.2 GHz.

Inside the stop one tree from the pin reaches every flop and the macros'
clock pins, which are balanced with the registers. The tree's buffers are
SLVT. The stop's insertion delay target is 135 to 165 ps at the slow corner
in sign-off, and its skew within the stop at most 25 ps. The ECO stage's
power recovery, which makes the clock buffers behind the gates smaller, keeps
the skew within 24 ps. The row drives each stop's ``clk`` pin from a BUFx16f of its trunk,
and the stop is timed with a BUFx8 there, the strongest driver that sign-off
admits at a port. With the BUFx4 of the other ports, the 59 um of wire from
the pin to the tree's root added about 10 ps. ``pclk`` and ``tck`` are small trees in the strip, each delayed at its
root to the insertion of the top's clk registers (see Scan clocking).

The stop's port budgets follow from the wire and the skew. A lane between two
stops, or between a stop and a row-end register, runs from an output flop
across a 6.102 um channel (about 5 ps of wire) into an input flop, with up to
30 ps of skew between the two partitions. Each side gets half of that path,
so every ring and credit port of the stop has (943 + 5 + 30) / 2 = 489 ps
outside, and the two halves inside add up to the period less wire and skew.
A scan lane leaves through a lockup latch that opens on the falling edge, so
its two halves share half a period, (471.5 + 35) / 2 = 253 ps. Tile ports
take the row's 470 ps plus the row's port buffer (up to 20 ps), a few
microns of north-band wire (5 ps) and the offset of the row's mean register
arrival from the stop's (up to 10 ps), 505 ps in all. The row's tile port
buffers stay plain buffers, and hold on the tile inputs is repaired inside
the stop, whose tile inputs may change 10 ps before its mean arrival. The strip's
control outputs reach the stop within 200 ps, and its counters and status
registers take the events and fail flags with 450 ps outside. Every output
holds 30 ps after the edge, which covers the skew for the flop on the other
side. Flat timing of the row times the paths across these budgets, and in
row-02 it met them in every mode at SS and FF.

Speed grades
------------

Release 1.5 closes the same row at 1.2 GHz (a period of 833 ps at SS,
0.63 V, 100 C) as well as at 1.06 GHz. Each level has one layout, built at
1.2 GHz, and it is signed off at both grades: the configurations ``stop`` and
``row`` judge it at 1.06 GHz, ``stop_1200`` and ``row_1200`` at 1.2 GHz. A
grade's own limits file holds its clock period and port budgets and is read
ahead of the locked limits, so its entries bind first. One set of
constraint files serves both grades, with the period as a parameter
(``CLK_PERIOD_PS``), and the testbench runs at the grade's period, so the
power windows come from activity at that clock.

The uncertainty stays 28 ps for setup and 8 ps for hold, a fixed jitter and
margin. The row's port budgets keep their share of the period, because the
abutting rows and the tiles run on the same clock.

============================= ============== ==============
budget (ps)                   1.06 GHz       1.2 GHz
============================= ============== ==============
clk period                    943            833
row ring ports                380            336
row tile ports                470            415
stop ring ports               489            434
stop scan lane                253            225.75
stop tile ports               505            450
crossing bound, reset bound   943            833
============================= ============== ==============

``pclk`` (100 MHz, APB budget 4.5 ns), ``tck`` (25 MHz), the TAP and scan
ports at 40% of their periods, and scan shift and capture at 100 MHz on all
three clock pins are the same at both grades. MBIST runs at the full clock.

Margins at 1.2 GHz beyond the uncertainty: setup at least +10 ps at SS at
each level and flat, the clock gates' enables included, and hold at least
+5 ps at FF in the stop's own sign-off and +2 ps at the row and flat, since
hold inside a stop comes out some 3 to 6 ps worse flat than alone. The stop
and row configurations at 1.2 GHz hold these as goals, with the stop's clock
target. Own-cell power in the uniform-traffic window at 1.2 GHz may be at
most 10% above release 1.4's energy per cycle at 1.06 GHz (9.34 mW at the
stop, 8.89 mW at the row), and total power at 1.06 GHz stays below release
1.2's in both windows. SLVT cells make up at most 35% of each level and of
the whole row. Synthesis maps to LVT and RVT alone, and only setup repair and
the stop's clock tree take SLVT cells.

Power
-----

Static IR drop must stay within 3% per rail at 1.25 times the larger of two
workloads, full uniform traffic and MBIST on all 48 macros at once. Drop
scales with current, so at the workload itself the limit is 3% / 1.25 = 2.4%.
We share it as 0.4% for the stop and 2.0% for the row, because the drops of
the two levels add.

Macro power. The requirements take 1.6 mW per macro, reading and writing
every cycle, as an estimate. The kit's macro Liberty charges 1.345 pJ on each
edge of ``rclk`` and ``wclk``, which is 4 x 1.345 pJ x 1.06 GHz = 5.7 mW per
macro at one read and one write per cycle. Sign-off takes its power from that
Liberty, so its figure is the harder one, and ``power.macro_mw`` is not set,
so that no macro counts twice. The SRAM wrapper gates ``rclk`` and ``wclk``
with the read and write enables, so an idle macro draws no access power.
MBIST does one operation per cycle, about 2.9 mW per macro and 137 mW for the
48. Traffic can reach both operations per cycle in a busy buffer, but
across a whole stop MBIST is the larger workload. In the released layouts
(release 1.2, unchanged by revision 2) the stop drew 27.2 mW with 0.297%
drop under MBIST against 20.4 mW and 0.23% under uniform traffic. At the row
the traffic window is the larger, 227.3 mW and 0.84% against 224.4 mW and
0.773% under MBIST, because the row's own logic is busier under traffic
while each stop counts at its MBIST power in both. The larger workload of
each level gives 1.25 x (0.297% + 0.84%) = 1.42% against 3%. All macro
figures rest on a typical-only Liberty and are estimates.

The row's traffic-window drop rose from 0.771% in release 1.1 to 0.84% with
0.5% more power. Its worst node moved from stop 3 to the VSS rail along the
die's top edge above stop 7, at the tile input buffer ``input2513`` (551.2,
167.4 um). The row's hold repair upsized the tile input buffers over stops 4
to 7 to BUFx4 in release 1.2, where release 1.1's had upsized those over
stops 0 to 3, so that rail carries 31 BUFx4 of its 54 buffers and 10.2 uW
against 7.8 uW. The drop along the rail shows it fed from its ends alone, so
those few microwatts raise its drop from 4.96 to 5.90 mV. Setting those buffers back to their release
1.1 power in a trial solve of the same grid put the worst node back at stop
3 (0.774%).

Both levels' whole sign-off runs take their power from the MBIST window of
the testbench (``test=mbist``, from ``mbist_start_ns`` to ``mbist_end_ns``),
and the row counts each stop at its MBIST power. The uniform-traffic window
is a run of its own at each level (``make stop-traffic row-traffic``),
judged against the same limit::

   signoff run signoff/row.toml --only power,ir -D power_workload=test=workload \
       -D power_from=uniform_traffic_start_ns -D power_to=uniform_traffic_end_ns

Bumps. The chip has one bump grid: VDD bumps every 50 um in x and y, and
VSS bumps on the same grid moved 25 um in both, each with a 16 um pad. In the
row's coordinates the VDD bumps stand at x = 12.5 + 50i and y = 8.16 + 50j um,
and the VSS bumps at x = 37.5 + 50i and y = 33.16 + 50j um, 48 VDD and 36 VSS
bumps over the row. Every pad lies inside the row, and because the row is
twelve pitches wide the grid continues unbroken across every abutment
("Integrating the ring row", section Supplies and bumps). Each bump is
modelled as source points 2 um apart on the M9 straps of its own net under
its pad.

Grid. The stop has rails along the rows on M1 and M2, M5 straps at a 2.7 um
pitch that join the macros' M4 supply pins, and M6 straps that form the
block's supply pins. The M5 pitch was halved from 5.4 um because the rail
ends beside the macro columns hung from single via stacks (stop-02). The row
adds M7 straps over the stops, landing on their M6 pins, and a mesh of
1.6 um M8 and M9 straps at a seventh of the bump pitch. The VDD straps are
centred on the VDD bumps and the VSS straps lie half a mesh pitch away, so
three straps of its own net run under every pad. Every rail of the band above
the stops reaches a via up to the M5 straps at least every 10.8 um, and the
grid stage fails otherwise. In release 1.2 the VSS rail on the top edge ran
59.4 um over each stop without one and was fed from its ends alone.

Layout flow
-----------

Both levels go through synthesis, floorplan and the swap to scan flops,
placement with scan stitching, the clock tree, global and detailed routing,
fill and an ECO stage. The stop is built first, and the row reads its
abstract, its Liberty views and its GDS. The GDS, the hand-off views and the
sign-off runs of each level all take the ECO's layout.

The layout stages time their own constraints: the functional clocks, with
``scan_en`` left free so that the shift paths get their hold repair in the
same runs, and the crossing bounds kept together with their hold checks (see
Scan clocking).

Clock gates. Synthesis puts every set of 16 or more register bits that
hold under one enable behind the kit's integrated clock gate (ICGx1), in
place of their enable multiplexers. At the stop that is 193 gates for 3,082
of its 4,142 flops, besides the SRAM wrapper's 12. Smaller sets keep their
multiplexers, because a gate for every enable (640 gates, most for five
bits) cost more area and a deeper tree for 0.1 mW less power. The scan swap
puts each gate's test input on ``scan_en``, so shift clocks every flop and
capture clocks through the functional enable. The tree is built through the
gates, and sign-off times each enable against its gate's own clock arrival
in every mode at every corner. No stop RTL changed for the gates, so the
equivalence check proves the gated stop against the same RTL. The row gates
its flit counters alone (``u_counters``): each of the sixteen 32-bit counters
loads only on its event and the snapshot only on a take, so their 1,024 flops
stand behind 64 gates, in sets of 16 bits. In release 1.2 these flops drew
1.39 mW of the row's 9.42 mW of own-cell power in the uniform-traffic window,
nearly all of it their clocks, since they loaded every cycle. The snapshot's
take reads a registered copy of the APB hold window, because synthesis gates
no enable whose path meets a timing exception, and the window's reset terms
come from the reset synchronizers, whose paths from the reset ports are
excepted. The window then starts one clk cycle later, while a toggle that a
reset makes needs two cycles through the request synchronizer, so none is
taken in its place. Gating every eligible set of the row instead (60 bits of
MBIST flags and the like, before the counters had enables) brought those
registers' clock some 70 ps late behind the trunk's taps, widened the row
view's insertion until the abutment budget overran, and cost 1,500 hold
buffers for more power, so the row gates no other register.

Hold margins. Hold is repaired to the 8 ps uncertainty of the constraints
plus a margin. The stop's clock stage repairs every end to 10 ps, since the
stop's ends are 4 to 6 ps worse in flat timing than alone. Its inputs lost
up to 13 ps between that stage's estimate and sign-off's wires, so the route
stage repairs the paths from the inputs alone to 3 ps on the global routes,
and the ECO mends every end under 3 ps at FF in its own timing on
sign-off's parasitics, so that sign-off keeps at least 2 ps. The row
repairs to 3 ps at its clock and route stages, where release 1.2 padded every
end by 10 ps, and pads only the ends that miss that margin
(``-hold_missed_only``): without it the repair also padded ends that met it,
and the west ring inputs came out 49 ps over their need in sign-off. The row's
hold repairs take the kit's hold buffers, HB1xp67 to HB4xp67 (RVT), which the
platform bars with every cell of fractional drive; they are freed for the hold
repair alone (``flow/common/hold_cells.tcl``). For the same delay they draw far
less than BUFx2 and BUFx4: at FF, with a middle slew and load, HB4xp67 gives
37.8 ps for 0.36 fJ of internal energy a cycle and BUFx2 16.7 ps for 0.66 fJ.
The ring inputs need their padding, since their budget counts from a register
near the mean clock arrival, whose early arrival lies some 30 ps before the
end columns' late one at FF. The ring ports' buffers, like the tile ports',
are kept from every repair, so the padding goes behind them: the hold repair
had resized the buffer at 640 of the 660 ring inputs into a hold cell, whose
delay grows with the slew that an abutting row drives. The clock and route
stages pad on their estimates, and on the routed row a ring input kept some
55 ps of hold slack at FF, some 280 ps of padding at SS. The ECO therefore
steps each ring input's hold cells down in size while its least hold slack
at FF on sign-off's parasitics stays at 7 ps. Before that step a receiving
row needed 343 to 358 ps of its 336 ps ring budget against an abutting row
at 1.2 GHz, and after it 271 ps (run repair-a). The stop keeps BUFx2 and BUFx4 for hold: with the
hold buffers its route stage padded the inputs with cells so slow at SS that
setup missed by 43 ps on the global routes.

Power recovery. After routing, the ECO stage of each level gives slack to
power with every mode loaded on sign-off's parasitics
(``flow/common/power_recovery.tcl``): cells on paths with slack to spare take
a smaller size or a higher threshold voltage until the worst setup slack of
the session is 25 ps, with no buffer taken out and no cell moved, and each
clock buffer behind a clock gate steps down through the buffer sizes
(BUFx24 to BUFx4f) while the worst setup slack stays at 25 ps, the least hold
slack into the registers that it drives stays where it was or at the hold
floor, and no slew limit is broken. The tree builder had sized those buffers
like the trunk's, for branches of 16 to 64 flops. Smaller buffers make the
gated registers' clock later, which moves the register that the port budgets
count from: the stage takes the paths from the inputs shorter by the rise of
the mean clock arrival at FF, and mends the ends that this leaves under the
hold floor with the rest. On the stop the recovery resized 798 data cells
and made all 60 clock buffers behind the gates smaller, and its own-cell
power in the uniform-traffic window fell from 7.83 to 7.50 mW, most of it in
the clock (3.13 to 2.80 mW). On the row the worst setup slack of the session
lies under the margin, so no data cell is resized, and 71 of the 72 clock
buffers behind the counters' gates shrank.

The ECO stage runs on the routed, filled database. A sign-off run of the
slack and electrical checks comes first, and the stage reads its failing
items by class: setup, hold, slew, capacitance, fanout and bare ports, and
every endpoint that it reports short of hold. It then loads sign-off's own
parasitics and the SDC of every mode, and repairs only what failed, besides
the power recovery above.
Hold is repaired end by end: a BUFx2 goes ahead of each short endpoint, one
at a time, until the end has gained what it lacked plus 2 ps, which covers
the difference between the stage's timing and sign-off's (under 1 ps on the
ends measured). Setup, slew, capacitance and fanout are repaired only when
an item of their class fails. A path with no sign-off miss therefore keeps
its slack through the stage, except for the power recovery, which spends
setup slack down to 25 ps in the stage's timing, and for the ends under the
hold floor, which the stage pads too: 3 ps at the stop before the recovery
and 6 ps after it, and 5 ps at the row after it, since ends drift by a few ps
once the resized cells' nets are routed again. Only new and resized cells are legalized, the
changed nets are routed incrementally, and the fill goes back in. Spare and
revision cells are never touched, and the stage stops if one of them is
removed, resized or moved. A route round that leaves a net
open or a router violation is followed by another on those nets, and the
stage fails if any is left after four. The stage writes ``eco.odb``,
``eco.def`` and ``eco.v``, and a record (``reports/eco.txt``) of the items
read, the action taken for each class, the hold buffers added and the
slack before and after. The
repair on extracted wires sat at the end of routing before, on the flow's own
extraction; in the ECO stage it works against the parasitics and modes that
sign-off judges.

Spare cells
-----------

Both levels carry spare cells, so that a logic fix found once the layout is
final can be made in metal alone. The fix takes a spare near the logic that
it changes, moves the spare's inputs off their tie cells onto the logic's
nets and connects its output. Every placed cell keeps its master, place and
orientation, which is what sign-off's frozen check with
``keep = ["base_layers"]`` asks of a metal-only change.

Group
~~~~~

The spares come in groups, and every group at both levels holds the same
eleven cells.

============ ===== ============================================ ==========
cell         count use in a fix                                 area (um2)
============ ===== ============================================ ==========
NAND2x1      1     any small function, with the inverters       0.087
NOR2x1       1     any small function, with the inverters       0.087
INVx1        2     a polarity change, or a buffer as a pair     0.087
AOI22x1      1     a two-way mux or an and-or term in one cell  0.146
OAI22x1      1     the or-and form of the same                  0.146
XOR2x2       1     a compare bit or a controlled inverter       0.160
BUFx2        1     a repeater or a hold delay                   0.073
DFFHQNx1     1     one more register or pipeline stage          0.292
TIELOx1      1     the group's low tie                          0.044
TIEHIx1      1     the group's high tie                         0.044
group        11                                                 1.166
============ ===== ============================================ ==========

All of them are RVT, like nearly all of both levels' logic, in x1 sizes,
because synthesis keeps the xp sizes out. We take XOR2x2 because in this kit
it is narrower than XOR2x1 (0.594 um against 0.648 um). A group has one flop
only, since the flop alone is a quarter of the group's area. The flop is the
plain DFFHQNx1 and never a scan flop, so the scan stitching, which takes only
the SDF cells, leaves it off the chains. The 16 chains keep their lengths,
counted without spares: 257 to 258 flops in the stop and 2,253 to 2,254 in
the row.

Ties and names
~~~~~~~~~~~~~~

Group ``n`` has its own tie cells ``spare_n_tie_low`` and
``spare_n_tie_high``, which drive the nets ``spare_n_low`` and
``spare_n_high``. The inputs of the NAND2 and the AOI22 are tied high, and
every other input, the flop's D pin included, is tied low. No spare output
has a net. The other cells are named by group and kind (``spare_3_nand``,
``spare_3_inv_b``, ``spare_3_flop``), so a fix and the frozen check find
every one of them by the prefix ``spare_``.

To use a spare, an ECO takes its input pins off the tie net, connects them
and its output to the logic and routes the changed nets. Nothing is placed,
moved or removed. The tie cells stay where they are, even once their whole
group is in use.

Keeping them
~~~~~~~~~~~~

The spare stage runs in global placement, right after the scan chains are
stitched, and the legalizer then puts the groups on free sites along with
the rest of the logic. Every spare, its tie cells and its tie nets carry
dont_touch in the database, so the repairs, the buffering, the clock tree
and the ECO stage never remove, resize or buffer them. The spare flops alone
leave dont_touch while their clock tree is built, because the tree builder
will not move the clock pin of a kept flop, and take it back right after.

The spare stage writes its list of cells to the build folder
(``spares.txt``), and the targets script compares each level's final layout
with it. Every listed cell must be there with its own master and placed,
nothing else may carry the prefix, the tie nets may reach their own group
only, and no spare pin but a flop's clock may be on any other net.

Flip-flop clocks
~~~~~~~~~~~~~~~~

The spare flops sit on the clock tree like every other register, with D
tied low. We built the stop's tree both ways from the same placed stop of
the spare trial build, once as the flow does it and once with the 18 spare
flops' clock pins tied low.

=============================== =================== ===================
stop, clock tree stage          flops on the tree   clock pins tied
=============================== =================== ===================
tree wire                       5,207 um            5,035 um
latency by the builder (slow)   162.4 to 169.0 ps   153.6 to 171.2 ps
mean register arrival (slow)    160.3 ps            152.8 ps
register skew by the timer      33.3 ps             46.5 ps
worst setup after repair (slow) +58.9 ps            +23.4 ps
=============================== =================== ===================

On the tree, the flops add 172 um (3.4%) of tree wire and 8.5 fF of clock
pin load. With the wire at 0.17 fF/um that is about 38 fF switched every
cycle, or about 20 uW at 0.7 V and 1.06 GHz before the flops' own internal
clock power, against the stop's 27 mW. The builder balanced the tree 7.5 ps
later and tighter, well inside the stop's insertion target (155.6 ps at the
final stage). The difference in setup slack is the builder's doing and not
a cost of either choice, but it shows that the extra sinks do not hurt.

With tied clock pins the tree pays nothing, but the timer sees unclocked
register pins, which the flow's constraint checks reject, and a fix that
uses such a flop must bring a clock wire from the nearest leaf and add a
sink to a leaf that was balanced without it. We keep the flops on the tree,
because a fix then needs only the D and Q wires, and the new register is
clocked like its neighbours.

Placement and distance
~~~~~~~~~~~~~~~~~~~~~~

The stop has a grid of three columns by six rows, 18 groups. The columns
stand in the middle of the west side (x = 7.7 um), of the macro channel
(33.2 um) and of the east side (58.8 um), so they pass the macro columns on
both sides, and the rows are a sixth of the core height apart (24.57 um).
The lowest row lies in the south MBIST band, the next three beside the
macros and the top two in the north injection and ejection band. No cell is
farther than 12.75 um across and 12.3 um up from a column and row crossing,
25 um in all.

The row has 12 groups along the south strip at a 50 um pitch, on its rows at
11.07 and 11.34 um, between the unit regions below and the clock trunk sites
above. Another 12 stand at the same pitch in the two lowest rows of the
north margin, under the tile port buffers, and each end column holds four,
37.1 um apart. The farthest cells, at the bottom of the strip halfway
between two groups, lie 25 um across and 11 um up from one, 36 um in all.

Every standard cell (taps, fill and decap aside) must lie within the
distance below of a spare of each of the eight kinds in the table above, the
tie cells not counted. The targets script measures it on each level's final
layout, from placement origin to placement origin, as the sum of the
distances across and up.

===== ====== ====== ==== ===== ========== ================= ======== =====
level groups spares ties cells area (um2) share of cells    largest  limit
===== ====== ====== ==== ===== ========== ================= ======== =====
stop  18     162    36   198   21.0       0.99% of 20,052   25.3 um  30 um
row   32     288    64   352   37.3       1.57% of 22,439   36.4 um  40 um
===== ====== ====== ==== ===== ========== ================= ======== =====

The share counts every placed standard cell of the level's final layout,
spares included, and the row's counts its own cells without the stops.
The figures are from the targets script on the release 1.2 layouts.

Size and outline
~~~~~~~~~~~~~~~~

The stop's set is about 1% of its placed cells and takes 21.0 um2, 0.22
points of utilization. Its outline is unchanged, and sign-off reads the
routed stop of release 1.2 at 46.0%. That holds because the ECO stage
repairs no more than sign-off's misses (one hold buffer in release 1.2).
With the release 1.1 ECO stage, which padded every hold end to 10 ps, a
trial build of the spares read 46.54%, over the limit of 46% +- 0.5. Should
the stop need more room later, four more rows (1.08 um) give 70.6 um2 of
core, 0.34 points less, and a die of 9,943 um2 within the goal of 9,950
um2. They would move the row's floorplan, pins and bump grid, so they are
not taken.

The row's set is larger than 1% because the row has room. Its die is set by
the stops, and its own rows stay 12% (strip) and 21% (end columns and
margin) full with the spares in, so neither the outline nor the bump grid
changes.

Revision 2
----------

Release 1.3 is revision 2 of the row. It changes one rule of the APB
interface: a write to a read-only register now completes with
``apb_pslverr`` high, where revision 1 completes it without error (the
interface document, APB registers). IDCODE reports version 2. The stop does
not change. We make the change on release 1.2's final row with spare cells
and metal alone, so that the chip keeps every base mask of release 1.2.

Logic
~~~~~

Revision 1's next ``pslverr_q`` is the AND of a completed access out of reset
and the not-mapped decode. It reaches the flop's D through a buffer
(``load_slew10487``). Revision 2 ORs into it a completed write, out of
reset, that is neither a configuration write (CTRL, LIMITS or NODE_i) nor a
write to COUNT_CTRL. Such a write goes to a read-only register or to an
unmapped one, and an unmapped one errs already, so the result is exactly the
new rule. Every term that the new logic needs already exists as a net of
release 1.2's netlist. We picked nets routed on M4 and below where a choice
existed, because a net that gains a pin is routed again whole, and its old
wires go with it.

======== ================ ================================================
spare    output           function
======== ================ ================================================
NAND2    rev2_write_n     not (``apb_pwrite`` and out of reset)
OAI22    rev2_complete_n  not (complete and not COUNT_CTRL), the other
                          input of each pair left on the tie-low
NOR2     rev2_write_done  a completed write out of reset, not to
                          COUNT_CTRL
AOI22    rev2_error_n     not (rev2_write_done and not a configuration
                          write, or revision 1's next pslverr), B2 left on
                          the tie-high
INV      rev2_error       the new next pslverr, into ``load_slew10487``
======== ================ ================================================

The five gates are one group, ``spare_6`` at (174.3, 10.9) um in the south
strip, chosen by the ECO script as the unused group nearest the cells whose
nets it joins (17.7 um on average; the next is ``spare_8`` at 35.7 um). The
paths run on pclk at 10 ns, so timing needs no repair. The IDCODE version
moves as the interface document describes: the nets of bits 28 and 29 swap
between the two cells of their revision pairs.

Method
~~~~~~

The base is release 1.2 rebuilt from its own RTL and scripts (``make
base``): the stop in one make run and the row in a later one, so that the
row reads the stop's own views, each level with the thread count that its
rules fix. Its base-layer digests must equal the recorded ones, and so must
the digest of every GDS layer of both levels (``runs/layer_digest.txt``).

The patch in ``eco/rev2.patch`` changes ``row_apb_regs`` and ``row_tap`` and
the testbench. make applies it to a copy in ``build/rev2/source``, and the
copy is synthesized with release 1.2's settings. That netlist is the
equivalence reference of the changed layout.

The ECO stage (``flow/rev2``) runs in three steps on the row's final
database, the one that release 1.2's sign-off judged:

#. ``edit.tcl`` makes the connections of ``change.tcl`` and removes the
   wires of every net whose pins change. It writes the change's report
   (``change.tsv``): each pin it connects, each net it routes again and why,
   and the candidate spare groups.
#. ``route.tcl`` reads that layout in a scratch session and turns every other
   signal net into a special net, its wires and vias into special shapes.
   The router then sees them as fixed metal, and routes the changed nets alone
   on M1 to M4. The router otherwise moves neighbouring wires and clock
   trunks as it routes, and a FIXED wire status does not stop it.
#. ``splice_def.py`` copies only the changed nets' wiring into the edited
   DEF. It fails unless every other net's entry equals release 1.2's, pins
   and wires alike.

No cell is added, removed, resized or moved, and the gates left unused stay
where they are. The 17 changed nets are the five new ones, the six existing
nets that gain or lose a pin, the group's two tie nets and the four IDCODE
nets. Of these, ``net1804`` (``apb_pwrite`` after its input buffer) had M5
wires, so M5 and V4 lose a few shapes. Every layer from V5 up is unchanged.

Sign-off of revision 2
~~~~~~~~~~~~~~~~~~~~~~

``signoff/row_rev2.toml`` runs every check of the row on revision 2, with
the locked limits, the patched copy's bench, coverage and mutants, and a
``[frozen]`` table against release 1.2's rebuilt row. It keeps the base
layers, ports, pins, pin order and outline, and holds V5 to M9. Its goals
allow no added, removed, moved or resized cell, and at most the 17 rerouted
nets that the report names. The stop keeps release 1.2's layout, views and
sign-off.

The targets script runs on revision 2's layout with the change's report as
the expected connections of the used spares. A spare pin on any net that
the report does not name fails it. The distance to the nearest spare of
each kind is measured over the unused spares and reported: a revision uses
spares up, so around ``spare_6`` the nearest unused OAI22 is now 58.1 um
away (run release-1.3), while the 40 um of the spare plan holds on the
release's base, which no revision changes.

Each revision's testbench also runs on the other revision's netlists, and
both runs must fail on the IDCODE version and on pslverr of read-only
writes alone. The DRC deck checks a sample of the row's windows, so the
revision's checks list the windows that hold a changed net and draw again
with ``--seed`` until each has been checked.

Test
----

Sixteen scan chains each run from ``scan_in[k]`` through the west column,
all eight stops from west to east, the east column and the strip to
``scan_out[k]``. Each stop carries sixteen segments, one per chain, from
``west_scan_in[k]`` to ``east_scan_out[k]``, each ending in a lockup latch.
In the top a lockup latch ends the west column's stripe, the east column's
stripe, the strip's pclk run and its tck run, so every scan path that enters
another partition or changes clock passes one. A chain is therefore the west
column, eight stops, the east column, then the strip's pclk, tck and clk
flops, with 12 lockup latches in all. Chains are stitched by placement.
Each chain ends on a strip flop that no clock gate clocks, since the last
flop drives ``scan_out`` and the counters' gated flops see clk some 60 to 80
ps after the rest of the strip, which broke sign-off's port skew limit.

A lockup latch is open while its clock is low, so the flop after it takes
the value half a cycle after the flop before it launched it. That covers the
difference between the trees at a partition or clock change, as long as the
pclk and tck trees are delayed to clk's insertion (see Scan clocking).

Lengths stay within 1% of one another. The stop has 4,124 scan flops, in 16
segments of 257 or 258 (stop-00). With the top's 3,065 scan flops, a row
chain holds 2,253 or 2,254 flops, 0.04% apart (row-01). The scan shift
simulation passed on every chain of both final netlists (sim-netlist).

Clock gates take ``scan_en`` on their test input, and ``scan_en`` gets its
own buffer tree. The TAP's asynchronous-clear flops are off the chains, and
``scan_mode`` holds the TAP in reset and replaces each reset synchronizer's
output by its pin. Shift and capture run at 10 ns on one tester clock, as
described in Scan clocking. The flat timing script reports setup and hold
into and out of each of the 192 lockup latches (64 at the top, 16 in each
stop) in shift at SS and FF, and the slack of ``scan_en`` in capture.

=============================================== ============ =================
figure (release run)                            corner       value
=============================================== ============ =================
lockup latches, worst hold in or out, shift     FF           19.7 ps
``scan_en`` to scan enables and gates, setup    SS           3,915 ps
``scan_en``, hold                               FF           43.6 ps
row sign-off, worst setup over every mode       SS           +19.3 ps
row sign-off, worst hold over every mode        FF           +13.5 ps
=============================================== ============ =================

The first three lines come from flat timing of the release run (release-1.1),
the last two from the row's whole sign-off run (row-full) of the release run.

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
mbist_edge   tile flits that arrive while the MBIST run starts, against the
             link rules: nothing leaves and no credit returns during the run,
             and each flit taken in before it is delivered once afterwards
============ ==================================================================

The link protocol and the stop pipeline are model-checked in Murphi before
their RTL, at the smallest size at which requests collide: one model of the
messages between two stops and a tile, and one of the stop's pipeline cycle
by cycle with its route table, route flops and credit counts. They check
ownership of slots and channel locks, data, order and deadlock. Their runs,
findings and the choices made in writing them are in "Protocol models", and
each counterexample is a directed case of the testbench.

Every simulation also checks the RTL's immediate assertions, among them
``pointer_range`` in the ejection queue.

Our own scripts cover what sign-off does not measure: a scan shift
simulation that checks every flop of each chain file, a four-state
simulation in which no control output is unknown after reset, flat timing of
the row with its lockup and ``scan_en`` lines, the SLVT share (at most 35% of
cells), the routed stop's utilization (46% within half a point), channel
widths, pin sides, chain lengths, IR at the uniform-traffic workload beside
sign-off's MBIST window, skew and insertion delay, the cell counts against
the estimates, the count of spare cells and their largest distance from
any cell at each level, and for the hand-off the comparison of the row's Liberty with
flat timing, the abutment of two rows and the check of each SDC. Each result
is recorded in the run records, and every measured figure in this document
names the run that made it.
