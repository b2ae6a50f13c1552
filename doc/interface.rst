Interfaces of the ring row
==========================

The ring row (``ring_row``) holds eight stops (``ring_stop``, instances
``u_stop_0`` to ``u_stop_7`` from west to east) and the shared top logic.
Flits move west to east, credits east to west. Everything that a port, a
register or a reset does is stated here once, so that a testbench can be
written from this page alone.

Flits
-----

A flit is 128 bits. Bits 127 to 112 are the header.

========== ======= ==============================================
bits       field   meaning
========== ======= ==============================================
127:122    dest    destination node, 0 to 63
121        vc      virtual channel of the link that carries it
120:119    class   message class, carried unchanged
118        tail    last flit of its packet
117:112    source  source node, carried unchanged
111:0      payload carried unchanged
========== ======= ==============================================

A lane is a ``valid`` bit and a flit. A credit lane is two credit wires
(bit ``v`` returns one credit of virtual channel ``v`` with a one-cycle
pulse) and a ``ready`` level.

Link rules
----------

The same rules hold on every link: local ring, express ring, injection
(tile to stop) and ejection (stop to tile).

1. The sender keeps an outstanding count for each virtual channel. It sends a
   flit on channel ``v`` only while that count is below the credit limit,
   adds one for each flit sent and subtracts one for each credit pulse.
   Credit limits above 32 act as 32, because each buffer gives 32 entries to
   each channel. A new ring or ejection limit takes effect at once.
2. The sender writes the header's ``vc`` field for each hop. On the ring a
   packet enters on channel 0. The hop from node 63 to node 0 (the dateline)
   moves it to channel 1, where it stays. The local output of node 63 and the
   express output of nodes 60 to 63 cross the dateline. The ejection link
   carries the ring channel on which the flit arrived. On the injection link
   the tile may use either channel, and the stop puts the flit onto ring
   channel 0 (1 when its first hop crosses the dateline).
3. A packet is the run of flits on one channel of one link up to and including
   the flit with ``tail`` set. Every output, the ejection link included, holds
   a channel for one packet from its first flit to its tail, so packets never
   interleave on a channel. A packet is at most 32 flits.
4. Every flit of a packet takes the route that route compute gave its first
   flit, so a packet never splits.
5. ``ready`` is a level from the receiver. While it is low the sender starts
   no flit on a ring link, and no new packet on the injection link (a tile
   finishes a packet that it has started). Flits already sent are accepted
   and their credits returned, except in reset and while MBIST runs, when
   arriving flits are dropped.
6. ``rst_n`` resets the whole fabric: every row and every tile take it
   together. Rows and tiles may leave it a few cycles apart, and ``ready``
   makes that harmless. A reset of one row alone in traffic loses flits and
   is not supported.
7. The tile must return every ejection credit within a bounded time, whatever
   it is doing. The fabric is free of deadlock under this condition.

Route compute
-------------

With ``d = (dest - node_id) mod 64`` and ``t = max(threshold, 4)``:

============================ ============ =========== ============
input                        ``d = 0``    ``d < t``   ``d >= t``
============================ ============ =========== ============
local ring, injection        ejection     local       express
============================ ============ =========== ============

============================ ============ =============== ============
input                        ``d = 0``    ``1 <= d < 4``  ``d >= 4``
============================ ============ =============== ============
express ring                 ejection     local (demote)  express
============================ ============ =============== ============

The route of a packet's first flit is kept for each input and channel and
used for its later flits. A first flit is routed with the threshold in force
at the edge that captures it, so the threshold may change in traffic. The
node ID may change only while the fabric is drained and CTRL.ring_enable is
clear.

Lane rotation
-------------

Each stop serves the local ring and one express ring. Express slot 0 at the
west edge is the ring that the stop serves. West slots 1, 2 and 3 are bypass
lanes, registered once and driven on east slots 0, 1 and 2. The served express
output leaves on east slot 3. Credit lanes rotate the other way: east credit
slots 0, 1 and 2 are registered once and driven on west credit slots 1, 2 and
3, east credit slot 3 returns the credits and ``ready`` of the stop's own
express output, and west credit slot 0 carries those of its own express
buffer.

Stop ports
----------

Every port is in the ``clk`` domain. Buses of several slots put slot ``s`` at
bits ``[128*s+127:128*s]`` for flits, ``[2*s+1:2*s]`` for credits and bit
``s`` for valid and ready.

