Runs
====

Every run that decided something has a record beside this table. Setup slack is
at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5% derates and 32 ps
of setup uncertainty, and hold slack is the worst of both modes and corners.
Figures before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cells
     - Core area (um2)
   * - `trial_placement <trial_placement.rst>`_
     - aeec93d
     - detailed placement
     - +69.9
     - 0
     - not run
     - not run
     - not run
     - 67,927
     - 41,897
   * - `first_pass <first_pass.rst>`_
     - 9a35f4b
     - GDS, whole signoff run
     - +8.1
     - 0
     - -55.9 (shift, SS); -0.3 (func, FF)
     - 0
     - 49,226 (router markers 31,162)
     - 75,871
     - 41,897
   * - `closing_try1 <closing_try1.rst>`_
     - d0b9e52
     - detailed route, stopped at iteration 10
     - -0.2 (global route)
     - -0.2 (global route)
     - +27.9 (SS), +8.4 (FF), func, global route
     - 0
     - 453 router markers (Rect Only on M4 and M5)
     - 72,552
     - 41,885
   * - `closing <closing.rst>`_
     - a801598 (ECO stage 2b0807a)
     - GDS, whole signoff run, views
     - +11.3
     - 0
     - +8.1 (shift, SS); +8.3 (FF)
     - 0
     - 0 router markers; 2 DRC markers (M6.W.3)
     - 72,649
     - 41,885
   * - `closing_2 <closing_2.rst>`_
     - 5669618
     - GDS, whole signoff run, views
     - +13.2
     - 0
     - +6.1 (FF, both modes); +9.5 (shift, SS)
     - 0
     - 0 router markers; 0 DRC markers
     - 73,218
     - 41,885
   * - `closing_3 <closing_3.rst>`_
     - 600342f (flow of 77adcc9)
     - GDS, whole signoff run, views, release run
     - +12.5
     - 0
     - +0.8 (FF, both modes); +8.0 (shift, SS)
     - 0
     - 0 router markers; 0 DRC markers
     - 73,216
     - 41,885
   * - `eco1_trial <eco1_trial.rst>`_
     - 8e64098 on a rebuild of 1c69164
     - release 1.2's ECO, whole signoff run of its configuration (FAIL on slew)
     - +11.8
     - 0
     - +6.3 (FF, both modes); +9.1 (shift, SS)
     - 0
     - 0 router markers; 0 DRC markers
     - 73,212
     - 41,885
   * - `tree_repeat <tree_repeat.rst>`_
     - 9eb08b8, tree stage alone on the placed database of a rebuild of 1c69164
     - tree stage, eight runs at one thread
     - +9.2 (as committed), +10.8 (changed), stage report
     - 0
     - +8.1 (as committed), +7.8 (changed), FF, stage report
     - not run
     - not run
     - not counted
     - 41,885
   * - `release_1_2 <release_1_2.rst>`_
     - 9eb08b8
     - GDS of the base and of the ECO, both configurations' whole signoff runs, views, release run
     - +13.5 (ECO), +17.0 (base)
     - 0
     - +6.6 (FF, both modes); +9.7 (shift, SS)
     - 0
     - 0 router markers; 0 DRC markers
     - 73,203
     - 41,885
   * - `hold_causes <hold_causes.rst>`_
     - 33ba819 scripts on release 1.2's base (run ``release_1_2``, commit 9eb08b8)
     - timing of the tree-stage and final databases, no new layout
     - not a layout run
     - not a layout run
     - -38.8 (FF, the worst port input with the tree stage's hold buffers removed)
     - not run
     - not run
     - 73,203 (the base)
     - 41,885
   * - `design_rules <design_rules.rst>`_ (t1, t2a, t3)
     - working trees between 910d561 and 33ba819
     - global route
     - -0.3 (t2a), -10.3 (t3), estimate
     - -0.3 (t2a), -19.6 (t3), estimate
     - +7.3 (t2a), +7.1 (t3), FF, estimate
     - 0
     - not run
     - 75,238 (t1), 75,223 (t2a), 72,147 (t3)
     - 41,885
   * - `hold_recovery <hold_recovery.rst>`_ (t2a, t2b, t3, t5, t6, t7)
     - working trees from 910d561, then 0383e47, dff4018, 119ed12 and 8d1c911
     - tree stage (t5, t7), global route (t2a, t2b, t3)
     - +4.1 (t6), -24.2 (t7), tree stage estimate
     - 0 (t6), -489.0 (t7)
     - +4.1 (t6), -13.9 (t7), FF, tree stage estimate
     - 0 (t2a, t2b, t3)
     - not run
     - 71,363 (t6), 71,776 (t7) after the tree stage
     - 41,885
   * - `flow_t6 <flow_t6.rst>`_
     - 119ed12 with ``EARLY_SINKS=0``, from t4's placement (33ba819)
     - ECO stage, two rounds (final stage not recorded)
     - +5.4 (ECO stage's session; +4.2 before it)
     - 0
     - +10.1 (FF, both modes), ECO stage's sessions
     - 0
     - 0 router markers
     - 71,811 after the ECO stage
     - 41,885
   * - `setup_causes <setup_causes.rst>`_
     - 143677e scripts on t6's final database and on release 1.2's base (commit 9eb08b8)
     - timing of the final databases, no new layout
     - +5.4 (t6), +62.9 (the base, on t6's worst endpoint)
     - not recorded
     - not recorded
     - not run
     - not run
     - not counted
     - 41,885
   * - `candidate_1 <candidate_1.rst>`_
     - b9591e4 (flow inputs of 02f387a), ``make signoff``, SIGNOFF FAIL
     - signoff
     - +23.1
     - 0
     - +9.0 (FF, both modes)
     - 0
     - 0 router markers, 7 M6 spacing markers in signoff's routing check
     - 71,803
     - 41,885
   * - `candidate_2 <candidate_2.rst>`_
     - f4759a1, ``make signoff``, SIGNOFF FAIL
     - signoff
     - +29.3
     - 0
     - +5.2 (FF, both modes)
     - 0
     - 0 router markers, 7 M6 spacing markers in signoff's routing check
     - 71,842
     - 41,885
   * - `candidate_3 <candidate_3.rst>`_
     - 98afc6f, ``make signoff`` from candidate_2's detailed route, SIGNOFF PASS
     - signoff
     - +29.0
     - 0
     - +5.0 (FF, both modes)
     - 0
     - 0 router markers, 0 in signoff's routing check, DRC passed
     - 71,842
     - 41,885
   * - `tree_repeat_2 <tree_repeat_2.rst>`_
     - ba1eb7d, and with the fix of 50fed9e, from candidate_3's placement
     - global routing, four runs
     - +12.0 (global-route estimate)
     - 0
     - +2.5 (FF, estimate)
     - 0
     - not run
     - 71,438
     - 41,885
   * - `candidate_4 <candidate_4.rst>`_
     - 41329d1, ``make signoff`` from an empty build folder, SIGNOFF FAIL (placed cells)
     - signoff
     - +40.7
     - 0
     - +10.0 (FF, both modes)
     - 0
     - 0 router markers, 0 in signoff's routing check, DRC passed
     - 72,012
     - 41,885
   * - `regional_gates <regional_gates.rst>`_
     - 49848d2 traced, 7820eaa's tree and global-route stages, from candidate_4's placement
     - global routing
     - +22.2 (global-route estimate)
     - 0
     - +2.9 (FF, estimate)
     - 0
     - not run
     - 71,424
     - 41,885
   * - `candidate_5 <candidate_5.rst>`_
     - 7820eaa, ``make signoff`` from an empty build folder, SIGNOFF FAIL (one M6 spacing, a pending row that passes)
     - signoff
     - +50.8
     - 0
     - +10.0 (FF, both modes)
     - 0
     - 0 router markers, 1 in signoff's routing check, DRC passed
     - 71,670
     - 41,885
   * - `candidate_6 <candidate_6.rst>`_, release 2.0
     - d7d07ac, ``make signoff`` from an empty build folder, SIGNOFF PASS; ``--release`` on its databases with the views of the release commit, SIGNOFF PASS (30 passed)
     - signoff
     - +50.3
     - 0
     - +9.8 (FF, both modes)
     - 0
     - 0 router markers, 0 in signoff's routing check, DRC passed
     - 71,678
     - 41,885
   * - `q64_trial <q64_trial.rst>`_, derivative ``kersey_pbm_q64``
     - 85a6009, scratch build in the project's checkout, 10 threads
     - global routing
     - +15.0 (flow's estimate after the route's repair; +14.0 placed)
     - 0
     - +0.8 (FF, flow's estimate)
     - 0
     - not run
     - 88,599
     - 46,423
   * - `eco_hold_restore <eco_hold_restore.rst>`_
     - d7d07ac, replay of ``candidate_6``'s first ECO hold repair in a one-corner session
     - ECO stage, hold repair
     - not judged
     - not judged
     - +3.219 at ``wen_in`` on extraction, +11.842 after the repair's restore
     - not judged
     - not run
     - 71,678
     - 41,885
   * - `q64_pass_1 <q64_pass_1.rst>`_, derivative ``kersey_pbm_q64``
     - b23f65e, ``make signoff-q64`` from an empty build folder, SIGNOFF PASS (28 passed); own trunk report FAIL (insertion 354.2 ps at SS)
     - signoff
     - +30.7
     - 0
     - +7.3 (FF, both modes)
     - 0
     - 0 router markers, 0 in signoff's routing check, DRC passed
     - 88,952
     - 46,423
   * - `q64_tree_groups <q64_tree_groups.rst>`_, derivative ``kersey_pbm_q64``
     - b23f65e, tree stage again on ``q64_pass_1``'s placement with ``TREE_GROUPS`` changed, 12 threads
     - tree stage
     - +18.3 (flow's estimate, ``dram 5 head 2``)
     - 0
     - not judged
     - not run
     - not run
     - 88,246
     - 46,423
   * - `q64_tree_grt <q64_tree_grt.rst>`_, derivative ``kersey_pbm_q64``
     - b6128fd with ``make trunk-estimates``, tree and global-route stages on ``q64_pass_1``'s placement, ``TREE_GROUPS`` = ``dram 5 head 2``, 12 threads
     - global route
     - +12.5 (global-route stage)
     - 0
     - +23.2 (SS, global-route stage)
     - 0 (17.07%)
     - not run
     - 88,471
     - 46,423
   * - `q64_pass_3 <q64_pass_3.rst>`_, derivative ``kersey_pbm_q64``, release 3.0
     - bc8b64e, ``make signoff-q64`` from an empty build folder, SIGNOFF PASS (28 passed, 18 goals), every own check passed; ``q64_pass_2`` (9315e50) built the same databases and stopped in the trunk report's script
     - signoff
     - +21.3
     - 0
     - +6.4 (FF, shift)
     - 0
     - 0 router markers, 0 in signoff's routing check, DRC passed
     - 88,740
     - 46,423
   * - `release_2_1 <release_2_1.rst>`_, ``kersey_pbm``, release 2.1
     - 6bbf74b with the tree stage in two sessions (b90aea2), ``make signoff`` resumed after the tree stage's crash, SIGNOFF PASS (28 passed, 18 goals), every own check passed
     - signoff
     - +37.9
     - 0
     - +7.7 (FF, func and shift)
     - 0
     - 0 router markers, 0 in signoff's routing check, DRC passed
     - 71,889
     - 41,886
   * - `release_3_1 <release_3_1.rst>`_, ``kersey_pbm_q64``, release 3.1
     - 6bbf74b, ``make signoff-q64`` from an empty build folder on 7 threads, SIGNOFF PASS (28 passed, 18 goals), every own check passed
     - signoff
     - +27.2
     - 0
     - +9.6 (FF, func and shift)
     - 0
     - 0 router markers, 0 in signoff's routing check, DRC passed
     - 88,751
     - 46,423
   * - `release_2_2 <release_2_2.rst>`_, ``kersey_pbm``, release 2.2
     - 6d05999 to detailed routing; its first pass failed three own goals (hold +2.8 ps at FF, 72,004 cells), and ``make signoff`` at e8d3858 redid the ECO stage with the hold re-read and those after it: SIGNOFF PASS (28 passed, 18 goals), every own check passed
     - signoff
     - +20.3
     - 0
     - +8.7 (FF, func and shift)
     - 0
     - 0 router markers, 0 in signoff's routing check, DRC passed
     - 71,994
     - 41,886
   * - `release_3_2 <release_3_2.rst>`_, ``kersey_pbm_q64``, release 3.2
     - 6d05999, ``make signoff-q64`` from an empty build folder on 7 threads, SIGNOFF PASS (28 passed, 18 goals), every own check passed
     - signoff
     - +31.9
     - 0
     - +8.2 (FF, shift)
     - 0
     - 0 router markers, 0 in signoff's routing check, DRC passed
     - 88,660
     - 46,423
