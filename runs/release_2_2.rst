Run release_2_2: release 2.2 of the 40-queue level
==================================================

Level ``kersey_pbm`` (40 queues) was built by ``make signoff`` on 7 threads in a clean clone
(``r40``) of commit 6d05999 with an empty build folder, beside the 64-queue level's run
``release_3_2``. The RTL is that of 6d05999 (run ``release_3_2`` describes the change). The
first pass reached GDS, and sign-off failed three of the level's own goals with every locked
limit met. Commit e8d3858 then gave the level's ECO stage the derivative's hold re-read, and
``make signoff`` in the same clone, brought to e8d3858, redid the ECO stage and those after it.
That command ended with ``signoff run signoff/kersey_pbm.toml`` giving SIGNOFF PASS with every
goal met.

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

