Run release_3_2: release 3.2 of the 64-queue level
==================================================

Level ``kersey_pbm_q64`` was built and signed off in one uninterrupted ``make signoff-q64`` on
7 threads, in a clean clone of commit 6d05999 (clone ``r64``) with an empty build folder, beside
the 40-queue level's run ``release_2_2``. It reached GDS in 2 hours 2 minutes and ended after
3 hours 8 minutes with exit 0: ``signoff run signoff/kersey_pbm_q64.toml`` gave SIGNOFF PASS with
every goal met, and every own check passed.

Commit 6d05999 changes the RTL only. In release 3.1, when ``cfg_phase`` was low in the cycle in
which ``core_rst_n`` fell, the AXI port took an access at the fifth core_clk edge after the fall,
two edges after the core logic had been reset, and a counter write taken then was answered OKAY
and lost. ``pbm_clocking`` now gives the core_clk units, the divider and the slot phase flop the
synchronized core reset through one more root clock flop, so the core logic is reset at the
fourth edge, which is at or after the last edge at which the port takes an access in either
divider phase. ``pbm_cfg`` keeps the synchronizer's output. The project's bench
``tests/kersey_pbm_reset_window_tb.sv`` fails on the RTL of b1647fe (63 lines in its first
form, every one an access taken at edge P + 5) and passes here. The flow, the constraints and
the level's settings are release 3.1's, so every stage is new.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``signoff run signoff/kersey_pbm_q64.toml --record``
     - SIGNOFF PASS, 28 passed; frozen, antenna, rebuilt, levels, faults and record not
       applicable
   * - ``make trunk-report``
     - TRUNK PASS at SS and FF
   * - ``make trunk-estimates``
     - written; the tree stage's estimate read 342.2 ps at SS and the global routes' 357.9 ps,
       against 315.8 ps on the extraction (estimates are not judged)
   * - ``make hold-buffers``
     - 1,637 hold buffers, limit 2,200
   * - ``make check-routed``
     - ``FLOORPLAN CHECK PASSED: 7647 checks``, pins equal to ``flow/kersey_pbm_q64/pins.txt``,
       SLVT 975 of 88,660 cells (1.10%)
   * - ``make check-spares``
     - PASS, 1,209 cells in 93 groups, every unit at least 1.25%
   * - ``make check-four-state``, ``make check-scan``
     - PASS on the RTL and on the final netlist, 8 chains and 15,297 flops shifted
   * - ``make check-views``
     - ``VIEWS CHECK PASSED: 85 checks``; both SDC files read back by OpenSTA on the netlist
       with no error or warning
   * - ``make power-breakdown``, ``worst-paths``, ``clock-wires``, ``heat-maps``, ``stage-sums``
     - written

The signoff lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  electrical   13 of 13 items passed, 295 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  corners      11 of 11 items passed, 300 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 329 s
    PASS  crossings    5 of 5 items passed, 337 s
    PASS  grid         7 of 7 items passed, 351 s
    PASS  bench        16 of 16 items passed, 712 s
    PASS  power        3 of 3 items passed, 795 s
    PASS  coverage     3 of 3 items passed, 816 s
    PASS  routing      6 of 6 items passed, 1083 s
    PASS  exceptions   3 of 3 items passed, 1188 s
    PASS  clocks       13 of 13 items passed, 1189 s
    PASS  constrained  19 of 19 items passed, 1189 s
    PASS  sdc          21 of 21 items passed, 1190 s
    PASS  macros       15 of 15 items passed, 1194 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  gatesim      24 of 24 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1597 s
    PASS  mutants      2 of 2 items passed, 1677 s
    PASS  rtl          6 of 6 items passed, 1926 s
    PASS  goals        18 of 18 items passed, 0 s
    SIGNOFF PASS kersey_pbm_q64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_3_1`` (release 3.1)
     - ``release_3_2``
   * - Setup, func, SS / TT / FF
     - +27.2 / +160.2 / +214.7 ps
     - +31.9 / +149.2 / +208.8 ps
   * - Hold, func, SS / TT / FF
     - +19.8 / +17.6 / +9.6 ps
     - +17.6 / +17.9 / +9.4 ps
   * - Setup, shift, SS
     - +7,558.0 ps
     - +7,550.8 ps
   * - Hold, shift, SS / TT / FF
     - +19.8 / +17.4 / +9.6 ps
     - +10.9 / +10.7 / +8.2 ps
   * - core_clk insertion, SS / FF (trunk report)
     - 331.9 / 236.2 ps
     - 315.8 / 217.7 ps
   * - Skew over core_clk sinks, SS / FF
     - 55.1 / 50.1 ps
     - 53.3 / 43.7 ps
   * - cfg_clk insertion, SS / FF
     - 338.4 / 204.9 ps
     - 339.5 / 205.4 ps
   * - Regional enable slack, SS / FF
     - 665.3 to 711.3 / 828.4 to 848.8 ps
     - 660.5 to 704.2 / 819.3 to 844.7 ps
   * - Placed cells (goal at most 92,000)
     - 88,751
     - 88,660
   * - Hold buffers (at most 2,200)
     - 1,732
     - 1,637
   * - Power at TT on the workload (goal at most 131.0 mW)
     - 126.60 mW
     - 126.69 mW
   * - Static IR drop
     - 2.22%
     - 2.22%
   * - Clock slew at TT (signoff)
     - 48.7 ps
     - 35.8 ps
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 98.90% / 97.12%
     - 98.90% / 97.12%

