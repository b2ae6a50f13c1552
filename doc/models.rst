Protocol models
===============

The link protocol and the stop pipeline are model-checked in Murphi before
their RTL is written. We keep two models in ``model/``: ``link.m`` follows
messages around a small ring, and ``stop_pipeline.m`` follows one stop cycle
by cycle. ``make model`` builds every checker with rumur, compiles it with
``cc -O2 -mcx16 -pthread``, runs it with two threads and a limit of 300 s, and
fails on any error, time-out or missing result. The runs with seeded faults
must end in a counterexample that names the expected property, or ``make
model`` fails as well. Build products and logs go to ``build/model/``. The
make fragment is ``model/model.mk`` and the per-run script is
``model/run.sh``, which sets a model's constants with ``sed`` on a copy and
reuses a checker already compiled from the same source.
``MODEL_BUILD_ONLY=1`` makes it stop after the build, so that checkers can be
compiled side by side first.

Link model
----------

The ring has 8 nodes, and each node serves one of four express rings, so an
express link spans 4 nodes (node ``n`` to ``n+4``). The dateline is the hop
from node 7 to node 0, so the local output of node 7 and the express outputs
of nodes 4 to 7 cross it. Nodes 0 to 3 form one row and nodes 4 to 7 the
other. Route compute follows the tables of the interface specification, with
distances taken modulo 8 and ``max(threshold, 4) = 4``.

Every stop has a local, an express and an injection buffer with two channels,
the per-channel route table, the route and tail of every buffered flit, a lock
for each output channel (local, express, ejection) and an outstanding count
for each output channel. Every tile may start a packet to any node on either
injection channel, sends its flits when it holds a credit, keeps the ejected
flits it has not credited and returns those credits whenever it likes. A flit
moves onto the next buffer in one step, and a credit returns in the same step
in which the receiver reads its flit. A stop forwards the head of a channel
when the lock and the count allow it and the next hop's ``ready`` is high
(ring enable set and no MBIST in the next row). The injection channel only
asks once the tail of its packet is buffered.

A message that a state does not expect is an error: a flit for a full buffer,
a flit on a channel that does not match its dateline crossing, a flit of a
second packet on a channel with a packet open, a flit out of order, a flit at
the wrong tile or delivered twice, a credit with no flit outstanding, and any
flit that arrives or is ejected while its row runs MBIST.

Drain and MBIST. When ``DRAIN = 1`` software may clear inject_enable once,
then checks that the fabric is empty, clears ring_enable and lets each row
start MBIST once all of its stops are empty. When both rows are done it sets
ring_enable and inject_enable again and traffic resumes. A read covers one
row, and reads of the two rows happen at different times. ``DRAIN_CHECK``
selects the check: 0 compares flit counters (see the findings below), 1 waits
for STATUS.stop_empty to read all ones in every row, as the interface
specification now says.

Properties:

============================= ==================================================
property                      meaning
============================= ==================================================
ownership (invariant)         while an input channel is sending a packet, the
                              output channel is locked to it
credits (invariant)           every outstanding count equals the flits that the
                              next buffer or the tile holds on that channel
data and order (errors)       each flit reaches its own tile exactly once, in
                              order, with no other packet between its flits on
                              any channel
deadlock (liveness)           from every reachable state a state is reachable
                              in which every packet is delivered and no drain is
                              in progress
============================= ==================================================

Stop pipeline model
-------------------

The model is stop 62 of the 64-node ring with threshold 8, so its local output
stays on the channel of the flit and its express output crosses the dateline
onto channel 1. One step of the model is one clk edge, after the neighbours
and the tile have chosen what they drive in that cycle. The neighbours drive
the local, express and injection lanes and may start a packet on either
channel to node 62 (ejection), node 0 (distance 2) or node 7 (distance 9), and
may send at once with a credit whose pulse arrives in the same cycle. The
receivers downstream and the tile return each credit after any delay.

