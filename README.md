# Kersey-PBM

Kersey-PBM is the packet buffer manager of one port slice of a 16-slice line-card traffic
manager. It takes 64-byte cells from the packet processor on the west edge, keeps each queue's
newest cells in an SRAM tail cache, writes every four cells of a queue to DRAM as one 256-byte
block, fetches blocks back into an SRAM head cache ahead of need by earliest critical queue
first, and sends cells to the east edge in the order that the egress scheduler requests them.
It runs at 937.5 MHz on ASAP7, one cell in and one out every two cycles (240 Gb/s each way),
with a gated clock trunk, 12 SRAM macros and `NUM_QUEUES` = 40 queues.

![placed block](runs/trial_placement_small.png)

The picture is the placed trial database of run `trial_placement` (commit aeec93d): tail banks
on the west, head banks on the east, slot memories beside them, the pointer register files at
the south centre.

## Targets and results

Figures come from the named run at the named commit. Nothing is signed off yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Ingress cycles per cell | at most 2.0 | 2.0 | bench `test=workload`, c9e0157 |
| Egress cycles per cell | at most 2.0 | 2.0 | bench `test=workload`, c9e0157 |
| Dequeue latency | at most 392 cycles | 246 cycles (bound 248 at 40 queues) | bench `test=workload`, c9e0157 |
| Macro area | at least 12,400 um2 | 12,406 um2 | `trial_placement`, aeec93d |
| Setup slack at SS, func | 0 ps (placement: within 53 ps) | +69.9 ps, ideal clocks | `trial_placement`, aeec93d |
| Hold at SS and FF | 0 ps | not run | |
| Utilisation at the floorplan | 52% | 52.00% | `trial_placement`, aeec93d |
| Aspect ratio | at most 1.2 | 1.0003 (204.7 um by 204.7 um) | `trial_placement`, aeec93d |
| Instances | about 50,000 | 67,939 placed (67,927 cells, 12 macros) | `trial_placement`, aeec93d |
| Insertion delay, skew, gated share | 350 ps, 80 ps, 85% | clock tree not built | |
| SLVT share | at most 25% | 0% (LVT only) | `trial_placement`, aeec93d |
| Static IR drop | at most 3% per rail | not run | |
| Tolerated read latency, every queue active | a few cycles | 2 cycles | bench `test=round_robin`, c9e0157 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 90% (18 of 20) | `lead_mut2`, 2fffe4b |

## Status

Closed (issue of the trial netlist): the specification and review table, the Murphi models
of the message protocol and the replenishment pipeline (`make model`), the reference model,
the RTL of every unit, the testbench with twelve runs that pass on the RTL, the mutant check
(28 of 30 drawn mutants caught over all modules, 18 of 20 in control logic, run `lead_mut2`
at commit 2fffe4b), constraints for both modes, and the flow through detailed placement
with placed setup slack inside the target.

Open:
- Clock trunk and trees, scan stitching, routing, GDS, the trunk report, the four-state and
  scan-shift simulations, and a whole sign-off run in both modes at both corners. None has
  been run, so hold, insertion delay, skew, IR drop, DRC and LVS are unmeasured.
- Coverage in CI, which joins at RTL freeze. RTL freeze has not been declared.
- The placed block has about 68,000 instances at the smallest accepted queue count, above the
  planned 50,000.
- With every queue holding cells, the memory controllers may take only 2 cycles of read
  latency without a head-cache miss (6 more per queue that holds none). A slower controller
  causes counted misses, with no loss or reordering.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference-model tests, `signoff run signoff/kersey_pbm.toml --only
lock,design,bench,mutants`, the flow through detailed placement, `signoff run --early` on the
placed database and `scripts/check_floorplan.py`. Other targets: `make synth`, `make floorplan`,
`make place_global`, `make place`, `make model` (outside CI), `make flow-image`.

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