===================== ===== ===== =============================================
port                  dir   width meaning
===================== ===== ===== =============================================
clk                   in    1     main clock
rst_n                 in    1     synchronous reset, active low, from the row
scan_en               in    1     scan shift enable
scan_mode             in    1     scan test mode
west_local_valid      in    1     local ring lane in
west_local_flit       in    128
west_local_credit     out   2     credits of the local buffer
west_local_ready      out   1     ready of the local buffer
west_express_valid    in    4     express lanes in, slots 0 to 3
west_express_flit     in    512
west_express_credit   out   8     slot 0: own express buffer; 1 to 3: bypass
west_express_ready    out   4
west_scan_in          in    16    scan chain inputs
east_local_valid      out   1     local ring lane out
east_local_flit       out   128
east_local_credit     in    2
east_local_ready      in    1
east_express_valid    out   4     slots 0 to 2: bypass; slot 3: own output
east_express_flit     out   512
east_express_credit   in    8
east_express_ready    in    4
east_scan_out         out   16    scan chain outputs
tile_inject_valid     in    1     injection lane from the tile
tile_inject_flit      in    128
tile_inject_credit    out   2     credits of the injection buffer
tile_inject_ready     out   1     the tile may start a packet
tile_inject_limit     out   6     injection credit limit in force
tile_eject_valid      out   1     ejection lane to the tile
tile_eject_flit       out   128
tile_eject_credit     in    2     credits from the tile
tile_eject_ready      in    1     the tile is out of reset
cfg_node_id           in    6     this stop's node
cfg_threshold         in    6     promotion threshold
cfg_ring_enable       in    1     ring enable, also low until configured
cfg_inject_enable     in    1     injection enable
cfg_local_limit       in    6     credit limit, local output
cfg_express_limit     in    6     credit limit, express output
cfg_inject_limit      in    6     credit limit, injection link
cfg_eject_limit       in    6     credit limit, ejection link
mbist_active          in    1     MBIST owns the macros
mbist_clear           in    1     clear the fail flags (one cycle)
mbist_read            in    1     read every macro at mbist_address
mbist_write           in    1     write every macro at mbist_address
mbist_address         in    6
mbist_background      in    3     data background, 0 to 6
mbist_invert          in    1     write or expect the inverted background
mbist_fail            out   6     sticky fail flag of each macro
event_inject          out   1     a flit was accepted from the tile
event_eject           out   1     a flit was delivered to the tile
event_empty           out   1     the stop holds no flit and owes no credit
event_arrival         out   1     a flit arrived on any input
===================== ===== ===== =============================================

Every ring, credit and scan port is driven by a flop or feeds a flop. The
output ports of the stop, tile ports included, come from flops.

Macro numbering
~~~~~~~~~~~~~~~

=== ================================ ==============
m   buffer and bits                  instance
=== ================================ ==============
0   local buffer, bits 63:0          u_local_lo
1   local buffer, bits 127:64        u_local_hi
2   express buffer, bits 63:0        u_express_lo
3   express buffer, bits 127:64      u_express_hi
4   injection buffer, bits 63:0      u_inject_lo
5   injection buffer, bits 127:64    u_inject_hi
=== ================================ ==============

In the row, macro ``m`` of stop ``i`` has fail flag ``6*i + m``.

Stop behaviour seen at the ports
--------------------------------

Latency. Without contention, a flit captured from a west lane at edge 0 is
driven on an east lane after edge 3, so it reaches the next stop's input
register at edge 4. A bypass lane takes exactly one cycle. A flit for the tile
reaches ``tile_eject_valid`` at the earliest after edge 5 (the ejection queue
and its output register add two edges).

Outputs. Each of the local output, the express output and the ejection queue
takes at most one flit a cycle, and each buffer gives at most one flit a
cycle. When several input channels want one output in one cycle, a
round-robin grant picks one. The order between packets of different input
channels is free. Flits of one input channel leave in the order in which they
arrived.

Ready. ``west_local_ready``, ``west_express_ready[0]`` and ``tile_inject_ready``
are low in reset, while ``cfg_ring_enable`` is low and while ``mbist_active``
is high. ``tile_inject_ready`` is also low while ``cfg_inject_enable`` is low.
The stop starts no flit on an output whose registered ``ready`` is low, and
finishes no ejection flit while ``tile_eject_ready`` is low.