The stop holds the following registers and tables, all cleared when they carry
no meaning:

================== ============================================================
state              content
================== ============================================================
input registers    one flit for each of the three inputs
buffers            2 entries a channel, write and read pointers with a wrap
                   bit, data in the macro, route and tail in flops
route table        route of the open packet for each input and channel
read stage         buffer, channel, slot, output and output channel of each
                   granted read
output registers   local, express and ejection
locks              holder of every output channel
outstanding counts local and express output channels (limit 1), ejection link
                   channels (limit 1), and ejection-queue reservations
ejection queue     2 entries, shared by both channels, and the tile register
credit pulses      one register for each input and channel
round-robin state  channel pointer of each buffer, input pointer of each output
================== ============================================================

Cycle by cycle:

1. Edge 0 captures the lane in the input register.
2. Edge 1 runs route compute (or takes the route table for a later flit of the
   packet), writes data, route and tail at the write pointer and updates the
   route table.
3. In the next cycle every buffer picks one of its channels that can be
   granted (head route and tail from the flops, output channel free or
   locked to it, a free credit, for injection the packet's tail buffered), by
   its round-robin pointer. Each output then grants one of the buffers that
   picked it, by its own pointer. Edge 2 registers the read address, moves
   the read pointer, adds the credit, and sets the lock, or frees it for a
   tail.
4. Edge 3 loads the output register from the macro. The same edge sets the
   credit pulse back to the sender, so the credit leaves after the read.
5. The ejection output register enters the queue at edge 4. The queue's head
   goes to the tile register when its ejection channel has a credit, and frees
   its reservation.

There is no bypass of the buffer and no stall other than those listed, so a
flit without contention takes edges 0 to 3 from lane to output register.

The properties are the same as in the link model: ownership and credit
invariants (for the inputs and for the ring outputs), errors for a wrong
output, a wrong channel, a changed flit, interleaving, disorder, a second
flit in one output register, a write to a full buffer, a read and a write at
one address at one edge, and a flit entering a full ejection queue. For
deadlock the model counts edges at which nothing moves while the stop holds a
flit, no credit is owed by a receiver and no sender could send. Four such
edges in a row are an error. The liveness proof is kept behind
``PROVE_LIVENESS = 1`` but not run. In a trial on the ring-input
configuration it had explored all 6.7 million states after 80 s, then proved
about 3,500 states a second and was stopped at 120 s.

Results
-------

Every figure comes from one run of the ``model`` target of
``model/model.mk``, made from the checkout through a makefile that includes
it. Seconds are the checker's own run time as it reports it, with two
threads, and leave out the rumur and C compile steps.

==================== ======== ===================================== ============== ========== =========== =====
run                  model    settings                              outcome        states     rules fired s
==================== ======== ===================================== ============== ========== =========== =====
link_traffic         link     2 packets, limits 1                   pass           1,412,273  3,539,808   119
link_limit2          link     2 packets, ring and ejection limit 2  pass           1,916,121  5,345,940   168
link_drain           link     1 packet, drain by counters           pass           14,024     29,423      1
link_drain_by_rows   link     1 packet, drain by stop_empty         liveness fails 5,445      10,432      1
link_bug_credit      link     BUG 1                                 invariant      1,155      1,268       0
link_bug_lock        link     BUG 2                                 invariant      1,039      1,151       0
stop_ring_inputs     pipeline 2 local and 1 express packet          pass           6,736,171  8,667,609   95
stop_injection       pipeline 1 local, 1 express, 1 injection       pass           14,113,159 17,767,218  181
stop_long_injection  pipeline 1 injection packet, input limit 1     no progress    167        167         0
stop_bug_lock        pipeline as stop_ring_inputs, BUG 1            invariant      1,420      1,421       0
stop_bug_route_table pipeline as stop_ring_inputs, BUG 2            wrong output   99,074     106,667     1
stop_bug_credit      pipeline as stop_ring_inputs, BUG 3            invariant      225        226         0
==================== ======== ===================================== ============== ========== =========== =====

Every listed outcome is the one that ``make model`` requires, and the run
took 9 min 26 s of wall time with the checkers already compiled. The link
checkers each take about 5 min to compile, the pipeline checkers about 35 s.
An example line of the output::

  link_traffic: pass, 1412273 states, 3539808 rules fired in 119s. (119 s wall)

The whole pipeline configuration (two local packets, one express and one
injection packet together) was cut down, because it ran into the 300 s limit
with 24.9 million states explored and states still queued. It runs as two
configurations, one without the injection packet and one with a single local
packet.

What the models leave out
-------------------------

Both models:

* Resets, scan, configuration changes and the APB side. Credit limits are
  fixed for each run.
* Message classes and the payload. A flit carries its packet, sequence
  number, tail and channel, and the checker compares them at every output.
* Packets of 1 flit and of more than 2. Both models take the length as a
  constant, and we ran only 2.

Link model:

* Wire and register delays, bypass lanes and row-end retiming. A flit and a
  credit move in one step each, so the 64-cycle quiet window before MBIST is
  not modelled.
* Traffic beyond two packets (one packet with the drain). A deadlock around
  a full ring needs at least eight full local buffers, which is far beyond
  this size, so the model checks the channel of every hop against the
  dateline rule but does not show that the channel graph is free of cycles.
  That rests on the argument in the specification.
* ``ready`` from the tile, and ring_enable is one bit for both rows.

Stop pipeline model:

* One stop only. ``ready`` inputs, MBIST and reset are left out.
* Express channel 1 at this stop, which a 64-node ring cannot deliver.
* The liveness proof, replaced by the progress counter above.

Findings
--------

Drain across rows (problem with the interface specification). The drain in
the interface specification waits until STATUS.stop_empty reads all ones in
every row. Those reads are made at different times, and a flit can move from
a row not yet read into a row already read. Run ``link_drain_by_rows`` shows
it with one 2-flit packet from node 5 to node 4 (distance 7). Its first flit
is delivered. Software clears inject_enable and reads row 0 as empty while the
second flit is still in node 5's injection buffer. The flit then takes the
express link from node 5 to node 1, across the dateline, and the local link
to node 2. Software now reads row 1, whose stops are empty because node 1 has
returned node 5's credit, and clears ring_enable. The flit stays in node 2
with ready low, so row 0 never starts MBIST. A procedure that holds (run
``link_drain``) is the following. After clearing inject_enable in every row,
software takes a counter snapshot in every row and adds up all EJECT_COUNT
registers, then takes a second snapshot in every row and adds up all
INJECT_COUNT registers. The fabric is empty when the two sums are equal
(modulo 2^32), and software then clears ring_enable and starts MBIST. This
works because each counter only grows, so the ejected sum read first is at
most the ejected total at the end of the first pass, and the injected sum
read later is at least the injected total then. A flit that has been
accepted from a tile and not yet ejected keeps them apart, and a packet that a
tile has started has at least one such flit.

Ejection queue flow control (gap in the interface specification). The
specification gives an ejection credit limit of up to 32 and an ejection queue
of ``EJECT_DEPTH`` entries (8), and does not say how the allocator keeps the
queue from overflowing. The pipeline model reserves a queue entry at the grant
and frees it when the flit leaves for the tile, and checks the ejection link's
own per-channel credits at the queue head. The interface specification now
states this rule (section Stop behaviour seen at the ports, Ejection).

Self-addressed injection. A flit injected to its own node is routed to
ejection, but the ejection channel is defined only for ring inputs. Both
models put such a flit on ejection channel 0. The interface specification
settles it the other way: the flit is ejected on the channel on which it was
injected, and the testbench checks that. The models are not changed, because
the choice of channel for a flit that never enters the ring takes part in no
collision that they check.

Packet longer than the injection credit limit. Run ``stop_long_injection``
sets the injection limit to 1 and sends a 2-flit packet. The head waits in
the buffer for a tail that cannot arrive, and the stop makes no progress.
This is the rule of the specification that a packet is never longer than the
injection limit, and the model shows that it is needed.

The clean runs found no fault of ownership, data, order, credits or progress
at these sizes.

Decisions that the specification must state
-------------------------------------------

1. The allocator is input-first. Each buffer offers one channel a cycle,
   chosen by round robin among its channels that can be granted (lock free
   or its own, a credit free, and for injection the tail buffered). Each
   output then grants one buffer by round robin. A pointer moves only on a
   grant.
2. The outstanding count rises and the lock is set at the grant edge. The
   lock is freed at the grant of the tail, so the next packet can be granted
   in the next cycle.
3. The route table is written at the buffer write and closed after the tail
   is written. Route and tail flops hold from the write to the grant.
4. The credit pulse is registered at the edge that loads the output register,
   one edge after the grant. A sender may use a credit in the cycle in which
   its pulse arrives.
5. The injection channel asks only while a tail is buffered on that channel
   (any tail between the read and write pointers, which is the tail of the
   head packet because the buffer keeps order).
6. The ejection queue and self-addressed flits work as in the findings.
7. The drain for MBIST compares the flit counters, as in the findings.

Counterexamples as directed tests
---------------------------------

Each counterexample becomes one directed test of the testbench.

=================== ===========================================================
test                case
=================== ===========================================================
drain_across_rows   With the fabric otherwise idle, a 2-flit packet for the
                    tile of stop 7 enters ``ring_west_local`` with its flits
                    several cycles apart, and software reads STATUS.stop_empty
                    as all ones between them. Software clears ring_enable
                    while the second flit is inside the row and starts MBIST.
                    The flit held in the row must stop MBIST from starting
                    (MBIST_STATUS.done stays 0 and busy stays 1 while the
                    start is pending, and the flit is neither lost nor
                    corrupted). After ring_enable is set the flit is
                    delivered, and the counter comparison then reads equal
                    sums and MBIST starts.
back_to_back_routes Stop 62 (node ID 62, threshold 8). Local channel 0 takes a
                    2-flit packet for node 0 and at once a 2-flit packet for
                    node 7, while the next stop returns no local credit
                    (limit 1), so the first tail waits while the second head
                    is written. The first packet must leave whole on
                    ``east_local``, the second on the express output, channel
                    1 (review finding R1).
eject_collision     Two 2-flit packets for the stop's own node arrive on
                    ``west_local`` and ``west_express[0]`` in the same cycle.
                    The ejection link must carry all of one packet and then
                    all of the other on its channel.
credit_after_read   With the local limit at 1 and no ``east_local_credit``
                    returned, a neighbour sends flits on local channel 0
                    whenever it holds a credit. ``west_local_credit`` must
                    pulse exactly once for each flit that has left on
                    ``east_local``, never earlier, and the stop must deliver
                    every flit once when the credits return.
long_injection      The testbench's tile model must never send a packet
                    longer than ``tile_inject_limit``. With limit 1 the bench
                    asserts this on every packet that it generates.
=================== ===========================================================

Seeded faults
-------------

Each model keeps a ``BUG`` constant, and ``make model`` runs each seeded fault
and requires its counterexample:

=========== ====================================== =============================
model       fault                                  detected by
=========== ====================================== =============================
link        credit returned when the flit arrives  credit invariant
link        lock freed at the head of a 2-flit     ownership invariant
            packet
pipeline    lock freed one flit early              ownership invariant
pipeline    allocator reads the route table, not   flit leaves on the wrong
            the entry's flops (R1 undone)          output
pipeline    credit returned at the buffer write    input credit invariant
=========== ====================================== =============================
