# Kersey-PBM

Kersey-PBM is the packet buffer manager of one port slice of a 16-slice line-card traffic
manager. It takes 64-byte cells from the packet processor on the west edge, keeps each queue's
newest cells in an SRAM tail cache, writes every four cells of a queue to DRAM as one 256-byte
block, fetches blocks back into an SRAM head cache ahead of need by earliest critical queue
first, and sends cells to the east edge in the order that the egress scheduler requests them.
It runs at 937.5 MHz on ASAP7, one cell in and one out every two cycles (240 Gb/s each way),
with a gated clock trunk and 12 SRAM macros.

The block is built at `NUM_QUEUES` = 64, the count that the top-level owner planned, as level
`kersey_pbm_q64`: that is release 3.0. The same RTL at 40 queues, the default level
`kersey_pbm`, is release 2.0, which main still builds unchanged.

![routed block](runs/q64_pass_3_small.png)

The picture is the routed database of run `q64_pass_3` (`make signoff-q64` in a clean clone of
commit bc8b64e on 12 threads), which is release 3.0: tail banks on the west, head banks on the
east, slot memories beside them, the pointer register files at the south centre, and release
2.0's pins moved out with their edges onto the 219.780 um die.

## Targets and results

Figures come from run `q64_pass_3` at commit bc8b64e, which is release 3.0
(`runs/q64_pass_3.rst`). The block is signed off: the run's `make signoff-q64` gave SIGNOFF
PASS (28 checks passed, all 18 goals met) and every own check passed. Then, with the release
commit's views under `[[rebuilt]]`, `signoff run signoff/kersey_pbm_q64.toml --release` on the
same databases gave SIGNOFF PASS with nothing open (30 checks passed; frozen, antenna, levels and
faults not applicable). The pending list is empty.

| Target | Limit or goal | Measured | Source |
|---|---|---|---|
| Ingress and egress cycles per cell | at most 2.0 | 2.0 and 2.0 | bench `test=workload` at 64 queues |
| Dequeue latency | at most 392 cycles | 390 cycles (bound 392 at 64 queues) | bench `test=workload` |
| Setup, func | 0 ps; goal +10 ps at SS | +21.3 ps (SS), +142.2 ps (TT), +203.6 ps (FF) | signoff |
| Hold, func | 0 ps; goal +5 ps | +13.5 ps (SS), +15.4 ps (TT), +7.2 ps (FF) | signoff |
| Setup and hold, shift | 0 ps; goals +10 ps setup at SS, +5 ps hold | setup +7,485.3 ps (SS), hold +11.5 ps (SS), +14.0 ps (TT), +6.4 ps (FF) | signoff |
| Insertion delay, core_clk | at most 350 ps | 333.5 ps (SS), 231.5 ps (FF) from the clock pin; the constraints' driving cell ahead of the pin, the top's share, adds 19.6 ps at SS | trunk report |
| Insertion delay, cfg_clk | at most 420 ps | 341.0 ps (SS), 206.5 ps (FF) | trunk report |
| Skew over core_clk sinks | at most 80 ps | 45.4 ps (SS), 36.0 ps (FF) | trunk report |
| Regional enable slack | at least 0 | 649.8 to 716.9 ps (SS), 825.9 to 853.1 ps (FF) | trunk report |
| Flops behind a gate | at least 85% | 99.94% (15,284 of 15,293, spare flops included) | trunk report |
| Clock slew | at most 60 ps at TT | 35.1 ps | signoff |
| SLVT share | at most 25% | 1.10% (978 of 88,740 cells, clock cells) | `check_floorplan.py --routed` |
| Static IR drop | at most 3% per rail | 2.22% (estimate) | signoff |
| Die | 48,250 to 48,350 um2, aspect within 1.2 | 219.780 um square, 48,303.2 um2, 52% utilisation at the floorplan | signoff, `check_floorplan.py` |
| Placed cells | goal at most 92,000 | 88,740 (1,170 of them spare cells) and 12 macros | signoff |
| Hold buffers | at most 2,200 | 1,685 | `make hold-buffers` |
| Power at TT on the workload | goal at most 131.0 mW | 126.50 mW, of which 89.39 mW are the macros' stated power (estimates) | signoff, `make power-breakdown` |
| Spare cells | at least 1% of the cells in every unit | 1,170 cells in 90 groups, 1.24% (tail) to 2.43% (cfg), cfg's spare flops on the cfg_clk gate | `make check-spares` |
| Design-rule repair in the ECO stage | none | none | `5_3_eco_repair.txt` |
| Router markers, DRC, LVS | none | no router marker; DRC and LVS passed (DRC on 97 of 484 windows, as signoff samples) | signoff |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff |
| Coverage | 90% of lines and branches | 98.90% of lines, 97.12% of branches | signoff |

