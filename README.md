# Kersey-PBM

Kersey-PBM is the packet buffer manager of one port slice of a 16-slice line-card traffic
manager. It takes 64-byte cells from the packet processor on the west edge, keeps each queue's
newest cells in an SRAM tail cache, writes every four cells of a queue to DRAM as one 256-byte
block, fetches blocks back into an SRAM head cache ahead of need by earliest critical queue
first, and sends cells to the east edge in the order that the egress scheduler requests them.
It runs at 937.5 MHz on ASAP7, one cell in and one out every two cycles (240 Gb/s each way),
with a gated clock trunk and 12 SRAM macros.

The block is built at `NUM_QUEUES` = 64, the count that the top-level owner planned, as level
`kersey_pbm_q64`: that is release 3.2. The same RTL at 40 queues, the default level
`kersey_pbm`, is release 2.2. Both were laid out from the RTL and constraints of commit 6d05999.

![routed block](runs/release_3_2_small.png)

The picture is the routed database of run `release_3_2` (`make signoff-q64` in a clean clone of
commit 6d05999 on 7 threads), which is release 3.2: tail banks on the west, head banks on the
east, slot memories beside them, the pointer register files at the south centre, and release
2.0's pins moved out with their edges onto the 219.780 um die.

## Targets and results

Figures come from run `release_3_2` at commit 6d05999, which is release 3.2
(`runs/release_3_2.rst`). The block is signed off: the run's `make signoff-q64` gave SIGNOFF
PASS (28 checks passed, all 18 goals met) and every own check passed. Then, at the release
commit 34aa1ba with its views under `[[rebuilt]]`, `signoff run signoff/kersey_pbm_q64.toml
--release -j 7 --out build/signoff_release` on the same databases gave SIGNOFF PASS with nothing
open (30 checks passed, rebuilt and record among them; frozen, antenna, levels and faults not
applicable). The pending list is empty.

| Target | Limit or goal | Measured | Source |
|---|---|---|---|
| Ingress and egress cycles per cell | at most 2.0 | 2.0 and 2.0 | bench `test=workload` at 64 queues |
| Dequeue latency | at most 392 cycles | 390 cycles (bound 392 at 64 queues) | bench `test=workload` |
| Setup, func | 0 ps; goal +10 ps at SS | +31.9 ps (SS), +149.2 ps (TT), +208.8 ps (FF) | signoff |
| Hold, func | 0 ps; goal +5 ps | +17.6 ps (SS), +17.9 ps (TT), +9.4 ps (FF) | signoff |
| Setup and hold, shift | 0 ps; goals +10 ps setup at SS, +5 ps hold | setup +7,550.8 ps (SS), hold +10.9 ps (SS), +10.7 ps (TT), +8.2 ps (FF) | signoff |
| Insertion delay, core_clk | at most 350 ps | 315.8 ps (SS), 217.7 ps (FF) from the clock pin; the constraints' driving cell ahead of the pin, the top's share, adds 19.5 ps at SS | trunk report |
| Insertion delay, cfg_clk | at most 420 ps | 339.5 ps (SS), 205.4 ps (FF) | trunk report |
| Skew over core_clk sinks | at most 80 ps | 53.3 ps (SS), 43.7 ps (FF) | trunk report |
| Regional enable slack | at least 0 | 660.5 to 704.2 ps (SS), 819.3 to 844.7 ps (FF) | trunk report |
| Flops behind a gate | at least 85% | 99.93% (15,287 of 15,297, spare flops included) | trunk report |
| Clock slew | at most 60 ps at TT | 35.8 ps | signoff |
| SLVT share | at most 25% | 1.10% (975 of 88,660 cells, clock cells) | `check_floorplan.py --routed` |
| Static IR drop | at most 3% per rail | 2.22% (estimate) | signoff |
| Die | 48,250 to 48,350 um2, aspect within 1.2 | 219.780 um square, 48,303.2 um2, 52% utilisation at the floorplan | signoff, `check_floorplan.py` |
| Placed cells | goal at most 92,000 | 88,660 (1,209 of them spare cells) and 12 macros | signoff |
| Hold buffers | at most 2,200 | 1,637 | `make hold-buffers` |
| Power at TT on the workload | goal at most 131.0 mW | 126.69 mW, of which 89.43 mW are the macros' stated power (estimates) | signoff, `make power-breakdown` |
| Spare cells | at least 1% of the cells in every unit | 1,209 cells in 93 groups, 1.25% (tail) to 2.37% (cfg), cfg's spare flops on the cfg_clk gate | `make check-spares` |
| Design-rule repair in the ECO stage | none | none | `5_3_eco_repair.txt` |
| Router markers, DRC, LVS | none | no router marker; DRC and LVS passed (DRC on 97 of 484 windows, as signoff samples) | signoff |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff |
| Coverage | 90% of lines and branches | 98.90% of lines, 97.12% of branches | signoff |

