# Kersey-PBM

Kersey-PBM is the packet buffer manager of one port slice of a 16-slice line-card traffic
manager. It takes 64-byte cells from the packet processor on the west edge, keeps each queue's
newest cells in an SRAM tail cache, writes every four cells of a queue to DRAM as one 256-byte
block, fetches blocks back into an SRAM head cache ahead of need by earliest critical queue
first, and sends cells to the east edge in the order that the egress scheduler requests them.
It runs at 937.5 MHz on ASAP7, one cell in and one out every two cycles (240 Gb/s each way),
with a gated clock trunk, 12 SRAM macros and `NUM_QUEUES` = 40 queues.

![routed block](runs/closing_2_small.png)

The picture is the routed database of run `closing_2` (`make signoff` in a clean clone of
commit 5669618 on 12 threads): tail banks on the west, head banks on the east, slot memories
beside them, the pointer register files at the south centre.

## Targets and results

Figures come from run `closing_2` (commit 5669618) unless another run is named. The block is
not signed off. The run's own signoff gave SIGNOFF FAIL, 27 checks passed and one failed:
electrical, where 32 pins at SS and 42 at FF exceed the Liberty slew limit on extracted wires,
the worst of them loads of one net of 90 loads in `pbm_dram`. The ECO stage now repairs slew on extracted wires
(commit 77adcc9), and a new run is needed to show it. The pending list is empty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress cycles per cell | at most 2.0 | 2.0 | bench `test=workload` |
| Egress cycles per cell | at most 2.0 | 2.0 | bench `test=workload` |
| Dequeue latency | at most 392 cycles | 246 cycles (bound 248 at 40 queues) | bench `test=workload` |
| Setup, func | 0 ps | +13.2 ps (SS), +111.0 ps (TT), +158.8 ps (FF) | signoff |
| Hold, func | 0 ps | +23.5 ps (SS), +18.3 ps (TT), +6.1 ps (FF) | signoff |
| Setup and hold, shift | 0 ps | setup +7,534 ps, hold +9.5 ps (SS), +15.5 ps (TT), +6.1 ps (FF) | signoff |
| Insertion delay, core_clk | at most 350 ps | 340.4 ps (SS), 242.9 ps (FF) from the pin; 360.4 ps at SS with the constraints' driving cell ahead of the pin | trunk report |
| Insertion delay, cfg_clk | at most 420 ps | 337.1 ps (SS), 204.0 ps (FF) | trunk report |
| Skew over core_clk sinks | at most 80 ps | 50.4 ps (SS), 48.0 ps (FF) | trunk report |
| Regional enable slack | at least 0 | 611.5 to 690.0 ps (SS) | trunk report |
| Flops behind a gate | at least 85% | 99.93% (12,453 of 12,462, spare flops included) | trunk report |
| Clock slew | at most 60 ps at TT | 49.8 ps | signoff |
| Slew, every pin | Liberty limit, 320 ps | **missed**: 32 pins up to 349 ps (SS), 42 up to 372 ps (FF), worst on one net | signoff |
| SLVT share | at most 25% | 1.29% (944 of 73,218 cells, all clock cells) | `check_floorplan.py --routed` |
| Static IR drop | at most 3% per rail | 2.25% (VDD), 2.20% (VSS), estimates | signoff |
| Utilisation at the floorplan | 52% | 52.01% | `check_floorplan.py` |
| Die | 43,600 to 43,700 um2, aspect within 1.2 | 208.980 um square, 43,672.6 um2 | signoff |
| Instances | about 50,000 in the first estimate; about 76,000 at 40 queues in the corrected plan | 73,218 placed cells (897 of them spare cells) and 12 macros | flow report after the ECO stage |
| Spare cells | about 1% of the cells | 897 cells in 69 groups (1.2%), every flop within 30 um of its unit's spares | `build/flow/reports/spare_cells.txt` |
| Macro area | at least 12,400 um2 | 12,406 um2 | signoff |
| Router markers, DRC, LVS | none | no router marker; DRC and LVS passed (DRC on 89 of 441 windows, as signoff samples) | signoff |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff |
| Coverage | 90% of lines and branches | 98.885% of lines, 97.101% of branches | signoff |
| Tolerated read latency, every queue active | a few cycles | 2 cycles | bench `test=round_robin` |

## Status

RTL freeze: the RTL is frozen as it stands at commit 0306c3c, where review case S5 changed
`pbm_tail` (an abandoned beat 0 is discarded and counted); `rtl/` has not changed since. The
outline follows from 52% utilisation at the floorplan, a core of 204.660 um square inside a
2.16 um margin.

