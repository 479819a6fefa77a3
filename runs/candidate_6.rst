Run candidate_6
===============

Release 2.0's sixth candidate, which is release 2.0. Against candidate_5 the flow inputs change
in one way: while the ECO stage routes, an M6 track that a wide clock piece covers in part is
blocked for 0.072 um past each end of the piece (commit d7d07ac, ``runs/candidate_5.rst``). The
other changes of that commit are the pending list, which it empties, documents and run records.

``make signoff`` ran on 12 threads in a clean clone of commit d7d07ac beside the project, with
an empty build folder, from 03:29 UTC, without a stop. The stages to GDS took 1 hour 35 minutes,
57 minutes of it the ECO stage's three rounds, and the signoff run and the own checks 38
minutes, 2 hours 13 minutes in all, and the target exited 0. Single-thread probes of candidate_5's databases shared the machine during the run.

Signoff passed: ``SIGNOFF PASS kersey_pbm: 28 passed``. Every own check passed. The pins are
release 1.2's, the ECO stage's design pass added nothing, and every release 2.0 goal is met.

.. image:: candidate_6.png

The picture (``make flow-image`` of ``6_final.odb``) shows the tail banks on the west, the head
banks on the east, the slot memories beside them and the pointer register files at the south
centre, with release 1.2's pins along the edges.

Verdict
-------

::

    PASS  routing      6 of 6 items passed, 556 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 731 s
    PASS  rtl          6 of 6 items passed, 1122 s
    PASS  goals        18 of 18 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kersey_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable: frozen (nothing is frozen), antenna (the kit has no antenna rules), rebuilt (no
views were listed at commit d7d07ac), levels, faults and record. The own checks passed: ``make
hold-buffers`` (1,390, limit 2,100), the trunk report at SS and FF (``TRUNK PASS``), the
worst-path reports, the clock-wire listing, ``check-routed`` (``FLOORPLAN CHECK PASSED: 7647
checks``), the four-state simulations, the scan-shift simulation (``PASS 8 chains, 12468 flops
shifted``) and the views check. The mutant check passed with the three survivors that the
specification lists.

The ECO stage blocked 161 M6 track pieces in its first round, where candidate_5's rule gave 41
on the same detailed route, and 230 in its second. Its router reported no violation after each
round, and signoff's routing check found none.

Figures
-------

Signoff's figures, with release 1.2's base (run ``release_1_2``) and candidate_5 beside them.
Setup and hold are in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 base
     - candidate_5
     - candidate_6, release 2.0
   * - Setup func SS / TT / FF
     - +17.0 / +115.4 / +165.0
     - +50.8 / +168.7 / +219.6
     - +50.3 / +168.8 / +219.6
   * - Hold func SS / TT / FF
     - +26.8 / +17.1 / +6.6
     - +30.5 / +17.4 / +10.0
     - +30.5 / +17.1 / +9.8
   * - Setup shift SS / TT / FF
     - +7,534.2 / +7,637.4 / +7,687.3
     - +7,548.2 / +7,656.5 / +7,716.7
     - +7,547.9 / +7,656.9 / +7,716.0
   * - Hold shift SS / TT / FF
     - +9.5 / +15.3 / +6.6
     - +15.8 / +17.4 / +10.0
     - +15.8 / +17.1 / +9.8
   * - Hold buffers (``make hold-buffers``)
     - 4,196
     - 1,382
     - 1,390 (limit 2,100)
   * - Placed cells
     - 73,203
     - 71,670
     - 71,678 (goal at most 72,000)
   * - Cell area (um2)
     - 10,331.7
     - 10,205.8
     - 10,206.6
   * - Wire length (um)
     - 444,310
     - 457,250
     - 457,303
   * - Vias
     - 742,973
     - 739,632
     - 739,867
   * - Power at TT on the workload (mW)
     - 121.62
     - 121.05
     - 121.06 (goal at most 121.6)
   * - Worst slew at any pin, SS / FF (ps)
     - 279.6 / 275.5
     - 265.9 / 245.4
     - 265.9 (``u_tail/_29871_/A1``) / 245.4 (``u_tail/_32242_/A2``)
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
     - 1.22%
     - 1.22% (872 of 71,678)
   * - Static IR drop, worst rail
     - 2.25%
     - 2.25%
     - 2.25% (VDD)
   * - Design-rule buffers in the ECO stage
     - not run
     - 0
     - 0
   * - Signoff routing markers
     - 0
     - 1
     - 0

