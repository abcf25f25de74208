Santiam-WCE design review
=========================

The plan was reviewed against the Santiam-WCE requirements by working
concrete cases through it. Rows R1 to R11 are the faults found in the plan,
and rows S1 to S6 are those found in a second review when the interface
specification changed it. The changed plan was then reviewed again
against the requirements and the plan only, and rows C1 to C8 are the
faults found there. Rows F1 to F9 are the findings of the closure review of
the built design, before release 1.0, rows G1 to G10 those of the review of
release 1.0, closed in release 1.1, and rows H1 to H11 those of the review
of the 1.1 change (interface revision 1.1 and the plan's functional ECO),
made against the requirements and those documents only. Row H12 is a
finding on the first build of release 1.1 (run r19), analysed in run r20.
Rows J1 to J4 are the findings of the review of release 1.1 as built, and
rows K1 to K4 those of the review of the 1.2 change (interface revision 1.2,
the plan's metal-only ECO and the RTL), made before its layout. Rows L1 to
L3 are findings on the layouts of release 1.2 (runs r29 and r30), and rows
M1 to M4 those of the review of release 1.2 as signed off, closed or left
open in release 1.2.1. Rows N1 to N3 are the findings of the review of
release 1.2.1 as signed off, and rows P1 to P7 those of the review of the
plan's power recovery, made against the requirements, the interface
specification and the plan only, before the RTL of release 2.0. Rows Q1 to
Q3 are faults of release 2.0's top at ``rst_n``, found by working the
interface's reset outcomes through its RTL, and closed or left open in
release 2.1. Rows T1 to T3 are findings on release 2.1 as signed off
against the requirements and the interface specification, closed in
release 2.2.

Bench runs are named by their test argument. They run in sign-off's bench
check, and their results stand in its report of run
r15. A row that ends in a miss is listed as open in
Santiam-WCE release 1.0, Open items.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``rst_n`` alone falls between the two beats of a vector. The
       receiver then takes the following second beat as a first beat, and
       each later vector is built from halves of two vectors.
     - high
     - ``seq_first`` marks each first beat. A second beat with no first
       beat before it is discarded and sets the sticky framing flag.
     - ``test=engine_reset``, ``test=framing``
   * - R2
     - ``presetn`` alone, or a compare-delay write, changes the compare
       delay while a pattern runs. Strobes are judged against another
       strobe's answer, and partitions can switch in different cycles.
     - high
     - The engine's configuration is held on the engine side, reset by
       ``rst_n`` only and written through the handshake only while
       stopped. A write while running ends with ``apb_pslverr``.
     - ``test=apb_reset``, ``test=config``
   * - R3
     - ``vec_phase`` and ``seq_clk`` come from registers at the
       ``clk_fast`` root, about 3.4 ns ahead of the partition registers
       that use them. Hold slack is then about -2.5 ns at the slow corner.
     - high
     - ``vec_phase`` comes from a counter on the balanced ``clk_fast`` tap
       and ``seq_clk`` from a ``clk_half`` tap balanced with the receiver.
       Only the divider registers are clocked at the root, and they are
       left out of skew figures.
     - ``make clock-skew`` and ``make flat-timing`` (run r08; flat hold
       is positive in all six directions at both corners). The assertion
       that ``vec_phase`` equals the divider phase is bound from the
       testbench (see F8), and ``test=workload`` checks the equal latency
       of every pin.
   * - R4
     - A table write just after the engine stops meets the last vector's
       table reads, which go on for up to nine cycles, and is lost or
       corrupts an entry.
     - medium
     - Each partition reports ``pg_idle``. Table access is accepted only
       while stopped and idle, else ``apb_pslverr``, and no run is armed
       during a table access.
     - ``test=table_access``, with the bound table-access assertion (see
       F8)
   * - R5
     - The run stays armed after the last vector, and each clean pattern
       ends with the underrun flag set and a real stall looks the same.
     - medium
     - Bit 97 of the second beat marks the last vector and ends the run.
       Underrun counts only between the first and the last vector, and the
       first waiting vector's number is recorded.
     - ``test=underrun``
   * - R6
     - ``rst_n`` alone clears the engine's log count while the ``pclk``
       copy keeps its value. A half-cleared Gray count can be read (1024
       as 2047), and a record from before the reset is readable.
     - medium
     - A ``pclk`` synchronizer of ``rst_n`` clears the ``pclk`` copy two
       ``pclk`` edges after ``rst_n`` falls, and from then log reads end
       with ``apb_pslverr`` until the reset has been released.
     - ``test=log``
   * - R7
     - With ``TG`` of 5 the 784.48 um RAM leaves an 85 um logic column in
       the 870 um partition, too narrow for the read data and the
       north-edge nets, at about 63% utilization.
     - medium
     - ``TG`` of 5 has its own outline of about 1,060 x 1,420 um, with the
       logic column at least 250 um wide.
     - Floorplan check script, passed on both levels (runs r03 and
       r10); the partition routes without overflow (r04). A miss: the
       congestion map that the fix named is not kept with the runs.
   * - R8
     - The latency table left out the address and entry registers, so
       the slot 0 event leaves two cycles later than it showed.
     - low
     - The budget is written from the register list and gives 17 or 19
       cycles from the beat's presentation, with five in reserve.
     - ``test=workload``, ``FIGURE vector_latency_cycles`` and
       ``FIGURE latency_spread_cycles``
   * - R9
     - The top's straps crossed the 300 um keep-out, and a strap pitch
       that does not divide the partition pitch misses the partitions'
       supply pins.
     - low
     - Straps stop at the keep-out. The TopMetal1 pitch divides the
       partition pitch, and the partition origins lie on that grid.
     - Floorplan check script, keep-out clear on every layer (r03);
       sign-off grid and IR at the top pass (r08, 0.04%, an estimate)
   * - R10
     - The RAMs' input hold of 0.85 to 1.16 ns at the slow corner was read
       as a setup time, so the RAM inputs fail hold at the slow corner
       without repair.
     - low
     - Hold at the RAM inputs is planned and repaired at both corners.
     - Partition sign-off slack: hold +0.078 ns, worst over slow and
       fast (r06); RAM input hold was -0.087 ns before the repair on
       extracted wires (r04)
   * - R11
     - A log read without a wait state needs port B's clock-to-output
       (about 7.9 ns with derate and load) plus routing within 9.4 ns.
     - low
     - A log read takes one wait state.
     - ``test=log``; top sign-off functional slack passes on every output
       (r08)
   * - S1
     - The pin electronics cannot tell an edge strobe from a window open
       or close, so window results have no defined interval and cannot be
       judged.
     - high
     - Every strobe is answered with the edge bits and the window result
       since the previous strobe. The compare rules are in the interface
       specification.
     - ``test=compare``
   * - S2
     - The ``pe_*`` ports have no reference clock at the south edge, so the
       pin electronics cannot time 1,280 ports against the block's clock.
     - high
     - ``pe_clk[3:0]`` is forwarded from a tap in each partition balanced
       with its port registers, and port budgets count from the mean
       register arrival. The tap is built with the clock tree.
     - Partition sign-off slack and clocks checks, port budgets and skew at
       the port registers in both modes (r06)
   * - S3
     - ``seq_ready`` stays high outside a run, so a pattern sent after the
       last vector or before the arm is taken into no run and lost.
     - high
     - ``seq_ready`` is low unless the engine is armed or running, and it
       falls with the last vector.
     - ``test=sequencer_hold``
   * - S4
     - ``presetn`` during an engine access resets the ``pclk`` request
       registers while the engine side finishes. The stale acknowledge
       then completes the next access with the old reply.
     - medium
     - The request registers are reset by ``rst_n`` only, through its
       ``pclk`` copy. A new engine access waits until the previous
       handshake is complete.
     - ``test=apb_reset``
   * - S5
     - ``rst_n`` asserted during a run resets the table RAM input
       registers between clock edges, inside the RAM's hold window, and
       can disturb stored entries.
     - high
     - The engine reset is synchronous in assertion too, and the RAM input
       registers have no reset. The tables survive ``rst_n``.
     - ``test=engine_reset`` for the contents, recovery and removal slack
       for the reset structure (r06, r08)
   * - S6
     - The fail log and counters can be emptied only by ``rst_n``, which
       also resets the compare delay. A log filled by one pattern then loses
       all later records.
     - medium
     - The clear command (``CTRL`` bit 1) empties both, only while
       stopped. The ``pclk`` copy of the count reads 0 until the cleared
       count has passed the synchronizer.
     - ``test=log``
   * - C1
     - A second beat marked last with no first beat before it dropped
       ``seq_ready``. The engine went on running with the port closed, and
       only ``rst_n`` could end the run.
     - high
     - ``seq_ready`` falls only at a second beat marked last that completes
       a vector. The stop command (``CTRL`` bit 2) ends a run from APB.
     - ``test=framing``, ``test=sequencer_hold`` (stop command run)
   * - C2
     - The ``TG`` 5 outline and strap pitch were not carried through the
       plan. A 75 um strap pitch does not divide the 1,090 um partition
       pitch, so the top's straps miss the partitions' supply pins.
     - medium
     - The outlines, the 1,080 um partition pitch and the 72 um strap pitch
       are taken from the first placement at ``TG`` of 5.
     - Floorplan check script (r03, r10), sign-off grid check at the top
       (r08)
   * - C3
     - A table write under way when ``rst_n`` falls can reach the RAM and
       still end with ``apb_pslverr``, and the outcome was not stated.
     - medium
     - The interface specification allows either outcome for that entry.
     - ``test=engine_reset``
   * - C4
     - A window left open at the end of one pattern was judged by the
       strobes of the next pattern.
     - medium
     - The first vector of a run, marked by ``vec_first`` from the
       distribution bank, closes every window without judgement.
     - ``test=compare``
   * - C5
     - The plan toggled the divide-by-4 register while the divide-by-2
       register was high, which makes ``clk_vec`` rise on falling edges of
       ``clk_half``.
     - medium
     - The divide-by-4 register toggles while the divide-by-2 register is
       low, as the RTL already does.
     - ``test=workload`` latency figures, which fail if ``clk_vec``
       rises on a falling edge of ``clk_half``
   * - C6
     - An arm and a clear in one ``CTRL`` write had no defined order.
     - low
     - Clear, then arm. Both are refused unless the engine is stopped and
       every partition is idle.
     - ``test=config``
   * - C7
     - The overflow flag survived a clear and was reported again for the
       next pattern.
     - low
     - The clear command also clears the overflow, conflict and framing
       flags.
     - ``test=log``
   * - C8
     - ``seq_clk`` stops low during an engine reset, and the sequencer's
       reset was not stated.
     - low
     - The integration notes require the sequencer to be reset
       asynchronously or from a clock of its own.
     - None (documentation)
   * - F1
     - The ``clk_fast`` skew over the block is 0.698 ns on the layouts of
       run r08 and 0.720 ns on those of run r10, against 0.6 ns, and
       0.648 ns of it lies in the partition's own tree. Routing slows the
       leaves in the pin logic by up to 0.25 ns, the gated entry registers
       trail the free ones, and three table RAM clocks come first. A repair
       of the routed tree cost setup and slew at sign-off and was reverted
       (run r09).
     - high
     - The partition's tree is built from a plan. Each clock gate stands at
       the middle of its registers, the gated branches are built first,
       only the 8 and 16 drive buffers are used, and each RAM clock comes
       back on a leaf buffer of its own at the registers' mean level.
     - ``make clock-skew`` (run r15): ``clk_fast``
       skew 0.448 ns over the block,
       0.258 ns inside each partition
   * - F2
     - The top balances its registers to a partition clock latency typed
       into its configuration (mean 1.65 ns, at most 1.99 ns). The
       partition rebuilt at the cut outline (layout of commit c63c881)
       measures 2.202 ns mean and 2.498 ns at most, so the top is balanced
       0.55 ns early, and every
       later change to the partition moves it again.
     - high
     - The partition's latency is measured on its routed database when it
       is built, and the top's configuration reads the figures. The top's
       floorplan depends on them, so a rebuilt partition is measured again
       before the top is laid out.
     - ``make clock-skew`` (run r15): ``clk_fast``
       to a divided clock 0.363 ns; top sign-off port
       skew in ``func`` (run r15)
   * - F3
     - Sign-off finds 45 partition pins over the 1.0 ns slew limit at the
       slow corner, worst 1.101 ns (run r06). The flow repairs slew against
       its own extraction, which sets every cut to a tenth of the LEF's
       resistance, and leaves the ``scan_en`` tree untimed, because the
       functional constraints hold ``scan_en`` at 0.
     - medium
     - Routed slew repair takes the LEF's cut resistances and keeps a 12%
       margin for sign-off's capacitance scale. The ECO stage also
       repairs in ``shift``, where the ``scan_en`` tree is timed.
     - Partition sign-off electrical check (run
       r15): 0 pins
       over the limit
   * - F4
     - In ``shift`` the ``pclk`` registers arrive 1.6 ns before the
       family's. Hold fails by 1.106 ns from ``request_toggle`` to its
       synchronizer on 168 endpoints, output hold on ``apb_prdata`` by
       0.511 ns, and ``scan_clk`` port skew is 1.586 ns against 1.2 ns (run
       r08). The flow repaired hold against the functional constraints
       only.
     - high
     - The ``scan_clk`` input of the ``pclk`` root is balanced with the
       ``clk_fast`` family, and the ECO stage repairs hold in ``shift``.
     - Top sign-off slack and clocks in ``shift`` (run
       r15): hold +0.236 ns (slow), +0.091 ns (fast), port
       skew 0.304 ns against 1.2 ns
   * - F5
     - ``vec_phase[1]`` stands at the scan-input end of chain 16, on the
       balanced tap at 3.961 ns, while the divider registers at the root
       pull the ``clk_fast`` mean at the port registers to 2.979 ns. Port
       skew is 0.983 ns against 0.5 ns (run r08).
     - medium
     - The registers of the ``clk_fast`` tap shift inside the last chain,
       just before the divider registers, so that none meets a scan port.
     - Top sign-off port skew on ``clk_fast`` in ``func`` (run
       r15): the top keeps no clk_fast port register, so the item is gone
   * - F6
     - The flow ends at routing. A fault found at sign-off, such as the
       slew of F3, needs the level rebuilt from its netlist, and the
       requirements ask for ECO scripts on the routed database.
     - medium
     - An ECO stage follows routing. It extracts as sign-off does, repairs
       in both modes, legalizes the changed cells, routes the touched nets
       again and lists every change.
     - The partition's ECO stage closed all 76 shift-mode slew items of
       the ``scan_en`` tree in one round (run
       r12); ``make signoff`` builds both levels
       through it
   * - F7
     - The top's whole sign-off (run r08) was stopped after 50 minutes in
       the kit's extra DRC rules, and DRC alone on the same GDS had not
       ended after 40 minutes. The top has no DRC result, so the block
       cannot be signed off.
     - high
     - Sign-off leaves the kit's extra rules out above 10,000 cells, as a
       release does, and the top's DRC runs to its end in a whole run.
     - Top sign-off DRC (run r15):
       clean
   * - F8
     - Commit f7c4330 took the RTL assertions on ``vec_phase``, the compare
       delay and table access out, because they fired before reset in gate
       simulation from random starts. Rows R3 and R4 then named checks that
       no longer ran.
     - medium
     - The assertions are bound into ``wce_clkgen`` and ``wce_pg_seq`` from
       the testbench and judge only from the first clock edge that finds
       the reset asserted. Every bench run is repeated with them on the
       RTL, and each assertion is seen to fire on a patched copy of the
       RTL.
     - The bound-assertion runs and their three cases in ``tests/cases``
       (run r15)
   * - F9
     - The partition outline of 1,050.24 x 1,368.36 um, sized from the first
       placement with 20% added for the tree and repair, left the routed
       partition at 50.7% utilization (run r06) against the 52% target, and
       the block 34 um taller than the target needs.
     - medium
     - Both outlines are cut to die-area goals derived from the cells of
       run r06, the partition to 1,050.24 x 1,334.34 um and the block to
       4,320 x 1,814.4 um.
     - Sign-off goals and the floorplan check at both levels (run
       r15): utilization
       51.8%
   * - G1
     - No level has spare cells, so a late logic fix needs a new layout of
       the level, not a metal-only change.
     - medium
     - The ECO of release 1.1 places 19 spare islands of 11 cells over the
       top's cell area, each with a scan flop (``sg13g2_sdfrbpq_1``, rows
       H8 and H9), inputs tied and outputs open, with the mix and places
       given in Santiam-WCE design plan, Functional ECO and spare cells.
       The partitions, which are not laid out again in 1.1, have none:
       open until their next layout.
     - Top sign-off structure and frozen checks (run r21); the pictures
       of run r21 mark the islands, and the top's placed-cell table of run
       r21 counts 209 spares placed and none used
   * - G2
     - The README set 39,869 logic cells against the planned "about 70,000
       placed cells", while sign-off counts 13,866 placed cells in each
       partition and 19,050 at the top, 74,514 in the block.
     - low
     - The README gives both figures with what each counts: sign-off's
       placed cells of each level and of the block, and its logic cells
       over all levels.
     - README size row, from the top's and the partition's sign-off
       figures (run r21)
   * - G3
     - The block's Liberty covers ``func`` only, so chip integration
       cannot time the scan ports.
     - medium
     - The block's ``shift`` views are written at the three corners, one
       corner a session, and handed off; the view check compares them with
       flat routed timing in ``shift``.
     - ``make check-views`` and its bad cases (run r21)
   * - G4
     - The ECO stage repairs ``shift`` before ``func`` and never times
       ``shift`` again, and it reports items that stay open without
       failing.
     - medium
     - Each ECO stage ends with ``flow/eco_check.tcl``, which times both
       modes at both corners on sign-off's extraction and fails the stage,
       taking its database back, on any open item.
     - The partition's stage and the top's 1.1 stage pass it (run r21);
       ``eco-check-selftest`` fails it on the unrepaired patch
   * - G5
     - The release notes said that the bench's author did not read the
       RTL, which no run shows.
     - low
     - The verification reference states the method instead: what each
       bench file was written from.
     - Santiam-WCE verification, Method
   * - G6
     - The README called DRC clean at both levels, but no run of r15 read
       the table RAMs' seams: the partition's DRC takes the kit's RAMs as
       black boxes and the top's took the signed partition as one. r14
       had found 10,308 M2.b markers there.
     - high
     - Sign-off's DRC of the top was run once on the 1.1 GDS with the
       partition's layout read, as r14 read it. The README's DRC row says
       what each run read.
     - Run r18: no M2.b marker, and 16,384 ``metal1_pin_Offgrid``
       markers, every one inside the kit's table RAMs (``make
       drc-markers``)
   * - G7
     - Row R7 named a congestion map, which was not kept.
     - low
     - ``make congestion-maps`` draws the global-route congestion of each
       level from its routed layout, and the pictures of the 1.1 layouts
       are committed in ``runs/``.
     - Run r21
   * - G8
     - The interface gave no outcome for ``presetn`` falling at the edge
       that raises ``apb_psel``, nor for engine accesses in scan mode.
     - medium
     - Interface revision 1.1 states both, and the bench checks exactly
       what it states.
     - ``test=apb_reset`` (run r21)
   * - G9
     - A partition places 13,866 cells for 7,833 logic cells, and no table
       says what the rest are.
     - low
     - ``make placed-cells`` counts each level's placed cells by function
       from its routed DEF.
     - The tables of run r21 in ``runs/``
   * - G10
     - ``make signoff`` rewrote the committed clock-pair report, so a clean
       checkout ended with a dirty tree and the hand-off manifest said
       "tree dirty".
     - low
     - Generated reports are written under ``build/``. ``make
       record-clock-pairs`` copies the report into ``runs/`` for a commit.
     - ``git status`` after ``make signoff`` and the manifest of run r21
   * - H1
     - ``presetn`` falls as ``apb_psel`` rises on a ``TBL_CMD`` write. The
       write is issued at the setup edge, and again with the reset
       registers when the reset ends, so two entries change where the
       interface said the write was done once; a repeated arm or stop ends
       with ``apb_pslverr`` after it took effect.
     - high
     - The interface states that the engine serves such an access twice
       and gives each outcome. The behaviour is release 1.0's and the RTL
       is not changed for it.
     - ``test=apb_reset``: a table read, a table write, a compare-delay
       write, an arm and a stop as ``presetn`` falls (run r21)
   * - H2
     - A beat offered at the ``clk_half`` edge after a limit stop, where
       ``seq_ready`` is still seen high, has no stated fate.
     - medium
     - The interface defines the stop edge for a stop command and for the
       limit, and states that beats at the stop edge and at the next edge
       are dropped, the second without the framing flag.
     - ``test=fail_limit`` stop sweep and ``test=framing``, malformed
       beats at the stop edge and the edge after it (run r21)
   * - H3
     - The limit stop named edges E+9 and E+18 without a clock, and the
       drain rule after a last vector gives E+17.
     - medium
     - Every edge of the limit stop is a ``clk_vec`` edge. A stop enters
       draining at the first ``clk_vec`` edge after the stop edge and is
       stopped nine edges later.
     - ``test=fail_limit`` (run r21)
   * - H4
     - STATUS gave no delay from the engine to a read, did not say that the
       shown run state passes through running between armed and draining,
       nor whether ``presetn`` clears the copies.
     - medium
     - The interface gives the delay (third ``pclk`` edge after the next
       ``clk_half`` edge), the one-step order of the shown state, and that
       only ``rst_n`` clears the copies.
     - ``test=fail_limit``, ``test=apb_reset`` (run r21)
   * - H5
     - The plan did not say how the released design stays rebuildable, gave
       the ECO no targets of its own and no figures, and its checks did not
       measure skew and insertion again.
     - medium
     - The release commit rebuilds the released databases
       (``make release-1.0``, held to the release's checksums); the top's
       configuration carries ``[frozen]`` and goals; the plan gives the
       patch's figures, and sign-off's clock checks and ``make
       clock-skew`` measure the result.
     - Run r21
   * - H6
     - A new register behind a new clock gate would need a balanced branch
       that the ECO cannot build.
     - medium
     - The new registers use plain enables and no clock gate, as the plan
       states.
     - Top sign-off clocks (run r21)
   * - H7
     - The ECO's chain rule allowed a new register between a
       synchronizer's two stages, and the first layout put the new status
       synchronizer's first stage between the acknowledge synchronizer's
       stages.
     - medium
     - No register goes in behind a first stage or among the divider
       registers, and a new first stage is followed by its own second
       stage.
     - ``scan-shift-top`` and top sign-off crossings (run r21)
   * - H8
     - The spare flip-flop was a plain flop, so a fix that used it would
       add a register outside scan.
     - medium
     - The spare flop is a scan flop with its scan inputs tied, which a fix
       can stitch into a chain.
     - Top sign-off structure (run r21)
   * - H9
     - The port buffers in the rows below the partitions were 1,334 um from
       the nearest spare island.
     - low
     - Four islands stand in those rows, one below each partition.
     - Picture of run r21
   * - H10
     - Reset and scan-enable pins were said to join the nearest leaf, with
       no word on the fanout limit.
     - low
     - They join the nearest leaf with room under the limit of eight, as
       the plan now states.
     - Top sign-off electrical (run r21)
   * - H11
     - The plan's TG 4 total read 35,509 (4 x 6,788 + 8,377 = 35,529), and
       its run-control text and units table left out the new registers.
     - low
     - Corrected.
     - Santiam-WCE design plan
   * - H12
     - The first build of release 1.1 (run r19) moved five figures past
       release 1.0's: ``clk_fast`` skew 0.448 to 0.459 ns, insertion
       3.630 to 3.641 ns, ``clk_half`` and ``clk_vec`` skew by 2 and 3
       ps, flat hold +0.113 to +0.109 ns. The ECO's slew repairs had laid
       new wires on Metal5 beside the ``clk_fast`` trunk, which added 3 to
       4 fF to each trunk net, and the router had rerouted released
       branch nets.
     - medium
     - While the ECO routes, the free stretches of the six nearest tracks
       on each side of every clock trunk and branch wire on Metal3 to
       Metal5 and of its footprint on the layer below are blocked, the
       trunk and branch nets are held as special wires, and new cells are
       kept off the held wires while they are legalized
       (``flow/eco_guard.tcl``). ``make clock-neighbours`` reports the
       wiring that the ECO lays beside the clock nets.
     - Run r20 compares the settings; ``make clock-skew`` and ``make
       flat-timing`` in run r21
   * - J1
     - The design plan (Functional ECO and spare cells) and row G1 gave 15
       spare islands, each with a plain ``sg13g2_dfrbpq_1``. The top's
       configuration places 19 islands with ``sg13g2_sdfrbpq_1`` (rows H8
       and H9, run r21), and no table said how many spares a layout holds
       or which of them a release has used.
     - medium
     - The plan and row G1 give the 19 islands, their places and the scan
       flop. No other document gave 15 islands or the plain flop. The
       placed-cell table counts the spares placed by cell and those that
       each release used, read from the release's ECO script or a list of
       spare names (``SPARES_USED_wce_top`` in ``cells.mk``). It fails where
       a spare is connected and no list names it, where a listed spare is
       still tied off, and where a listed spare is not placed.
     - The top's placed-cell table of run r21, made again from the same
       layout with the spare count: 209 spares in 19 islands, none used
       by 1.1;
       ``placed-cells-selftest`` rejects ``tests/cases/placed_cells_spares``
   * - J2
     - The 1.1 leaf rule chose leaves by arrival alone and joined new
       registers up to 258 um from the leaf's nearest sink or driver.
       Eleven ``clk_half`` leaves grew by 101 to 304 um of routed wire,
       the slew at their sinks rose by up to 157 ps and their arrival by up
       to 132 ps (run r26).
     - medium
     - ``make clock-leaves`` lists every leaf that grew between two
       layouts, with its length, its sinks' worst slew and its latest and
       earliest arrival before and after at the slow corner. The plan
       bounds the next ECO's rule to a leaf with a sink or driver within
       50 um of the new register, one new register a leaf. The 1.1 layout
       is not changed, because the grown leaves still arrive before the
       latest ``clk_half`` sink and the clock's skew did not grow.
     - Run r26, 1.0 to 1.1 on the layouts of run r21; 1.1 to 1.2 in run
       r32 (``r32_clock_leaves.txt``: the two ``pclk`` leaves of the spare
       flip-flops, 143 and 76 um from their nearest sinks, since a spare's
       place is fixed)
   * - J3
     - The top's congestion map (run r21) showed the partitions as fully
       used, and the 1,169 overflow edges of its global route were neither
       placed nor split by layer, so no layer could be chosen for a
       metal-only change.
     - medium
     - ``make top-congestion`` routes a top layout again, reads each
       gcell's capacity and usage on each layer from the router's grid,
       takes away what obstructions and adjustments use (a second route
       without nets), and gives usage and overflow by layer over the top's
       own area with the partitions masked, in the north band and by
       place, with a picture.
     - Run r25 on the 1.1 top: usage 35.0, 44.4, 18.7, 26.6 and 5.1% on
       Metal2 to TopMetal1; 796 tracks of overflow in the top's own area,
       9 of them in the north band, where Metal4 and Metal5 have about two
       thirds of their tracks free

   * - J4
     - The 1.1 ECO made chain 16 34 flops longer than the other top chains
       (736 against 702) and chain 19 three longer, and the cost in shift
       cycles was not given.
     - low
     - The block loads its 20 chains together, and the partition's 885
       flops are the longest chain, so a load stays at 886 cycles a
       pattern. A test of the top's chains alone pays 737 against 703
       cycles, 34,000 cycles (1.36 ms at 25 MHz) for each 1,000 patterns;
       no pattern count is known. Moving two runs of 11 ``clk_half`` flops
       of chain 16 into chains 17 and 18 by metal cuts three links and lays
       three for each run (453 um in all, no lockup latch) and saves 22 of
       the 34 cycles. It is not made, because shift hold and functional
       timing would need to be closed again (Santiam-WCE design plan,
       Scan).
     - ``make scan-shift-cost`` on the chain orders of release 1.0 and
       run r21
   * - K1
     - An engine access begun while the APB side is in reset was refused.
       The transfer state is held idle in the reset, so the first edge that
       saw ``apb_psel`` decoded the transfer and set ``held_access``; when
       that edge could not issue it (engine in reset, or an earlier
       handshake still running), ``resume`` blocked every later issue and
       the transfer ended with ``apb_pslverr`` when the reset ended. A
       ``CMP_DELAY`` write held through both resets, and one begun in the
       reset behind an earlier clear's handshake, were both lost.
     - medium
     - In the APB reset a transfer counts as held only from the edge that
       issues its access, so a transfer begun there is issued as soon as
       the engine is out of reset and the handshake is free, and ends after
       the reset with its reply. The interface states it.
     - ``test=apb_reset``, transfers begun in the reset; run r24 shows the
       case failing on the first version of the fix, run r27 passing
   * - K2
     - A transfer waiting for an earlier handshake and dropped by the
       master at the edge where ``presetn`` took hold was issued anyway,
       because an issue from the queue did not need ``apb_psel``, and
       ``held_issued`` was set at an edge that sampled ``apb_psel`` low. The
       next transfer, raised one edge later in the same reset, then took
       its reply and ended OKAY without being done, while the dropped
       ``CMP_DELAY`` write was done.
     - high
     - ``held_issued`` is cleared at every edge that samples ``apb_psel``
       low, the issuing edge included, so the next transfer never takes the
       dropped one's reply. The dropped waiting access is still served once
       (its data is the software's) and its reply dropped; the interface
       states it.
     - ``test=apb_reset``, the dropped waiting transfer followed by a new
       one swept over its distance and phase; run r27
   * - K3
     - With ``presetn`` falling in the cycle that raises ``apb_psel`` while
       an earlier handshake was still under way at the access edge, the
       access ended with ``apb_pslverr`` and no effect, which the
       interface's setup-edge table (served once) did not allow. The
       outcome depends on the ``pclk`` phase.
     - low
     - The interface states that the setup-edge outcomes hold when the
       handshake is free, and that an access still waiting at the access
       edge ends with ``apb_pslverr`` and has no effect.
     - ``test=apb_reset``, the setup-edge case swept over the reset's start
       with a handshake under way (served once or refused, never twice);
       run r27
   * - K4
     - The plan's spare flip-flop was named ``sg13g2_dfrbpq_1``, which has
       no scan pins, so a new register taken from it could not join a
       chain by metal alone.
     - medium
     - The placed spare flip-flop is ``sg13g2_sdfrbpq_1`` (row J1). Each
       new register joins chain 19 between two ``pclk`` registers by its
       own scan pins, and takes the scan enable of its neighbour.
     - ``scan-shift-top`` through the 1.2 chains and sign-off's
       ``crossings``, runs r29 and r32
   * - L1
     - The first 1.2 layout missed the slew limit at 33 pins, fanout at one
       buffer and setup by 0.084 ns at the slow corner (run r29). The
       patch's gates sat where their output cones ended, so single-strength
       routed gates of the APB logic drove branches to islands 400 to 550 um
       away (71 to 96 fF, against about 60 fF that such a gate carries at
       1.0 ns), and the derivation read ``net977``, whose buffer already
       drove eight loads.
     - high
     - The spare script refines the placement against each net's
       estimated slew, with spare buffers as repeaters chosen in the same
       step, so that weak routed nets are read from the nearest islands
       only, and leaves routed nets at the fanout limit unread (run r30).
     - ``make eco-reach`` on run r29 (``r30_reach_r29.txt``); sign-off of
       runs r30 and r32: no pin over a limit
   * - L2
     - With the misses above mended, the top's slow setup read +0.433 ns,
       below release 1.1's +0.441 ns: the new ``held_issued`` net ran
       50 um on Metal5 beside the net of the path to
       ``u_apb.reply_data[34]``, 6 fF of coupling, and the path lost 11 ps.
       The clock guards of release 1.1 covered clock wires only.
     - medium
     - The ECO stage also guards the data nets of the 1.1 top's setup paths
       under 0.50 ns at the slow corner (``flow/eco_setup_nets.tcl``).
     - Run r30; sign-off of run r32, setup +0.444 ns
   * - L3
     - The bad case of the ECO stage (``metal-spares-selftest``) ran the
       stage in the top's own build folder. The stage deletes the top's
       list of changed nets before it reads the spare script, and the bad
       script fails after that, so ``make signoff`` would have left the ECO
       picture without the list. The spare script's own bad case edited an
       ``A`` pin joined to ``held_access``, which the new script no longer
       has, so it would have changed nothing.
     - low
     - The bad case runs in a folder of its own; the spare script's bad
       case moves the first input of any gate joined to ``held_access``.
     - ``make signoff`` of run r32: both self-tests and the ECO picture
   * - M1
     - Sign-off's power check had no window, so ``power_mw`` (117.7 mW, run
       r32) averaged the whole workload run of 567 us, of which the vector
       traffic is 61 us and the rest the table load with the engine idle.
       Sixteen table RAMs reading each ``clk_fast`` cycle take 105.9 mW
       alone (49.634 pJ a read), and the static drop was judged at the
       average. The integration notes gave the average as the block's power.
     - high
     - The workload prints ``sustained_start_ns`` and
       ``sustained_end_ns`` around its 750 vectors at one every four
       cycles, and both levels judge ``power`` and ``ir`` over that window
       in ``func`` at the typical corner: 287.6 mW at the top, 69.0 mW a
       partition, drop 0.60% and 1.36%, both within their limits. The
       table load and whole-run figures, the breakdown by unit, the shift
       estimate and the recoveries are in run r36; the hand-off names each
       figure with its window.
     - Run r36; ``make signoff`` of run r37, both levels SIGNOFF PASS
   * - M2
     - Release 1.2 changes nine mask layers, Metal1 to Metal5 and Via1 to
       Via4, but Metal4 and Metal5 had been opened for the first spare
       script (run r28), and the final script was laid only with Metal5
       open (run r30).
     - medium
     - The final script laid again to Metal3 left a Metal2 short beside
       the held wiring and no layout (run r33), and to Metal4 missed the
       slew limit at five pins of ``eco_148_y``, 1.050 ns (run r34). Both
       also took wiring off Metal5. The fix needs Metal1 to Metal5, and the
       plan now has a metal-only ECO test its layer choice again on its
       final spare script (``make metal-layers``). The released layout is
       not changed.
     - Runs r33 and r34
   * - M3
     - All 19 multiplexer spares were set aside because the router found no
       access to two of their outputs with the 1.1 wiring held. The cause
       was not known, so the next layout's islands could repeat it.
     - medium
     - The ``mux2_2`` output, like the flip-flop's, has one Metal2 track
       over the part of its pin that takes a Via1; a Metal2 wire on that
       track shuts it. In the 1.1 top 8 of 209 spare outputs are shut, 6
       of them multiplexers, mostly by the islands' own tie nets. The plan
       now has a Metal2 blockage cover every unused spare output while a
       stage routes, and a routed layout pass ``make spare-access`` with
       ``--require-access``. Open until the next all-layer layout.
     - Run r35; open
   * - M4
     - The 1.2 fix used up islands 4 and 10, and the APB logic has no
       spare within 400 um, further than a single-strength routed driver
       reaches at the slew limit. The partitions have no spares at all.
     - medium
     - The plan now gives the next layout's spare budget by unit and area
       at both levels: islands of 18 spares on a 150 um grid over the
       logic, two per square over ``wce_apb``, 1,356 spares at the top and
       936 in each partition. Open until the next all-layer layout.
     - Run r35; open
   * - N1
     - At full throughput (run r36) each table shifted three 60-bit held
       read-data stages in every ``clk_fast`` cycle although each is read
       once a vector (about 20 mW for the block), loaded the RAM write-data
       register with constant data in every cycle (about 4 mW), drove its
       leaves from 170 ``buf_16`` and 447 ``buf_8`` tree buffers, and spent
       4.17 mW in timing repair buffers. The block drew 287.6 mW.
     - high
     - Release 2.0 loads each held stage once a vector through a clock gate
       of its own, loads the write data only with a table access, moves the
       tree's leaf buffers into the guides of their registers and lays both
       levels out anew (Santiam-WCE design plan, Power recovery).
     - Run r43; the goal on ``power_mw`` at the top
   * - N2
     - With the engine stopped (the table-load window, run r36) the block
       drew 111.9 mW, 104.4 mW of it in the partitions, whose clock tree
       (9.9 mW each) and registers (14.8 mW each) ran in every cycle.
     - high
     - A core clock gate in each partition stops the RAMs, the table read
       path, the pins' compare and strobe registers and the fail gather
       while no vector or table access is under way; the port registers,
       ``pe_clk`` and the sequencer keep running.
     - Run r43; ``make power-windows`` (limit 40 mW without the RAMs)
   * - N3
     - Only a new layout could close the layout debts of release 1.2: no
       spares in the partitions, islands 4 and 10 used up, the Metal2
       shut-in of spare outputs (M3) and the spare budget (M4) never laid
       out, chains 16 and 19 at 736 and 705 flops against 702, 104 cells
       driving no load, and the pclk leaves of the 1.1 registers at 190.9
       and 130.2 um against the plan's 50 um.
     - medium
     - Both levels are laid out anew with spare islands in the flow and a
       Metal2 blockage over every unused spare output while they route;
       the chains are stitched afresh, and a check lists every cell that
       drives no load.
     - Run r43; ``make spare-access-levels``, ``make unloaded-cells``,
       ``make check-floorplan-top``
   * - P1
     - The plan said that every register behind a gate resets. The RAM
       address, enable and write-data registers must not, because a reset
       edge inside the RAM's hold window (0.85 ns at the address, 1.16 ns at
       the data) can disturb a word that ``rst_n`` must keep.
     - medium
     - The plan states that these registers keep no reset, as in release
       1.2.1. The core gate opens at reset, so the address and enables take
       their idle values while ``rst_n`` is low; ``ram_din`` is unknown until
       the first access and is read only with a write enable.
     - The four-state simulation (``make xcheck``), which shows every gate's
       enable and latch and the RAM enables known after reset
   * - P2
     - The partition spares (about 20,000 um2) push the partition past the
       52% that its outline was sized for.
     - medium
     - The spares are counted in the partition's utilization, and the
       figure is stated against the specification's 52% from the placed
       partition (Santiam-WCE release 2.0, Open items).
     - ``make check-floorplan-pg``, run r43
   * - P3
     - A sizing pass after the tree had too few exceptions: the RAM clock
       leaves, the forwarded clock taps, which must keep their twin's cell,
       and the balance that it would upset.
     - medium
     - No pass sizes by each buffer's own load. Every register leaf moves
       into its registers' guide and takes the 4-drive cell in one step,
       before the RAM leaves and the taps are added; each tap copies its
       leaf's cell, the RAM leaves keep theirs and are hung at the
       registers' mean arrival, and the top is balanced to the partition's
       latency measured on the routed layout. The RAM leaves were first hung
       blind (run r40, ``clk_fast`` skew 0.829 ns over the block) and are
       now placed by arrival (0.415 ns).
     - Runs r38, r40 and r43; sign-off's ``clocks`` and ``make clock-skew``
   * - P4
     - With the RAM clock pins on the free branch and their address, enables
       and read data on the core branch, the RAM paths shared only the net
       above the split, so on-chip variation took 0.07 to 0.14 ns on each.
     - medium
     - Each RAM's clock pin comes back on a leaf of the core branch beside
       its registers. The held-stage and write-data gates stay on the free
       branch: hung under the core gate they made the core branch 0.5 ns
       deeper, and per-unit core gates added 4 mW of tree (run r38).
     - Runs r38 and r43; sign-off's ``slack``
   * - P5
     - Spare flip-flops in the partitions could break a chain or be taken by
       the stitcher, and the plan's chain figures were stale.
     - low
     - The islands are placed after the chains are stitched and join no
       chain; the floorplan check leaves spare flip-flops out of its chain
       count. The chain lengths are given from the new layout.
     - ``make scan-shift-pg``, ``make check-floorplan-pg``, run r43
   * - P6
     - No check compared the gated design with release 1.2.1, or showed
       that the gate ever closes, closes in the middle of a run, or is
       safe across long gaps, a window left open or a ``CMP_DELAY`` write
       while stopped.
     - low
     - ``make lockstep`` runs release 1.2.1's RTL beside release 2.0's under
       every bench run and compares every top-level output; ``make
       pg-lockstep`` does the same for the partition alone under its own
       stimulus with gaps of 0 to 20 vectors, table accesses while stopped
       and after reset, and every compare delay; ``make gate-checks`` counts
       the stopped cycles and closings in every bench run.
     - ``make lockstep``, ``make pg-lockstep`` and ``make gate-checks``
   * - P7
     - The plan gave the first vector after an arm 19 cycles of latency,
       where it is 17 or 19 by its capture edge, and said that a table
       access in the first cycle after reset finds the gate open, where the
       gate closes after the first edge and the access opens it.
     - low
     - Both sentences are corrected.
     - ``test=apb_reset`` and ``mutant_gate_access``
   * - Q1
     - An engine read under way when ``rst_n`` falls, whose reply the APB
       side takes at the second or third ``pclk`` edge after the fall,
       ends without ``apb_pslverr`` and with 0 in ``apb_prdata``; a table
       read loads zeros into ``TBL_DATA0`` and ``TBL_DATA1``. The engine
       reset cleared the held reply two ``clk_fast`` edges after the fall,
       while the APB side stopped taking replies only two ``pclk`` edges
       after it, and the reply crossing's reason in sign-off was false
       across the fall.
     - high
     - The held reply (``reply_data``, ``reply_error``) has no reset and
       changes only at a new request, so a reply that the APB side takes
       is the one from before the fall. Interface revision 2.1 states the
       outcome once: an engine access is served if it ends by the third
       ``pclk`` edge after the fall, with the reply from before the reset,
       and ends with ``apb_pslverr`` from then on. The crossing's reason
       says that the reply is held until the next request, which
       ``rst_n`` does not disturb.
     - ``test=engine_reset`` (its part ``engine_reset_reply``), which fails
       on release 2.0's RTL with 20 errors; sign-off's ``crossings``
   * - Q2
     - At the ``clk_fast`` edge where the engine enters reset, both divided
       clocks rose once more when ``rst_n`` fell after a rising edge of
       ``clk_half``, so the sequencer could complete a handshake at a
       ``seq_clk`` edge where the receiver was being reset. The dividers'
       clear took the synchronizer's output, which changes only at that
       edge.
     - medium
     - The engine reset synchronizer's first stage and a second stage on
       the falling edge run on a clock buffer of their own at the clock
       root (generated clock ``clk_reset``), ahead of the dividers. The
       dividers' clear takes the second stage at the entry edge, and
       through the reset the phase counter's reset value, so the first
       edge after the reset is still a rising edge of both divided
       clocks. Entry and release stay
       two ``clk_fast`` cycles after ``rst_n``. Taking the first stage
       into the clear, as first tried, failed sign-off's ``crossings``
       (a first stage must feed one register only).
     - ``test=engine_reset`` (its part ``engine_reset_clocks``), which
       fails on release 2.0's RTL with 4 errors; ``make lockstep``
   * - Q3
     - The bench's older rule for engine accesses cut by ``rst_n``
       (``apb_pslverr`` for any access that ends from the second ``pclk``
       edge after the fall) is stricter than the interface (revision 2.1 on), which
       serves an access that ends by the third with the reply from before
       the reset. A random run that met that window would report a false
       error.
     - low
     - Left as it is, since every existing check of the bench stays. The
       new sweep checks the revision's rule.
     - Open: listed in Santiam-WCE release 2.2, Open items
   * - T1
     - The requirements ask for full scan, but release 2.1 left the engine
       reset synchronizer's two root stages out of the chains (a
       ``scan_excluded`` setting), and the project's chain checks had been
       changed to accept registers left out. The plan's Scan section said
       both that all registers are scan flops and that the two join no
       chain.
     - medium
     - The setting is gone. Both stages are scan flops at the end of chain
       19, after the dividers at the root, the first shifting only into
       its falling-edge second. That second stage's data and scan inputs
       are the same net, so its scan enable is tied low: on ``scan_en`` it
       was a half-cycle path that no layout meets. The floorplan check and
       the placed-cell tables reject any register outside the chains again
       (the floorplan check fails on run r44's top), and the chain lengths
       count shift cycles by clock edge.
     - ``make check-floorplan-top`` and ``make scan-shift-top`` (all 20
       chains), run r45
   * - T2
     - The requirements ask for one module per file, and
       ``rtl/wce_sync.v`` held ``wce_sync`` and ``wce_reset_sync``.
     - low
     - ``wce_reset_sync`` has its own file, which the design descriptions
       list; no logic changed.
     - ``make rtl-unchanged``: the synthesized top proved equal to release
       2.1's RTL, run r45
   * - T3
     - Interface revision 2.1 called the engine reset synchronizer
       two-stage, where it has three registers, and stated the ``rst_n``
       outcome only for accesses under way at the fall, which left an
       engine access or log read begun while ``rst_n`` is low without a
       stated outcome.
     - low
     - Revision 2.2 states the outcome by the ``pclk`` edge at which the
       access ends, whenever it began, and says a synchronizer.
     - document only; the RTL is unchanged
