Run candidate_5
===============

Release 2.0's fifth candidate, with release 1.2's pins. Against candidate_4 the flow inputs
change in three ways, all in commit 7820eaa (``runs/regional_gates.rst`` has the trials that
chose them):

- The regional gates and the cfg_clk gate are fixed once the placer has legalised them at their
  sinks' centroids, so that the tree builder no longer moves them.
- The dram region is built as four trees, one for each group of its sinks by place, each behind
  a ``BUFx16f`` fixed beside the gate (``TREE_GROUPS``).
- At global routing every buffer that drives a signal net longer than 110 um and is weaker than
  ``BUFx6f`` takes that cell, and the design repair runs again after the incremental route.

``make signoff`` ran on 12 threads in a clean clone of commit 7820eaa beside the project, with an
empty build folder, from 01:34 UTC. The stages to GDS took 1 hour 13 minutes, 40 minutes of it
the ECO stage's three rounds, and the signoff run and the own checks 36 minutes, 1 hour 49
minutes in all. The target exited 2, because the signoff run failed. Trial runs of the
global-route stage and of the router's pin access shared the machine during the run, at their
own thread counts.

Signoff failed on two items. The routing check found one M6 spacing of 0.071 um against
0.072 um, and the goals check failed on the pending row for placed cells, because that goal
now passes: 71,670 placed cells against at most 72,000. Every other check and goal passed, and
so did every own check. Setup at SS is +50.8 ps in func mode and hold is +10.0 ps at FF in both
modes, with 1,382 hold buffers. The ECO stage's design pass added nothing.

.. image:: candidate_5.png

The picture (``make flow-image`` of ``6_final.odb``) shows the macro placement and pins of
candidate_4.

Verdict
-------

::

    FAIL  routing      5 of 6 items passed, 674 s
            fail rules/Metal_Spacing/M6: 1 in .../signoff/kersey_pbm/routing/violations.txt: clknet_0_clk_head and u_head/_01250_ at 178.464 54.624 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 766 s
    FAIL  goals        18 of 19 items passed, 0 s
            fail pending/placed_cells: nothing fails under the pending row kersey_pbm:goals:placed_cells: remove the row
    SIGNOFF FAIL kersey_pbm (not signed off): 26 passed; failed: routing, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable: frozen, antenna, rebuilt (no views are listed), levels, faults and record. The
own checks passed: ``make hold-buffers`` (1,382, limit 2,100), the trunk report at SS and FF
(``TRUNK PASS``), the worst-path reports, the clock-wire listing, ``check-routed``
(``FLOORPLAN CHECK PASSED: 7647 checks``), the four-state simulations, the scan-shift
simulation and the views check (``VIEWS CHECK PASSED: 85 checks``). The mutant check passed with
the three survivors that the specification lists.

The spacing marker
~~~~~~~~~~~~~~~~~~

The wide M6 piece of ``clknet_0_clk_head``, the net from the head tree's root buffer, runs from
x = 178.044 to 178.428 um at y = 54.624 to 54.720 um. ``u_head/_01250_`` runs on the M6 track
below it, whose wire touches the piece's lower edge, from a via at x = 178.524 um eastward. In
``5_2_route.def`` that wire's end stood at x = 178.508 um, 0.080 um past the piece. The ECO
stage's route added a patch to the wire's end, ``RECT ( -25 -16 -23 16 )`` at the via, which
reaches x = 178.499 um, 0.071 um past the piece, and its router reported no violation. The ECO
stage blocks the M6 tracks within 0.072 um of a wide piece while it routes, but only the tracks
that the piece does not cover, over its length and the spacing at each end. The track below,
which the piece covers in part, was not blocked past the piece's ends.

Commit d7d07ac blocks such tracks for 0.072 um past each end of the piece. On this run's
``5_2_route.odb`` the blocked boxes grow from 41 to 161, and one of them, (178.428, 54.592) to
(178.500, 54.624) um, covers the patch. That change makes candidate 6.

Figures
-------

