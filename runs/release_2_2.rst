Run release_2_2: release 2.2 of the 40-queue level
==================================================

Level ``kersey_pbm`` (40 queues) was built by ``make signoff`` on 7 threads in a clean clone
(``r40``) of commit 6d05999 with an empty build folder, beside the 64-queue level's run
``release_3_2``. The RTL is that of 6d05999 (run ``release_3_2`` describes the change). The
first pass reached GDS, and sign-off failed three of the level's own goals with every locked
limit met. Commit e8d3858 then gave the level's ECO stage the derivative's hold re-read, and
``make signoff`` in the same clone, brought to e8d3858, redid the ECO stage and those after it.
That command ended with ``signoff run signoff/kersey_pbm.toml`` giving SIGNOFF PASS with every
goal met, and every own check passed. The second command took 1 hour 15 minutes and ended with
exit 0.

First pass
----------

The tree stage ran in its two sessions without a crash. The stages to GDS took 2 hours 42
minutes, 1 hour 48 minutes of it in the ECO stage's three rounds. ``signoff run
signoff/kersey_pbm.toml --record`` passed 27 checks and failed ``goals``::

    FAIL  goals        15 of 18 items passed, 0 s
            fail placed_cells: 72004 (at most 72000)
            fail hold_slack_func_FF_ns: 0.002834 (at least 0.005)
            fail hold_slack_shift_FF_ns: 0.002834 (at least 0.005)
    SIGNOFF FAIL kersey_pbm (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold endpoint at FF is ``u_dram/u_tail_pointers/u_macro/wen_in``, the path that release
2.0's ECO stage already misread. Every round read it at +2.8 ps after extraction, and every
round's hold repair read it met on its estimate and left it (round 3)::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   2.834 |   0.000 | u_dram/u_tail_pointers/u_macro/wen_in
        final |       0 |       3 |            0 |    +0.0% |  10.022 |   0.000 | u_sched/demand_memory[80][1]$_DFFE_PP_/SI

The three rounds added 348 hold cells, 1,790 hold buffers in all (limit 2,100), and the block
ended 4 cells over the 72,000 goal. The other figures of the first pass: setup +20.4 ps at SS,
hold +17.9 / +13.9 ps at SS / TT in func mode, 121.03 mW, clock slew 43.8 ps, IR drop 2.25%,
mutants 29 of 30 and 19 of 20, coverage 98.90% and 97.12%. The derivative's ECO stage runs
``flow/scripts/eco_reread.tcl``, which puts every unchanged net back on the extraction after
each repair and gives an endpoint that stays under the margin a delay cell at its pin
(``runs/eco_hold_restore.rst``). Commit e8d3858 sets it for the 40-queue level in
``flow/flow.mk``, on the ECO stage's command line, since ``flow/layout.mk`` is read by every
stage and a change there would redo the level from the floorplan. The first pass's DEF sums up
to detailed routing are those below, and its ECO and final sums were::

    8225e2b182af3b8b39c5b56a5de9be415b23f77da61bbfaec10b31ea1d190cec  5_3_eco.def
    1c24922cf43170b9f1ad063d8e48283929a21b86a303f2e31ec6b4f0a015837a  6_final.def

Second pass
-----------

At e8d3858 the ECO stage ran ``eco_reread.tcl`` on the first pass's routed database, whose stage
inputs up to detailed routing are unchanged. Its first hold repair at FF in func mode added 265
buffers and read the worst endpoint at +10.0 ps as repaired and +2.8 ps on the extraction, and
its second added none, so the three endpoints left under the margin took a delay cell at their
own pins::

    eco_reread: u_dram/u_tail_pointers/u_macro/wen_in 2.8 ps, HB1xp67_ASAP7_75t_L u_dram/u_tail_pointers/eco_hold_1_func_fast_110241 at the pin, 11.7 ps, setup 892.9 ps
    eco_reread: u_tail/u_bank_1/u_macro/wd_in[116] 8.9 ps, HB1xp67_ASAP7_75t_L u_tail/u_bank_1/eco_hold_1_func_fast_210242 at the pin, 27.7 ps, setup 641.4 ps
    eco_reread: u_tail/u_bank_3/u_macro/wd_in[116] 0.3 ps, HB1xp67_ASAP7_75t_L u_tail/u_bank_3/eco_hold_1_func_fast_310243 at the pin, 18.8 ps, setup 650.7 ps

Shift mode took 69 buffers at SS and one at FF. One round was enough: after it the extraction
read hold at +8.7 ps at FF in both modes. The ECO stage took 32 minutes, final and GDS 2.8. The
run then signed off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  grid         7 of 7 items passed, 128 s
    PASS  crossings    5 of 5 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  electrical   13 of 13 items passed, 177 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  corners      11 of 11 items passed, 178 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  bench        16 of 16 items passed, 544 s
    PASS  coverage     3 of 3 items passed, 622 s
    PASS  exceptions   3 of 3 items passed, 642 s
    PASS  constrained  19 of 19 items passed, 642 s
    PASS  clocks       13 of 13 items passed, 642 s
    PASS  sdc          21 of 21 items passed, 642 s
    PASS  power        3 of 3 items passed, 683 s
    PASS  routing      6 of 6 items passed, 742 s
    PASS  macros       15 of 15 items passed, 748 s
    PASS  gatesim      24 of 24 items passed, 801 s
    PASS  ir           2 of 2 items passed, 801 s
    PASS  drc          3 of 3 items passed, 1014 s
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  rtl          6 of 6 items passed, 1175 s
    PASS  goals        18 of 18 items passed, 0 s
    SIGNOFF PASS kersey_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Part (second pass)
     - Result
   * - ``signoff run signoff/kersey_pbm.toml --record``
     - SIGNOFF PASS, 28 passed; frozen, antenna, rebuilt, levels, faults and record not
       applicable
   * - ``make trunk-report``
     - TRUNK PASS at SS and FF
   * - ``make trunk-estimates``
     - written; the tree stage's estimate read 351.6 ps at SS and the global routes' 372.7 ps,
       against 335.6 ps on the extraction (estimates are not judged, and the tree stage's
       report prints TRUNK FAIL on its 350 ps line)
   * - ``make hold-buffers``
     - 1,777 hold buffers, limit 2,100
   * - ``make check-routed``
     - ``FLOORPLAN CHECK PASSED: 7647 checks``, pins equal to ``flow/pins.txt``, SLVT 825 of
       71,994 cells (1.15%)
   * - ``make check-spares``
     - PASS, 949 cells in 73 groups, every gated unit at least 1.07%
   * - ``make check-four-state``, ``make check-scan``
     - PASS on the RTL and on the final netlist, 8 chains and 12,469 flops shifted
   * - ``make check-views``
     - ``VIEWS CHECK PASSED: 85 checks``; both SDC files read back by OpenSTA on the netlist
       with no error or warning
   * - ``make power-breakdown``, ``worst-paths``, ``clock-wires``, ``heat-maps``, ``stage-sums``
     - written

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_2_1`` (release 2.1)
     - ``release_2_2``
   * - Setup, func, SS / TT / FF
     - +37.9 / +145.5 / +201.3 ps
     - +20.3 / +165.5 / +225.5 ps
   * - Hold, func, SS / TT / FF
     - +22.4 / +16.9 / +7.7 ps
     - +17.7 / +13.5 / +8.7 ps
   * - Setup, shift, SS
     - +7,558.6 ps
     - +7,561.1 ps
   * - Hold, shift, SS / TT / FF
     - +18.5 / +16.9 / +7.7 ps
     - +16.0 / +12.6 / +8.7 ps
   * - core_clk insertion, SS / FF (trunk report)
     - 329.5 / 231.7 ps
     - 335.6 / 233.0 ps
   * - Skew over core_clk sinks, SS / FF
     - 58.9 / 52.1 ps
     - 77.3 / 58.4 ps
   * - cfg_clk insertion, SS / FF
     - 319.6 / 192.9 ps
     - 332.0 / 201.5 ps
   * - Regional enable slack, SS / FF
     - 681.4 to 697.7 / 837.3 to 841.6 ps
     - 645.6 to 681.8 / 817.9 to 835.0 ps
   * - Placed cells (goal at most 72,000)
     - 71,889
     - 71,994
   * - Hold buffers (at most 2,100)
     - 1,751
     - 1,777
   * - Power at TT on the workload (goal at most 121.6 mW)
     - 121.08 mW
     - 121.02 mW
   * - Static IR drop
     - 2.25%
     - 2.25%
   * - Clock slew at TT (signoff)
     - 42.7 ps
     - 43.8 ps
   * - Spare cells
     - 923 in 71 groups
     - 949 in 73 groups, tail 1.38%, dram 1.85%, head 1.47%, sched 1.07%
   * - Mutants caught, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20

The worst setup paths at SS run from the slot phase flop into ``u_head``'s alignment register
(+20.3 ps). The worst hold at SS is the scan input ``scan_in[7]`` into the cfg reset
synchronizer's first stage (+17.7 ps), and at FF the write data of head bank 2 (+8.7 ps). The
skew at SS rose from 58.9 to 77.3 ps, within the 80 ps limit: the dram region's latest sinks
reach 335.6 ps and the head region's earliest 258.2 ps. The global routes had no overflow
(16.00% of the resources used, M3 33.56%).

Stages
------

From the database times: synthesis 2.0 minutes, floorplan 0.3, global placement 2.8, detailed
placement 1.4, tree stage in its two sessions 4.2, global routing 8.1, detailed routing 32.2.
The first pass's ECO stage took 1 hour 48 minutes in three rounds, the second pass's 32 minutes
in one, and final and GDS 2.8. The saved stages' DEF sums (``make stage-sums``), the first five
shared by both passes::

    ec53769e5f768024646ab9602207dc7ec7ea3e433437e02706cd116cf9ebf254  2_floorplan.def
    14c7f9ab43e55f218c7d47bbb115f248f6d43a53a5219525676971bca1a454d4  3_place.def
    bdb06679e301ef7c2fc6216818d37e999fc02d4edf8186f4efd65160a406099e  4_cts.def
    0dda6abb389dfa4e37d9d610ed7ee8d585cc5510575ce059a6e790d263e5a643  5_1_grt.def
    d538f9a9033809d535f51357c82d57efecae11b9a00d86a5c0551a1b31865ad7  5_2_route.def
    3d2a35f47d2b1ea8d433e89b2ebb645005de92bb2d4088d259d7fb7fa042af7a  5_3_eco.def
    551b3be3d6d8ef269f3d55b5dc4562dd06367fa16c8bb6eb803c648546315bbd  6_final.def

No second run at 7 threads was made, so these sums are not yet shown to repeat. The release is
rebuilt by ``make signoff`` at e8d3858, whose stage inputs up to detailed routing equal those of
6d05999. No such rebuild from an empty build folder was run.

Views against release 2.1
-------------------------

``scripts/compare_views.py --base views`` (release 2.1) against this run's views: the LEF equals
release 2.1's byte for byte, so the die, the supplies and all 1,241 signal pins are unchanged.
The Liberty models keep their 1,823 arcs, and the cell's area grows by 11.1 um2. At SS the
clock-to-output arcs moved by -118.2 to +79.0 ps (``axi_wready`` -118.2 ps, ``dram_wr_data`` up
to +79.0 ps), setup constraints by -72.9 to +99.9 ps (``axi_awvalid`` +99.9 ps) and hold
constraints by -64.7 to +68.8 ps. The insertion arcs moved by -11.2 to +9.6 ps at SS.
``in_valid``'s load fell from 14.8 to 12.2 fF. The func constraints' clock means are 287.8 ps
(SS) and 194.0 ps (FF) for core_clk and 324.9 and 194.6 ps for cfg_clk.

Layout
------

.. image:: release_2_2.png
   :width: 600

The floorplan and the pins are release 1.2's, as in releases 2.0 and 2.1.

Release run
-----------

The release commit 7eac11e adds the views below, their ``[[rebuilt]]`` entries and this run's
figures in ``runs/signoff.csv``, with this record, and changes no flow input. The LEF and the SS
and FF Liberty models of the run's ``make views``, on which ``make check-views`` passed, are
committed in ``views/``. The clone was brought to 7eac11e, and ``signoff run
signoff/kersey_pbm.toml --release -j 7 --out build/signoff_release`` judged the same build
folder. Its mutants and coverage include the reset-window bench. The mutants drawn and their
result are those of the run's own sign-off (29 of 30, 19 of 20), and coverage stays at 98.90% of
lines and 97.12% of branches::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1002 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersey_pbm: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars left nothing open, and ``signoff/pending`` is empty.

Open
----

- The tree stage's split works round an OpenROAD crash whose cause was not found.
- The skew at SS, 77.3 ps, is 2.7 ps inside the limit.
- The sums above have not been repeated by a second run.