Injection. The injection input asks for an output only once the tail of its
packet is in the injection buffer. ``tile_inject_limit`` follows
``cfg_inject_limit`` (clamped to 32) only at an edge after which no injection
packet is open on either channel, so the limit stays fixed for the whole of a
packet. A packet longer than the limit in force when its first flit is sent
never completes, because its tail can never be buffered; keeping packets within
the limit is the tile's obligation. A flit that the tile sends to its own node
is ejected on the channel on which it was injected.

Ejection. Every grant to the ejection output reserves one entry of the
ejection queue, so the queue never overflows. The queue is one FIFO for both
channels. Its head goes to the tile when ``tile_eject_ready`` is high and the
tile has a credit for the head's channel, so a head without a credit also holds
back the other channel until the tile returns one.

Credits. The stop returns a buffer's credit after the flit has been read. In
reset all outstanding counts are zero and no credit is returned.

Empty. ``event_empty`` is high when every buffer, input register, bypass
register, output register and ejection queue entry is empty, every outstanding
count is zero and no credit pulse is waiting in a credit register. It is
registered, so it follows the stop's state by one cycle.

MBIST. While ``mbist_active`` is high the macros take their addresses, data
and enables from the ``mbist_`` inputs, arriving flits are dropped, and the
pointers, route flops and outstanding counts keep their values. The data
written or expected in bit ``b`` (0 to 63) of every macro is
``pattern(background, b) ^ invert``, where background 0 is all zeros and
background ``k`` (1 to 6) is ``(b >> (k-1)) & 1``, stripes of ``2^(k-1)``
bits. A read compares each macro's word with that data and sets the macro's
sticky fail flag on a mismatch. ``mbist_clear`` clears all six flags, and
wins over a mismatch at the same edge. The
flags keep their value after MBIST and in functional mode. The stop registers
the ``mbist_`` inputs once, so a flag is set three edges after the edge at
which ``mbist_read`` was registered at the port, and the ready outputs follow
``mbist_active`` one cycle late. Background 7 is not used.

Row ports
---------

========================== ===== ====== =========== ===========================
port                       dir   width  clock       meaning
========================== ===== ====== =========== ===========================
clk                        in    1                  main clock
pclk                       in    1                  APB clock
tck                        in    1                  TAP clock
rst_n                      in    1      async       main reset, active low
ring_west_local_valid      in    1      clk         as the stop's west ports
ring_west_local_flit       in    128    clk
ring_west_local_credit     out   2      clk
ring_west_local_ready      out   1      clk
ring_west_express_valid    in    4      clk
ring_west_express_flit     in    512    clk
ring_west_express_credit   out   8      clk
ring_west_express_ready    out   4      clk
ring_east_local_valid      out   1      clk         as the stop's east ports
ring_east_local_flit       out   128    clk
ring_east_local_credit     in    2      clk
ring_east_local_ready      in    1      clk
ring_east_express_valid    out   4      clk
ring_east_express_flit     out   512    clk
ring_east_express_credit   in    8      clk
ring_east_express_ready    in    4      clk
tile_inject_valid          in    8      clk         stop i at bit i
tile_inject_flit           in    1024   clk         stop i at [128i+127:128i]
tile_inject_credit         out   16     clk         stop i at [2i+1:2i]
tile_inject_ready          out   8      clk
tile_inject_limit          out   48     clk         stop i at [6i+5:6i]
tile_eject_valid           out   8      clk
tile_eject_flit            out   1024   clk
tile_eject_credit          in    16     clk
tile_eject_ready           in    8      clk
apb_presetn                in    1      async       APB reset, active low
apb_psel                   in    1      pclk        APB3 slave
apb_penable                in    1      pclk
apb_pwrite                 in    1      pclk
apb_paddr                  in    12     pclk
apb_pwdata                 in    32     pclk
apb_prdata                 out   32     pclk
apb_pready                 out   1      pclk
apb_pslverr                out   1      pclk
tap_trst_n                 in    1      async       TAP reset, active low
tap_tms                    in    1      tck
tap_tdi                    in    1      tck
tap_tdo                    out   1      tck         changes on the falling edge
scan_in                    in    16     each
scan_out                   out   16     each
scan_en                    in    1
scan_mode                  in    1
========================== ===== ====== =========== ===========================

