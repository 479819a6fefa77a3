# Kersey-PBM

Kersey-PBM is the packet buffer manager of one port slice of a 16-slice line-card traffic
manager. It takes 64-byte cells from the packet processor on the west edge, keeps each queue's
newest cells in an SRAM tail cache, writes every four cells of a queue to DRAM as one 256-byte
block, fetches blocks back into an SRAM head cache ahead of need by earliest critical queue
first, and sends cells to the east edge in the order that the egress scheduler requests them.
It runs at 937.5 MHz on ASAP7, one cell in and one out every two cycles (240 Gb/s each way),
with a gated clock trunk, 12 SRAM macros and `NUM_QUEUES` = 40 queues. The same RTL is also
built at 64 queues as the derivative `kersey_pbm_q64` (see its section below).

![routed block](runs/candidate_6_small.png)

The picture is the routed database of run `candidate_6` (`make signoff` in a clean clone of
commit d7d07ac on 12 threads), which is release 2.0: tail banks on the west, head banks on the
east, slot memories beside them, the pointer register files at the south centre, and release
1.2's pins along the edges.

## Targets and results

Figures come from run `candidate_6`, which is release 2.0 (`runs/candidate_6.rst`). The block is
signed off: the run's `make signoff` gave SIGNOFF PASS (28 checks passed) and every own check
passed, and `signoff run signoff/kersey_pbm.toml --release` on the same databases, with the
views committed under `[[rebuilt]]`, gave SIGNOFF PASS with nothing open (30 checks passed, rebuilt and record among them; frozen,
antenna, levels and faults not applicable). The pending list holds no row of the 40-queue block; its one row is the derivative's insertion miss.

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

## Status

RTL freeze: the RTL is frozen as it stands at commit 0306c3c, where review case S5 changed
`pbm_tail` (an abandoned beat 0 is discarded and counted), and since then it has changed once:
commit 1d97edf folds release 1.2's change into `rtl/pbm_sched.sv` and its test into `tb/`,
which the interface specification already states (`protocol_errors` and `requests_refused`
saturate at 0xFFFFFFFF). That commit is the freeze of release 2.0. The outline follows from 52%
utilisation at the floorplan, a core of 204.660 um square inside a 2.16 um margin.

Closed: the specification, review table (R1 to R15, S1 to S5, E1 to E7, D1 to D4), Murphi models and
reference model; the RTL of every unit, with release 1.2's saturating error counters; the
testbench (12 runs, locked) with coverage and mutants in CI, the invariants behind the three
surviving mutants checked by assertions in every CI run; constraints for both modes; the flow
from synthesis to GDS with eight scan chains stitched by location and reordered by clock leaf,
spare cells for metal-only fixes, the planned trunk with four regional gates fixed at their
centroids and corrected trees below them, the dram region built as four trees, a clock rule on
M6 that the kit allows, global and detailed routing, and an incremental ECO stage in one-corner
sessions for both modes; sign-off of release 1.1 (run `closing_3`), of release 1.2 (run
`release_1_2`) and of release 2.0 (run `candidate_6`, `make signoff` and `--release`); the
hand-off views of every release; the trunk report (`doc/trunk_report.rst`), worst-path reports,
the four-state and scan-shift simulations and the floorplan, pin, chain, SLVT, fanout and routed
M7 checks.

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

Open, and noted:
- The global-route stage's database does not repeat byte for byte: runs from one placed
  database differ in the pin-access pattern index of 16 `AO21x1_ASAP7_75t_SL` instances of
  `u_dram`, with the same DEF and the same detailed route (`runs/candidate_6.rst`). The stages
  before it repeat byte for byte. The cause inside the router is not found.
- In the ECO stage the hold repair read the path into `wen_in` of `u_dram/u_tail_pointers` as
  met for two rounds while the extracted timing gave +3.2 ps; the third round's route brought it
  to +9.8 ps. A replay of the repair found the cause: a hold buffer that the resizer backs out
  leaves its driver's net on a placement estimate, which read the path at +11.8 ps
  (`runs/eco_hold_restore.rst`). The fix is not in release 2.0's flow.
- In release 2.0, `pbm_cfg` (959 cells) and the clocking cells carry no spare cells. The spare
  plan covers the four gated regions, which hold 1.00% (sched) to 1.85% (dram) of their cells as
  spares. A metal-only fix inside `pbm_cfg` therefore has no spare register on cfg_clk. The
  derivative places groups in `pbm_cfg` too, with their flops on the cfg_clk gate.