Signoff's figures, with release 1.2's base (run ``release_1_2``) and candidate_4 beside them.
Setup and hold are in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 base
     - candidate_4
     - candidate_5
   * - Setup func SS / TT / FF
     - +17.0 / +115.4 / +165.0
     - +40.7 / +158.5 / +217.7
     - +50.8 / +168.7 / +219.6
   * - Hold func SS / TT / FF
     - +26.8 / +17.1 / +6.6
     - +31.6 / +17.4 / +10.0
     - +30.5 / +17.4 / +10.0
   * - Setup shift SS / TT / FF
     - +7,534.2 / +7,637.4 / +7,687.3
     - +7,538.7 / +7,649.7 / +7,711.8
     - +7,548.2 / +7,656.5 / +7,716.7
   * - Hold shift SS / TT / FF
     - +9.5 / +15.3 / +6.6
     - +18.2 / +17.4 / +10.0
     - +15.8 / +17.4 / +10.0
   * - Hold buffers (``make hold-buffers``)
     - 4,196
     - 1,726
     - 1,382 (limit 2,100)
   * - Placed cells
     - 73,203
     - 72,012
     - 71,670 (goal at most 72,000)
   * - Cell area (um2)
     - 10,331.7
     - 10,238.4
     - 10,205.8
   * - Wire length (um)
     - 444,310
     - 458,385
     - 457,250
   * - Vias
     - 742,973
     - 741,585
     - 739,632
   * - Power at TT on the workload (mW)
     - 121.62
     - 121.28
     - 121.05 (goal at most 121.6)
   * - Worst slew at any pin, SS / FF (ps)
     - 279.6 / 275.5
     - 285.2 / 251.6
     - 265.9 / 245.4, limit 288 in the ECO pass
   * - Clock slew at TT (ps)
     - 52.4
     - 35.2
     - 35.2 (limit 60)
   * - Largest routed signal fanout
     - not recorded
     - 32
     - 32 (``u_tail/net8425``), limit 32
   * - SLVT share of the routed cells
     - 1.29%
     - not recorded
     - 1.22% (872 of 71,670)
   * - Static IR drop, worst rail
     - 2.25%
     - 2.25%
     - 2.25% (VDD)
   * - Design-rule buffers in the ECO stage
     - not run
     - 3
     - 0

Power at TT on the workload (``make power-breakdown``): clock network 9.04 mW, registers
15.53 mW, combinational logic with hold buffers aside 6.54 mW, hold buffers 0.25 mW and macros
89.70 mW (an estimate), 121.05 mW in all. Candidate_4 had 9.23, 15.53, 6.53, 0.30 and 89.70 mW.

The trunk report passed at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - candidate_4, SS
     - candidate_5, SS
     - candidate_5, FF
   * - core_clk sinks, earliest to latest (ps)
     - insertion at most 350
     - 277.9 to 348.3
     - 273.9 to 327.5
     - 186.1 to 237.3
   * - Skew over core_clk sinks (ps)
     - at most 80
     - 70.4
     - 53.5
     - 51.2
   * - cfg_clk sinks, latest (ps)
     - at most 420
     - 336.4
     - 339.9
     - 205.5
   * - Regional enable slack (ps)
     - at least 0
     - 599.8 to 717.5
     - 664.6 (tail) to 751.8 (sched)
     - 825.0 (tail) to 873.9 (sched)
   * - Flops behind a gate
     - at least 85%
     - 99.93%
     - 12,459 of 12,468 (99.93%)
     - the same

The dram region's sinks arrive at 289.7 to 325.9 ps at SS, 36.2 ps apart, where candidate_4's
spread over the block's latest sinks. The latest core_clk sink is now a head sink, 327.5 ps.

The regional gates stand where the tree stage placed them, beside their sinks' centroids, as
the trunk report gives them:

.. list-table::
   :header-rows: 1

   * - Gate
     - Position (um)
     - Sinks' centroid (um)
     - Clock pin, SS (ps)
   * - tail
     - 44.8, 98.1
     - 54.2, 97.6
     - 133.7
   * - dram
     - 97.1, 67.4
     - 96.5, 67.4
     - 145.8
   * - head
     - 164.8, 72.8
     - 164.2, 72.6
     - 150.1
   * - sched
     - 120.2, 115.7
     - 119.6, 115.5
     - 158.3

The tail gate stands 9.4 um west of its centroid, which lies inside the macro
``u_tail/u_bank_2``.

Hold buffers by the stage that added them:

.. list-table::
   :header-rows: 1

   * - Stage
     - Buffers
     - Scan inputs
     - SRAM inputs
     - Other flop inputs
     - From an input port
   * - Tree stage
     - 1,060
     - 8
     - 366
     - 686
     - 517
   * - Global route
     - 76
     - 6
     - 57
     - 13
     - 0
   * - ECO stage, func at FF, rounds 1 and 2
     - 188
     - 23
     - 140
     - 25
     - 7
   * - ECO stage, shift at SS
     - 56
     - 0
     - 0
     - 56
     - 53
   * - ECO stage, shift at FF, rounds 1 and 3
     - 2
     - 0
     - 2
     - 0
     - 0
   * - All
     - 1,382
     - 37
     - 565
     - 780
     - 577