Tile ports pass straight from the row's north edge to the stops. Every ring
port at the row's edges has one retiming register between the port and the
stop, so the row adds one cycle at each end to every lane and credit lane.

Pin positions
-------------

The stop is 66.474 by 148.500 um and the row 600.000 by 167.400 um. Every pin
lies inside its die against the edge. Lane and scan pins are on M4 at a
0.096 um pitch (scan 0.480 um). Each lane group runs from south to north by
the pins' bit index in their bus, and pins of equal index go in the order
valid, flit, credit, ready, so slot 2 starts ``valid[2]``, ``ready[2]``,
``credit[4]``, ``credit[5]``, ``flit[256]``. A stop's west
and east pins of one slot stand at the same heights, and so do the row's, so
abutting partitions and abutting rows meet pin to pin across the channel or
the joint.

=============================== ================== ==================
group (west and east edges)     stop y (um)        row y (um)
=============================== ================== ==================
express slot 1                  1.212 to 13.788    18.492 to 31.068
express slot 0                  23.244 to 35.820   40.524 to 53.100
local                           52.332 to 64.908   69.612 to 82.188
scan (16 bits, 0 to 15)         84.108 to 91.308   none
express slot 3                  107.772 to 120.348 125.052 to 137.628
express slot 2                  130.380 to 142.956 147.660 to 160.236
=============================== ================== ==================

The scan group joins stops to each other and to the end columns only. The
row's ``scan_in`` and ``scan_out`` stand on its south edge. Tile pins are on M5
along the north edge, ``tile_inject_*`` then ``tile_eject_*`` from west to
east at a 0.192 um pitch, from x = 7.404 to 59.052 um in the stop. The row's
tile pins stand over them, at x = 12.960 + 72.576i um plus the stop's
position for stop ``i``. The stop's control pins are on M5 along the south
edge at a 0.480 um pitch: ``cfg_`` from x = 14.988 to 32.748 um, ``clk`` at
33.228 um, and ``rst_n``, ``scan_en``, ``scan_mode``, ``mbist_`` and
``event_`` from 33.708 to 46.188 um. The row's APB, TAP, scan, clock and
reset pins are on M5 along its south edge.

APB registers
-------------

APB3, 32-bit data, 12-bit byte address, word aligned. Every access takes
at least one wait state. An access to an unmapped address, or with
``apb_paddr[1:0]`` not zero, completes with ``apb_pslverr`` high, reads 0 and
changes nothing. A write to a read-only register (type RO below) changes
nothing, and its response depends on the revision. In revision 1 (release
1.2, IDCODE 0x10050001) it completes without error. In revision 2 (release
1.3, IDCODE 0x20050001) it completes with ``apb_pslverr`` high. In both
revisions it takes one wait state, also while a configuration load or a
counter snapshot is pending, and the access after it behaves as it would
without it. Software tells the revisions apart by IDCODE. Revision 2 is a
metal change of revision 1: the new response comes from five spare cells of
the south strip (``spare_6_nand``, ``spare_6_oai``, ``spare_6_nor``,
``spare_6_aoi`` and ``spare_6_inv_a``) in front of ``u_apb.pslverr_q``, and
the version from the revision cells below (see the specification, Revision 2).

======== ================ ==== ===================================== =========
address  name             type fields                                reset
======== ================ ==== ===================================== =========
0x000    CTRL             RW   0 ring_enable, 1 inject_enable        0
0x004    STATUS           RO   0 config_loaded, 15:8 stop_empty,     0
                               16 mbist_busy
0x008    LIMITS           RW   5:0 local, 13:8 express,              0x20202020
                               21:16 inject, 29:24 eject
0x010+4i NODE_i (i 0..7)  RW   5:0 node_id, 13:8 threshold           i, 8
0x040    MBIST_STATUS     RO   0 done, 1 busy                        0
0x044    MBIST_FAIL_LO    RO   flags 31:0                            0
0x048    MBIST_FAIL_HI    RO   15:0 flags 47:32                      0
0x050    COUNT_CTRL       RW   0 snapshot (write 1 to request; reads 0
                               1 while the snapshot is pending)
0x080+8i INJECT_COUNT_i   RO   flits accepted from tile i            0
0x084+8i EJECT_COUNT_i    RO   flits delivered to tile i             0
======== ================ ==== ===================================== =========

