Run q64_pass_1: the derivative's first full pass
================================================

Level ``kersey_pbm_q64`` (64 queues) was built and signed off in one uninterrupted ``make
signoff-q64`` on 12 threads, in a clean clone of commit b23f65e (clone ``q64a``) with an empty
build folder linked as ``DEVELOPERS.md`` describes. The run took 1 hour 56 minutes (6,932 s) and
ended with exit 2, because the own trunk report failed. Every other part passed:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``signoff run signoff/kersey_pbm_q64.toml --record``
     - SIGNOFF PASS, 28 passed; frozen, antenna, rebuilt, levels, faults and record not
       applicable
   * - ``make trunk-report``
     - FAIL at SS: ``dram insertion 352.6 ps over 350 ps``, ``head insertion 354.2 ps over
       350 ps``; PASS at FF
   * - ``make hold-buffers``
     - 1,872 hold buffers, limit 2,200
   * - ``make check-routed``
     - ``FLOORPLAN CHECK PASSED: 7647 checks``, pins equal to ``flow/kersey_pbm_q64/pins.txt``
   * - ``make check-spares``
     - PASS, every unit at least 1.24%
   * - ``make check-four-state``, ``make check-scan``
     - PASS on the RTL at 64 queues and on the final netlist, 8 chains and 15,293 flops shifted
   * - ``make check-views``
     - ``VIEWS CHECK PASSED: 85 checks``
   * - ``make power-breakdown``, ``worst-paths``, ``clock-wires``, ``heat-maps``, ``stage-sums``
     - written

The signoff lines::

    PASS  slack        36 of 36 items passed, 188 s
    PASS  clocks       13 of 13 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  goals        16 of 16 items passed, 0 s
    SIGNOFF PASS kersey_pbm_q64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
   * - Synthesis
     - 131
     - 86,799
   * - Floorplan
     - 13
     - 80,637
   * - Global placement
     - 183
     - 85,656
   * - Detailed placement
     - 91
     - 86,055
   * - Tree stage
     - 226
     - 88,327
   * - Global routing
     - 427
     - 88,599
   * - Detailed routing
     - 1,261
     - 88,599
   * - ECO stage, one round
     - 1,765
     - 88,952
   * - Final, then GDS
     - 60, then about 45
     - 88,952 placed (signoff)

