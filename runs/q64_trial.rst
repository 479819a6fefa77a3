Trial q64_trial: the 64-queue derivative to global routing
==========================================================

Level ``kersey_pbm_q64`` builds the released RTL with ``PBM_NUM_QUEUES`` = 64 from its design
JSON, on its own outline and pin file. This trial took it from synthesis to global routing with
the flow of commit 85a6009 in the project's own checkout (``make LEVEL=kersey_pbm_q64 place``, then
``cts`` and ``grt``, on 10 threads), to count its cells, fix its outline, read its placed
timing and build a trial clock tree before the outline is proposed. The outline of the first
floorplan, 799 rows from an estimate of the scan swap's growth, was replaced by the one derived
below before placement, so every figure here is of 798 rows. Release 2.0's figures beside them
are those of run ``candidate_6`` (commit d7d07ac), whose tree-stage database was timed again
with the same scripts for the tree comparison.

Bench at 64 queues
------------------

The locked testbench runs unchanged. It reads the queue count from the INFO register, and every
run prints ``NUM_QUEUES 64, active queues 64``. ``signoff run signoff/kersey_pbm_q64.toml --only
lock,design,bench`` passed its 16 items in 57 s on 2 threads (CI's part ``bench-q64``)::

    PASS  bench        16 of 16 items passed, 57 s
    figures: bench_ingress_cycles_per_cell=2 bench_egress_cycles_per_cell=2 bench_dequeue_latency_cycles=390

The dequeue latency of 390 cycles stays within the 392-cycle bound, 2(3Q + 1) + 6 at Q = 64,
which is also the locked limit. Mutants and coverage at 64 queues run in the derivative's full
sign-off.

Cells by unit
-------------

Flow synthesis, before scan and clean-up (``reports/synth_stat.txt`` of each build). The 40-queue
figures come from a synthesis of the same commit in a scratch build, whose ``1_synth.odb`` is
byte-equal to release 2.0's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, Q = 40
     - Cells, Q = 64
     - Ratio
     - Area um2, Q = 64
     - Flops, Q = 40
     - Flops, Q = 64
   * - ``pbm_tail``
     - 22,486
     - 25,427
     - 1.13
     - 3,207.6
     - 4,311
     - 4,767
   * - ``pbm_dram``
     - 13,221
     - 16,431
     - 1.24
     - 2,234.1
     - 2,753
     - 3,257
   * - ``pbm_head``
     - 13,157
     - 17,686
     - 1.34
     - 2,220.8
     - 2,072
     - 2,744
   * - ``pbm_sched``
     - 19,300
     - 25,964
     - 1.35
     - 3,305.9
     - 3,058
     - 4,210
   * - ``pbm_cfg``
     - 1,104
     - 1,239
     - 1.12
     - 151.4
     - 190
     - 214
   * - clocking, top
     - 52
     - 52
     - 1.00
     - 5.5
     - 11
     - 11
   * - Block
     - 69,320
     - 86,799
     - 1.25
     - 11,126.8
     - 12,395
     - 15,203

The architecture's estimate of about 90,000 placed cells holds. Through the flow's stages the
derivative keeps release 2.0's growth from synthesis:

.. list-table::
   :header-rows: 1

   * - Stage
     - Q = 40 (``candidate_6``)
     - Q = 64 (``q64_trial``)
   * - Flow synthesis
     - 69,320
     - 86,799
   * - Floorplan, after clean-up and scan swap
     - 64,736 (9,400.5 um2)
     - 80,637 (11,731.1 um2)
   * - Detailed placement, spares and chains in
     - 69,404
     - 86,055
   * - Tree stage
     - 71,305
     - 88,327
   * - Global routing
     - 71,424
     - 88,599
   * - Final
     - 71,678
     - not run

Scaled by release 2.0's final count over its synthesis, the derivative comes to about 89,750
placed cells. Its goal in ``signoff/kersey_pbm_q64.toml`` is at most 92,000, 2.5% above that.
Release 2.0's other figures scale the same way: its 1,390 hold buffers by 1.25 give about
1,740, and the hold-buffer limit of the derivative is 2,200. Its power of 121.06 mW holds
89.70 mW of macros, which do not change, and 31.36 mW that scale with the cells, so the
derivative's estimate is 89.70 + 1.25 x 31.36 = 128.9 mW and its goal 131.0 mW.

Outline
-------

The floorplan holds 11,731.1 um2 of standard cells and 12,406.2 um2 of macros. At 52%
utilization the core needs (11,731.1 + 12,406.2) / 0.52 = 46,418 um2, a square of 215.448 um.
The nearest square of whole rows and sites is 798 rows of 0.270 um and 3,990 sites of
0.054 um, 215.460 um each way and 46,423 um2, which the floorplan check reads as 51.99%. The die
adds the 2.16 um margin on each side: 219.780 um square, 48,303 um2, aspect 1.0.

The pins are release 2.0's, moved by ``make pin-file-q64`` (``scripts/pin_file_level.py``). The
die grows by 10.800 um, so pins on the east and north edges move out with them, and every pin
moves 5.424 um along its edge, half the growth rounded up to the 0.048 um pitch of M4 and M5.
Rounded down (5.376 um), the westmost north-centre pin ``scan_out[1]`` would leave the 24 um
centre span, because release 2.0 fills that span to within 6 nm; the first floorplan of 799
rows stopped there with ``scan_out[1] outside 98.025 to 122.025 um``. Edge, layer, shape and
order along each edge are unchanged, and the generator stops if an order changes.

``check_floorplan.py`` on the trial's floorplan and placement (``--config flow/layout.mk
--config flow/kersey_pbm_q64/layout.mk --pins flow/kersey_pbm_q64/pins.txt``)::

    core 215.460 x 215.460 um, utilization 51.99%
    scan chain 5 (sched): 2118 flops, reaches scan_out[5]
    scan chain 7 (cfg): 227 flops, reaches scan_out[7]
    largest fanout 32 (u_tail/net9927), 10 clock nets left out, limit 32
    FLOORPLAN CHECK PASSED: 5111 checks