- The planned early sinks (`doc/specification.rst`, Planned early sinks) were reviewed and built,
  but their rounds did not converge in trials t5 and t7, and the flow no longer contains them.
- Insertion is measured from the clock pin, as the integration notes define it. The
  constraints' driving cell ahead of the pin, which belongs to the top, adds 19.7 ps at SS, and
  with it the latest sink of release 2.0 reads 348.0 ps.
- The block has about 71,000 to 73,000 instances at the smallest accepted queue count, above the
  planned 50,000.
- With every queue holding cells, the memory controllers may take only 2 cycles of read
  latency without a head-cache miss (6 more per queue that holds none). A slower controller
  causes counted misses, with no loss or reordering.
- Power and IR drop rest on the macros' stated power and typical-only models, and are
  estimates. The DRC deck runs on 89 of the die's 441 windows, as signoff samples it.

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

## Derivative kersey_pbm_q64

The derivative is the released RTL at `PBM_NUM_QUEUES` = 64, given by its design JSON
(`designs/kersey_pbm_q64.json`), on its own outline and pin file (`flow/kersey_pbm_q64/`),
signed off by `signoff/kersey_pbm_q64.toml` and built by `make signoff-q64` in
`build/kersey_pbm_q64`. Ports, clocks, modes, port budgets and the 12 macros are release 2.0's.
The 40-queue flow reads none of its files: at commit b23f65e the 40-queue build's synthesized
database is byte-equal to release 2.0's and its floorplan and placement DEF sums equal
`candidate_6`'s, and the stages after them read unchanged files, so main's 40-queue build is
still release 2.0 and keeps its `[[rebuilt]]` views (`runs/q64_trial.rst`, `make
flow-inputs`).

RTL freeze: the derivative's RTL is frozen at commit 85a6009, where the top's queue count became
the define, and is unchanged in the runs below. A later RTL change needs a reason from a report,
a review or a failing test.

Outline, proposed for the derivative's locked limits from 52% utilisation at the floorplan of
run `q64_trial` (11,731.1 um2 of standard cells and 12,406.2 um2 of macros): a core of 798 rows
by 3,990 sites, 215.460 um square (46,423.0 um2), inside the 2.16 um margin, so a die of
**219.780 um by 219.780 um, 48,303.2 um2**, aspect 1.0.

Figures of the first full pass, run `q64_pass_1` (`runs/q64_pass_1.rst`): one uninterrupted
`make signoff-q64` on 12 threads in a clean clone of commit b23f65e from an empty build folder,
1 hour 56 minutes. `signoff run signoff/kersey_pbm_q64.toml` gave **SIGNOFF PASS** (28 checks
passed, every goal met), and every own check passed except the trunk report, so the make
target exited 2.

| Target | Limit or goal | Measured in run `q64_pass_1` |
|---|---|---|
| Throughput, dequeue latency | 2.0 cycles per cell each way, at most 392 cycles | 2.0 and 2.0, 390 cycles |
| Setup, func | goal +10 ps at SS | +30.7 ps (SS), +144.2 ps (TT), +200.6 ps (FF) |
| Hold, func and shift | goal +5 ps | func +33.3 / +19.1 / +7.3 ps, shift +21.8 / +19.1 / +7.3 ps (SS / TT / FF) |
| Setup, shift | goal +10 ps at SS | +7,482.0 ps |
| Insertion delay, core_clk | at most 350 ps | **354.2 ps (SS), a miss**; 253.0 ps (FF) |
| Insertion delay, cfg_clk | at most 420 ps | 341.5 ps (SS) |
| Skew over core_clk sinks | at most 80 ps | 63.6 ps (SS), 55.2 ps (FF) |
| Placed cells | goal at most 92,000 | 88,952 (1,170 spare cells) |
| Hold buffers | at most 2,200 | 1,872 |
| Power at TT on the workload | goal at most 131.0 mW | 126.82 mW (89.39 mW macros, estimates) |
| Spare cells | at least 1% of every unit, `pbm_cfg` included | 1.24% (tail) to 2.41% (cfg), cfg's spare flops on the cfg_clk gate |
| Design-rule repair in the ECO stage | none | none |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 29 of 30 and 18 of 20; 98.90% lines, 97.12% branches |
| Static IR drop, clock slew | 3%, 60 ps | 2.22%, 36.0 ps |