Closed: the specification, review table (R1 to R15, S1 to S5), Murphi models and reference
model; the RTL of every unit; the testbench (12 runs) with coverage and mutants in CI, the
invariants behind the three surviving mutants checked by assertions in every CI run; constraints
for both modes; the flow from synthesis to GDS with eight scan chains stitched by location and
reordered by clock leaf, spare cells for metal-only fixes, the planned trunk with four regional
gates and corrected trees below them, a clock rule on M6 that the kit allows, global and
detailed routing, and an incremental ECO stage in one-corner sessions for both modes; setup and
hold in both modes at SS, TT and FF; the trunk targets at SS and FF (insertion, cfg_clk
insertion, skew, enable slack, gated share); DRC (M6.W.3 fixed); the hand-off views (`make
views`, `make check-views`); the trunk report, worst-path reports, the four-state and scan-shift
simulations and the floorplan, chain, SLVT and routed M7 checks.

Open:
- Sign-off: run `closing_2` failed electrical (slew, worst on one net of 90 loads, seen only
  on extracted wires). The ECO stage's design-rule pass of commit 77adcc9 has been tried only on
  that run's routed database, where it left no slew miss, hold +1.9 ps at FF, and `signoff run
  --only electrical,slack` passed (see its record). An uninterrupted `make signoff` of a commit with it, then `signoff run --release`
  and release 1.1, are still to be made.
- Insertion is measured from the clock pin. The constraints' driving cell ahead of the pin adds
  20.0 ps at SS, and with it the latest sink reads 360.4 ps.
- The block has about 73,000 instances at the smallest accepted queue count, above the planned
  50,000, of which 4,214 are hold buffers and 897 spare cells.
- With every queue holding cells, the memory controllers may take only 2 cycles of read
  latency without a head-cache miss (6 more per queue that holds none). A slower controller
  causes counted misses, with no loss or reordering.
- Power and IR drop rest on the macros' stated power and typical-only models, and are
  estimates.

## Release 1.0

Release 1.0 is the commit that records run `closing` in `runs/closing.rst`: the design of commit
a801598 with the ECO stage of commit 2b0807a, and the documents, pending list and run records
after it. It is not signed off: its DRC had two markers of rule M6.W.3, and `signoff run
--release` was not run, because the release bars allow nothing open. It is handed over from
run `closing`'s routed database, which `make signoff` at that commit rebuilds, with `make views`
for the hand-off views.

## Release 1.1

Not made. Release 1.1 needs SIGNOFF PASS from an uninterrupted run; run `closing_2` missed it on
slew, as described above.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs, side by side, the reference-model tests, `signoff run signoff/kersey_pbm.toml --only
lock,design,bench,mutants,coverage` on 2 threads, `make check-invariants` (every bench test with
the invariants of `tb/kersey_pbm_invariants.sv` bound in, 2 jobs) and the flow through detailed
placement on 4 threads; then `signoff run --early` on the placed database and
`scripts/check_floorplan.py`. Each part logs to `build/ci`, and a failed part fails the target.
A clean-clone `.ci/run` with an empty HOME took 18 minutes (1,077 s) at commit 5669618, while a
12-thread flow run shared the machine, and 20.5 minutes (1,228 s) at commit 77adcc9, beside an
8-thread ECO trial; both passed.

    make signoff

rebuilds every stage to GDS and runs the whole `signoff run signoff/kersey_pbm.toml --record`
and the own checks: `make trunk-report` (SS and FF), `make worst-paths` (ten worst setup and hold
endpoints and the worst of each class, per mode at SS and FF, one session a mode and corner),
`make clock-wires` (the wide-rule clock pieces on M6), `make check-routed`, `make
check-four-state`, `make check-scan`, and `make check-views`, which builds the hand-off views
first. It took 2 hours 57 minutes on 12 threads in run `closing_2` and runs outside CI. The stages
are `make synth`, `floorplan`, `place_global`, `place`, `cts`, `grt`, `route`, `eco`, `final` and
`gds`; `make views` writes the hand-off views into `build/views`, `make region-image` draws the
placed flops by clock region, `make model` runs the Murphi models and `make flow-image` draws a
database.

The stage reports up to global routing (`build/flow/reports/*_timing.txt`) time both corners in
one session on estimated parasitics, where the divided cfg_clk takes the other corner's latency,
so they guide the flow only. The ECO stage, the worst-path reports and signoff time one mode and
one corner a session, and the figures quoted here are signoff's. The final stage writes the
parasitics and the size report and no timing.

Results go under `build/`. A stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kersey_pbm` is the top |
| `tb/` | the self-checking top-level testbench, the invariants bound into the design for `make check-invariants`, and models of the three kit cells that the RTL instantiates |
| `model/` | the reference model, the Murphi models and the memory models for simulation |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS settings and the project's own Tcl stages |
| `scripts/` | the project's own checks and the region picture |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the table of runs, a record of each and `signoff.csv` |
| `tests/` | tests of the reference model and their cases |

## Tools

- `signoff` (the machine's sign-off command), which judges the design; only SIGNOFF PASS is
  signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), on the ASAP7 platform.
- Verilator 5 and Icarus Verilog.
- KLayout and ImageMagick's `convert` for pictures.
- Python 3.11 (standard library only for the project's scripts).
- rumur (Debian package) for `make model`.
