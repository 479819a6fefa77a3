Kersey-PBM design review
========================

The plan was reviewed against the requirements before design work began. Concrete cases were
worked through it: area and pins against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's hazards. Each finding was shown with a
failing case, and the plan was changed as its row states. A second review of the changed plan
found the cases S1 to S5, which were fixed in the same way. The planned early sinks of release
2.0 changed the clocking plan, and a review of that change, given the requirements and the
changed plan, found the cases E1 to E7. The early sinks were built, but their rounds did not
converge in trials t5 and t7, and the flow no longer contains them. Their script was last in
the tree stage at commit ba1eb7d, in its version of commit 8d1c911. The rows E1 to E7 and their
covering runs therefore describe a design that release 2.0 does not build. The plan for the
derivative at 64 queues, level ``kersey_pbm_q64``, was reviewed against release 2.0 and the
requirements, which found the cases D1 to D4. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With every queue holding cells, one request to each of the 64 queues in consecutive
       slots. Queue 63 is picked at slot 252 and its request leaves at slot 256, so 8 cycles
       remain for the read and almost any controller latency misses the 392-cycle bound.
     - A pick may be made in any slot at least four slots after the previous one, so a burst
       is picked from its slot of arrival. The specification derives the tolerated read latency
       for N active queues, 6(Q - N) + 2 cycles, and the integration notes state it. A late
       return holds the FIFO and counts a miss, with no loss or reorder. The FIFO length and
       fetch rate are the customer's and stay.
     - ``test=round_robin`` at latency 2 (all queues), at 50 (32 of 40 queues) and at 60,
       ``model/replenishment.m``
   * - R2
     - serious
     - 25% load for 256 slots leaves three spare cells in every queue. Full rate then reserves
       four slots per pick while old entries free one per four slots, and about 384 slots would
       be needed.
     - A pick waits while fewer than four head slots are free, counting reservations. The
       specification shows that the hold cannot deadlock.
     - ``test=light_then_full``, ``model/replenishment.m`` (full head cache with an uncovered
       oldest entry)
   * - R3
     - serious
     - One 64-byte packet to queue 9 and nothing more. There is no fourth cell, so no block and
       no credit, and the cell stays in the tail cache.
     - The packet processor closes a queue's last partial block with pad cells (frame building).
       Open blocks earn no credit. A flush timer with short blocks was not taken, because DRAM
       bandwidth equals the line rate and every unit would have to handle short blocks.
     - ``test=open_block``
   * - R4
     - serious
     - Block n of a hot queue commits at cycle X, its credit leaves at X + 1 and its read is
       picked near X + 18. A controller that lets reads pass buffered writes returns stale data.
     - Interface rule: a read returns the data of every write whose last beat was accepted
       before the read request was accepted.
     - The testbench's memory model, which buffers writes and asserts that each return equals
       the last data written, in every run, notably ``test=random``
   * - R5
     - serious
     - Queue 7 near a full region. Cells keep passing a check on committed blocks while up to 64
       closed blocks wait, and the next blocks overwrite unread ones.
     - The region counts every block from the first cell of its frame, and a queue without room
       drops its cells and counts them. The region size is a register, so a test can fill it.
     - ``test=small_region``
   * - R6
     - serious
     - After a reset the sched region sleeps with an empty FIFO. A credit pulse is then never
       captured, the egress scheduler never requests, and nothing wakes sched.
     - Every event that enters a region wakes it and keeps its enable on one cycle past the
       event.
     - ``test=idle_gaps``, mutants on the enables
   * - R7
     - serious
     - The dram region sleeps before the pointer rewrite ends, so ``in_ready`` never rises. Or,
       after two requests, the head region sleeps with ``eg_valid`` high and the receiver takes a
       frozen beat every cycle.
     - Enables hold until every stage of the region drains, plus one cycle. Gates are forced on
       from reset until the rewrite ends.
     - ``test=resets`` (traffic in the first cycle after each reset), ``test=idle_gaps``
       (two-request burst, ``eg_valid`` checked every cycle)
   * - R8
     - serious
     - A core reset lands after beat 0 of a cell. The packet processor, not reset, then sends
       beat 1, which the block takes as a first beat, and the egress scheduler keeps stale
       credits.
     - The packet processor, egress scheduler and memory controllers are reset with
       ``core_rst_n``. Ingress takes cell boundaries from ``in_last`` and drops and counts a beat
       that contradicts its position.
     - ``test=resets`` (core reset alone in mid-traffic), ``test=protocol``
   * - R9
     - serious
     - Local gates from synthesis (over 320 for the per-queue tables) and 12 SRAM clock pins on
       a macro tree. The kit's measured notes show 84 ps and 165 ps of spread, over the 80 ps
       skew limit.
     - No local gates below the regional gates. The SRAM clock pins are detached before the tree
       is built and joined to their region's register tree after it.
     - ``make trunk-report`` (skew over every core_clk sink, SRAMs included),
       sign-off ``clocks`` check
   * - R10
     - serious
     - A wide M7 power strap (0.304 um or more with spacing) cannot fit in the 0.16 um between
       two reserved M7 tracks, and a double-spaced trunk beside one breaks spacing.
     - M7 carries no power straps, only minimum-width via landings on free tracks. The trunk
       uses free M7 tracks at the default rule or M5 with a wider rule. Reserved tracks are
       obstructions from the floorplan on.
     - ``scripts/check_floorplan.py`` in CI (M7 obstructions), sign-off ``routing`` and ``drc``
       in the first full run
   * - R11
     - minor
     - With ``core_rst_n`` low from time zero, the first-cycle detector compares with a flop that
       is still unknown, so the divider and ``cfg_phase`` stay unknown in a four-state simulation.
     - The four-state simulation holds ``core_rst_n`` high for three cycles before asserting it,
       as the specification states.
     - ``scripts/four_state_sim.py`` on the RTL and the final netlist, run by ``make signoff``
   * - R12
     - minor
     - A bank column is 168 um high. A 42 um slot memory at the channel mouth and 10 um halos
       exceed a 196 um core.
     - Halos of 2 um or less inside bank blocks, and slot memories beside their cache blocks.
     - Trial floorplan, ``scripts/check_floorplan.py`` in CI (keep-outs and macro placement)
   * - R13
     - minor
     - The enable budget was worded as one cycle plus 200 ps. It is one cycle less 200 ps, about
       700 ps (650 ps with the largest ICG).
     - Wording fixed.
     - ``make trunk-report``, enable slack of each regional gate
   * - R14
     - minor
     - About 12,000 flops at 0.36 um2 plus SRAM hold buffers exceed the 7,000 um2 estimate.
     - Estimate 9,000 um2 and an outline about 205 um square until trial synthesis.
     - Sign-off ``size`` check and cell area at trial synthesis
   * - R15
     - minor
     - Round-robin ingress with DRAM writes stalled leaves up to 48 blocks waiting, more than a
       16-entry queue holds.
     - The full-block queue has 64 entries.
     - ``test=write_stall``
   * - S1
     - serious
     - A queue is disabled, or its region fills, after the first cell of a frame. The rest of
       the frame is dropped cell by cell, so the queue's later blocks straddle frames and pad
       cells no longer close them.
     - Each queue keeps a frame position, and the first cell of a frame decides for all four
       cells, so only whole frames are dropped.
     - ``test=resets`` (cfg reset clears the enables in mid-frame), ``test=small_region``
       (region fills in mid-frame)
   * - S2
     - serious
     - A block stopped counting against its region once its read was requested. A new frame
       could then take its index, and the new write could reach the controller before the
       pending read had been returned.
     - A block counts against its region until the last beat of its read return is accepted.
     - ``test=small_region``, with the memory model checking that no unread block is
       overwritten
   * - S3
     - serious
     - A write to ``REGION_SIZE`` during traffic, or a cfg reset alone returning it to 0x3FFFF,
       changed the pointer modulus at once, so reads went to indices that had never been
       written.
     - The active size is a core_clk copy, loaded from the register only during the pointer
       rewrite after a core reset, and readable as ``REGION_ACTIVE``.
     - ``test=resets`` (cfg reset alone), ``test=small_region`` (size written during traffic)
   * - S4
     - serious
     - The I/O budgets named no clock reference. With up to 350 ps of insertion inside the
       block, the block and the top could each count that time as their own, and a port that
       met both constraints would fail hold or setup once the chip is assembled.
     - Budgets count from the block's mean leaf clock arrival, the constraints set them with
       ``at_mean_arrival``, and the integration notes give the block's insertion per corner so
       that the neighbours are clocked at the same mean.
     - Sign-off ``sdc`` and ``clocks`` checks, ``signoff run --early`` on
       ``build/flow/3_place.odb`` in CI
   * - S5
     - serious
     - At position 1, a beat 0 with ``in_last`` 0 was dropped and the held beat 0 waited. A
       queue 3 beat 0 that the sender abandoned was then completed by beat 1 of a following
       queue 7 cell, so the stored cell was half queue 3 and half queue 7, and the queue 7
       cell was lost.
     - The held beat 0 is discarded and counted in ``COUNTER_3``, and the new beat 0 starts a
       cell on its own queue. The frame position, the frame decision and the region's
       reservation are stored only when beat 1 completes the cell.
     - ``test=protocol`` (its abandoned-cell section, also runnable alone as
       ``test=abandoned_cell``), ``tests/cases/abandoned_cell.json`` on the reference model
   * - E1
     - serious
     - The offsets (25 ps for port capture registers, 30 ps for SRAM clock pins) named no
       corner. Built at FF, a port register would sit (25 + 6) x 1.48 + 9 = 54.9 ps from the
       mean at SS, over signoff's 53.3 ps, and an SRAM pin 53.3 ps early at SS would give 78.3
       ps of skew before any balancing remainder. Built at SS, FF would get a third less hold.
     - Offsets are set and measured at FF, 18 ps for port capture groups and 24 ps for SRAM
       clock pins, and every bound is given at SS with the factor 1.48: 48.8 ps from the mean
       and 69.4 ps of skew.
     - ``make trunk-report`` at SS and FF; signoff ``clocks`` (port registers) and ``slack``
   * - E2
     - serious
     - Every input-port endpoint was a port capture register. Release 1.2's worst setup path,
       ``dram_rd_valid`` to ``u_dram/outstanding_count[6]`` at +13.5 ps, ends on one, and a 25
       ps move takes it to -11.5 ps. The enable flops and the first stage of the core reset
       synchronizer were in the set too.
     - The set is chosen by timing: hold from an input port under the tree stage's margin, at
       least 45.5 ps of setup at SS at the D pin, and a clock inside a region's tree.
     - Signoff ``slack`` (setup at SS in both modes); ``reports/4_cts_early.txt`` lists the
       setup at every early pin
   * - E3
     - serious
     - The paths that leave the early registers lose hold. Moving the dram captures, which sit
       17.9 ps after the reference, to 25 ps before their region's mean shifts them about 43
       ps, against leaving paths with 19.6 ps at the 10th percentile at FF, so about half of
       them would need new delay.
     - Each group moves by the offset or by the least hold slack of its leaving paths less the
       margin, whichever is less, and stays put when that is under the tolerance. Paths into
       SRAM inputs, which move too, and scan inputs are left out.
     - ``make hold-buffers`` by class on the routed database; signoff ``slack`` (hold at SS, TT
       and FF in both modes)
   * - E4
     - minor
     - The chains are reordered before the early groups are split from their leaves, so a
       chain that walks a leaf in strip order steps between early and normal registers at
       every alternation, and each step loses the group's move against shift hold of 11 ps.
     - The chains are reordered after the early leaves exist, so that each group is one run of
       its chain and passes to a normal register once.
     - Signoff ``slack`` in shift mode at FF; ``make check-scan``; ``check_floorplan.py``
       (chains)
   * - E5
     - minor
     - The early side of the build rule had no tolerance: a driver 2 ps early took a 12 ps
       buffer, landed 10 ps late and was then raised a whole level. What happens after the
       last round was not stated.
     - Delay is added only beyond the tolerance, as the nearest whole number of ``BUFx2`` of
       about 8 ps at FF. The stage lists each early driver against its target after the last
       round and counts those outside the tolerance.
     - ``reports/4_cts_early.txt`` of the tree stage; ``make trunk-report``
   * - E6
     - minor
     - Figures assumed a uniform move: the dram groups move further than the in_data groups,
       the block mean moves by about 2.3 ps, not 1.7 ps, and the reference register is picked
       again, which in release 1.2 moved the worst setup path by 3.5 ps for a 0.2 ps shift of
       the mean. The macros' setup figure covered only 11 of the 12.
     - Moves are per group, setup is listed per early pin by the stage, and the specification
       states that the port budgets follow the re-picked reference.
     - ``make trunk-report`` (mean and skew at each corner); signoff ``slack``
   * - E7
     - minor
     - Nothing rebalances the tree after the split. A new driver loads the net above the old
       leaf, the old leaf arrives earlier for its lost sinks, and a leaf of captures alone
       would drop from a driver sized up to ``BUFx16f`` to a ``BUFx4``. Insertion has 9.6 ps
       of room at SS.
     - A group that fills its leaf keeps the leaf's driver, and a group that shares one gets a
       copy of that driver. The balancing steps are not run again; what the split moves is
       measured instead.
     - ``make trunk-report`` for insertion and skew at SS and FF on extracted wires; signoff
       ``clocks`` (clock slew)
   * - D1
     - serious
     - The plan held each regional gate's clock pin to 150 ps at SS, which release 2.0 already
       passes by its balancing delay (sched 158.3 ps, head 150.2 ps), and weighed only wire
       growth against the 21.7 ps of insertion that release 2.0 leaves. The sched region grows
       from about 3,100 to about 4,200 sinks, and one more tree level costs 17 to 52 ps at SS,
       so insertion could pass 350 ps once the outline is fixed.
     - The limits are insertion from the clock pin (350 ps core_clk, 420 ps cfg_clk) and skew
       (80 ps). The split between trunk and trees is a plan, and the balancing delay ahead of
       each gate is the reserve. A trial tree on the 64-queue placement comes before the
       outline is proposed, and the specification's trunk budget table gives what the flow
       builds.
     - Trial tree of run ``q64_trial`` (``make trunk-report`` on ``4_cts.odb`` at SS and FF,
       beside release 2.0's tree stage); the derivative's full pass (``make trunk-report`` on
       extracted wires, signoff ``clocks``)
   * - D2
     - serious
     - A change made for 64 queues to an input that both levels' flows read (spare cells in
       ``pbm_cfg``, for example) changes main's 40-queue build, whose ``[[rebuilt]]`` views are
       release 2.0's. Its sign-off then fails, and main no longer signs off at every level.
     - Every 64-queue setting is held per level (``flow/kersey_pbm_q64``, ``designs``,
       ``signoff/kersey_pbm_q64.toml``, ``build/kersey_pbm_q64``), and the 40-queue flow reads
       none of it. If a shared input must change, the same commit takes release 2.0's
       ``[[rebuilt]]`` entries and goals out of the 40-queue configuration, and the README
       says so.
     - CI's 40-queue parts at every landing; ``make flow-inputs`` for each level and the
       40-queue placement compared with release 2.0's (``runs/q64_trial.rst``)
   * - D3
     - minor
     - The plan described the pick as a 64-way search. The pick pops the demand FIFO, and the
       logic that widens at 64 queues is the hold test (``head_select & cell_ready``) and the
       request decode against ``available``.
     - Wording fixed, and the timing review starts at those two paths.
     - Worst paths of the derivative's placement at SS from ``head_select``, ``available``
       and ``request_queue`` (``make worst-paths`` with ``WORST_FROM``, ``runs/q64_trial.rst``)
   * - D4
     - minor
     - The context section quoted 104 and 152 cycles of tolerated controller latency at 48 and
       40 active queues. Those are the least slack. The request leaves three cycles after the
       pick decision, so the figures are 98 and 146 cycles, as the specification and the
       integration notes give them.
     - Figures fixed.
     - The three ``test=round_robin`` bench runs, at 40 and at 64 queues