The same check was run once with a copy of the pin file in which ``in_valid`` is moved up by
one pitch (0.048 um), and it failed on that pin alone (exit 1)::

    FAIL port in_valid has [('M4', (0, 101280, 84, 101304))], the pin file ('M4', (0, 101328, 84, 101352))
    FLOORPLAN CHECK FAILED: 1 of 5111 checks

Floorplan and placement
-----------------------

The macros stand as in release 2.0, placed by the same rules from the larger core's edges: the
tail banks at the west edge, the head banks at the east, the slot memories beside them toward
the centre and the pointer files at the south centre. Placement (``trial_q64_regions.png``,
flops by clock region) keeps release 2.0's arrangement. The tail's flops fill the west column
and the ingress side, the head's the east, the dram unit's the south edge beside its pins and
a block at the north-west of the centre, the scheduler the centre and the north-east of it, and
``pbm_cfg`` the north centre. Utilization after placement is 53.21%, against 53.21% for
release 2.0.

.. image:: trial_q64_regions.png
   :width: 400

Spare cells after placement (``check_spares.py`` on ``3_place.odb``)::

    unit        cells  spares    share  flops  clock
    tail        24068     312    1.28%     24  clk_tail (u_gate_tail GCLK)
    dram        16127     247    1.51%     19  clk_dram (u_gate_dram GCLK)
    head        17234     247    1.41%     19  clk_head (u_gate_head GCLK)
    sched       24320     338    1.37%     26  clk_sched (u_gate_sched GCLK)
    cfg          1035      26    2.45%      2  cfg_clk (u_gate_cfg GCLK)
    check_spares: PASS