The stages to GDS took 1 hour 10 minutes, signoff's run 26 minutes and the own checks 20.
The stage sums from the floorplan to global routing equal those of the trial ``q64_trial``
(10 threads, 85a6009's flow): ``2_floorplan.def`` 24ad224b..., ``3_place.def`` fc9e3e2e...,
``4_cts.def`` 54ca51d6..., ``5_1_grt.def`` 1f69c2b3.... The detailed route ended with no
violation. The ECO stage needed one round: after it every mode and corner had at least 7.3 ps
of hold, over the 5 ps floor and its 1 ps guard, and setup at SS in func mode stayed at
+30.7 ps, so no second round ran. Its design repair added nothing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Run ``q64_pass_1``
     - Release 2.0 (``candidate_6``)
   * - Setup, func, SS / TT / FF
     - at least +10 ps at SS
     - +30.7 / +144.2 / +200.6 ps
     - +50.3 / +168.8 / +219.6 ps
   * - Hold, func, SS / TT / FF
     - at least +5 ps
     - +33.3 / +19.1 / +7.3 ps
     - +30.5 / +17.1 / +9.8 ps
   * - Setup, shift, SS
     - at least +10 ps
     - +7,482.0 ps
     - +7,547.9 ps
   * - Hold, shift, SS / TT / FF
     - at least +5 ps
     - +21.8 / +19.1 / +7.3 ps
     - +15.8 / +17.1 / +9.8 ps
   * - Placed cells
     - at most 92,000
     - 88,952
     - 71,678
   * - Hold buffers
     - at most 2,200
     - 1,872
     - 1,390
   * - Power at TT on the workload
     - at most 131.0 mW
     - 126.82 mW
     - 121.06 mW
   * - Design-rule repair in the ECO stage
     - none
     - none
     - none
   * - Throughput, dequeue latency
     - 2.0 cycles per cell, at most 392 cycles
     - 2.0 and 2.0, 390 cycles
     - 2.0 and 2.0, 246 cycles
   * - Mutants caught, all / control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines / branches
     - 90%
     - 98.90% / 97.12%
     - 98.90% / 97.12%
   * - Die
     - aspect within 1.2
     - 219.780 um square, 48,303.2 um2
     - 208.980 um square
   * - Utilisation after the ECO stage
     -
     - 54.61%
     -
   * - Wire length, vias
     -
     - 556,735 um, 923,586
     - 457,303 um, 739,867
   * - Worst pin slew, SS
     - 320 ps
     - 261.4 ps (``u_tail/_37577_/A1``)
     - 265.9 ps
   * - Clock slew, TT
     - 60 ps
     - 36.0 ps
     - 35.2 ps
   * - Port register skew, core_clk, SS
     - 53.3 ps
     - 22.9 ps
     -
   * - Static IR drop
     - 3%
     - 2.22%
     - 2.25%

Power by group (``make power-breakdown``): clock network 10.83 mW, registers 18.58 mW,
combinational logic 7.59 mW, hold buffers 0.42 mW, macros 89.39 mW (estimate). The goal's
derivation, 89.70 mW of macros and 1.25 x 31.36 mW of the rest, is within 2.1 mW of it.

Clock trunk and trees
---------------------

``make trunk-report`` at SS and FF, from the clock pin, on the final extraction:

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - tail
     - 4,796
     - 299.6 / 320.5 / 334.4
     - 203.1 / 223.1 / 235.9
   * - dram
     - 3,280
     - 306.5 / 317.8 / 352.6
     - 208.7 / 219.3 / 244.3
   * - head
     - 2,768
     - 296.7 / 321.9 / 354.2
     - 205.6 / 226.3 / 253.0
   * - sched
     - 4,236
     - 290.5 / 305.9 / 330.1
     - 197.8 / 211.2 / 232.1
   * - cfg (cfg_clk)
     - 218
     - 334.9 / 337.8 / 341.5
     - 201.6 / 204.1 / 207.0
   * - Skew over 15,089 core_clk sinks
     -
     - 63.6 ps (limit 80)
     - 55.2 ps

The gates' clock pins stand at 159.8 (tail), 157.5 (dram), 148.8 (head) and 141.2 ps (sched)
at SS, and their enable slack is 646.6 to 713.9 ps. The gated share is 99.94%. cfg_clk reaches
341.5 ps, under its 420 ps limit.

Insertion misses the 350 ps limit at SS by 4.2 ps in the head region and by 2.6 ps in the dram
region. The latest sinks are SRAM clock pins at the end of one branch each::

    354.2 u_head/u_links/u_macro <- sram_clock_buffer_7 (145,92) 350.2 <- split_94595_1 (138,70) 318.0
          <- clkbuf_4_3__f_clk_head (132,67) 294.4 <- clkbuf_3_1_0_clk_head (172,32) 254.1
          <- clkbuf_0_clk_head (174,108) 206.1 <- u_gate_head (174,73) 174.5
    352.6 u_dram/u_tail_pointers/u_macro <- sram_clock_buffer_5 (97,38) 346.4 <- split_95234_1 (89,23) 310.5
          <- clkbuf_2_3__f_tree_dram_2_net (68,20) 286.6 <- clkbuf_0_tree_dram_2_net (51,17) 261.0
          <- tree_dram_2 (109,83) 207.5 <- u_gate_dram (109,82) 184.6

(arrivals at SS in ps at each driver's output, positions in um, from a probe of the final
database with the trunk report's loading). In the head region the branch runs from the root
buffer (174,108) 76 um south to (172,32) and 75 um back north-west to (132,67), and in the dram
region it runs 124 um from the tree root beside the gate to the south-west corner of the
pointer files. A split buffer and an SRAM clock buffer then follow. The head region's flops
under the same split buffer reach 348.0 ps. The tree stage is the trial's (equal DEF sums), whose
estimate read 365.5 ps for this sink. It fell by 11.3 ps on extraction, where release 2.0's
latest sink fell by 35.5 ps, so the trial's expectation of about 330 ps did not hold. Why the
estimate's error is so much smaller here was not analysed. Closing it needs the head region's
south-west branch and the dram region's south-west group fed by shorter wires (for example the
head region built as two trees as the dram region is, and the SRAM clock buffers fed from
nearer nets), judged at the tree stage on this placement. The miss stands on
``signoff/pending``.

Worst paths
-----------

Excerpts of ``make worst-paths`` on ``6_final.odb`` with the final extraction, the clock tree
lines cut (``...``). The func-mode setup path at SS is a register path in ``pbm_tail``, where
the stage queue number fans out through four levels of ``BUFx2`` fanout buffers of 27 to 32
loads (slews up to 199 ps) into the link address logic::

    Startpoint: u_tail/stage_queue[1]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_tail/link_write_address[4]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
    ...
                    25.2    1.1  342.5 ^ u_tail/stage_queue[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         7   10.8  141.0  122.7  465.2 ^ u_tail/stage_queue[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         3    6.6   29.0   54.6  519.8 ^ u_tail/place8604/Y (BUFx5_ASAP7_75t_L)
        32   31.2  198.6  105.7  625.5 ^ u_tail/fanout10061/Y (BUFx2_ASAP7_75t_L)
         1    0.7   15.1   51.2  676.7 ^ u_tail/place8599/Y (BUFx6f_ASAP7_75t_L)
        32   29.4  186.6   94.6  771.2 ^ u_tail/fanout9888/Y (BUFx2_ASAP7_75t_L)
         1    0.8   18.5   62.2  833.4 ^ u_tail/place8598/Y (BUFx5_ASAP7_75t_L)
        27   26.5  168.7   87.4  920.8 ^ u_tail/fanout9729/Y (BUFx2_ASAP7_75t_L)
        32   28.4  157.6  100.6 1021.4 ^ u_tail/fanout9728/Y (BUFx2_ASAP7_75t_SL)
         1    0.5   35.0   23.0 1044.4 v u_tail/_26646_/Y (NAND2x1_ASAP7_75t_L)
         1    0.9   22.2   49.6 1094.0 v u_tail/_26647_/Y (OA211x2_ASAP7_75t_L)
         1    1.6   23.5   40.5 1134.5 v u_tail/_26648_/Y (OR3x1_ASAP7_75t_L)
         1    1.0   16.3   24.5 1159.0 v u_tail/_26656_/Y (AND3x1_ASAP7_75t_L)
         1    1.7   26.0   40.3 1199.3 v u_tail/_26673_/Y (OR3x1_ASAP7_75t_L)
         1    0.6   13.6   24.1 1223.3 v u_tail/_26674_/Y (AND3x1_ASAP7_75t_L)
         1    4.7   52.7   53.3 1276.7 v u_tail/_26675_/Y (OR3x1_ASAP7_75t_L)
         1    0.6   16.4   33.2 1309.8 v u_tail/_26676_/Y (OA21x2_ASAP7_75t_L)
                    16.4    0.0 1309.9 v u_tail/link_write_address[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                1309.9   data arrival time
    
                         1066.7 1066.7   clock core_clk (rise edge)
                            0.0 1066.7   clock source latency
    ...
                    25.2    2.3 1358.5 ^ u_tail/link_write_address[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -32.0 1326.5   clock uncertainty
                           31.3 1357.7   clock reconvergence pessimism
                          -17.2 1340.6   library setup time
                                1340.6   data required time
    ...
                                  30.7   slack (MET)

The func-mode hold path at FF runs from ``pbm_tail``'s buffer to ``pbm_dram``'s beat register,
with the capture clock 52.3 ps after the launch clock across the two regions::

    Startpoint: u_tail/buffer_data[0][253]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_dram/beat_data[253]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
    ...
                    12.3    1.4  195.0 ^ u_tail/buffer_data[0][253]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    3.4   26.0   36.7  231.7 ^ u_tail/buffer_data[0][253]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         2    4.0   25.0   13.9  245.6 v u_tail/_24336_/Y (INVx1_ASAP7_75t_L)
         1    0.7    6.0   17.3  262.9 v u_dram/_18430_/Y (AO21x1_ASAP7_75t_L)
                     6.0    0.1  263.0 v u_dram/beat_data[253]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                 263.0   data arrival time
    
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
    ...
                    17.7    3.8  247.3 ^ u_dram/beat_data[253]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  255.3   clock uncertainty
                           -5.9  249.4   clock reconvergence pessimism
                            6.3  255.7   library hold time
                                 255.7   data required time
    ...
                                   7.3   slack (MET)

The shift-mode setup path at SS is the AXI input ``axi_wvalid`` with its 20% budget::

    Startpoint: axi_wvalid (input port clocked by scan_clk)
    Endpoint: u_cfg/write_data[24]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: input_ports
    Path Type: max
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock scan_clk (rise edge)
                            0.0    0.0   clock source latency
    ...
                    25.8    0.4  361.9 ^ u_tail/block_first[15][5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                         2000.0 2361.9 ^ input external delay
         1    6.0   40.2   17.7 2379.7 ^ axi_wvalid (in)
         1    0.7   27.5   68.3 2448.0 ^ hold12118/Y (HB4xp67_ASAP7_75t_L)
         6    3.9   28.2   33.6 2481.6 ^ input340/Y (BUFx2_ASAP7_75t_L)
        25   22.1  141.3   83.1 2564.7 ^ u_cfg/_1257_/Y (AND2x2_ASAP7_75t_L)
        10   10.1   39.0   58.8 2623.5 ^ u_cfg/place8099/Y (BUFx5_ASAP7_75t_L)
        32   30.4  193.6  103.3 2726.8 ^ u_cfg/fanout9836/Y (BUFx2_ASAP7_75t_L)
         1    0.6   43.1   43.4 2770.3 v u_cfg/_1273_/Y (NOR2x1_ASAP7_75t_L)
         1    0.7   16.6   31.1 2801.3 v u_cfg/_1274_/Y (AO21x1_ASAP7_75t_L)
                    16.6    0.1 2801.4 v u_cfg/write_data[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                2801.4   data arrival time
    
                         10000.0 10000.0   clock scan_clk (rise edge)
                            0.0 10000.0   clock source latency
    ...
                    22.2    0.5 10333.3 ^ u_cfg/write_data[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -32.0 10301.3   clock uncertainty
                            0.0 10301.3   clock reconvergence pessimism
                          -17.9 10283.4   library setup time
                                10283.4   data required time
    ...
                                7482.0   slack (MET)

The shift-mode hold path at FF is the func-mode register path, timed on scan_clk::

    Startpoint: u_tail/buffer_data[0][253]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_dram/beat_data[253]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: scan_clk
    Path Type: min
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock scan_clk (rise edge)
                            0.0    0.0   clock source latency
    ...
                    12.3    1.4  207.2 ^ u_tail/buffer_data[0][253]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    3.4   26.0   36.7  243.9 ^ u_tail/buffer_data[0][253]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
         2    4.0   25.0   13.9  257.8 v u_tail/_24336_/Y (INVx1_ASAP7_75t_L)
         1    0.7    6.0   17.3  275.1 v u_dram/_18430_/Y (AO21x1_ASAP7_75t_L)
                     6.0    0.1  275.1 v u_dram/beat_data[253]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                 275.1   data arrival time
    
                            0.0    0.0   clock scan_clk (rise edge)
                            0.0    0.0   clock source latency
    ...
                    17.7    3.8  260.3 ^ u_dram/beat_data[253]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  268.3   clock uncertainty
                           -6.8  261.5   clock reconvergence pessimism
                            6.3  267.8   library hold time
                                 267.8   data required time
    ...
                                   7.3   slack (MET)

Hold buffers and the ECO stage
------------------------------

``make hold-buffers``, by the stage that added them and the endpoint that each serves:

.. list-table::
   :header-rows: 1

   * - Stage
     - All
     - SI
     - SRAM input
     - Flop D
     - From a port
   * - Tree stage
     - 1,297
     - 21
     - 542
     - 734
     - 513
   * - Global routing
     - 222
     - 0
     - 70
     - 152
     - 99
   * - ECO, func FF
     - 283
     - 26
     - 194
     - 63
     - 5
   * - ECO, shift FF and SS
     - 70
     - 1
     - 0
     - 69
     - 57
   * - All
     - 1,872
     - 48
     - 806
     - 1,018
     - 674

The ECO stage's func-mode hold repair at FF ended its pass with ``final ... 4 ... 10.013``
while it added 283 instances (``5_3_eco_repair.txt``), and after the round's route and
extraction the ten worst hold endpoints at FF read +7.3 to +9.2 ps, under the repair's 10 ps
margin. The pass was replayed on its stored inputs (``5_2_route.odb``, ``5_3_eco_before.spef``)
with the project's ``eco.tcl`` and the resizer's debug output, as in ``runs/eco_hold_restore.rst``.
The replay repeats the log (389 endpoints, -5.601 ps at iteration 0, 283 instances added) and
shows six back-outs among 289 buffers tried, which is why the count reads 4. Of the ten
endpoints:

- ``u_dram/beat_data[253]`` (+6.806 ps on the extraction) is the case of release 2.0's
  ``wen_in``. Its buffer ``u_tail/hold11909`` was backed out, the driver's net was left on a
  placement estimate (5.20 fF against 3.37 fF extracted), and the repair read +13.361 ps. After
  the round it reads +7.346 ps.
- The other nine read +10.0 to +11.8 ps on the extraction before the stage, so the repair never
  took them up, and they lost 1.0 to 4.0 ps after the round, mostly from their capture clocks,
  which arrive 1.2 to 3.3 ps later on the new extraction. ``clknet_0_clk_tail``, for example,
  rose from 25.6 to 26.2 fF with 33 more coupling entries. That the ECO route's new wires beside
  the clock nets caused it is suspected and not shown.

All ten stay above the 5 ps floor and its 1 ps guard, so the stage stopped after one round.

Congestion and cells by unit
----------------------------

Global routing had no overflow on any layer (usage 17.09%, M3 34.78%), as in the trial. The
detailed route binned by 5 um (``make heat-maps``) reads a mean of 22.4% of the most used
layer's tracks per bin, 56.8% at the 99th percentile and 65.8% at most (M3 55.1% at its 99th
percentile), against 20.8%, 53.8% and 66.5% for release 2.0.

.. image:: q64_pass_1_wires.png
   :width: 360

Cells and spare cells by unit on the final database (``make check-spares``)::

    unit        cells  spares    share  flops  clock
    tail        24752     312    1.24%     24  clk_tail (u_gate_tail GCLK)
    dram        16229     247    1.50%     19  clk_dram (u_gate_dram GCLK)
    head        17403     247    1.40%     19  clk_head (u_gate_head GCLK)
    sched       24339     338    1.37%     26  clk_sched (u_gate_sched GCLK)
    cfg          1051      26    2.41%      2  cfg_clk (u_gate_cfg GCLK)
    check_spares: PASS

The clock rule on M6 has 57 pieces of 0.096 um, none the wrong way. Three of them are shorter
than 0.641 um, which the kit allows at an odd multiple of the minimum width
(``make clock-wires``).

Layout
------

.. image:: q64_pass_1.png
   :width: 600

The routed block keeps release 2.0's arrangement on the larger die: tail banks at the west, head
banks at the east, slot memories beside them, the pointer register files at the south centre
and the pins of release 2.0 moved out with their edges.

Misses
------

- Insertion at SS, 354.2 ps (head) and 352.6 ps (dram) against 350 ps, from two long branches
  that end at SRAM clock pins, as above. On ``signoff/pending``.
- After the ECO round ten hold endpoints at FF read +7.3 to +9.2 ps, under the repair's 10 ps
  margin: one from a backed-out buffer whose net the repair read on an estimate, nine from
  capture clocks that came 1 to 3 ps later on the new extraction. Within the floor, so not a
  miss of a limit, and listed.

Not judged here: the derivative has no die-area goal yet, and its outline (219.780 um square,
48,303.2 um2) is proposed for its locked limits.
