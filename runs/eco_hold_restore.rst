Trial eco_hold_restore: why the ECO stage read a hold path as met
=================================================================

In release 2.0's ECO stage (run ``candidate_6``) the func-mode hold repair at FF began rounds 2
and 3 with ``u_dram/u_tail_pointers/u_macro/wen_in`` at +3.217 ps, ended them with a worst of
+10.025 and +10.027 ps at other endpoints, and added nothing to that path, while each new
extraction gave +3.2 ps again (``5_3_eco_repair_2_func_fast_hold.log``,
``5_3_eco_repair_3_func_fast_hold.log``)::

        0 |       0 |       0 |            0 |    +0.0% |   3.217 |   0.000 | u_dram/u_tail_pointers/u_macro/wen_in
    final |       0 |       0 |            0 |    +0.0% |  10.027 |   0.000 | u_sched/write_data[9]$_DFFE_PP_/D

The rounds' own inputs are not kept (``5_3_eco.spef`` is overwritten by each extraction), so
round 1's func-mode repair at FF was replayed on its stored inputs, ``5_2_route.odb`` and
``5_3_eco_before.spef``, in a one-corner session that sources ``flow/scripts/eco.tcl`` unchanged
and calls its ``eco_open`` and ``flow_repair_hold``, with the resizer's debug output on
(``set_debug_level RSZ repair_hold 3``, ``RSZ journal 1``). The replay repeats the stage's log
exactly: 209 endpoints, -18.866 ps at iteration 0, 93 buffers reported, +10.007 ps final and
187 instances added. It reads ``wen_in`` at +3.219 ps on the extraction, the state from which
rounds 2 and 3 started. The replay driver stayed in a scratch folder and is not committed.

Cause
-----

The repair tries a hold buffer at the flop that drives the path and backs it out::

    repair end u_dram/u_tail_pointers/u_macro/wen_in hold_slack=3.219 setup_slack=901.414
     u_dram/tail_write_enable$_SDFF_PP0_/QN hold_slack=3.219/4.676 setup_slack=903.033/901.414 fanouts=1
    journal begin
     insert u_dram/hold9751
    journal restore starts >>>

The restore puts the netlist back but leaves the driver's net ``u_dram/_00605_`` on the
resizer's placement estimate instead of its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repair (extraction)
     - After the restore
   * - Wire capacitance of ``_00605_``
     - 6.20 fF
     - 9.24 fF (placement estimate)
   * - Driver pin capacitance, slew, delay
     - 7.82 fF, 49.3 ps, 48.2 ps
     - 10.87 fF, 66.2 ps, 54.8 ps
   * - Hold slack at ``wen_in``
     - +3.219 ps
     - +11.842 ps

On the estimate the path reads above the 10 ps margin, so the repair moves on and never tries
the path's second driver. The restore also sets the pass's buffer count back to zero, so when
``wen_in`` was the only endpoint, as in round 3, the pass counted no progress and stopped with
nothing added. The next extraction then read +3.2 ps again. The shift-mode replay gives the same
figures. A second endpoint, ``u_tail/u_bank_2/u_macro/wd_in[86]`` at 8.1 ps, was backed out the
same way.

The back-out itself is very likely the resizer's slew test, which backs out a buffer that raises
its driver's slew by more than a fifth. A probe with the same buffer in place read the driver's
slew at 62.5 ps on estimates against 51.6 ps on the extraction (1.21 times), while against the
estimate of the same net without the buffer it lowers the slew (0.91 times). The test compares
an extracted slew with an estimated one. The tool does not print the reason, so this part is a
reconstruction. Two checks at a 15 ps margin support it: with only ``_00605_`` estimated
beforehand the same buffer is kept, and on the extraction alone it is backed out again and the
repair buffers the second driver instead.

Consequence and fix
-------------------

Any hold buffer that the journal backs out leaves its driver's net on an estimate, and the
repair's later view of that path can be wrong in either direction. Release 2.0 passed because
round 3's route moved the wires. The fix is for the ECO stage to read the extraction again after
each repair and estimate only the nets that the repair changed, then repeat the repair while a
path stays under its margin. Release 2.0's flow reads ``flow/scripts/eco.tcl``, so the fix is a
level setting that leaves that file as released (below).

The fix in the derivative
-------------------------

``ECO_HOLD_REREAD = 1`` in ``flow/kersey_pbm_q64/layout.mk`` runs the derivative's ECO stage
through ``flow/scripts/eco_reread.tcl``. That script evaluates ``eco.tcl`` unchanged and wraps
its hold repair. After each repair every net whose pins the session has not changed goes back to
the extraction, the nets that the round changed are estimated again, and the repair runs once
more (``ECO_HOLD_REREAD_PASSES = 2``) while an endpoint stays under the margin. A whole-block
estimate precedes each re-read, because the estimator otherwise keeps the backed-out nets as
dirty and estimates them again when the next repair starts. The 40-queue level reads neither the
setting nor the script, and ``make flow-inputs`` lists its stages' files unchanged.

The second repair tries the same buffer on ``u_dram/beat_data[253]``, backs it out and reads the
path as met again, so re-reading alone does not mend it. An endpoint still under the margin
after the passes therefore takes a delay cell at its own pin (``insert_buffer -load_pins``), the
smallest of ``HOLD_CELLS`` that lifts it over the margin on the extraction.

A replay on the stored inputs of ``q64_pass_1``'s ECO stage (``5_2_route.odb`` and
``5_3_eco_before.spef``, the round-1 func-mode hold pass at FF, one thread) gave::

    eco_reread: hold repair 1 added 283 cells; worst hold 10.0 ps as repaired, 6.8 ps on the extraction with 565 nets estimated
    eco_reread: hold repair 2 added 1 cells; worst hold 10.0 ps as repaired, 6.8 ps on the extraction with 567 nets estimated
    eco_reread: u_dram/beat_data[253]$_DFFE_PP_/D 6.8 ps, HB1xp67_ASAP7_75t_L eco_hold_1_func_fast_112054 at the pin, 16.3 ps, setup 867.9 ps
    eco: func   fast     hold   added 285 resized 0 removed 0 nets 569

On the pass's database with the extraction and the changed nets estimated, the worst func hold
at FF is then +10.0 ps with no endpoint under 10 ps, where the stage as released left
``beat_data[253]`` at +6.8 ps. The replay driver stayed in a scratch folder and is not
committed. The endpoints that lost 1 to 4 ps to later capture clocks after the ECO route are
not touched by this fix; they are read in ``runs/q64_pass_3.rst``.