## Status

RTL freeze: the RTL is frozen at commit 6d05999, where the core logic began to take its reset
one root clock edge after the AXI port sees it, so that the port takes no access after the edge
that resets the counters. That commit is the freeze of releases 2.2 and 3.2. A later RTL change
needs a reason from a report, a review or a failing test.

Closed: the specification, review table (R1 to R15, S1 to S5, E1 to E7, D1 to D4), Murphi models
and reference model; the RTL of every unit; the testbench (12 runs, locked) with coverage and
mutants in CI at both queue counts, benches of its own that a core reset clears the counters
and that the AXI port takes no access while the core logic is in reset, the invariants behind
the two surviving mutants checked by assertions in every CI run; constraints
for both modes, the shift mode's timing every register behind a clock gate with the kit's
Liberty; the flow from synthesis to GDS with eight scan chains stitched by location and
reordered by clock leaf, spare cells in every unit, the planned trunk with four regional gates
at their centroids and regions built as several trees behind their gates, a clock rule on M6
that the kit allows, global and detailed routing, and an incremental ECO stage in one-corner
sessions for both modes, which in the derivative reads the extraction again after each hold
repair; sign-off of releases 1.1, 1.2, 2.0, 3.0, 2.1, 3.1, 2.2 and 3.2; the hand-off views of every
release; the trunk reports (`doc/trunk_report.rst`), worst-path reports, the four-state and
scan-shift simulations and the floorplan, pin, chain, SLVT, spare and routed checks.

Open, and noted:
- A counter write taken at the AXI port's last edge before a core reset, which can be the edge
  that resets the core logic, is answered OKAY and cleared by the reset when the pin is held low
  five cycles or more (interface specification, Simultaneous events), as any write taken just
  before a reset is. The reset-window bench checks this. It does not see a counter reset that
  acts one edge late or holds one edge longer, since an idle block shows neither at its ports,
  and it never offers a write whose address and data are taken on opposite sides of the reset.
- The 40-queue level's tree stage runs its repairs in a second session, because OpenROAD crashed
  in the first repair after the leaf balance on this netlist (`flow/scripts/cts_split.tcl`). The
  cause inside OpenROAD was not found.
- The stage sums of releases 2.2 and 3.2 come from one run each at 7 threads and have not been
  repeated by a second run.
- The ECO stage's detailed route reroutes clock nets that the stage did not change, moving wide
  M6 wire onto default-width M4 and M5, which delays some capture clocks by up to 3.3 ps and costs
  hold at FF after the round (`runs/q64_pass_3.rst`). The fix (leave unchanged clock nets fixed
  while the ECO routes) is not made.
- The tree stage's placement estimate and the global routes' parasitics read the latest clock
  sinks 11 to 42 ps later than the extraction, differently by region (26.4 and 42.1 ps in
  release 3.2, 16.0 and 37.1 ps in release 2.2), so tree changes are judged relatively on the global routes and confirmed only by
  a routed run.