## Status

RTL freeze: the RTL is frozen at commit 85a6009, where the top's queue count became the define
`PBM_NUM_QUEUES` (40 without it), and is unchanged since. That commit is the freeze of release
3.0. Release 2.0's freeze, commit 1d97edf, has the same function at 40 queues. A later RTL
change needs a reason from a report, a review or a failing test.

Closed: the specification, review table (R1 to R15, S1 to S5, E1 to E7, D1 to D4), Murphi models
and reference model; the RTL of every unit; the testbench (12 runs, locked) with coverage and
mutants in CI at both queue counts, the invariants behind the three surviving mutants checked by
assertions in every CI run; constraints for both modes; the flow from synthesis to GDS with
eight scan chains stitched by location and reordered by clock leaf, spare cells in every unit,
the planned trunk with four regional gates at their centroids and regions built as several trees
behind their gates, a clock rule on M6 that the kit allows, global and detailed routing, and an
incremental ECO stage in one-corner sessions for both modes, which in the derivative reads the
extraction again after each hold repair; sign-off of releases 1.1, 1.2, 2.0 and 3.0; the
hand-off views of every release; the trunk reports (`doc/trunk_report.rst`), worst-path reports,
the four-state and scan-shift simulations and the floorplan, pin, chain, SLVT, spare and routed
checks.

Open, and noted:
- The ECO stage's detailed route reroutes clock nets that the stage did not change, moving wide
  M6 wire onto default-width M4 and M5, which delays some capture clocks by up to 3.3 ps and costs
  hold at FF after the round (`runs/q64_pass_3.rst`). Release 3.0's hold at FF is +7.2 ps, over
  its +5 ps goal. The fix (leave unchanged clock nets fixed while the ECO routes) is not made.
- Setup at SS in release 3.0 is +21.3 ps, 29.0 ps below release 2.0's, on an input path
  (`dram_rd_req_ready`) with its port budget.
- The tree stage's placement estimate and the global routes' parasitics read the latest clock
  sinks 11 to 38 ps later than the extraction, differently by region, so tree changes are judged
  relatively on the global routes and confirmed only by a routed run.
- Release 2.0's open items stand for it (section Release 2.0): the global-route stage's database
  does not repeat byte for byte in 16 pin-access indexes, and its ECO stage has the hold misread
  that release 3.0 fixes by a level setting, which main's 40-queue configuration leaves off.
- The block has about 89,000 placed cells at 64 queues and 72,000 at 40, above the planned
  50,000.
- With every queue holding cells, the memory controllers may take only 2 cycles of read
  latency without a head-cache miss (6 more per queue that holds none). A slower controller
  causes counted misses, with no loss or reordering.
- Power and IR drop rest on the macros' stated power and typical-only models, and are
  estimates. The DRC deck runs on a sample of the die's windows, as signoff samples it.
- Insertion is measured from the clock pin, as the integration notes define it. The
  constraints' driving cell ahead of the pin belongs to the top.

## Release 3.0