The worst setup paths at SS are the input paths from ``dram_rd_req_ready`` into ``u_dram``'s
read request address (+31.9 ps), with their port budget. The worst hold at SS is the scan input
``scan_in[1]`` into ``u_tail`` (+17.6 ps), and at FF the write data of tail bank 3 (+9.4 ps). In
shift mode the worst hold at SS fell from +19.8 to +10.9 ps, above the 5 ps goal. The ECO stage
made one round, whose hold repair added 237 cells at FF in func mode and 70 in shift mode, with
no setup or design repair. The global routes had no overflow (17.25% of the resources used, M3
34.87%). The surviving mutants are the two that the specification explains (section Verification):
``fill_valid`` in ``fill_free`` and the load condition of the tail write pointer.

Stages
------

From the database times: synthesis 2.3 minutes, floorplan 0.4, global placement 3.6, detailed
placement 1.7, tree stage 4.9, global routing 10.2, detailed routing 38.6, ECO stage 55.7, final
and GDS 4.0, together 2 hours 2 minutes to GDS. The views, signoff's run and the own checks
followed, beside the 40-queue run. The saved stages' DEF sums (``make stage-sums``)::

    3c113e3b1c8f548ef724dc6202d04328469b7a37d3e1ce4d344ad79455b3245b  2_floorplan.def
    f4699db67426cfbbcc280c6cb0fc7a2987e723440a77b02b1801dc5bc2b434aa  3_place.def
    27af76cb4e8c3ad56a1a50c3c6ca07934e69b62324c4467ee28ef00b45e484ac  4_cts.def
    a40a406d4ca869c05acb58faa075e87bb17ddc981980f69a70b027b0d8686fc0  5_1_grt.def
    12e24f0d5d4e63e073a8f89195d68a33cf536d874d57b723a2ef6903829aafe1  5_2_route.def
    279dbf231c11075994ff2b5bb1857a957226c1b4c52103d5e053a6e83b5d3d81  5_3_eco.def
    2d016f6d75066599a6fb747347263c03782ee9b159229ed76c40b2164302410d  6_final.def

No second run at 7 threads was made, so these sums are not yet shown to repeat.

Views against release 3.1
-------------------------

``scripts/compare_views.py --base views/kersey_pbm_q64`` (release 3.1) against this run's views:
the LEF equals release 3.1's byte for byte, so the die, the supplies and all 1,241 signal pins
are unchanged. The Liberty models keep their 1,823 arcs, and the cell's area falls by 3.4 um2.
At SS the clock-to-output arcs moved by -91.2 to +35.2 ps (``eg_data`` down to -91.2 ps,
``cfg_phase`` -44.3 ps), setup constraints by -70.6 to +83.0 ps (``in_last`` +83.0 ps,
``axi_awaddr`` up to +74.3 ps) and hold constraints by -80.2 to +66.8 ps. The insertion arcs
moved by -12.2 to +1.1 ps at SS. ``dq_valid``'s load fell from 11.9 to 3.8 fF. The func
constraints' clock means are 283.9 ps (SS) and 191.1 ps (FF) for core_clk and 333.2 and
199.8 ps for cfg_clk.

.. image:: release_3_2_wires.png
   :width: 360

Layout
------

.. image:: release_3_2.png
   :width: 600

The floorplan and the pins are release 3.0's: tail banks at the west, head banks at the east,
slot memories beside them and the pointer register files at the south centre.

Release run
-----------

The release commit 34aa1ba adds the views below, their ``[[rebuilt]]`` entries and this run's
figures in ``runs/signoff.csv``, with this record, and changes no flow input. The LEF and the SS
and FF Liberty models of the run's ``make views``, on which ``make check-views`` passed, are
committed in ``views/kersey_pbm_q64/``. The clone was brought to 34aa1ba, and ``signoff run
signoff/kersey_pbm_q64.toml --release -j 7 --out build/signoff_release`` judged the same build
folder. Its mutants and coverage include the reset-window bench, which 6d05999 did not have.
The mutants drawn and their result are those of the run's own sign-off (29 of 30, 19 of 20), and
coverage stays at 98.90% of lines and 97.12% of branches::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1412 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersey_pbm_q64: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars left nothing open, and ``signoff/pending`` is empty.

Open
----

- The ECO route still reroutes unchanged wide clock nets onto narrower layers
  (``runs/q64_pass_3.rst``). Not fixed.
- The sums above have not been repeated by a second run.