- Skew over the 40-queue level's core_clk sinks is 77.3 ps at SS in release 2.2, against the
  80 ps limit and 58.9 ps in release 2.1. The dram region's latest sinks (335.6 ps) and the head
  region's earliest (258.2 ps) set it. The tree settings were not changed.
- The block has about 89,000 placed cells at 64 queues and 72,000 at 40, above the planned
  50,000.
- With every queue holding cells, the memory controllers may take only 2 cycles of read
  latency without a head-cache miss (6 more per queue that holds none). A slower controller
  causes counted misses, with no loss or reordering.
- Power and IR drop rest on the macros' stated power and typical-only models, and are
  estimates. The DRC deck runs on a sample of the die's windows, as signoff samples it.
- Insertion is measured from the clock pin, as the integration notes define it. The
  constraints' driving cell ahead of the pin belongs to the top.

## Releases 2.2 and 3.2

Releases 2.2 (level `kersey_pbm`, 40 queues) and 3.2 (level `kersey_pbm_q64`, 64 queues) are new
layouts of the RTL of commit 6d05999, with the constraints, flow and level settings of releases
2.1 and 3.1 apart from the 40-queue level's ECO stage (below). Their function differs from those
releases in the core reset alone. `pbm_clocking` passes the synchronized core reset through one
more root clock flop to the core_clk units, the cfg_clk divider and the slot phase flop, and
`pbm_cfg` keeps the synchronizer's output. The core logic is reset at the fourth rising edge
after `core_rst_n` falls, instead of the third, and leaves the reset one edge later. The AXI
ready outputs fall at the first cfg_clk edge that sees the reset, which is the third or the
fourth edge and never after the core's reset edge. In releases 2.1 and 3.1, when `cfg_phase` was
low in the cycle in which the pin fell, the port took an access at the fifth edge, two edges
after the counters had been reset. The project's bench `tests/kersey_pbm_reset_window_tb.sv`
fails on that RTL and passes on this one, at both queue counts. The interface specification
(sections Resets and Simultaneous events) gives the new cycles.

Both levels ran `make signoff` side by side, each on 7 threads, in clean clones of 6d05999 with
empty build folders. The 40-queue level's first pass missed its own hold and cell goals at the
same endpoint that release 2.0's ECO stage misread (`u_dram/u_tail_pointers/u_macro/wen_in`, +2.8
ps at FF), so commit e8d3858 gives that level's ECO stage the derivative's hold re-read, and its
clone redid the ECO stage and those after it:

| Run | Level | Commit | Result | Record |
|---|---|---|---|---|
| `release_3_2` | `kersey_pbm_q64` | 6d05999 | one uninterrupted `make signoff-q64`, 2 hours 2 minutes to GDS, exit 0; SIGNOFF PASS, 28 checks passed, 18 of 18 goals; every own check passed | `runs/release_3_2.rst` |
| `release_2_2` | `kersey_pbm` | e8d3858 | `make signoff` at 6d05999 failed three of the level's own goals (hold +2.8 ps at FF, 72,004 placed cells); resumed at e8d3858, which gives the ECO stage the derivative's hold re-read, it redid the ECO stage and those after it, exit 0; SIGNOFF PASS, 28 checks passed, 18 of 18 goals; every own check passed | `runs/release_2_2.rst` |

At the release commits 34aa1ba (release 3.2) and 7eac11e (release 2.2), `signoff run
signoff/LEVEL.toml --release -j 7 --out build/signoff_release` on each run's databases gave
SIGNOFF PASS with nothing open at both levels (30 checks passed, rebuilt and record among them;
frozen, antenna, levels and faults not applicable). Their mutants and coverage include the
reset-window bench, which run `release_3_2`'s own sign-off, at 6d05999, did not yet have. Each
release commit adds its run's views under `[[rebuilt]]`, its record and its figures in
`runs/signoff.csv`, and changes no flow input. Each release is handed over from its run's routed
database, with `make views` (and `LEVEL=kersey_pbm_q64`) for the hand-off views. The trunk
reports are in `doc/trunk_report.rst`, and the boundary figures that moved against releases 2.1
and 3.1 are in the integration notes (section Releases 2.2 and 3.2).