Closed for the derivative: its level and settings, the trial count by unit and stage, the
outline, floorplan, pins (with a check seen to fail on a moved pin), spare rule, the trial
clock tree before the outline (design review D1), the placed-timing review of the two paths
that widen (D3, both over +220 ps), the review cases D1 to D4, CI's derivative parts and the
first full pass.

Open for the derivative:
- Insertion at SS is 354.2 ps (head, the `u_head/u_links` SRAM clock pin) and 352.6 ps (dram,
  `u_dram/u_tail_pointers`) against 350 ps: each sink ends a branch with long wires from its
  region's root. It stands on `signoff/pending` as a row of the project's own. At the tree
  stage on the same placement, the head region built as two trees and the dram region as five
  bring the latest sink on the estimate from 365.5 to 351.7 ps (sched), against 330.1 ps
  extracted for that region (`runs/q64_tree_groups.rst`); a routed run of that setting is the
  next step.
- After the ECO stage's one round, ten hold endpoints at FF read +7.3 to +9.2 ps, under the
  repair's 10 ps margin and over the 5 ps goal. One of them (`u_dram/beat_data[253]`) is the
  misread of release 2.0's `wen_in`: a backed-out hold buffer leaves its driver's net on a
  placement estimate (`runs/eco_hold_restore.rst`). The other nine were met on the extraction
  before the stage and lost 1 to 4 ps to later capture clocks on the new one. The fix of the
  misread changes `flow/scripts/eco.tcl`, which release 2.0's flow reads, so it waits for a
  change that takes release 2.0's `[[rebuilt]]` entries out of the 40-queue configuration.
- Setup at SS is 19.6 ps below release 2.0's. The worst path fans the tail's stage queue number
  out through four levels of `BUFx2` fanout buffers.
- No die-area goal is set yet. The outline above is for the locked limits, and the derivative's
  release comes after its closure.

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
part fails the target. A clean-clone `.ci/run` with an empty HOME passed every part at commit 425eccc in 10.6 minutes
(636 s), alone on the machine; the commits after it change only documents.

    make signoff
    make signoff-q64

rebuild every stage to GDS on 12 threads, the first for the released 40-queue block and the
second for the derivative (`make signoff LEVEL=kersey_pbm_q64`). Each then runs the whole
`signoff run signoff/LEVEL.toml --record` and the own checks: `make power-breakdown` (signoff's power at
TT on the workload by clock network, registers, logic, hold buffers and macros), `make
hold-buffers` (which fails above 2,100, or 2,200 for the derivative), `make stage-sums` (the sha256 of each saved stage's
DEF), `make trunk-report` (SS and FF), `make worst-paths` (ten worst setup and
hold endpoints and the worst of each class, per mode at SS and FF, one session a mode and
corner, with the worst path of each check in full), `make clock-wires` (the wide-rule clock
pieces on M6), `make heat-maps` (cell density and routing use by 5 um bin), `make
check-routed`, `make check-spares` (at least 1% spare cells in every unit), `make
check-four-state`, `make check-scan`, and `make check-views`, which builds the hand-off views
first. In run `candidate_6` on 12 threads, release 2.0's stages to GDS took 1 hour 35 minutes
and its sign-off and own checks 38 minutes; the derivative's took 1 hour 10 minutes and 46
minutes in run `q64_pass_1`. Both run outside CI. The stages are `make synth`, `floorplan`, `place_global`, `place`, `cts`,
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
| `scripts/` | the project's own checks and the region picture |
| `signoff/` | the locked limits and the sign-off configuration of each level, and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `eco/` | tools for a metal-only change: the routing layers that a change touched (`eco/layers.py`, with its test) and the Liberty arcs that moved between two views (`eco/views_diff.py`) |
| `runs/` | the table of runs, a record of each and `signoff.csv` |
| `views/` | release 2.0's LEF and SS and FF Liberty models, which signoff compares with each rebuild |
| `tests/` | tests of the reference model and their cases |

## Tools

- `signoff` (the machine's sign-off command), which judges the design; only SIGNOFF PASS is
  signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), on the ASAP7 platform.
- Verilator 5 and Icarus Verilog.
- KLayout and ImageMagick's `convert` for pictures.
- Python 3.11 (standard library only for the project's scripts).
- rumur (Debian package) for `make model`.
