Design review
=============

The plan of the ring row was reviewed before design work began, working from
the requirements and the plan alone. Each finding below is a case that fails
under the plan as it stood, with the fix that the plan now carries. Rows R1
to R12 come from the review of the first plan and R13 to R18 from the review
of the revised plan. Rows R19 to R21 were found while the specification was
written. Rows C1 to C5 were found on the routed design and its checks, and
H1 to H5 in preparing the hand-off to the chip. Rows O1 to O3 come from the
review of the row's outline on the bump pitch, and F1 to F4 from the review
of release 1.0. Rows L1 and L2 come from the review of release 1.1, P1
to P5 from the review of the plan for spare cells and the metal revision of
release 1.2, E1 to E5 from the review of the plan for revision 2, the
metal-only change of release 1.3, G1 to G3 from the review of release
1.2, Q1 to Q3 from the review of the plan for release 1.4, K1 to K4 from
the review of release 1.4, and S1 to S5 from the review of the plan for
release 1.5, the 1.2 GHz speed grade. Rows A1 to A4 are faults of the
row's reset and handshake logic found after release 1.5. No requirement was
eased.

Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A three-flit packet routed express waits in local channel 0 behind a
       held express output. A one-flit local packet arrives behind it and
       overwrites the channel's route table, so the first packet's tail
       leaves on the local output and the express output stays locked. With
       the head's tail bit only in the macro, the allocator could also grant
       only every second cycle.
     - high
     - Each buffer entry's route and tail are kept in flops beside the buffer
       (576 flops a stop), and the allocator reads them at the read pointer.
       The route table serves only the write side.
     - ``test=review`` (two queued packets with different routes behind a
       held lock, single-flit packets back to back), ``test=workload``, the
       pipeline model
   * - R2
     - With the local input saturated, a tile sends a four-flit packet with
       its flits 50 cycles apart. Its head holds the local output for about
       150 cycles and the output rate falls to about 0.85.
     - medium
     - The injection input requests an output only once the packet's tail is
       buffered. A packet is at most 32 flits and no longer than the
       injection limit.
     - ``test=review`` (slow tile, saturated ring input, rate stays at one)
   * - R3
     - A clk reset required after MBIST left the shadows at reset values with
       nothing to reload them, and the still-loaded TAP instruction gave a
       new start edge after the reset, so MBIST restarted under traffic.
     - high
     - No reset after MBIST. The start is one toggle event with an
       acknowledge, the clk side follows the toggle through its reset, the
       sequencer waits for the ring enable to be clear and the stops empty,
       and done and the flags clear at the next start.
     - ``test=mbist`` (MBIST then traffic, no reset), ``test=resets``
       (``rst_n`` pulsed with MBIST_START loaded, no restart)
   * - R4
     - One row takes ``rst_n`` in mid-traffic. Its upstream neighbour loses
       the credits of the dropped flits and stops, and its downstream counts
       go wrong. A tile that leaves reset before its stop loses its first
       flit's credit.
     - high
     - ``rst_n`` is a reset of the whole fabric. Every link carries a
       ``ready`` level that is low in reset, while the ring is disabled,
       during MBIST and until the configuration is loaded. A single-row reset
       in traffic is stated as not supported.
     - ``test=resets`` (neighbour and tile models reset together, released
       one and two cycles apart, a flit offered in the first cycle after
       ``ready`` rises)
   * - R5
     - Software writes node IDs during ``rst_n``. The reset clears the
       handshake, nothing loads the shadows, and a flit for node 9 never
       ejects. A pclk reset alone followed by one write loads reset values
       into the running fabric.
     - high
     - After a clk reset every shadow is loaded from the APB registers before
       ``ready`` rises. Later writes load only their own register. A pclk
       reset alone leaves the shadows and traffic as they were. A ring enable
       bit, clear at reset, holds traffic until software has configured the
       row.
     - ``test=resets``, ``test=apb`` (configuration written during
       ``rst_n``, clk reset alone, pclk reset alone in mid-traffic)
   * - R6
     - With synchronous flops only, ``tap_trst_n`` does nothing while TCK is
       stopped. The TAP keeps a random power-up state that may decode as
       MBIST_START, and the four-state simulation shows an unknown start.
     - medium
     - The TAP controller, instruction register and start toggle use
       asynchronous-clear flops on ``tap_trst_n``, off the scan chains. Scan
       mode holds the TAP in reset.
     - four-state simulation with TCK stopped during ``tap_trst_n``,
       ``test=tap``
   * - R7
     - At the start of a second run, or at a clk reset, done falls in clk
       while pclk and tck still see it high for a few of their cycles. A read
       then pairs done with cleared or newer flags and reports a failing
       macro as passing.
     - medium
     - Each reading domain copies done and the 48 flags into its own register
       on a synchronized event and serves reads only from that copy.
     - ``test=mbist`` (status read over APB and the TAP across the end of one
       run and the start of the next)
   * - R8
     - The kit's macro Liberty charges 1.345 pJ per clock edge, about 5.7 mW a
       macro at one read and one write per cycle, against the 1.6 mW of the
       requirements. The row then runs near 4 W/mm2, and a row share of 1.9%
       with one source point a bump reads 3.4 to 7%.
     - high
     - Sign-off's Liberty power is taken as the harder figure and
       ``power.macro_mw`` is not set. The SRAM wrapper gates the macro
       clocks. The split is 0.4% for the stop and 2.0% for the row, each bump
       is modelled as source points under its pad with a dense M8 and M9
       mesh, and IR runs on the first placed row.
     - the IR run at both levels on both workloads, and the project's script
       that finds the larger workload
   * - R9
     - A 66 by 132 um stop fitted to 46% at synthesis grows 8 to 24% in cell
       area through scan, hold buffers and repair, and ends at 48 to 55%.
     - medium
     - The core is sized as (1.15 x synthesized cell area + macros) / 0.46,
       about 69 by 138 um, and fitted again after the first routed run.
     - the stop's placement check (utilization on the routed stop)
   * - R10
     - Only M6 crosses a macro column east to west. About 700 wires over each
       column would fill 86% of its M6 tracks after the supply straps.
     - medium
     - The bypass slots' pins stand in the north and south bands, so the
       bypass lanes pass beside the columns and about 310 wires cross each.
     - global route of the stop (no overflow, congestion map and picture in
       the run record)
   * - R11
     - The cell ceiling of 44,000 a stop (24,000 top) lets the size check
       pass at 66,000 (36,000), three times the estimate.
     - medium
     - No change. The ceiling is twice each estimate, because synthesis
       settings alone move the count by half. The sizing parameter holds the
       count near the 22,000 and 12,000 estimates.
     - the targets script (both counts against their estimates)
   * - R12
     - A clock trunk that splits twice reaches four ends, not eight stops.
     - low
     - The trunk splits three times.
     - the targets script (skew and insertion delay on the routed row)
   * - R13
     - Clearing the ring enable stops a row from draining, because its stops
       drop ``ready`` toward their senders. Flits stay in the buffers and
       MBIST waits forever for empty stops.
     - high
     - An injection enable stops new packets while the ring keeps running.
       Software clears it in every row, waits for every stop to be empty,
       then clears the ring enable and starts MBIST.
     - ``test=mbist`` (drain procedure under traffic, then MBIST)
   * - R14
     - A sender that started a flit just before seeing ``ready`` fall delivers
       it after MBIST has taken the macros, and the flit is dropped.
     - high
     - MBIST starts only after 64 quiet cycles with every stop empty and the
       ring enable clear, restarted by any arrival. The worst ready and flit
       round trip is 16 cycles (express lane across a row end).
     - ``test=mbist`` (arrivals inside the quiet window)
   * - R15
     - A second MBIST run is started. Before its status is cleared, a reader
       sees done still high from the first run and reports its pass for the
       second.
     - high
     - The sequencer clears done when it accepts a start, the TAP clears its
       copy when it issues a start, and the readers copy on a result toggle
       that flips once per finished run.
     - ``test=mbist`` (two runs, the second with a planted fault)
   * - R16
     - March C- with solid data only never puts opposite values on two bits
       of one word, so a short between them passes.
     - medium
     - Seven backgrounds, solid and stripes of 1, 2, 4, 8, 16 and 32 bits.
       Any two bits of a word differ under one of them.
     - ``test=mbist`` (macro model with two bits of one word shorted)
   * - R17
     - Software lowers the injection limit while a tile is sending a packet
       longer than the new limit. The packet can never be fully buffered and
       injection blocks.
     - medium
     - A new injection limit takes effect only at an edge after which no
       injection packet is open, and the tile sizes each packet by the limit
       in force when it starts.
     - ``test=review`` (limit lowered in mid-packet)
   * - R18
     - The MBIST start was a toggle in one part of the plan and a rising edge
       of a level in another. A level stays high across a clk reset and
       starts MBIST again.
     - medium
     - One scheme throughout: a toggle, a two-flop synchronizer, a start on
       either change, and an acknowledge back to the TAP.
     - ``test=tap``, ``test=resets``
   * - R19
     - The TAP issues a start within about two TCK periods after a run ends.
       Its status copy then takes the ended run's done and flags, and
       MBIST_STAT reports that run as the answer to the new start.
     - medium
     - The TAP's copy is held clear from its own start until the start is
       acknowledged, and the clk side sends the acknowledge two cycles after
       busy rises, so busy masks done when the start stops being pending.
     - ``test=mbist`` (back-to-back runs, status read during each run);
       no directed test issues the start in each TCK cycle around the end of
       a run
   * - R20
     - Software reads STATUS.stop_empty row by row. A flit that crosses from
       an unread row into a row already read escapes the drain check, stops
       in a row whose ring enable is clear, and that row's MBIST waits with
       busy high.
     - low
     - No hardware change, because nothing is lost and the pending start
       stays armed. The drain is judged by the sums of all rows' ejection
       and injection counters instead, and the specification gives the
       recovery: after 10 us of busy, set the ring enable in every row,
       drain again and clear it.
     - the link model (runs ``link_drain_by_rows``, which fails as
       expected, and ``link_drain``, which passes); ``test=mbist``
       (flit in flight between rows at the drain check)
   * - R21
     - A pulse on ``apb_presetn`` shorter than one pclk period clears the
       pclk request toggle after the clk side's hold window has ended. The
       clk side takes it as a request and loads a reset value into a running
       shadow.
     - high
     - Each reset's minimum length is derived from the hold windows (about
       8 ns needed for ``apb_presetn``) and set to four periods of the
       slowest clock it clears plus a quarter: 200 ns, 50 ns and 200 ns.
     - ``test=resets`` (each reset at its minimum length, in each phase of
       the other clocks)
   * - C1
     - A lockup latch on the wrong edge, or one missing where a chain
       changes clock, passed every timing check. Shift and capture dropped
       hold between ``clk``, ``pclk`` and ``tck`` as if they were
       asynchronous, and ignored that the clk registers see the edge about
       336 ps after the pin (row-02) while the pclk and tck trees take 70 to
       86 ps (row-01).
       ``scan_en`` was never timed.
     - high
     - In shift and capture the tester drives the three clocks from one
       clock on the same edge, and the constraints time them as one clock
       with no exception between them. The row's clock stage delays the
       pclk and tck trees at their roots to within 8 ps of the top's clk
       registers, the layout constraints keep the crossing bound with its
       hold check, and every scan path that changes clock passes a lockup
       latch. ``scan_en`` is left free in capture at both levels and timed
       against the tester's cycle.
     - the flat timing script's lockup lines (192 latches, shift, SS and
       FF) and its ``scan_en`` lines (capture); sign-off's slack in shift
       and capture
   * - C2
     - IR drop was judged at the uniform-traffic workload, but at the stop
       MBIST draws more (26.9 mW in targets-ir-stop-mbist against 20.2 mW in
       stop-full3), so the limit at the larger
       workload went unchecked.
     - medium
     - Both sign-off configurations take their power from the MBIST window
       of the testbench, and the row counts each stop at its MBIST power.
       The uniform-traffic window is a run of its own.
     - the MBIST power window in both configurations; the uniform-traffic
       run
   * - C3
     - The routed stop reached 47.3% (stop-full3) against the specified 46%,
       and the
       utilization check passed anything up to 50%.
     - medium
     - The check holds the routed stop to 46% within half a point. The
       outline was fitted again from the routed content (4,448 um2 / 0.46),
       a core of 69.552 x 139.050 um, and the row follows from it.
     - the targets script's utilization line (seen failing on 47.3%)
   * - C4
     - There was no ECO stage. The last fixes ran inside the routing script,
       with a command of the layout tool's own and its own extraction, not
       against sign-off's parasitics and modes.
     - medium
     - An ECO stage on the routed, filled database reads sign-off's failing
       items by class and repairs setup, hold, slew, capacitance, fanout and
       bare ports against sign-off's parasitics and each failing mode's SDC,
       with incremental routing. The GDS, the views and sign-off take its
       layout.
     - the ECO record of each level
   * - C5
     - The ejection queue reads ``entry[head]`` with a 4-bit head and 12
       entries. Four codes of head and tail are never reached, and the
       equivalence proof needed them left free (dont_care) without anything
       that showed they stay unused.
     - low
     - No logic change. An immediate assertion (``pointer_range``) checks in
       every simulation that head and tail stay below ``EJECT_DEPTH``.
     - the assertion, in every testbench run
   * - H1
     - The chip had no LEF or Liberty view of the row, so it could not place
       the row, time the ring between rows or plan its bumps.
     - high
     - The row's views stage writes an abstract LEF (signal pins, M1 to M7
       obstructions, supply pins with the M8 and M9 straps and one bump site
       per bump) and Liberty at SS, TT and FF for functional mode, with the
       derates and uncertainty stated. The bump grid across abutted rows is
       an open item.
     - the comparison of the Liberty with flat timing, and the abutment of
       two rows from LEF and Liberty alone
   * - H2
     - The hand-off SDC sourced sign-off's helper script, so the chip could
       not read it.
     - medium
     - One self-contained SDC a level and mode is written from the final
       layout, with port delays as numbers against a register clock pin and
       every exception with its reason.
     - ``check_sdc.tcl``: each SDC in a fresh session with netlist, Liberty
       and SPEF only, slack beside sign-off's
   * - H3
     - The chain order was not handed off in a documented format, so a
       tester program could not be written from it.
     - medium
     - Each level's chain file is generated from the final netlist, in the
       format of "Integrating the ring row", section Chain files.
     - the chain check in the scan shift simulation of the hand-off
   * - H4
     - ``make handoff`` only copied files, with no record of which layout,
       run or commit they came from.
     - medium
     - ``make handoff`` writes both levels' views afresh and a manifest with
       each file's MD5 and size, the commit and the sign-off runs.
     - the manifest
   * - H5
     - The documents still carried plan-time text: figures not yet run, a
       row of 618 by 156 um and chains of about 1,700 flops.
     - low
     - The documents describe the final design, and each measured figure
       names its run.
     - no automatic check
   * - O1
     - The row was 633.096 um wide, not a multiple of the 50 um bump pitch.
       Abutted at that width, the next row's first VSS column stood 33.1 um
       after the last one, its edge VSS bumps came within 26.3 um of the
       neighbour's VDD bumps (35.4 um inside a row), and 32 VSS pads lay half
       outside the row, the west ones over the neighbour.
     - high
     - The row is 600 um wide, twelve pitches, with VDD columns 12.5 um
       inside the west edge and VSS columns 12.5 um inside the east edge,
       and bump rows at 8.7 um and every 25 um above it, so every pad lies
       inside the row and the grid runs on across every abutment. The stop
       became narrower and taller (66.474 x 148.500 um) to keep its area.
     - the bump grid check (``make row-bump-grid``), seen failing on the 1.0
       LEF; sign-off's die area goals; the targets script's utilization line
   * - O2
     - The taller stop's clock tree reached its registers at 169.8 ps mean
       at SS, past the 150 ps target with its 10% allowance. Part of it was
       the constraints' model of the clock pin: a BUFx4 driving 59 um of wire
       to the tree's root, where the row drives each stop's pin from a
       BUFx16f of its trunk.
     - medium
     - The stop's constraints and sign-off configuration drive ``clk`` by a
       BUFx8, the strongest port driver that sign-off admits (the row's
       trunk cell, BUFx16f, is refused), and the tree's leaves are driven by
       BUFx16f, its slowest stage before.
     - the targets script's insertion line on the stop's sign-off figure
   * - O3
     - The row's pins were centred on the die edge, so the router laid each
       port wire to the pin's far end outside the die. The ECO stage's
       incremental route then cut such wires along the edges and left 453
       port nets open, so the stage routed every port net again.
     - medium
     - The row's pins lie inside the die against its edge, as the stop's
       do. The ECO stage routes again only what it changed, plus any port
       wire that still runs off the die, and a further round for any net
       that the router leaves open or faulty; it fails if one is left.
     - the ECO record of each level (nets changed and routed in each round,
       router violations, open nets, wiring faults)
   * - F1
     - Mutants survived the release runs and no document named them: the
       allocator's ``enable`` stuck at 1, a macro clock gate's
       ``test_enable`` stuck at 1, the crossbar's ``~express_valid`` idle
       term stuck at 1 and the allocator's ``above_winner`` reset lost.
     - medium
     - The bench run ``mbist_edge`` sends tile flits against the link rules
       as MBIST starts and checks that nothing moves during the run. The
       macro model fails a run when a macro clock rises while its enable is
       low. The survivors that remain are listed in the README with the
       reason.
     - ``+test=mbist_edge``; the macro model's clock check in every bench
       run; sign-off's mutant check at both levels
   * - F2
     - The ECO stage routed every port net each round, and no cause was
       recorded.
     - low
     - The cause and the fix are in O3.
     - the ECO record of each level
   * - F3
     - The row's worst setup fell from +45.2 ps (row-02) to +19.3 ps
       (release-1), and no record named the path or the cause.
     - low
     - Each run record gives the worst setup path at SS and the worst hold
       path at FF of each level in func, with the stages that take the time.
     - the record of release 1.1 (release-2)
   * - F4
     - The release record gave a machine path in its clone command, and the
       closure record named a planning step.
     - low
     - Records give repository-relative paths and describe runs by what
       they did.
     - no automatic check
   * - L1
     - The row's Liberty view covered functional mode only, and its hold
       requirements were up to 3 ps optimistic against flat timing (8 ps at
       the worst port), so the chip had to add a hold margin of its own.
     - high
     - Each arc of the row's views carries a guard sized from the
       comparison with flat timing, and the row has views of the shift and
       capture modes too. The comparison fails on any arc that is
       optimistic at any port, mode and corner.
     - ``make row-view-compare``, and its self-test on a view without the
       guard
   * - L2
     - The ECO stage padded hold with a 10 ps margin where no sign-off item
       failed. In release 1.1 that put a 32 ps buffer ahead of stop 0's tile
       input pin, and the row's worst setup fell from +49.1 to +19.3 ps.
     - medium
     - The ECO stage repairs hold only at the endpoints that sign-off reports
       short, by what each lacks, and records the hold buffers it adds and
       the worst setup slack before and after.
     - the ECO record of each level
   * - P1
     - The row's tile port buffers and the hold buffers ahead of the stops'
       tile pins sit in the north margin, about 148 um from a spare in the
       south strip, so a fix on a tile path would find no spare near it.
     - high
     - Spare groups cover every area of the row that holds its own cells,
       the north margin and both end columns included.
     - the targets script's spare-distance lines at both levels
   * - P2
     - A pending row for a missed utilization or spare-distance line would
       let the release go out unmet.
     - high
     - Only a fault of the sign-off command, or a target missed by three
       well-founded attempts, may stand as pending, and the README then says
       that the release is not signed off.
     - the release run's verdicts
   * - P3
     - A ``runs/signoff.csv`` recorded from the release run itself is not in
       the release commit, so the release run's record check compares with
       older figures and fails on a change of slack.
     - medium
     - The figures are recorded from a trial of the same layouts, built from
       the same committed files, and the release run passes the record check
       against them.
     - the record check of the release run
   * - P4
     - A metal-only change is compared with a rebuild of the base. If one
       cell lands elsewhere in the rebuild, the change passes against the
       rebuild but needs every mask against the released base.
     - high
     - The release record gives a digest of each level's base layers
       (masters, places and orientations of every cell, taps, fill and spares
       included, and the die), and ``make signoff`` checks it against the
       digest recorded from the trial.
     - ``make base-digest`` in the trial and the release run, and its
       self-test on a moved cell
   * - P5
     - A hold repair aimed at a margin, bounded only by the setup margin,
       still adds the 32 ps buffer ahead of stop 0's tile pin, which has no
       hold miss.
     - medium
     - As L2: hold is repaired only at endpoints that sign-off reports
       short.
     - the ECO record's count of hold buffers, and the row's setup slack
       before and after the stage
   * - E1
     - The row's rules fix the stop's view paths when make reads them. One
       make run of a row target in a fresh clone finds no stop views yet, so
       it builds the row around the provisional 70.632 x 140.130 um stop,
       and the rebuilt base is not release 1.2's. A stop target reached
       through a row target also takes the row's thread count, which changes
       the stop's layout.
     - high
     - ``make base`` builds the stop and then the row in make runs of their
       own, each level's thread count is fixed in its own rules, and the
       row's back end stops when make started without the stop's views.
     - the base-layer digests of ``make base`` in a fresh clone, in the
       trial and the release run
   * - E2
     - The base digest covers cells only. If the rebuild routes a wire
       differently, the masks that revision 2 leaves alone are not the ones
       release 1.2 was signed off with.
     - high
     - A digest of every GDS layer of both levels, recorded in
       ``runs/layer_digest.txt``. The change routes on M1 to M4, and
       ``[frozen] layers`` holds V5 and up.
     - ``make layer-digest`` in the trial and the release run, its
       self-test, and sign-off's frozen check
   * - E3
     - The targets script fails when a spare input is on any net but its
       tie, so it fails on revision 2, or, if it keeps reading release 1.2's
       layout, never measures revision 2.
     - medium
     - It runs on revision 2's layout and netlist, takes the change's report
       as the expected connections of the used spares, and measures spare
       distance over the unused ones.
     - ``make rev2-targets`` and its self-test on a spare connected to a net
       that the report does not name
   * - E4
     - The deck checks a fifth of the row's windows, and the few windows that
       hold the change's wires lie in the lightly wired strip, so most may
       never be drawn.
     - medium
     - Further draws with ``--seed`` until every window that holds a changed
       net has been checked, with the seeds recorded.
     - ``make rev2-drc-draws`` and its report of windows and seeds
   * - E5
     - The router also moves neighbouring wires and the clock trunk, which
       passes under the APB area, and no goal bounds it, so a moved trunk
       could shift clock arrival against a flat hold margin of +8.9 ps.
     - medium
     - Every net that the change does not name is held as fixed metal while
       the changed nets are routed, and a goal bounds ``nets_rerouted`` at
       the 17 nets that the change names.
     - sign-off's frozen figures of revision 2 and its flat timing
   * - G1
     - The stop's hold at FF is +0.2 ps in sign-off and -0.1 ps when the
       hand-off SDC is read again with the handed-off netlist, Liberty and
       SPEF, so a chip timing the stop from its hand-off set gets a miss
       that sign-off does not report. The SDC was written once for all
       three corners, and its port delays count from the register nearest
       the mean clock arrival of that session, whose clock comes 0.3 ps
       earlier at FF than the register that sign-off picks there.
     - medium
     - The hand-off set has one SDC a mode and corner, each written in a
       session of that corner alone, as sign-off times it. The integration
       notes say that the chip loads the SDC of the corner it times.
     - the hand-off SDC check (``check/sdc_check.txt``), equal to sign-off's
       slack at SS and FF in every mode of both levels
   * - G2
     - ``make row-checks`` fails on the timer's model warnings (STA-3793)
       on the 1.1 and 1.2 layouts, and neither CI nor ``make signoff`` runs
       it, so it checks nothing that anyone reads.
     - low
     - Removed. Its constraint check and its macro and supply check on the
       placed row are sign-off's sdc, constrained, macros and grid checks,
       which the early run on the placed row and the whole run make.
     - ``make row-early-placed`` and the row's whole sign-off run
   * - G3
     - The README's IR at 1.25 times the larger workload took both levels'
       MBIST windows (1.34%), but at the row the traffic window is the
       larger, so the figure is 1.25 x (0.297% + 0.84%) = 1.42%. The row's
       traffic-window drop also rose from 0.771% in release 1.1 to 0.84%
       with 0.5% more power, and no record said why.
     - low
     - The README and the specification give the 1.25 times figure from the
       larger workload of each level. The cause of the rise is found and
       recorded: hold repair upsized the tile input buffers under the top
       VSS rail over stop 7, which is fed from its ends alone.
     - the whole runs and ``make row-traffic``, in the release 1.3 record
   * - Q1
     - The stop shrinks by about the area that the enable multiplexers and
       the hold padding give back, and a row between 159.0 and 166.0 um tall
       leaves some pad of the chip's grid straddling its edge, since pads of
       16 um alternate VDD and VSS every 25 um. The bump script stops.
     - high
     - The row stays at least 166.0 um tall. The stop shrank to 142.02 um,
       which makes a row of 159.3 um, still over 159.0, so the north band
       takes 7.02 um and the row is 166.32 um with seven pad rows at 8.16 um
       and every 25 um above. The floorplan's bump rows leave 0.16 um to
       each edge.
     - the bump stage (48 VDD and 36 VSS bumps, every pad inside),
       ``make row-bump-grid`` and the targets script's area lines, in the
       release 1.4 run
   * - Q2
     - A bypass, retiming or output payload that loads only on ``valid``
       holds its data while ``valid`` is low, and a mutant that sticks that
       enable high changes a port only in idle cycles, which the locked
       bench does not read. It survives, and no test can be added.
     - high
     - No port payload loads on ``valid``. The stop's gates come only from
       enables that its RTL already has, inferred by synthesis for sets of
       16 bits or more. At the row the flit counters were given enables (a
       counter loads on its event, the snapshot on a take): these registers
       reach a port only through an APB read of a snapshot, which the bench
       checks against its own counts, so a mutant that sticks such an enable
       high is caught there. The input registers were left loading every
       cycle.
     - ``signoff run --only mutants`` at both levels in CI; on the row's
       changed RTL before any layout (96.7% of all mutants and 95.0% of the
       control draw caught, the same two survivors as before), and the whole
       runs of the release 1.4 run
   * - Q3
     - The whole runs take power from the MBIST window, so a goal on
       own-cell power in sign-off's configuration would be judged in the
       wrong window, and at the row, where each stop counts at its MBIST
       power, no saving inside the stops shows.
     - high
     - The targets script judges the traffic-window figures from the
       traffic runs' reports against the committed baseline table
       (``runs/power-baseline.tsv``), and the row's own-cell line covers
       its top logic alone. A line listed in ``tb/pending`` stands as open.
     - ``make targets`` and ``make targets-selftest`` (a stop traffic report
       at 95% of the baseline fails its line), in the release 1.4 run
   * - K1
     - Release 1.4's release clone lay outside the project's parent
       folder, so sign-off's ``lock`` check found no lock to compare in the
       release run itself.
     - medium
     - Release 1.5's release clone is made beside the project's checkout,
       so that the lock is found and compared at every configuration.
     - the release 1.5 run, which has not been made yet; the development
       build's whole runs of all four configurations passed ``lock``
   * - K2
     - The counters' gated branches at the row arrived some 60 ps after
       the rest of the tree and moved the register from which the port
       budgets count, so the row's setup margin fell from +55.4 to +2.2 ps.
     - high
     - After the taps are matched, each gate's clock pin moves up its tap's
       tree, or takes delay cells, while that brings its registers' mean
       nearer the tap's. The row's clock report gives the gated registers'
       mean against the taps' other registers.
     - ``make row-clock-report``: +17.7 ps at SS behind the gates on the
       layouts of commit 20bc93f; the row's whole runs, setup +72.2 ps at
       1.06 GHz and +17.2 ps at 1.2 GHz (run grade-1.5-a)
   * - K3
     - The stop's sign-off skew was 29.8 ps against 30 ps, grown from
       20.7 ps when the power recovery shrank the clock buffers behind the
       gates, and its insertion 185.7 ps against 135 to 165 ps.
     - medium
     - The stop's tree takes SLVT buffers, and the recovery steps a buffer
       down only while the clock's spread stays within 24 ps. The grade's
       configuration holds insertion and skew as goals.
     - whole run ``stop_1200``: insertion 143.7 ps, skew 18.5 ps, goals
       passed (run grade-1.5-a)
   * - K4
     - The stop's input registers load every cycle (0.77 mW in the traffic
       window of release 1.2).
     - low
     - Left as they are, since the stop's own-cell power at 1.2 GHz meets
       its bound without the change (8.45 mW against 9.34 mW), and loading
       them on ``valid`` would leave mutants that the locked testbench
       cannot catch (Q2).
     - ``make stop_1200-traffic`` (run grade-1.5-a)
   * - S1
     - Both stop configurations judge one GDS, so the row would take its
       stops' power from whichever whole run of the stop came last, and at
       1.2 GHz could count them at 1.06 GHz power.
     - high
     - Each row configuration names its own grade's whole run of the stop
       as the report of its ``ring_stop`` macro.
     - whole run ``row_1200`` counts each stop at 25.67 mW, the power of
       ``stop_1200``, and ``row`` at 22.90 mW, that of ``stop`` (run
       grade-1.5-a). A first ``row_1200`` run that started while the stop's
       1.2 GHz run was being made again failed ``levels``, ``power`` and
       ``ir`` instead of taking the 1.06 GHz run
   * - S2
     - The stop's tile budget derived as before would leave the row's tile
       inputs near -53 ps at 1.2 GHz, since release 1.4's port buffer was
       a 47.8 ps hold cell, more than the stop's budget leaves outside.
     - high
     - The stop's tile budget is the row's 415 ps plus the row's port
       buffer (up to 20 ps), north-band wire (5 ps) and clock offset (up to
       10 ps). The row's tile port buffers stay plain buffers under
       dont_touch through every repair, and the stop repairs hold on its
       tile inputs for a 10 ps offset.
     - all 2,160 tile port buffers of the row are BUFx2; the row's worst
       setup at 1.2 GHz is a tile input at +17.2 ps
       (``tile_inject_valid[6]``), and flat setup is +25.8 ps over every
       path (run grade-1.5-a)
   * - S3
     - A shorter stop insertion moves the stops' capture registers earlier
       against the row's reference, so tile and west ring inputs lose setup
       and stop outputs lose hold.
     - medium
     - The row matches its taps to the insertion that the stop's views'
       sessions write (134.2 ps at SS), and its clock target is the offset
       of its mean register arrival from the stops' registers.
     - ``make row-clock-report``: offset +11.3 ps at SS, -3.4 ps at FF;
       flat timing, setup +81.1 ps at 1.06 GHz and +25.8 ps at 1.2 GHz,
       hold +4.4 ps at both (run grade-1.5-a)
   * - S4
     - The stop's least enable setup slack of +37.0 ps at 0.943 ns would
       be about -73 ps at 0.833 ns.
     - medium
     - The enables are in the baseline table and under the +10 ps setup
       target. Building the layout at 833 ps let setup repair reach them,
       so no gate had to move.
     - ``make gate-report-1200``: least enable setup at SS +37.5 ps at the
       stop and +88.0 ps at the row (run grade-1.5-a)
   * - S5
     - A stop repaired to +2 ps of hold could fall below zero flat, where
       hold inside a stop reads some 4 to 6 ps worse than alone.
     - medium
     - The stop's hold at FF is at least +5 ps in its own sign-off (a goal
       of ``stop_1200``), and +2 ps is the row's and the flat target.
     - whole runs ``stop`` and ``stop_1200``: +6.3 ps at FF; flat hold
       +4.4 ps at FF at both grades (run grade-1.5-a)
   * - A1
     - A run ends, then ``tap_trst_n`` is pulsed with TCK stopped or
       running. The reset clears the start toggle while the acknowledge
       still holds 1, the TAP takes the mismatch for its own pending start,
       and MBIST_STAT reads done 0 and no flags from then on, after an odd
       number of starts.
     - high
     - The TAP marks its own start as open until the acknowledge returns,
       and only that mark holds the status copy clear. ``tap_trst_n`` clears
       the mark, so the copy is kept.
     - ``test=tap`` (a TAP reset with TCK stopped after one run, and with
       TCK running after one run and after two)
   * - A2
     - ``apb_presetn`` falls between the pclk edge that raises
       ``apb_pready`` and the next one. The response flop resets only at
       that next edge, so the master sees the access complete while the APB
       side is in reset.
     - high
     - ``apb_pready`` and ``apb_pslverr`` are masked by a synchronizer of
       ``apb_presetn`` that clears with the pin and keeps its flops in scan
       mode.
     - ``test=resets`` (a monitor at every pclk edge, and the reset 1 to
       7 ns after ``apb_pready`` rises in a write and a read)
   * - A3
     - An MBIST start is issued while ``rst_n`` is low, or 3 ns before its
       release. The clk side's hold window covered its own reset, so it
       copied the new toggle without a run and acknowledged it, and the
       start was lost.
     - high
     - The start receiver holds for a TAP reset only, and the sequencer
       accepts a start only out of reset, so the start stays pending and
       runs after the reset.
     - ``test=mbist`` (a start in ``rst_n``, and one 3 ns after its
       release)
   * - A4
     - A pclk or TAP reset falls at the one clk edge at which a shadow load
       or an MBIST start is taken. The hold window came from synchronizers
       that assert with the pin and gated some 120 shadow enables and the
       sequencer's state without a register, so some flops could take the
       load or start and others not.
     - medium
     - Each clk receiver registers its hold window before it gates a load,
       a snapshot or a start, and the APB side registers its copy of
       ``rst_n`` before it gates a reload. The register loses no cycle,
       since a toggle that a reset moves needs two more edges through its
       synchronizer.
     - no zero-delay simulation shows it; judged by reading the RTL of
       ``row_config_shadow``, ``row_mbist_sequencer``, ``row_flit_counters``
       and ``row_apb_regs``, and ``test=resets`` still passes every reset at
       its minimum length