Figures of release 2.2, from run `release_2_2`:

| Target | Limit or goal | Measured | Source |
|---|---|---|---|
| Ingress and egress cycles per cell | at most 2.0 | 2.0 and 2.0 | bench `test=workload` |
| Dequeue latency | at most 392 cycles | 246 cycles (bound 248 at 40 queues) | bench `test=workload` |
| Setup, func | 0 ps; goal +10 ps at SS | +20.3 ps (SS), +165.5 ps (TT), +225.5 ps (FF) | signoff |
| Hold, func | 0 ps; goal +5 ps | +17.7 ps (SS), +13.5 ps (TT), +8.7 ps (FF) | signoff |
| Setup and hold, shift | 0 ps; goals +10 ps setup at SS, +5 ps hold | setup +7,561.1 ps (SS), hold +16.0 ps (SS), +12.6 ps (TT), +8.7 ps (FF) | signoff |
| Insertion delay, core_clk | at most 350 ps | 335.6 ps (SS), 233.0 ps (FF) from the clock pin; the constraints' driving cell adds 19.9 ps at SS | trunk report |
| Insertion delay, cfg_clk | at most 420 ps | 332.0 ps (SS), 201.5 ps (FF) | trunk report |
| Skew over core_clk sinks | at most 80 ps | 77.3 ps (SS), 58.4 ps (FF) | trunk report |
| Regional enable slack | at least 0 | 645.6 to 681.8 ps (SS), 817.9 to 835.0 ps (FF) | trunk report |
| Flops behind a gate | at least 85% | 99.92% (12,459 of 12,469, spare flops included) | trunk report |
| Clock slew | at most 60 ps at TT | 43.8 ps | signoff |
| SLVT share | at most 25% | 1.15% (825 of 71,994 cells, clock cells) | `check_floorplan.py --routed` |
| Static IR drop | at most 3% per rail | 2.25% (estimate) | signoff |
| Die | 43,600 to 43,700 um2, aspect within 1.2 | 208.980 um square, 43,672.6 um2, release 1.2's outline and pins | signoff, `check_floorplan.py --pins` |
| Placed cells | goal at most 72,000 | 71,994 (949 of them spare cells) and 12 macros | signoff |
| Hold buffers | at most 2,100 | 1,777 | `make hold-buffers` |
| Power at TT on the workload | goal at most 121.6 mW | 121.02 mW, of which 89.67 mW are the macros' stated power (estimates) | signoff, `make power-breakdown` |
| Spare cells | at least 1% of the cells in every gated unit | 949 cells in 73 groups: tail 1.38%, dram 1.85%, head 1.47%, sched 1.07%; `pbm_cfg` and the clocking cells carry none, as the specification plans | `make check-spares` |
| Design-rule repair in the ECO stage | none | none | `5_3_eco_repair.txt` |
| Router markers, DRC, LVS | none | no router marker; DRC and LVS passed (DRC on 89 of 441 windows, as signoff samples) | signoff |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff |
| Coverage | 90% of lines and branches | 98.90% of lines, 97.12% of branches | signoff |

## Releases 2.1 and 3.1

Release 3.1 is commit 6bbf74b as run `release_3_1` built it (`runs/release_3_1.rst`), one
uninterrupted `make signoff-q64` on 7 threads, and release 2.1 is run `release_2_1` of the
40-queue level, resumed at b90aea2 after the tree stage's crash at 6bbf74b
(`runs/release_2_1.rst`). Both gave SIGNOFF PASS, and SIGNOFF PASS with nothing open at their
release commit d8a69cb. They are rebuilt by `make signoff-q64` at 6bbf74b and `make signoff` at
b90aea2. Their RTL took the AXI port's wait for a core reset that the locked testbench's
`small_region` run asks for, and their shift constraints hold the clock gates' SE pins at 0.