Release 3.0 is commit bc8b64e as run `q64_pass_3` built it (`runs/q64_pass_3.rst`): level
`kersey_pbm_q64`, the released RTL at `PBM_NUM_QUEUES` = 64 from its design JSON
(`designs/kersey_pbm_q64.json`), on its own outline and pin file (`flow/kersey_pbm_q64/`),
signed off by `signoff/kersey_pbm_q64.toml`. One uninterrupted `make signoff-q64` on 12 threads
in a clean clone from an empty build folder took 1 hour 53 minutes (6,805 s), exit 0: SIGNOFF PASS (28 checks
passed, all 18 goals met, the outline's among them) and every own check passed. Then, at the release commit 30a997f
with its views under `[[rebuilt]]`, `signoff run signoff/kersey_pbm_q64.toml --release -j 12
--out build/signoff_release` on the same databases gave SIGNOFF PASS with nothing open (30 checks
passed, rebuilt and record among them; frozen, antenna, levels and faults not applicable).
The commit that records the release differs from bc8b64e only in run records, the views in
`views/kersey_pbm_q64/`, their `[[rebuilt]]` entries, `runs/signoff.csv` and documents. It is
handed over from run `q64_pass_3`'s routed database, with `make views LEVEL=kersey_pbm_q64` for
the hand-off views; the trunk report is in `doc/trunk_report.rst` and the boundary figures that
differ from release 2.0 are in the integration notes (section Release 3.0).

Ports, clocks, modes, port budgets and the 12 macros are release 2.0's. The outline is fixed in
the derivative's locked limits: a core of 798 rows by 3,990 sites (215.460 um square) inside the
2.16 um margin, a die of 219.780 um square (48,303.2 um2), from 52% utilisation at the floorplan
of run `q64_trial`. Every pin keeps release 2.0's edge, layer and order and moves 5.424 um along
its edge.

The derivative's first full pass, run `q64_pass_1` at commit b23f65e, missed only core_clk
insertion, 354.2 ps at SS at two SRAM clock pins at the ends of long branches
(`runs/q64_pass_1.rst`). Release 3.0 differs from it in three settings of the level in
`flow/kersey_pbm_q64/layout.mk`:

- `TREE_GROUPS = dram 5 head 2`: the dram region built as five trees and the head region as two,
  judged on the global routes' parasitics in trial `q64_tree_grt` (`runs/q64_tree_grt.rst`).
  Insertion fell to 333.5 ps at SS and skew from 63.6 to 45.4 ps.
- `ECO_HOLD_REREAD = 1` with `ECO_HOLD_REREAD_PASSES = 2`: the ECO stage runs through
  `flow/scripts/eco_reread.tcl`, which runs `eco.tcl` unchanged and, after each hold repair, puts
  every net whose pins are unchanged back on the extraction, estimates only the changed nets and
  repairs again while an endpoint stays under the margin, with a delay cell at the pin of any
  that the repair still leaves (`runs/eco_hold_restore.rst`). In release 3.0's func-mode pass at
  FF the first repair read +10.0 ps where the extraction gave +1.0 ps, and the second repair
  closed it. Release 2.0's recipe stays as released, so main's 40-queue configuration leaves the
  setting off and its flow reads neither the setting nor the script.

Release 2.0 stays main's 40-queue build: `make flow-inputs` lists every stage's files for the
40-queue level unchanged by this work, and its `[[rebuilt]]` views stay in `views/`. Run
`q64_pass_2` (commit 9315e50) built the same databases as `q64_pass_3` and failed only because the
trunk report's script stopped after writing its report; bc8b64e fixed the script.

## Release 2.0

Release 2.0 is commit d7d07ac as run `candidate_6` built it (`runs/candidate_6.rst`): one
uninterrupted `make signoff` on 12 threads in a clean clone from an empty build folder, 2 hours
13 minutes, exit 0, SIGNOFF PASS (28 checks passed) and every own check passed. Then, with the
release commit's views under `[[rebuilt]]`, `signoff run signoff/kersey_pbm.toml --release
--out build/signoff_release` on the same databases gave SIGNOFF PASS with nothing open
(30 checks passed; frozen, antenna, levels and faults not applicable). The commit that
records the release differs from d7d07ac only in run records, the views in `views/`, their
`[[rebuilt]]` entries, `runs/signoff.csv` and documents. It is handed over from run
`candidate_6`'s routed database, with `make views` for the hand-off views.

Release 2.0 is a new implementation of release 1.2's function, with release 1.2's outline and
pins: `check-routed` held the placed and routed pins to `flow/pins.txt`, and the pins read back
from the final database equal that file line for line. Every view is new. Against release 1.2's
base it has 1,525 fewer placed cells (71,678), 2,806 fewer hold buffers (1,390), 33.3 ps more
setup at SS in func mode, 3.2 ps more hold at FF, and 0.56 mW less power at TT. The
boundary figures that moved are listed in the integration notes.

Release 1.2 is built by `make signoff` at commit 9eb08b8, release 1.1 at 600342f.

Release 2.0's flow, at commit d7d07ac, has:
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

Figures of release 2.0, from run `candidate_6`:

The block is signed off: the run's `make signoff` gave SIGNOFF PASS (28 checks passed) and every own check
passed, and `signoff run signoff/kersey_pbm.toml --release` on the same databases, with the
views committed under `[[rebuilt]]`, gave SIGNOFF PASS with nothing open (30 checks passed, rebuilt and record among them; frozen,
antenna, levels and faults not applicable). The pending list holds no row of the 40-queue block.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress cycles per cell | at most 2.0 | 2.0 | bench `test=workload` |
| Egress cycles per cell | at most 2.0 | 2.0 | bench `test=workload` |
| Dequeue latency | at most 392 cycles | 246 cycles (bound 248 at 40 queues) | bench `test=workload` |
| Setup, func | 0 ps; release 2.0 goal +10 ps at SS | +50.3 ps (SS), +168.8 ps (TT), +219.6 ps (FF) | signoff |
| Hold, func | 0 ps; release 2.0 goal +5 ps | +30.5 ps (SS), +17.1 ps (TT), +9.8 ps (FF) | signoff |
| Setup and hold, shift | 0 ps; release 2.0 goals +10 ps setup at SS, +5 ps hold | setup +7,547.9 ps (SS), hold +15.8 ps (SS), +17.1 ps (TT), +9.8 ps (FF) | signoff |
| Insertion delay, core_clk | at most 350 ps | 328.3 ps (SS), 236.9 ps (FF) from the clock pin; the constraints' driving cell ahead of the pin, the top's share, adds 19.7 ps at SS (348.0 ps with it) | trunk report |
| Insertion delay, cfg_clk | at most 420 ps | 339.9 ps (SS), 205.5 ps (FF) | trunk report |
| Skew over core_clk sinks | at most 80 ps | 53.4 ps (SS), 49.8 ps (FF) | trunk report |
| Regional enable slack | at least 0 | 664.1 to 751.9 ps (SS) | trunk report |
| Flops behind a gate | at least 85% | 99.93% (12,459 of 12,468, spare flops included) | trunk report |
| Clock slew | at most 60 ps at TT | 35.2 ps | signoff |
| Slew, every pin | Liberty limit, 320 ps; 288 ps in the ECO pass | 265.9 ps (SS), 245.4 ps (FF) at most | signoff |
| SLVT share | at most 25% | 1.22% (872 of 71,678 cells, all clock cells) | `check_floorplan.py --routed` |
| Static IR drop | at most 3% per rail | 2.25% (VDD), 2.20% (VSS), estimates | signoff |
| Utilisation at the floorplan | 52% | 52.06% | `check_floorplan.py` |
| Die | 43,600 to 43,700 um2, aspect within 1.2 | 208.980 um square, 43,672.6 um2, release 1.2's outline and pins | signoff, `check_floorplan.py --pins` |
| Instances | about 50,000 in the first estimate; about 76,000 at 40 queues in the corrected plan; release 2.0 goal at most 72,000 placed cells | 71,678 placed cells (949 of them spare cells) and 12 macros | signoff |
| Hold buffers | release 2.0 goal at most 2,100 | 1,390 | `make hold-buffers` |
| Power at TT on the workload | release 2.0 goal at most 121.6 mW | 121.06 mW, of which 89.70 mW are the macros' stated power (estimates) | signoff, `make power-breakdown` |
| Spare cells | at least 1% of the cells in every unit | 949 cells in 73 groups: tail 1.46%, dram 1.85%, head 1.46%, sched 1.00%; `pbm_cfg` (959 cells) and the clocking cells carry none, as the specification plans | `build/flow/reports/spare_cells.txt` |
| Design-rule repair in the ECO stage | none | none | `build/flow/reports/5_3_eco_repair.txt` |
| Macro area | at least 12,400 um2 | 12,406 um2 | signoff |
| Router markers, DRC, LVS | none | no router marker; DRC and LVS passed (DRC on 89 of 441 windows, as signoff samples) | signoff |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff |
| Coverage | 90% of lines and branches | 98.895% of lines, 97.122% of branches | signoff |
| Tolerated read latency, every queue active | a few cycles | 2 cycles | bench `test=round_robin` |

Release 2.0's own open items: the global-route stage's database does not repeat byte for byte
(16 pin-access indexes of `u_dram`, same DEF and detailed route); its ECO stage read the path into
`wen_in` of `u_dram/u_tail_pointers` as met for two rounds while extraction gave +3.2 ps, the
misread that release 3.0's setting fixes; `pbm_cfg` and the clocking cells carry no spare cells;
and the planned early sinks were reviewed and built but did not converge (trials t5 and t7).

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
signoff/kersey_pbm.toml --only lock,design,bench,mutants,coverage` on 2 threads, `make
check-invariants` (every bench test with the invariants of `tb/kersey_pbm_invariants.sv` bound
in, 2 jobs) and the flow through detailed placement on 4 threads; then `signoff run --early` on the
placed database and `scripts/check_floorplan.py`. For the derivative it runs `signoff run
signoff/kersey_pbm_q64.toml --only lock,design,bench` on 2 threads and its flow through detailed
placement on 4, then its `--early` run and its floorplan and pin check; its mutants and coverage
run in its full sign-off only. Each part logs to `build/ci`, and a failed
part fails the target. A clean-clone `.ci/run` with an empty HOME passed every part at commit a549374 in 10.9 minutes
(653 s), alone on the machine; the commit after it changes only this sentence.

    make signoff
    make signoff-q64

rebuild every stage to GDS on 12 threads, the first for the released 40-queue block and the
second for the derivative (`make signoff LEVEL=kersey_pbm_q64`). Each then runs the whole
`signoff run signoff/LEVEL.toml --record` and the own checks: `make power-breakdown` (signoff's power at
TT on the workload by clock network, registers, logic, hold buffers and macros), `make
hold-buffers` (which fails above 2,100, or 2,200 for the derivative), `make stage-sums` (the sha256 of each saved stage's
DEF), `make trunk-report` (SS and FF), `make trunk-estimates` (the same report on the tree stage's placement estimate and on the global routes' parasitics, beside the final extraction's), `make worst-paths` (ten worst setup and
hold endpoints and the worst of each class, per mode at SS and FF, one session a mode and
corner, with the worst path of each check in full), `make clock-wires` (the wide-rule clock
pieces on M6), `make heat-maps` (cell density and routing use by 5 um bin), `make
check-routed`, `make check-spares` (at least 1% spare cells in every unit), `make
check-four-state`, `make check-scan`, and `make check-views`, which builds the hand-off views
first. In run `candidate_6` on 12 threads, release 2.0's stages to GDS took 1 hour 35 minutes
and its sign-off and own checks 38 minutes; the derivative's took 1 hour 8 minutes and 45
minutes in run `q64_pass_3`. Both run outside CI. The stages are `make synth`, `floorplan`, `place_global`, `place`, `cts`,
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
| `views/` | release 2.0's LEF and SS and FF Liberty models, and release 3.0's in `views/kersey_pbm_q64/`, which signoff compares with each rebuild of its level |
| `tests/` | tests of the reference model and their cases |

## Tools

- `signoff` (the machine's sign-off command), which judges the design; only SIGNOFF PASS is
  signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), on the ASAP7 platform.
- Verilator 5 and Icarus Verilog.
- KLayout and ImageMagick's `convert` for pictures.
- Python 3.11 (standard library only for the project's scripts).
- rumur (Debian package) for `make model`.
