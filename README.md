# Kersey-PBM

Kersey-PBM is the packet buffer manager of one port slice of a 16-slice line-card traffic
manager. It takes 64-byte cells from the packet processor on the west edge, keeps each queue's
newest cells in an SRAM tail cache, writes every four cells of a queue to DRAM as one 256-byte
block, fetches blocks back into an SRAM head cache ahead of need by earliest critical queue
first, and sends cells to the east edge in the order that the egress scheduler requests them.
It runs at 937.5 MHz on ASAP7, one cell in and one out every two cycles (240 Gb/s each way),
with a gated clock trunk, 12 SRAM macros and `NUM_QUEUES` = 40 queues.

![routed block](runs/first_pass_small.png)

The picture is the routed database of run `first_pass` (`make signoff` in a clean clone, flow
scripts of commit 02d3d4e to detailed routing and 9a35f4b after it): tail banks on the west,
head banks on the east, slot memories beside them, the pointer register files at the south
centre.

## Targets and results

Figures come from run `first_pass` unless another run is named. The block is not signed off:
signoff's verdict in that run was SIGNOFF FAIL, and every miss stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress cycles per cell | at most 2.0 | 2.0 | bench `test=workload` |
| Egress cycles per cell | at most 2.0 | 2.0 | bench `test=workload` |
| Dequeue latency | at most 392 cycles | 246 cycles (bound 248 at 40 queues) | bench `test=workload` |
| Setup at SS, func | 0 ps | +8.1 ps | signoff |
| Hold at SS and FF, func | 0 ps | +24.1 ps (SS), -0.3 ps (FF, one SRAM input) | signoff |
| Setup and hold, shift | 0 ps | setup +7,531 ps, hold -55.9 ps (SS), -17.6 ps (FF) | signoff |
| Insertion delay, core_clk | at most 350 ps | 423.0 ps (SS), 287.3 ps (FF) | trunk report |
| Insertion delay, cfg_clk | at most 420 ps | 393.8 ps (SS), 236.6 ps (FF) | trunk report |
| Skew over core_clk sinks | at most 80 ps | 111.3 ps (SS), 85.3 ps (FF) | trunk report |
| Regional enable slack | at least 0 | 581.0 to 675.6 ps (SS) | trunk report |
| Flops behind a gate | at least 85% | 99.93% | trunk report |
| SLVT share | at most 25% | 0.98% (744 clock cells of 75,871) | `check_floorplan.py --routed` |
| Static IR drop | at most 3% per rail | 2.25% | signoff |
| Utilisation at the floorplan | 52% | 52.00% | `check_floorplan.py` |
| Die | aspect within 1.2 | 209.034 um by 208.980 um, 43,684 um2 | signoff |
| Instances | about 50,000 | 75,871 placed cells and 12 macros | signoff |
| Macro area | at least 12,400 um2 | 12,406 um2 | signoff |
| Router markers, DRC, LVS | none | none after the ECO fix; 31,162 and 49,226 in the run, where the ECO dropped the router's patches | signoff `--only structure,routing,drc,lvs` after the fix |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff |
| Coverage | 90% of lines and branches | 98.88% and 97.08% | signoff |
| Tolerated read latency, every queue active | a few cycles | 2 cycles | bench `test=round_robin` |

## Status

RTL freeze: the RTL is frozen as it stands at commit 8bccf35 (`rtl/` last changed at commit
492a2cc). The outline that 52% utilisation gives is a core of 204.714 um by 204.660 um inside a
2.16 um margin, so a die of 209.034 um by 208.980 um. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification, review table, Murphi models and reference model; the RTL of every
unit; the testbench (12 runs) with coverage and mutants in CI; constraints for both modes; the
flow from synthesis to GDS with eight scan chains stitched by location, the planned trunk with
four regional gates and the trees below them, global and detailed routing; the trunk report,
the four-state and scan-shift simulations and the floorplan, chain, SLVT and routed M7 checks;
`make signoff`, run once from a clean checkout (`runs/first_pass.rst`).

Open (each is a row of `signoff/pending`):
- Insertion delay (423 ps) and skew (111 ps) at SS are over their limits in every region. The
  trunk to the gates takes about 200 ps and the trees spread by up to 111 ps inside a region.
- In the run the ECO stage only reported, because rerouting the touched nets stopped the
  detailed router. It now repairs hold and routes the whole block again (commit 5d77d4c, tried
  on the development database, not yet in a whole run). Hold missed by 0.3 ps at FF in func and
  by up to 56 ps in shift. The shift constraints now give the reset pins the same exceptions as
  func mode, and on the same database 23.2 ps of shift hold miss remains on AXI inputs.
- The run's routed database lost the router's patches in the ECO stage (31,162 router markers,
  most of the DRC markers). Fixed at commit fb7b9c5, and routing, DRC, LVS and structure then
  passed on the rebuilt database; the whole signoff run has not been repeated.
- One flop clock pin has 95 ps of slew at TT (limit 60 ps), and `runs/signoff.csv` is not
  recorded yet.
- Each scan chain is now reordered by clock leaf after the trees are built (commit 37442aa),
  which took the tree stage from 6,982 to 5,498 hold buffers on the same placed database; not
  yet in a whole run.
- The block has about 76,000 instances at the smallest accepted queue count, above the planned
  50,000, of which about 7,800 are hold buffers.
- With every queue holding cells, the memory controllers may take only 2 cycles of read
  latency without a head-cache miss (6 more per queue that holds none). A slower controller
  causes counted misses, with no loss or reordering.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference-model tests, `signoff run signoff/kersey_pbm.toml --only
lock,design,bench,mutants,coverage`, the flow through detailed placement, `signoff run --early`
on the placed database and `scripts/check_floorplan.py`.

    make signoff

rebuilds every stage to GDS and runs the whole `signoff run signoff/kersey_pbm.toml` and the
own checks: `make trunk-report` (SS and FF), `make check-routed`, `make check-four-state` and
`make check-scan`. It takes about three hours on 8 threads and runs outside CI. The stages
are `make synth`, `floorplan`, `place_global`, `place`, `cts`, `grt`, `route`, `eco`, `final`
and `gds`; `make model` runs the Murphi models and `make flow-image` draws a database.

Results go under `build/`. A stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `kersey_pbm` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, the Murphi models and the memory models for simulation |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS settings and the project's own Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | the locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the table of runs and a record of each |
| `tests/` | tests of the reference model and their cases |

## Tools

- `signoff` (the machine's sign-off command), which judges the design; only SIGNOFF PASS is
  signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), on the ASAP7 platform.
- Verilator 5 and Icarus Verilog.
- KLayout and ImageMagick's `convert` for pictures.
- Python 3.11 (standard library only for the project's scripts).
- rumur (Debian package) for `make model`.