The 40-queue level's tree stage crashed twice at the same point on that netlist, with signal 11
in OpenROAD's `repair_design`, while the same repair on the saved tree database in a fresh
session ran clean. Commit b90aea2 runs that level's tree stage in two sessions
(`flow/scripts/cts_split.tcl`); the derivative's stage inputs are unchanged by it.

## Release 3.0

Release 3.0 is commit bc8b64e as run `q64_pass_3` built it (`runs/q64_pass_3.rst`), one
uninterrupted `make signoff-q64` on 12 threads: SIGNOFF PASS, and SIGNOFF PASS with nothing open
at its release commit 30a997f, whose `views/kersey_pbm_q64/` holds its views. It is rebuilt by
`make signoff-q64` at bc8b64e with the thread count of that commit, 12. Its outline is fixed in
the derivative's locked limits: a core of 798 rows by 3,990 sites (215.460 um square) inside
the 2.16 um margin, a die of 219.780 um square (48,303.2 um2), from 52% utilisation at the
floorplan of run `q64_trial`. Every pin keeps release 2.0's edge, layer and order and moves
5.424 um along its edge.

The derivative's first full pass, run `q64_pass_1` at commit b23f65e, missed only core_clk
insertion, 354.2 ps at SS at two SRAM clock pins at the ends of long branches
(`runs/q64_pass_1.rst`). Release 3.0 and release 3.1 differ from it in settings of the level in
`flow/kersey_pbm_q64/layout.mk`:

- `TREE_GROUPS = dram 5 head 2`: the dram region built as five trees and the head region as two,
  judged on the global routes' parasitics in trial `q64_tree_grt` (`runs/q64_tree_grt.rst`).
- `ECO_HOLD_REREAD = 1` with `ECO_HOLD_REREAD_PASSES = 2`: the ECO stage runs through
  `flow/scripts/eco_reread.tcl`, which runs `eco.tcl` unchanged and, after each hold repair, puts
  every net whose pins are unchanged back on the extraction, estimates only the changed nets and
  repairs again while an endpoint stays under the margin, with a delay cell at the pin of any
  that the repair still leaves (`runs/eco_hold_restore.rst`). The 40-queue level takes the same
  recipe from release 2.2 on, set in `flow/flow.mk` (`runs/release_2_2.rst`).

## Release 2.0

Release 2.0 is commit d7d07ac as run `candidate_6` built it (`runs/candidate_6.rst`): one
uninterrupted `make signoff` on 12 threads in a clean clone from an empty build folder, 2 hours
13 minutes, exit 0, SIGNOFF PASS (28 checks passed) and every own check passed. Its figures are
in that record and in the integration notes. `signoff run --release` on the same databases,
with its views under `[[rebuilt]]` at its release commit, gave SIGNOFF PASS with nothing open.
It is rebuilt by `make signoff` at d7d07ac on that commit's 12 threads.

Release 2.0 is a new implementation of release 1.2's function, with release 1.2's outline and
pins: `check-routed` held the placed and routed pins to `flow/pins.txt`, and the pins read back
from the final database equal that file line for line. Every view is new. Against release 1.2's
base it has 1,525 fewer placed cells (71,678), 2,806 fewer hold buffers (1,390), 33.3 ps more
setup at SS in func mode, 3.2 ps more hold at FF, and 0.56 mW less power at TT. The
boundary figures that moved are listed in the integration notes.

Release 1.2 is built by `make signoff` at commit 9eb08b8, release 1.1 at 600342f.

Release 2.0's flow, at commit d7d07ac, has the following, which releases 2.1 and 2.2 keep apart
from the thread count, the tree stage's two sessions and, in release 2.2, the ECO stage's hold
re-read:
- a fixed outline of 758 rows by 3,790 sites, the core of releases 1.1 and 1.2, and every signal
  pin fixed at the floorplan from `flow/pins.txt`, release 1.2's pins;