The trial's placement ran before one fix to ``spares.tcl``, whose count of a unit's cells then
also left out 18 RTL cells of ``pbm_tail`` named ``spare_``. The tail's minimum is 262 spare
cells either way, so the fix moves no group. ``pbm_cfg`` has two groups, above the level's minimum of 1.1% at placement, and both of its
spare flops are clocked from the cfg_clk gate. They are stitched into chain 7 with the unit's
other flops.

Placed timing
-------------

``make worst-paths`` on ``3_place.odb`` times the placement on ideal clocks with the flow's
placement estimate, the scan flops, clock gates, derates (5% on cells and wires, 10% on the
macros) and 32 ps of setup uncertainty of the func constraints. Setup at SS is +14.0 ps, and
all ten worst endpoints are ``dram_wr_ready`` into ``u_dram/dram_wr_data``, an input path with
its 590 ps budget (release 2.0's placement: +13.4 ps). No RTL change is needed for timing: placed setup is well
within 5% of the period, so the RTL stays as released and only the queue count differs.

The two paths that widen with the queue count (design review D3), named by their startpoints
with ``WORST_FROM``:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst setup path
     - Slack at SS
   * - Hold test, ``head_select & cell_ready``
     - ``u_sched/head_select[11]`` to ``u_sched/event_pending[5]``, nine cells
     - +417.4 ps
   * - Request decode against ``available``
     - ``u_sched/available[62]`` to ``u_sched/taken_hit[29]``, ten cells
     - +396.1 ps
   * - Request decode from the request
     - ``u_sched/request_queue[5]`` to ``u_sched/taken_hit[29]``, eleven cells
     - +226.9 ps

The hold result reaches only a few flops, as the specification plans, and the request decode's
longest part is a fanout buffer of 32 loads (``u_sched/fanout9337``, 97.9 ps) ahead of the
``taken_hit`` flops. Both keep more than a fifth of the period.

Trial clock tree
----------------

The tree stage ran on the placement unchanged, with release 2.0's trunk plan and settings.
``make trunk-report``'s script read ``4_cts.odb`` on the placement estimate at SS and at FF.
Release 2.0's tree-stage database, read the same way, is beside it, with its final extracted
figures.

.. list-table::
   :header-rows: 1

   * - At SS, from the clock pin
     - Q = 64, tree stage
     - Q = 40, tree stage
     - Q = 40, final, extracted
   * - core_clk insertion, min to max
     - 305.4 to 365.5 ps
     - 300.7 to 363.8 ps
     - 274.9 to 328.3 ps
   * - Skew over 15,089 / 12,290 core_clk sinks
     - 60.1 ps
     - 63.2 ps
     - 53.4 ps
   * - cfg_clk insertion, max
     - 344.5 ps
     - 340.3 ps
     - 339.9 ps
   * - Gate clock pins, tail / dram / head / sched
     - 165.0 / 157.0 / 152.4 / 141.3 ps
     - 146.9 / 155.5 / 164.4 / 171.5 ps
     - 133.4 / 145.8 / 150.2 / 158.3 ps
   * - Latest region, max
     - head 365.5 ps
     - dram 363.8 ps
     - head 328.3 ps
   * - Enable slack, least
     - tail 614.8 ps
     - tail 622.6 ps
     - tail 664.1 ps

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks, Q = 64
     - Tree levels below the gate, Q = 64
     - Sinks, Q = 40
     - Tree levels, Q = 40
   * - tail
     - 4,796
     - 4 (all)
     - 4,341
     - 4 (2,553), 5 (1,788)
   * - dram
     - 3,280
     - 4 (3,078), 5 (202)
     - 2,776
     - 4 (2,300), 5 (437), 6 (39)
   * - head
     - 2,768
     - 4 (1,738), 5 (1,030)
     - 2,092
     - 3 (542), 4 (1,550)
   * - sched
     - 4,236
     - 4 (2,337), 5 (1,899)
     - 3,072
     - 4 (all)
   * - cfg
     - 218
     - 3 (all)
     - 192
     - 2 (all)

At FF the derivative's tree reads 209.7 to 259.5 ps with 56.7 ps of skew, and release 2.0's
tree stage 204.9 to 258.6 ps with 56.8 ps. The gated share is 99.94% (15,284 of 15,293 flops).

The sched region gained 1,164 sinks and a fifth tree level for 1,899 of them, as the design
review's case D1 expected, and the head region gained one for 1,030. The trunk absorbed it: the
balancing delay ahead of the sched gate fell from one ``BUFx4`` and one ``BUFx2`` in release
2.0 to one ``BUFx2``, so its gate clock pin moved from 171.5 to 141.3 ps and the region's
latest sink reads 351.7 ps. On the placement estimate the latest sink of the derivative is
1.7 ps later than release 2.0's at the same stage, and the script's limit check fails on both
(``FAIL head insertion 365.5 ps over 350 ps`` here, dram 363.8 ps in release 2.0), because the
estimate reads the clock wires slow. Release 2.0's final extraction came out 35.5 ps below its
tree-stage estimate, so the derivative is expected near 330 ps, inside the 350 ps limit with
about 20 ps of room, and its skew inside 80 ps. This is an expectation from one pair of runs,
and the full pass measures it.

Global routing
--------------

``scripts/density_map.py`` (``make heat-maps``) bins the placement's cell area and the global
route's guides by 5 um. The density map (left) reads a mean of 30.6% over the bins with free
area, 47.1% at the 95th percentile and 53.6% at most, with no bin above 80% (release 2.0's
placement: 28.1%, 46.4% and 52.6%). The routing map (right) gives, for each bin, the most used
layer's share of its tracks: 21.8% on average, 53.8% at the 99th percentile (M3) and 62.9% at
most, in the channel between the two tail bank columns and south of the inner head banks.
Release 2.0's detailed route, binned the same way from its wires, reads 66.5% at most.

.. image:: trial_q64_density.png
   :width: 320

.. image:: trial_q64_wires.png
   :width: 320

No overflow on any layer after the tree stage, with one extra iteration, as in release 2.0:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, Q = 64
     - Usage, Q = 40
   * - M2
     - 30.95%
     - 28.63%
   * - M3
     - 34.78%
     - 33.42%
   * - M4
     - 9.16%
     - 7.96%
   * - M5
     - 7.43%
     - 6.94%
   * - M6
     - 7.65%
     - 7.27%
   * - M7
     - 0.14%
     - 0.14%
   * - Total
     - 17.09%
     - 15.92%

The stage's own timing after its repair: setup +15.0 ps at SS and hold +0.8 ps at FF, against
+22.2 ps and +2.9 ps in release 2.0, before the ECO stage's extraction.

Files that each level reads
---------------------------

``make flow-inputs`` lists the files that each stage's stamp reads, with their checksums. For
the 40-queue level at this commit the list names the same files as release 2.0's stamps, and
two of them differ in content: ``rtl/kersey_pbm.sv``, whose queue count now comes from the
define, and ``flow/scripts/spares.tcl``, which takes a level's regions and minimum share and
keeps release 2.0's four regions without them. The 40-queue level reads no file of
``flow/kersey_pbm_q64``. The 40-queue flow was run at this commit to detailed placement on 12
threads (``make place`` in a scratch build). Its ``1_synth.odb`` is byte-equal to release 2.0's,
and the sha256 of its ``2_floorplan.def`` (06fc8ce8...) and ``3_place.def`` (5ad9cecf...) equal
``candidate_6``'s stage sums. The stages after placement read unchanged files, so main's
40-queue build is still release 2.0, and its ``[[rebuilt]]`` entries stay in its
configuration. The derivative's lists add ``flow/kersey_pbm_q64/config.mk`` to
synthesis, ``flow/kersey_pbm_q64/layout.mk`` to every stage and its own pin file to the
floorplan.

Not run
-------

No detailed routing, extraction, ECO stage or sign-off run was made in this trial, and the
tree figures are placement estimates.