Against candidate_4, 319 fewer buffers serve other flop inputs and 48 fewer serve paths from
input ports. The ECO stage added 246 cells against 347. After its first round it read +3.2 ps
of hold at FF, +2.9 ps after the second and +10.0 ps after the third.

Design rules before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage sized 69 buffers to ``BUFx6f`` and its repeated design repair inserted
8 buffers in 4 nets. The ECO stage's design passes found nothing to repair at either corner in
either mode. Extracted at SS, against candidate_4:

.. list-table::
   :header-rows: 1

   * - Net
     - candidate_4
     - candidate_5
   * - ``u_tail/net6195``, 132 um
     - 291.6 ps, ``BUFx3``
     - 260.7 ps, ``BUFx6f``
   * - ``u_tail/net6198``, 131 um
     - 285.2 ps, ``BUFx3``
     - 176.3 ps, ``BUFx6f``
   * - ``u_tail/net6201``, 125 um
     - 261.6 ps, ``BUFx3``
     - 229.0 ps, ``BUFx6f``
   * - ``u_tail/net8407``
     - 293.4 ps, ``BUFx2`` with 32 loads
     - 55.7 ps, 6 loads after the repeated repair

The worst slew is now 265.9 ps at ``u_tail/_29871_/A1``, on ``u_tail/_00408_``, which the scan
flop ``u_tail/group_first[0][29]`` (``SDFHx1``) drives to 4 loads over 85 um. It is neither a
buffer nor longer than 110 um, so the sizing leaves it, and it stands 22 ps under the ECO pass's
288 ps. ``u_tail/net6195`` keeps 260.7 ps, over the 256 ps that the repairs before routing aim
at, because most of it is the wire's own share.

Repeat of the tree stage
------------------------

This run's ``3_place.odb`` equals candidate_4's byte for byte, since no placement input changed.
A second run of commit 7820eaa's tree and global-route stages from a copy of candidate_4's
placed database, at 12 threads in a folder of its own (trial rep5), gave a ``4_1_tree.odb`` and a
``4_cts.odb`` byte for byte equal to this run's.

``5_1_grt.odb`` is not byte for byte equal across runs. This run, rep5 and the trial g4r of
``runs/regional_gates.rst`` wrote three different files, with the same ``5_1_grt.def`` (sha256
bf321c82...) and the same stage report. A dump of every object of this run's and rep5's
databases differs only in the pin-access pattern index of 16 instances, all
``AO21x1_ASAP7_75t_SL`` cells of ``u_dram`` near the south-west corner. Every preferred access
point of every pin is the same in both. That cell first appears in the global-route stage,
where the setup repair swaps cells to SLVT, so its access patterns are made by the router's
incremental pin access while the stage runs. Two tries did not make the files equal: a full
``pin_access`` run again on both databases, and the incremental routes run at one thread
(trials t1A and t1B). The cause inside the router is not found. The index does not reach the
detailed route here: candidate 6, whose global-route stage is this run's and whose
``5_1_grt.odb`` differs from this run's in the same way, wrote a ``5_2_route.def`` equal to this
run's byte for byte.

Stage sums (``make stage-sums``)::

    06fc8ce8624bfe743d34c37e45c30b09939af2801fad4f3cd822049836dc523d  2_floorplan.def
    5ad9cecf6c6ee1ebc3a7af1a6a03740af74a9f643196b29228928ffa277b0b07  3_place.def
    a245177496a90d9889981d1c7a4e8b1d4ae32995f4bf069badd4bb03de9c552b  4_cts.def
    bf321c828d5783a7e33c1a061e97cf5cf6cc914c3d9cecec144e40bb46955a47  5_1_grt.def
    288361f797e4c8f266a80f2f2f8de1b2b6be25356804c1add5541b10bc1096cd  5_2_route.def
    451338c6e77e853598c247f96a8487bdaa9a2f8fc58d807e6c1f29daf6eb99d0  5_3_eco.def
    e5e0a85607384a8a73469a69a4d8610fb8dbb112b00b31ad709187d3891a7ef1  6_final.def

Pins
----

``check-routed`` held the placed and the routed pins to ``flow/pins.txt``, release 1.2's pins,
and passed.

Open
----

- One M6 spacing marker, fixed in the ECO stage by commit d7d07ac, which is candidate 6.
- ``5_1_grt.odb`` differs between runs in the pin-access index of 16 instances.
- The views of this candidate are not committed, because it failed.
- ``runs/signoff.csv`` was written in the clone and is not committed from this failed candidate.