- a name-ordered mirroring pass in place of `optimize_mirroring` at placement and after the
  tree, chain buffers deleted in net id order, DEF sums of every saved stage (`make
  stage-sums`) and `make signoff` pinned to 12 threads;
- a fanout limit of 32 and 20% slew and capacitance margins at the repairs before routing, with
  a scan-enable tree built by location (`runs/design_rules.rst`), nets that the repair leaves over
  the limit split by place, the drivers of signal nets over 110 um sized to `BUFx6f` and the
  design repair repeated after the global-route stage's incremental route
  (`runs/regional_gates.rst`);
- hold repair with the kit's delay cells, a 5 ps margin at the tree stage, cfg_clk crossings
  left to the one-corner ECO sessions, and ECO rounds on re-extracted wires until no mode and
  corner has hold under 5 ps plus a 1 ps guard or a slew or capacitance miss
  (`runs/hold_causes.rst`, `runs/hold_recovery.rst`);
- a setup margin of 15 ps at every repair, hold repairs included (`runs/setup_causes.rst`);
- regional gates fixed where the placer legalised them at their sinks' centroids, the dram
  region built as four trees behind buffers beside its gate, ungated clock leaves split by
  place, a split net's driver moved to its new buffers and a 60 ps leaf band
  (`runs/regional_gates.rst`, `runs/candidate_4.rst`);
- a clock rule with the LEF's 0.072 um spacing on M6, and the M6 tracks beside and past the
  ends of wide clock pieces blocked while the ECO stage routes (`runs/candidate_2.rst`,
  `runs/candidate_5.rst`);