Unused bits read 0. A limit above 32 is stored as 32.

Configuration. The clk-domain shadows of CTRL, LIMITS and NODE_i drive the
stops' ``cfg_`` inputs. A write to one of these registers loads that
register's shadow, and only that one, through a handshake between pclk and
clk. While an earlier load is in flight, a new write to any of them waits
(``apb_pready`` low) until it completes, so writes reach the stops in the
order that software issued them. The shadow is loaded before the write
completes. After a clk reset every shadow is loaded
from the APB registers before ``cfg_ring_enable`` can rise. STATUS.config_loaded
is high once that load is done.

Counters. Each stop's counters count its ``event_inject`` and ``event_eject``
pulses in clk and wrap at 2^32. Writing 1 to COUNT_CTRL.snapshot copies all
sixteen counters into the readable registers at one clk edge. A read of a
counter register while a snapshot is pending waits until it completes.

MBIST status. MBIST_STATUS, MBIST_FAIL_LO and MBIST_FAIL_HI show the result of
the last completed run. ``done`` is 0 after a clk or pclk reset, and from two
or three pclk periods after the start is accepted until that run has
finished, and the flags then belong to that run. ``busy`` is high from the start until the run ends.

TAP
---

IEEE 1149.1 controller, with a 4-bit instruction register. ``tap_trst_n``
clears the controller, the instruction register and the MBIST start toggle
asynchronously, with TCK running or stopped. Scan mode holds the TAP in
reset.

=========== ====== ============ =============================================
instruction code   data reg.    action
=========== ====== ============ =============================================
IDCODE      0001   32 bits      captures 0x20050001 in revision 2 and
                                0x10050001 in revision 1 (the default after
                                reset)
MBIST_START 1000   1 bit        Update-DR starts one MBIST run
MBIST_STAT  1001   49 bits      captures done in bit 0, flag k in bit k+1
BYPASS      1111   1 bit        bypass; every other code acts as BYPASS
=========== ====== ============ =============================================

The TAP's status copy reads done 0 from the Update-DR that starts a run
until that run has finished, and then that run's flags, also when TCK was
stopped during the run. While a start is not yet acknowledged by the clk
side, a further MBIST_START Update-DR is ignored. After a clk reset the copy
reads done 0 until the next run ends. A TAP reset leaves the copy as it was.

IDCODE version
~~~~~~~~~~~~~~

Bits 27:0 of IDCODE are constants of the RTL (part number 0x0050,
manufacturer 0 and the 1 that IEEE 1149.1 puts in bit 0). Bits 31:28 hold the
version, and each of them comes from a revision cell: a tie-high
(``TIEHIx1_ASAP7_75t_R``) and a tie-low (``TIELOx1_ASAP7_75t_R``) cell of the
kit, abutted in one row of the south strip next to the bit's capture flop. The
bit's net is on one cell of the pair, and the other cell's output is left
open. Release 1.2 is version 1, so IDCODE captures 0x10050001. Release 1.3
is version 2 and captures 0x20050001. The version counts revisions of the
function, which software reads, and not layouts: release 1.4 is a new base
with revision 2's function, so it keeps version 2 (0x20050001), with its
revision cells drawn as revision 2 left them. "Integrating the ring row"
says how a chip tells release 1.4's layout from release 1.3's.

======== =============================== ============ ============ ============
IDCODE   instances                       revision 1   revision 2   value 1, 2
======== =============================== ============ ============ ============
bit 28   ``u_tap.u_revision_0.u_high``,  ``u_high``   ``u_low``    1, 0
         ``u_tap.u_revision_0.u_low``
bit 29   ``u_tap.u_revision_1.u_high``,  ``u_low``    ``u_high``   0, 1
         ``u_tap.u_revision_1.u_low``
bit 30   ``u_tap.u_revision_2.u_high``,  ``u_low``    ``u_low``    0, 0
         ``u_tap.u_revision_2.u_low``
bit 31   ``u_tap.u_revision_3.u_high``,  ``u_low``    ``u_low``    0, 0
         ``u_tap.u_revision_3.u_low``
======== =============================== ============ ============ ============

The names are those of the netlist and the layout, where the hierarchy is
flattened with dots. Synthesis keeps all eight cells, the unused one of each
pair too, and from global placement on they are fixed and dont_touch, so that
no repair removes, resizes, buffers or moves them.