Power at TT on the workload (``make power-breakdown``): clock network 9.05 mW, registers
15.53 mW, combinational logic with hold buffers aside 6.54 mW, hold buffers (1,390) 0.25 mW and
macros 89.70 mW (an estimate), 121.06 mW in all. Release 1.2's base had 9.15, 15.56, 7.22 (logic
and hold buffers together) and 89.69 mW.

The trunk report passed at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - release 1.2 base, SS
     - SS
     - FF
   * - core_clk sinks, earliest to latest (ps)
     - insertion at most 350
     - latest 340.4
     - 274.9 to 328.3
     - 187.2 to 236.9
   * - Skew over core_clk sinks (ps)
     - at most 80
     - 50.3
     - 53.4
     - 49.8
   * - cfg_clk sinks, latest (ps)
     - at most 420
     - 337.4
     - 339.9
     - 205.5
   * - Regional enable slack (ps)
     - at least 0
     - 610.1 to 689.3
     - 664.1 (tail) to 751.9 (sched)
     - 824.7 (tail) to 874.0 (sched)
   * - Flops behind a gate
     - at least 85%
     - 99.93%
     - 12,459 of 12,468 (99.93%)
     - the same

The regional gates stand where the tree stage fixed them, as the trunk report gives them:

.. list-table::
   :header-rows: 1

   * - Gate
     - Position (um)
     - Sinks' centroid (um)
     - Clock pin, SS / FF (ps)
   * - tail
     - 44.8, 98.1
     - 54.2, 97.6
     - 133.4 / 91.7
   * - dram
     - 97.1, 67.4
     - 96.5, 67.4
     - 145.8 / 98.5
   * - head
     - 164.8, 72.8
     - 164.2, 72.6
     - 150.2 / 102.5
   * - sched
     - 120.2, 115.7
     - 119.6, 115.5
     - 158.3 / 104.6

The tail gate stands 9.4 um west of its centroid, which lies inside the macro
``u_tail/u_bank_2``. The dram region's sinks arrive at 289.7 to 327.0 ps at SS.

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
     - 365
     - 687
     - 517
   * - Global route
     - 76
     - 6
     - 57
     - 13
     - 0
   * - ECO stage, func at FF, rounds 1 and 2
     - 196
     - 24
     - 140
     - 32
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
     - 1,390
     - 38
     - 564
     - 788
     - 577

No hold buffer serves a clock-gate enable or an output port. The ECO stage read +3.2 ps of hold
at FF after its first and second rounds and +9.8 ps after its third. After both of the first two
rounds the worst path ran from ``u_dram/tail_write_enable`` into ``wen_in`` of
``u_dram/u_tail_pointers/u_macro``. The hold repair of round 2 opened at 3.217 ps on that pin
and ended at 10.0 ps or more, the path read 3.217 ps again when round 3's repair opened, and that
repair added nothing at FF in func mode. The third round's route of other nets brought the path
over the goal. Why the repair reads the path as met is not found.

Stage sums (``make stage-sums``)::

    06fc8ce8624bfe743d34c37e45c30b09939af2801fad4f3cd822049836dc523d  2_floorplan.def
    5ad9cecf6c6ee1ebc3a7af1a6a03740af74a9f643196b29228928ffa277b0b07  3_place.def
    a245177496a90d9889981d1c7a4e8b1d4ae32995f4bf069badd4bb03de9c552b  4_cts.def
    bf321c828d5783a7e33c1a061e97cf5cf6cc914c3d9cecec144e40bb46955a47  5_1_grt.def
    288361f797e4c8f266a80f2f2f8de1b2b6be25356804c1add5541b10bc1096cd  5_2_route.def
    84197fc63b059f2d0852e5d4554bcd4efa8a78016f667552a290cd425f68984c  5_3_eco.def
    e874d7fb75b0d038007f2a7b25cf8062fa388f63338a79046ece37ce204080e2  6_final.def

Every stage up to the detailed route equals candidate_5's, since the change lies in the ECO
stage.

Worst paths
-----------

The excerpts below come from run candidate_6's final database (commit d7d07ac), timed again
after the release by ``flow/scripts/worst_paths.tcl`` as the derivative's first commit has it,
which adds the worst path of each check in full. The reports ``worst_func_slow.txt``,
``worst_func_fast.txt``, ``worst_shift_slow.txt`` and ``worst_shift_fast.txt`` read
``6_final.odb`` with the final extraction (``6_final.spef``). That file differs from signoff's SS and FF parasitics only in the
date and the hierarchy divider of its header. Each report gives the worst setup path and the
worst hold path of each path group in full, and the path with the lowest slack is quoted. Times
are in ps, and lines left out (the clock-tree buffers and the closing repeat of the required and
arrival times) are marked "...".