- release 2.0's goals in `signoff/kersey_pbm.toml`, `make hold-buffers` held to 2,100, `make
  power-breakdown`, and `make hold-causes`.

Release 2.0's own open items: the global-route stage's database does not repeat byte for byte
(16 pin-access indexes of `u_dram`, same DEF and detailed route); its ECO stage read the path into
`wen_in` of `u_dram/u_tail_pointers` as met for two rounds while extraction gave +3.2 ps, the
misread that the derivative's setting fixes, which the 40-queue level keeps in release 2.1 and
takes from release 2.2 on;
`pbm_cfg` and the clocking cells carry no spare cells; and the planned early sinks were reviewed
and built but did not converge (trials t5 and t7).

## Release 1.0

Release 1.0 is the commit that records run `closing` in `runs/closing.rst`: the design of commit
a801598 with the ECO stage of commit 2b0807a, and the documents, pending list and run records
after it. It was released without sign-off: its DRC had two markers of rule M6.W.3, and
`signoff run --release` was not run, because the release bars allow nothing open. It was handed
over from run `closing`'s routed database, which `make signoff` at that commit rebuilds, with
`make views` for the hand-off views.

## Release 1.1

Release 1.1 is commit 600342f as run `closing_3` built it: one uninterrupted `make signoff` in a
clean clone on 12 threads, SIGNOFF PASS, and then `signoff run signoff/kersey_pbm.toml
--release` on the same database, SIGNOFF PASS with nothing open (29 checks passed; frozen,
antenna, rebuilt, levels and faults not applicable). The commit that records the run in
`runs/closing_3.rst` and `runs/signoff.csv` changes only documents and run records. It was
handed over from run `closing_3`'s routed database, with `make views` for the hand-off views.
That database is not kept, since built results are never committed and that machine has been
replaced, and `make signoff` at the commit rebuilds it to within a few ps, not bit for bit
(`runs/tree_repeat.rst`). Each rebuild is signed off only by its own SIGNOFF PASS.

## Release 1.2

Release 1.2 is commit 9eb08b8 as run `release_1_2` built it (`runs/release_1_2.rst`). It makes
`protocol_errors` (`COUNTER_3`) and `requests_refused` (`COUNTER_4`) saturate at 0xFFFFFFFF, as
the interface specification states, by a metal-only change. `rtl/`, `tb/` and the flow stay as
released, so that `make` still rebuilds release 1.1. `make eco-src` applies `eco/rtl.patch` and
`eco/tb.patch` to a copy in `build/eco1/src`, `make eco-synth` synthesises the patched copy for
equivalence, and `make eco-layout` runs `eco/saturating_counters.tcl` on `build/flow/6_final.odb`:
it wires two spare flops of `pbm_sched` and 79 spare gates from the netlist's own carry and
select nets, reroutes the touched nets incrementally and writes the database, DEF, netlist and
parasitics to `build/eco1`. `signoff/kersey_pbm_eco1.toml` signs it off with the same limits, a
`[frozen]` table (ports, pins, pin order, outline, placement, base layers, clock tree, and V7 to
M9) and goals of no cell added, removed, moved or resized and at most 400 nets rerouted.

The run was one uninterrupted `make signoff FLOW_CORES=12` in a clean clone, 5 hours 12 minutes
(18,701 s), exit 0. Its base, the rebuild of release 1.1, gave SIGNOFF PASS (28 passed). The
change on it gave SIGNOFF PASS (29 passed) with 0 cells added, removed, moved or resized and 138
nets rerouted, and `signoff run signoff/kersey_pbm_eco1.toml --release` on the same databases
gave SIGNOFF PASS with nothing open (30 checks passed; antenna, rebuilt, levels and faults not
applicable). The base is this run's rebuild, not `closing_3`'s database, since rebuilds differ
from the tree stage on: the `[frozen]` check proves the change metal-only against the rebuild.
The base's slack lies within 5 ps of `closing_3`'s, and its hold margin at FF is 6.6 ps where
`closing_3` had 0.8 ps. Release 1.2 is handed over from the ECO's database in `build/eco1`, with
`make eco-views` for the hand-off views in `build/eco1/views`. The commits after 9eb08b8 add
reports and documents, and change no stage or ECO layout input.

Release 1.2's change is now part of `rtl/` and `tb/`, so its patches, its ECO script and its
sign-off configuration are gone from main. Release 1.2 is built by `make signoff` at commit
9eb08b8, and its run records stay in `runs/`.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs, side by side, the reference-model tests and `tests/test_eco_layers.py`, `signoff run
signoff/kersey_pbm.toml --only lock,design,bench,mutants,coverage` on 2 threads (the mutants
and coverage with the counter-reset bench `tests/kersey_pbm_counter_reset_tb.sv` and the
reset-window bench `tests/kersey_pbm_reset_window_tb.sv` beside the locked one), `make
check-invariants` (every bench test with the invariants of `tb/kersey_pbm_invariants.sv` bound
in, 2 jobs) and the flow through detailed placement on 4 threads; then `signoff run --early` on the
placed database and `scripts/check_floorplan.py`. For the derivative it runs `signoff run
signoff/kersey_pbm_q64.toml --only lock,design,bench` on 2 threads and its flow through detailed
placement on 4, then its `--early` run and its floorplan and pin check; its mutants and coverage
run in its full sign-off only. Each part logs to `build/ci`, and a failed
part fails the target. A clean-clone `.ci/run` with an empty HOME passed every part at commit
74eb9b5 in 10.1 minutes (608 s), alone on the machine, and at e8d3858 in 584 s beside a layout
run. The commits after 74eb9b5 change only this sentence.

    make signoff
    make signoff-q64

rebuild every stage to GDS on 7 threads, so that the two can run side by side, the first for
the 40-queue level and the second for the 64-queue level (`make signoff LEVEL=kersey_pbm_q64`). Each then runs the whole
`signoff run signoff/LEVEL.toml --record` and the own checks: `make power-breakdown` (signoff's power at
TT on the workload by clock network, registers, logic, hold buffers and macros), `make
hold-buffers` (which fails above 2,100, or 2,200 for the derivative), `make stage-sums` (the sha256 of each saved stage's
DEF), `make trunk-report` (SS and FF), `make trunk-estimates` (the same report on the tree stage's placement estimate and on the global routes' parasitics, beside the final extraction's), `make worst-paths` (ten worst setup and
hold endpoints and the worst of each class, per mode at SS and FF, one session a mode and
corner, with the worst path of each check in full), `make clock-wires` (the wide-rule clock
pieces on M6), `make heat-maps` (cell density and routing use by 5 um bin), `make
check-routed`, `make check-spares` (at least 1% spare cells in every unit), `make
check-four-state`, `make check-scan`, and `make check-views`, which builds the hand-off views
first. In run `release_3_2`, beside run `release_2_2`, the 64-queue level's stages to GDS took
2 hours 2 minutes and its sign-off and own checks 1 hour 6 minutes; the 40-queue level's
stages to GDS took 2 hours 42 minutes in its first pass, and its second pass, from the ECO stage
on, 1 hour 15 minutes with its sign-off and own checks (`runs/release_2_2.rst`). Both run outside CI. The stages are `make synth`, `floorplan`, `place_global`, `place`, `cts`,
`grt`, `route`, `eco`, `final` and `gds`; `make views` writes the hand-off views into
`build/views`, `make region-image` draws the placed flops by clock region, `make hold-buffers`
counts the routed database's hold buffers by the stage that added them, the kind of endpoint
that each serves and the mode and corner with the least slack there, `make model` runs the
Murphi models, `make flow-image` draws a database, `make pin-file` writes `flow/pins.txt`,
release 1.2's pins, from its placement stage rebuilt at commit 9eb08b8, `make pin-file-q64`
writes the derivative's pin file from it, and `make flow-inputs` lists the files that each
stage of a level reads, with their checksums. `LEVEL=kersey_pbm_q64` runs any of these for the
derivative.

The stage reports up to global routing (`build/flow/reports/*_timing.txt`) time both corners in
one session on estimated parasitics, where the divided cfg_clk takes the other corner's latency,
so they guide the flow only. The ECO stage, the worst-path reports and signoff time one mode and
one corner a session, and the figures quoted here are signoff's. The final stage writes the
parasitics and the size report and no timing.

Results go under `build/`. A stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kersey_pbm` is the top, and its queue count comes from the define `PBM_NUM_QUEUES` (40 without it) |
| `designs/` | the design JSON of the 64-queue derivative, `kersey_pbm_q64.json`, beside the block's `design.json` |
| `tb/` | the self-checking top-level testbench, the invariants bound into the design for `make check-invariants`, and models of the three kit cells that the RTL instantiates |
| `model/` | the reference model, the Murphi models and the memory models for simulation |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS settings and the project's own Tcl stages; `flow/kersey_pbm_q64/` holds the derivative's configuration, layout settings and pin file |
| `scripts/` | the project's own checks, the region picture and `compare_views.py`, which compares two builds' LEF pins and Liberty arcs |
| `signoff/` | the locked limits and the sign-off configuration of each level, and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `eco/` | tools for a metal-only change: the routing layers that a change touched (`eco/layers.py`, with its test) and the Liberty arcs that moved between two views (`eco/views_diff.py`) |
| `runs/` | the table of runs, a record of each and `signoff.csv` |
| `views/` | release 2.2's LEF and SS and FF Liberty models, and release 3.2's in `views/kersey_pbm_q64/`, which signoff compares with each rebuild of its level |
| `tests/` | tests of the reference model and their cases, and the counter-reset and reset-window benches that sign-off runs beside the locked one |

## Tools

- `signoff` (the machine's sign-off command), which judges the design; only SIGNOFF PASS is
  signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), on the ASAP7 platform.
- Verilator 5 and Icarus Verilog.
- KLayout and ImageMagick's `convert` for pictures.
- Python 3.11 (standard library only for the project's scripts).
- rumur (Debian package) for `make model`.