A metal revision flips a bit by moving its net from the output of one cell
of the pair to the output of the other: from ``u_low`` to ``u_high`` sets the
bit, and the reverse clears it. Every cell keeps its master, place and
orientation, so only metal and via layers change. Version 2 (IDCODE
0x20050001), for example, moves the net of bit 28 from ``u_revision_0.u_high``
to ``u_revision_0.u_low`` and the net of bit 29 from ``u_revision_1.u_low`` to
``u_revision_1.u_high``. The RTL follows in the same revision: the
``TieHigh`` parameter of each ``revision_bit`` instance in ``row_tap`` names
the cell that drives the bit, and the testbench's expected IDCODE changes with
it.

MBIST
-----

Only the TAP starts MBIST. A start waits until CTRL.ring_enable has been
clear and every stop has reported ``event_empty`` with no ``event_arrival``
for 64 consecutive clk cycles; any arrival restarts that count. The run then
clears the fail flags and applies March C- to all 48 macros at once, one
operation per clk cycle, with each of the seven backgrounds in turn:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), where 0 is
the background and 1 its inverse. A run therefore takes 7 x 640 = 4,480
operations. MBIST leaves the pointers and outstanding counts as they were, so
traffic resumes when software sets ring_enable again, without a reset.

Software drains the fabric before MBIST. It clears inject_enable in every row
and waits until the fabric is empty, then clears ring_enable in every row and
starts MBIST through the TAP. The fabric is empty when, after a snapshot in
every row, the sum of all rows' EJECT_COUNT registers equals the sum of all
INJECT_COUNT registers of a second snapshot taken after the first. Note that
reading STATUS.stop_empty row by row is not enough, because a flit can move
from a row not yet read into a row already read. A start stays pending, with
``busy`` high, until its conditions hold. A start issued while ``rst_n`` is
low, or before the row has left it, is accepted once the row is out of reset.

Resets
------

============== ========= ============ =========================================
reset          domain    min. length  what it clears
============== ========= ============ =========================================
rst_n          clk       200 ns       stops, shadows, counters, MBIST
                                      sequencer, and through synchronized
                                      copies the pclk and tck halves of its
                                      handshakes and both MBIST status copies
apb_presetn    pclk      50 ns        APB registers and the pclk handshake
                                      side, and through a synchronized copy
                                      the clk half of its handshakes
tap_trst_n     tck       200 ns       TAP, instruction register, start toggle,
                                      and through a synchronized copy the clk
                                      half of the start handshake (the TAP's
                                      status copy is kept)
============== ========= ============ =========================================

Each reset asserts asynchronously and is released through a two-flop
synchronizer. ``rst_n`` reaches every stop through a pipeline of equal depth,
so all stops leave reset at the same edge. A pclk reset alone leaves the
shadows and traffic as they were, reads of the read-write registers show
reset values until software writes again, the counter registers read 0 until
the next snapshot, and the MBIST status and fail registers read 0 until the
next run ends (STATUS shows live values). A configuration write that
``apb_presetn`` cuts short may or may not have reached its shadow. A clk
reset alone reloads every shadow from the APB registers before
``cfg_ring_enable`` rises. A TAP reset never starts MBIST.
A shadow load or an MBIST start at the clk edge where a reset falls is taken
whole or not at all. No port accepts a transfer while the logic behind it is
in reset. ``apb_pready`` is low from the fall of ``apb_presetn``, so an access
that the reset cuts short completes after the release.

Scan
----

``scan_mode`` and ``scan_en`` are 0 in functional use. ``scan_mode`` high
selects scan test. It holds the TAP in reset and replaces the output of every
reset synchronizer by its reset pin, so ``rst_n``, ``apb_presetn`` and
``tap_trst_n`` act directly on the flops that they clear. While ``scan_en``
is high, every scan flop takes its scan input at its clock edge, so chain
``k`` shifts from ``scan_in[k]`` to ``scan_out[k]`` one place a cycle. While
``scan_en`` is low, a clock pulse captures the functional next state. The
stop's chains run from ``west_scan_in[k]`` to ``east_scan_out[k]`` in the
same way.

Each level's chain file gives its chains in shift order, their lengths and
the polarity at every cell. The file format and the tester's timing are in
"Integrating the ring row", sections Chain files and Scan test.