In func mode the worst setup path at SS runs from the input ``dram_rd_valid`` into
``u_dram/outstanding_count[6]``::

    Startpoint: dram_rd_valid (input port clocked by core_clk)
    Endpoint: u_dram/outstanding_count[6]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: input_ports

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
    ...
                    26.2    1.8  322.9 ^ u_dram/return_skid_data[71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                          590.0  912.9 ^ input external delay
         1    5.8   38.6   17.0  929.9 ^ dram_rd_valid (in)
         2    4.4   33.2   36.6  966.5 ^ input608/Y (BUFx2_ASAP7_75t_L)
         2   10.3   71.4   48.1 1014.6 ^ place7809/Y (BUFx2_ASAP7_75t_L)
         8    6.5   84.0   61.5 1076.1 ^ u_dram/_15922_/Y (AO21x1_ASAP7_75t_L)
         3    2.8   45.8   67.4 1143.5 ^ u_dram/_15935_/Y (AND5x1_ASAP7_75t_L)
         2    1.9   31.5   39.2 1182.7 ^ u_dram/_22846_/Y (AND3x1_ASAP7_75t_L)
         1    0.6   12.9   28.6 1211.3 ^ u_dram/_22850_/Y (OA21x2_ASAP7_75t_L)
         1    0.7   12.7   23.8 1235.1 ^ u_dram/_22852_/Y (OA21x2_ASAP7_75t_L)
                    12.7    0.1 1235.1 ^ u_dram/outstanding_count[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                1235.1   data arrival time

                         1066.7 1066.7   clock core_clk (rise edge)
    ...
                    23.7    1.2 1340.2 ^ u_dram/outstanding_count[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                          -32.0 1308.2   clock uncertainty
                            0.0 1308.2   clock reconvergence pessimism
                          -22.7 1285.5   library setup time
                                1285.5   data required time
    ...
                                  50.3   slack (MET)

The input's external delay of 590 ps counts from the clock at ``u_dram/return_skid_data[71]``
(322.9 ps). After it the port and two buffers take 101.7 ps, and five gates of ``u_dram`` (AO21,
AND5, AND3 and two OA21) take 220.5 ps.

The worst func-mode hold path at FF runs from ``u_tail/buffer_data[0][230]`` into
``u_dram/beat_data[230]``::

    Startpoint: u_tail/buffer_data[0][230]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_dram/beat_data[230]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
    ...
                    14.4    1.1  184.2 ^ u_tail/buffer_data[0][230]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4   14.9   31.5  215.7 ^ u_tail/buffer_data[0][230]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         2    3.2   18.1   10.6  226.3 v u_tail/_21626_/Y (INVx1_ASAP7_75t_L)
         1    0.7    6.1   15.1  241.4 v u_dram/_15403_/Y (AO21x1_ASAP7_75t_L)
                     6.1    0.0  241.4 v u_dram/beat_data[230]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                 241.4   data arrival time

                            0.0    0.0   clock core_clk (rise edge)
    ...
                    19.6    3.5  222.9 ^ u_dram/beat_data[230]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  230.9   clock uncertainty
                           -5.9  225.0   clock reconvergence pessimism
                            6.6  231.6   library hold time
                                 231.6   data required time
    ...
                                   9.8   slack (MET)

The data pass an inverter in ``u_tail`` and an AO21 in ``u_dram``, with no buffer, and reach D
57.2 ps after the launch flop's clock. The capture flop's clock arrives 38.7 ps later than the
launch flop's.

In shift mode the worst setup path at SS runs from the input ``core_rst_n`` into
``u_clocking/u_core_reset_sync/stage_1``::

    Startpoint: core_rst_n (input port clocked by scan_clk)
    Endpoint: u_clocking/u_core_reset_sync/stage_1$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: input_ports

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
         1    6.0   39.9   17.6   17.6 ^ scan_clk (in)
         1    2.6   21.7   32.6   50.3 ^ input874/Y (BUFx2_ASAP7_75t_L)
    ...
                    26.3    1.0  350.7 ^ u_tail/block_queue_slot[43][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         2000.0 2350.7 ^ input external delay
         1   12.9   83.8   42.8 2393.5 ^ core_rst_n (in)
         1    0.6   12.8   33.1 2426.6 ^ input342/Y (BUFx2_ASAP7_75t_L)
                    12.8    0.0 2426.6 ^ u_clocking/u_core_reset_sync/stage_1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                2426.6   data arrival time

                         10000.0 10000.0   max_delay
                          -25.5 9974.5   library setup time
                                9974.5   data required time
    ...
                                7547.9   slack (MET)

The input's external delay of 2,000 ps counts from the scan clock at
``u_tail/block_queue_slot[43][7]`` (350.7 ps), and one buffer follows the port. The path is held
to a maximum delay of 10,000 ps, not to a capture clock, so no clock uncertainty applies.

The worst shift-mode hold path at FF is the register path of func mode, timed on scan_clk::

    Startpoint: u_tail/buffer_data[0][230]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_dram/beat_data[230]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock scan_clk (rise edge)
    ...
                    14.4    1.1  196.8 ^ u_tail/buffer_data[0][230]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4   14.9   31.5  228.3 ^ u_tail/buffer_data[0][230]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         2    3.2   18.1   10.6  238.9 v u_tail/_21626_/Y (INVx1_ASAP7_75t_L)
         1    0.7    6.1   15.1  254.0 v u_dram/_15403_/Y (AO21x1_ASAP7_75t_L)
                     6.1    0.0  254.0 v u_dram/beat_data[230]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                 254.0   data arrival time

                            0.0    0.0   clock scan_clk (rise edge)
    ...
                    19.6    3.5  236.4 ^ u_dram/beat_data[230]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  244.4   clock uncertainty
                           -6.8  237.6   clock reconvergence pessimism
                            6.6  244.2   library hold time
                                 244.2   data required time
    ...
                                   9.8   slack (MET)

Its cells and data delays equal those of func mode, and scan_clk reaches the two flops 12.6 and
13.5 ps later than core_clk does, at 196.8 and 236.4 ps. With 6.8 ps of reconvergence pessimism
removed, against 5.9 ps in func mode, the slack is again 9.8 ps.

The four slacks (+50.3, +9.8, +7,547.9 and +9.8 ps) equal signoff's figures in the table above.

Repeat of the tree stage
------------------------

Four runs of commit 7820eaa's tree stage from one placed database, all at 12 threads, gave
byte-equal ``4_1_tree.odb`` and ``4_cts.odb``: trial g4s, trial rep5, candidate_5 and this run.
This run's ``3_place.odb`` equals candidate_4's and candidate_5's byte for byte.

``5_1_grt.odb`` is not byte-equal across runs. This run's, candidate_5's, rep5's and g4r's are
four different files with one ``5_1_grt.def`` (sha256 bf321c82...) and one stage report. Against
candidate_5's, this run's database differs only in the pin-access pattern index of the same 16
``AO21x1_ASAP7_75t_SL`` instances of ``u_dram`` (``runs/candidate_5.rst``). The difference does
not reach the detailed route: this run's ``5_2_route.def`` equals candidate_5's byte for byte.
The goal of byte-equal ``5_1_grt.odb`` is not met, and its cause inside the router is not found.

Pins against release 1.2
------------------------

- ``check-routed`` held the placed and the routed pins to ``flow/pins.txt`` by name, layer and
  shape, and passed.
- ``scripts/pin_file.py`` read this run's ``6_final.odb``, and the result equals
  ``flow/pins.txt`` line for line, its header with the die of 208.980 um square included: 1,241
  signal pins.
- The floorplan stage stops unless the die equals the pin file's header, and signoff's size
  goals passed (43,672.6 um2, aspect 1.0).

Release run
-----------

The release commit adds the views below, their ``[[rebuilt]]`` entries and this run's
``runs/signoff.csv`` to commit d7d07ac, with run records and documents, and changes no flow
input. The clone was brought to it, and ``signoff run signoff/kersey_pbm.toml --release -j 12
--out build/signoff_release`` judged the same build folder::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersey_pbm: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars left nothing open. The record check compared the run's figures with
``runs/signoff.csv`` as ``--record`` wrote it in this run.

Views
-----

``make views`` built the hand-off views, and ``make check-views`` passed on them. The LEF and the
SS and FF Liberty models are committed in ``views/`` at the release commit, and ``[[rebuilt]]``
lists them.

Open
----

- ``5_1_grt.odb`` differs between runs in the pin-access index of 16 instances.
- The ECO stage's hold repair leaves the path into ``wen_in`` of ``u_tail_pointers`` at +3.2 ps
  for two rounds while it reads the path as met.
- ``u_tail/net6195`` reads 260.7 ps extracted at SS in this run, over the 256 ps that the repairs before
  routing aim at and under the ECO pass's 288 ps.
