Run q64_pass_3: release 3.0 of the derivative
=============================================

Level ``kersey_pbm_q64`` (64 queues) was built and signed off in one uninterrupted ``make
signoff-q64`` on 12 threads, in a clean clone of commit bc8b64e (clone ``q64c``) with an empty
build folder. The run took 1 hour 53 minutes (6,805 s) and ended with exit 0: ``signoff run
signoff/kersey_pbm_q64.toml`` gave SIGNOFF PASS with every goal met, the outline's included, and
every own check passed.

Against run ``q64_pass_1`` the flow differs in three settings of the level
(``flow/kersey_pbm_q64/layout.mk``): the dram region built as five trees and the head region as
two (``TREE_GROUPS = dram 5 head 2``, trial ``q64_tree_grt``), and the ECO stage's hold repair
reading the extraction again (``ECO_HOLD_REREAD``, ``runs/eco_hold_restore.rst``). The RTL, the
bench and the 40-queue flow are unchanged.

Run ``q64_pass_2``, the same ``make signoff-q64`` at commit 9315e50, built the same databases
(equal DEF sums of every saved stage) and passed everything except the trunk report, whose script
wrote its report in full (TRUNK PASS at SS and FF) and then stopped on a variable that its stage
loop had overwritten. Commit bc8b64e fixed the script, which no stage reads, and this run repeats
the whole target from an empty folder.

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
     - written (tree stage and global-route estimates, below)
   * - ``make hold-buffers``
     - 1,685 hold buffers, limit 2,200
   * - ``make check-routed``
     - ``FLOORPLAN CHECK PASSED: 7647 checks``, pins equal to ``flow/kersey_pbm_q64/pins.txt``,
       SLVT 978 of 88,740 cells (1.10%)
   * - ``make check-spares``
     - PASS, every unit at least 1.24%
   * - ``make check-four-state``, ``make check-scan``
     - PASS on the RTL at 64 queues and on the final netlist, 8 chains and 15,293 flops shifted
   * - ``make check-views``
     - ``VIEWS CHECK PASSED: 85 checks``
   * - ``make power-breakdown``, ``worst-paths``, ``clock-wires``, ``heat-maps``, ``stage-sums``
     - written

The signoff lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  crossings    3 of 3 items passed, 150 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  macros       15 of 15 items passed, 236 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   13 of 13 items passed, 240 s
    PASS  slack        36 of 36 items passed, 242 s
    PASS  corners      11 of 11 items passed, 243 s
    PASS  lvs          7 of 7 items passed, 350 s
    PASS  gatesim      24 of 24 items passed, 484 s
    PASS  power        3 of 3 items passed, 504 s
    PASS  routing      6 of 6 items passed, 608 s
    PASS  ir           2 of 2 items passed, 669 s
    PASS  drc          3 of 3 items passed, 705 s
    PASS  mutants      2 of 2 items passed, 785 s
    PASS  exceptions   3 of 3 items passed, 835 s
    PASS  clocks       13 of 13 items passed, 835 s
    PASS  constrained  19 of 19 items passed, 835 s
    PASS  sdc          21 of 21 items passed, 836 s
    PASS  rtl          6 of 6 items passed, 1080 s
    PASS  goals        18 of 18 items passed, 0 s
    SIGNOFF PASS kersey_pbm_q64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Cells
   * - Synthesis
     - 123
     - 86,799
   * - Floorplan
     - 12
     - 80,637
   * - Global placement
     - 186
     - 85,656
   * - Detailed placement
     - 77
     - 86,055
   * - Tree stage
     - 210
     - 88,246
   * - Global routing
     - 348
     - 88,471
   * - Detailed routing
     - 1,113
     - 88,471
   * - ECO stage, one round
     - 1,908
     - 88,740
   * - Final
     - 54, then GDS
     - 88,740 placed (signoff)

The stages to GDS took 1 hour 8 minutes, the views and signoff's run 22 minutes and the own
checks 23. Every saved stage's DEF sum equals run ``q64_pass_2``'s (``5_3_eco.def``
980ea865..., ``6_final.def`` f78217b2...), and signoff's figures equal that run's but for the
RTL simulation time. The floorplan and placement DEF sums equal those of ``q64_pass_1`` (``2_floorplan.def``
24ad224b..., ``3_place.def`` fc9e3e2e...), and the tree and global-route sums those of trial
``q64_tree_grt`` (``4_cts.def`` 2f27b0a0..., ``5_1_grt.def`` 1aa2fa33...), so the trial's
global-route figures are this run's. Global routing had no overflow (17.07% used). The detailed
route ended with no violation, and the ECO stage needed one round.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Run ``q64_pass_3``
     - Run ``q64_pass_1``
   * - core_clk insertion from the clock pin, SS / FF
     - at most 350 ps
     - 333.5 / 231.5 ps
     - 354.2 / 253.0 ps
   * - Skew over the core_clk sinks, SS / FF
     - at most 80 ps
     - 45.4 / 36.0 ps
     - 63.6 / 55.2 ps
   * - cfg_clk insertion, SS
     - at most 420 ps
     - 341.0 ps
     - 341.5 ps
   * - Setup, func, SS / TT / FF
     - at least +10 ps at SS
     - +21.3 / +142.2 / +203.6 ps
     - +30.7 / +144.2 / +200.6 ps
   * - Hold, func, SS / TT / FF
     - at least +5 ps
     - +13.5 / +15.4 / +7.2 ps
     - +33.3 / +19.1 / +7.3 ps
   * - Setup, shift, SS
     - at least +10 ps
     - +7,485.3 ps
     - +7,482.0 ps
   * - Hold, shift, SS / TT / FF
     - at least +5 ps
     - +11.5 / +14.0 / +6.4 ps
     - +21.8 / +19.1 / +7.3 ps
   * - Die area
     - 48,250 to 48,350 um2
     - 48,303.2 um2 (219.780 um square)
     - the same
   * - Placed cells
     - at most 92,000
     - 88,740
     - 88,952
   * - Hold buffers
     - at most 2,200
     - 1,685
     - 1,872
   * - Power at TT on the workload
     - at most 131.0 mW
     - 126.50 mW
     - 126.82 mW
   * - Clock network power
     -
     - 10.56 mW
     - 10.83 mW
   * - Static IR drop
     - 3%
     - 2.22%
     - 2.22%
   * - Clock slew, TT
     - 60 ps
     - 35.1 ps
     - 36.0 ps
   * - Port register skew at SS, core_clk / scan_clk
     - 53.3 / 500 ps
     - 16.5 / 29.6 ps
     - 22.9 ps at most
   * - Utilisation after the ECO stage
     -
     - 54.56%
     - 54.61%
   * - Wire length, vias
     -
     - 555,526 um, 921,925
     - 556,735 um, 923,586
   * - Throughput, dequeue latency
     - 2.0 cycles per cell, at most 392 cycles
     - 2.0 and 2.0, 390 cycles
     - the same
   * - Mutants caught, all / control; coverage, lines / branches
     - 26 of 30, 14 of 20; 90%
     - 29 of 30, 18 of 20; 98.90% / 97.12%
     - the same

Power by group (``make power-breakdown``): clock network 10.56 mW, registers 18.59 mW,
combinational logic 7.57 mW, hold buffers 0.39 mW, macros 89.39 mW (estimate).

Setup at SS fell from +28.5 ps on the routed database to +21.3 ps after the ECO round. The worst
func path at SS is now an input path, ``dram_rd_req_ready`` into the read request address
registers, with its port budget of 590 ps; the register path of ``q64_pass_1``
(``u_tail/stage_queue``) is no longer among the ten worst.

Clock trunk and trees
---------------------

``make trunk-report`` on the final extraction, from the clock pin:

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - tail
     - 4,796
     - 298.7 / 315.9 / 328.5
     - 202.5 / 219.7 / 231.5
   * - dram
     - 3,280
     - 296.2 / 313.2 / 329.8
     - 199.9 / 214.9 / 229.7
   * - head
     - 2,768
     - 297.0 / 311.6 / 333.5
     - 203.2 / 215.9 / 229.1
   * - sched
     - 4,236
     - 288.1 / 303.1 / 327.2
     - 195.5 / 208.6 / 229.5
   * - cfg (cfg_clk)
     - 218
     - 335.2 / 337.7 / 341.0
     - 202.0 / 204.0 / 206.5
   * - Skew over 15,089 core_clk sinks
     -
     - 45.4 ps (limit 80)
     - 36.0 ps

The gates' clock pins stand at 157.5 (tail), 154.3 (dram), 145.5 (head) and 138.0 ps (sched) at
SS, and their enable slack is 649.8 to 716.9 ps at SS and 825.9 to 853.1 ps at FF. The gated
share is 99.94% (15,284 of 15,293 flops). Every core_clk sink is 16.5 ps or more inside the limit,
and 11.5 ps inside the 345 ps aim. The latest sinks of each region are flops; the SRAM clock
pins of ``q64_pass_1``'s misses are no longer the latest::

    333.5 u_head/cell_multiple[0]     <- clkbuf_leaf_90_tree_head_1_net (160,41) 330.5 <- split_95072_1 (170,35) 291.2
          <- clkbuf_3_4__f_tree_head_1_net (163,22) 264.8 <- clkbuf_0_tree_head_1_net (156,45) 227.0
          <- tree_head_1 (175,74) 190.2 <- u_gate_head (174,73) 169.4
    329.8 u_dram/spare_5_flop_11      <- clkbuf_leaf_5_tree_dram_0_net (169,17) 326.1 <- clkbuf_1_0__f_tree_dram_0_net (178,11) 288.1
          <- clkbuf_0_tree_dram_0_net (188,12) 262.1 <- tree_dram_0 (109,83) 208.4 <- u_gate_dram (109,82) 184.1

(arrivals at SS in ps at each driver's output, positions in um). The dram's south-east group
still takes 53.7 ps over the 150 um from its group buffer beside the gate to its tree's root, and
the head's south tree runs south from its root to (163, 22) and back north to its leaves; these
are the longest stages left.

Each estimate against the final extraction, latest sink of each region at SS (ps):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - tail
     - dram
     - head
     - sched
     - Skew
   * - Tree stage, placement estimate (``4_cts.odb``)
     - 348.6 (+20.1)
     - 347.9 (+18.1)
     - 344.8 (+11.3)
     - 351.7 (+24.5)
     - 43.8
   * - Global routes (``5_1_grt.odb``)
     - 351.6 (+23.1)
     - 364.1 (+34.3)
     - 350.1 (+16.6)
     - 365.0 (+37.8)
     - 52.5
   * - Routed, before the ECO stage (``5_2_route.odb``, its extraction)
     - 325.5 (-3.0)
     - 329.7 (-0.1)
     - 332.4 (-1.1)
     - 327.2 (0.0)
     - 46.5
   * - Final extraction (``6_final.odb``)
     - 328.5
     - 329.8
     - 333.5
     - 327.2
     - 45.4

Both estimates read every region later than the extraction, by 11 to 38 ps, and the
global-route estimate more than the placement one. The trial's prediction from ``q64_pass_1``'s
offsets (about 340 ps at most) was 6.5 ps above the result. The ECO round moved the latest sinks
by up to 3.0 ps.

Worst paths
-----------

Excerpts of ``make worst-paths`` on ``6_final.odb`` with the final extraction, the clock tree
lines cut (``...``). The func-mode setup path at SS::

    Startpoint: dram_rd_req_ready (input port clocked by core_clk)
    Endpoint: u_dram/dram_rd_req_addr[12]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: input_ports
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
        ...
                    25.7    1.4  330.6 ^ u_tail/block_first[15][3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          590.0  920.6 v input external delay
         1    6.0   30.8   15.0  935.6 v dram_rd_req_ready (in)
         1    0.8   28.4   82.5 1018.0 v hold11774/Y (HB4xp67_ASAP7_75t_L)
         3    3.1   19.7   33.4 1051.4 v input607/Y (BUFx2_ASAP7_75t_L)
         2    1.6   37.4   19.3 1070.7 ^ u_dram/_20046_/Y (NOR2x1_ASAP7_75t_L)
         1    0.8   29.8   15.9 1086.7 v u_dram/_20047_/Y (NOR2x1_ASAP7_75t_L)
        21   19.4   88.2   57.0 1143.7 v u_dram/_20048_/Y (AO21x2_ASAP7_75t_SL)
        11    9.1   35.3   57.6 1201.3 v u_dram/place7268/Y (BUFx3_ASAP7_75t_L)
         1    0.7   21.4   16.0 1217.3 ^ u_dram/_20085_/Y (NOR2x1_ASAP7_75t_L)
         1    0.8   16.1   21.1 1238.4 ^ u_dram/_20086_/Y (AO21x1_ASAP7_75t_L)
         1    0.6   15.3   22.9 1261.3 ^ u_dram/_20087_/Y (AND2x2_ASAP7_75t_L)
                    15.3    0.0 1261.3 ^ u_dram/dram_rd_req_addr[12]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                1261.3   data arrival time

                         1066.7 1066.7   clock core_clk (rise edge)
                            0.0 1066.7   clock source latency
        ...
                    22.7    0.5 1337.8 ^ u_dram/dram_rd_req_addr[12]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                          -32.0 1305.8   clock uncertainty
                            0.0 1305.8   clock reconvergence pessimism
                          -23.2 1282.6   library setup time
                                1282.6   data required time
    -------------------------------------------------------------------------
                                1282.6   data required time
                                -1261.3   data arrival time
    -------------------------------------------------------------------------
                                  21.3   slack (MET)

The func-mode hold path at FF, a port path whose hold buffer the tree stage placed::

    Startpoint: in_data[168] (input port clocked by core_clk)
    Endpoint: u_tail/input_data[168]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: input_ports
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
        ...
                    15.0    1.9  193.5 ^ u_head/tail_slot[1][197]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            0.0  193.5 v input external delay
         1    6.2   16.9    7.5  201.0 v in_data[168] (in)
         1    0.9   14.3   37.3  238.2 v hold10663/Y (HB4xp67_ASAP7_75t_L)
         1    0.8    5.2   12.2  250.4 v input685/Y (BUFx2_ASAP7_75t_L)
                     5.2    0.1  250.5 v u_tail/input_data[168]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 250.5   data arrival time

                            0.0    0.0   clock core_clk (rise edge)
                            0.0    0.0   clock source latency
        ...
                    14.3    0.7  229.7 ^ u_tail/input_data[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  237.7   clock uncertainty
                            0.0  237.7   clock reconvergence pessimism
                            5.6  243.4   library hold time
                                 243.4   data required time
    -------------------------------------------------------------------------
                                 243.4   data required time
                                -250.5   data arrival time
    -------------------------------------------------------------------------
                                   7.2   slack (MET)

The shift-mode setup path at SS::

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
                    29.6    2.1  357.4 ^ u_dram/free_blocks[1][453]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         2000.0 2357.4 ^ input external delay
         1    6.0   40.0   17.7 2375.1 ^ axi_wvalid (in)
         1    0.8   28.1   68.6 2443.7 ^ hold11922/Y (HB4xp67_ASAP7_75t_L)
         6    4.0   28.7   33.9 2477.6 ^ input340/Y (BUFx2_ASAP7_75t_L)
        25   22.3  142.2   84.1 2561.7 ^ u_cfg/_1257_/Y (AND2x2_ASAP7_75t_L)
        10   10.5   40.2   59.2 2620.8 ^ u_cfg/place8099/Y (BUFx5_ASAP7_75t_L)
        32   30.2  192.6  103.6 2724.4 ^ u_cfg/fanout9836/Y (BUFx2_ASAP7_75t_L)
         1    0.6   43.0   42.8 2767.3 v u_cfg/_1273_/Y (NOR2x1_ASAP7_75t_L)
         1    0.7   16.7   31.2 2798.4 v u_cfg/_1274_/Y (AO21x1_ASAP7_75t_L)
                    16.7    0.1 2798.5 v u_cfg/write_data[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                2798.5   data arrival time

                         10000.0 10000.0   clock scan_clk (rise edge)
                            0.0 10000.0   clock source latency
        ...
                    22.5    0.6 10333.6 ^ u_cfg/write_data[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                          -32.0 10301.6   clock uncertainty
                            0.0 10301.6   clock reconvergence pessimism
                          -17.9 10283.7   library setup time
                                10283.7   data required time
    -------------------------------------------------------------------------
                                10283.7   data required time
                                -2798.5   data arrival time
    -------------------------------------------------------------------------
                                7485.3   slack (MET)

The shift-mode hold path at FF::

    Startpoint: in_data[168] (input port clocked by scan_clk)
    Endpoint: u_tail/input_data[168]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Path Group: input_ports
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock scan_clk (rise edge)
                            0.0    0.0   clock source latency
        ...
                    17.2    2.2  205.8 ^ u_dram/free_blocks[0][498]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            0.0  205.8 v input external delay
         1    6.2   16.9    7.5  213.3 v in_data[168] (in)
         1    0.9   14.3   37.3  250.6 v hold10663/Y (HB4xp67_ASAP7_75t_L)
         1    0.8    5.2   12.2  262.8 v input685/Y (BUFx2_ASAP7_75t_L)
                     5.2    0.1  262.9 v u_tail/input_data[168]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                 262.9   data arrival time

                            0.0    0.0   clock scan_clk (rise edge)
                            0.0    0.0   clock source latency
        ...
                    14.3    0.7  242.8 ^ u_tail/input_data[168]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  250.8   clock uncertainty
                            0.0  250.8   clock reconvergence pessimism
                            5.6  256.4   library hold time
                                 256.4   data required time
    -------------------------------------------------------------------------
                                 256.4   data required time
                                -262.9   data arrival time
    -------------------------------------------------------------------------
                                   6.4   slack (MET)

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
     - 1,238
     - 20
     - 435
     - 783
     - 512
   * - Global routing
     - 179
     - 4
     - 55
     - 120
     - 50
   * - ECO, func FF
     - 201
     - 20
     - 164
     - 17
     - 12
   * - ECO, shift FF and SS
     - 67
     - 0
     - 0
     - 67
     - 55
   * - All
     - 1,685
     - 44
     - 654
     - 987
     - 629

The ECO stage's re-read did its work in the func-mode pass at FF. The resizer's first repair
added 200 cells, reported 135 (its back-outs reset the count) and read a worst hold of +10.0 ps;
on the extraction, with only the changed nets estimated, the worst was +1.0 ps. The second repair
then added one buffer and the extraction read +10.0 ps. No endpoint needed a delay cell at its
pin. From ``5_3_eco_repair_1_func_fast_hold.log``::

    [INFO RSZ-0032] Inserted 135 hold buffers.
    eco_reread: hold repair 1 added 200 cells; worst hold 10.0 ps as repaired, 1.0 ps on the extraction with 399 nets estimated
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco_reread: hold repair 2 added 1 cells; worst hold 10.0 ps as repaired, 10.0 ps on the extraction with 401 nets estimated

After the round's route and extraction, func hold at FF read +7.2 ps and shift hold at FF
+6.4 ps, under the repair's 10 ps margin and over the 5 ps floor and its guard, so no second
round ran. Its design repair added nothing.

Why endpoints lose hold after the ECO route
-------------------------------------------

In run ``q64_pass_1`` nine FF hold endpoints were met on the extraction before the ECO stage and
lost 1 to 4 ps after it, because their capture clocks came 1.2 to 3.3 ps later. The two
databases and extractions of that run were compared path by path and net by net (scratch
scripts, not committed). The cause is not coupling to the ECO's new wires: coupling between the
capture clock nets and ECO nets is 0.02 fF in all. The ECO stage's detailed route rerouted clock
nets that the stage did not change, and moved pieces of their wide M6 wire onto default-width
M4 and M5:

.. list-table::
   :header-rows: 1

   * - Clock net
     - Wire before and after the ECO route
     - Capacitance (fF)
     - Delay added
   * - ``trunk_tail_net``
     - M6 63.98 to 62.98 um, M4 1.43 to 2.56 um
     - 7.51 to 7.52
     - +0.40 ps
   * - ``trunk_head_net``
     - M6 64.90 to 57.17 um, M4 0.08 to 6.90 um
     - 6.59 to 7.53
     - +0.80 ps
   * - ``clknet_0_clk_tail``
     - M6 51.36 to 30.29 um, M4 16.92 to 38.32 um, near y = 159 um
     - 25.62 to 26.22
     - +1.6 ps on its branches to ``clkbuf_3_4_0`` and ``clkbuf_3_5_0``
   * - ``clknet_3_5_0_clk_tail``
     - M5 22.08 to 19.82 um, M3 0.41 to 2.44 um
     - 4.35 to 4.27
     - +0.68 ps

Their loads and pins are unchanged. The added delay is resistance: ``trunk_tail_net`` kept its
capacitance and still gained 0.40 ps. The first pass of the ECO route reported 319 M6 markers
(124 spacing, 195 end-of-line keep-out) on the wide clock wires, which is likely what drew the
router to them, with the M6 boxes that the stage blocks beside wide clock wires as a possible
source; that part is not shown. The fix is for the ECO route to leave unchanged clock nets as
they are (their wires fixed while it routes, and a check that their shapes match the routed
database). It changes the ECO route, is not in this release and was not tried. Whether the
same mechanism set this run's +7.2 ps after the round was not analysed.

Congestion and cells by unit
----------------------------

Global routing had no overflow on any layer (17.07% used, M3 34.81%). The detailed route binned
by 5 um (``make heat-maps``) reads a mean of 22.3% of the most used layer's tracks per bin,
56.7% at the 99th percentile and 64.4% at most, against 22.4%, 56.8% and 65.8% in
``q64_pass_1``.

.. image:: q64_pass_3_wires.png
   :width: 360

Cells and spare cells by unit on the final database (``make check-spares``)::

    unit        cells  spares    share  flops  clock
    tail        24763     312    1.24%     24  clk_tail (u_gate_tail GCLK)
    dram        16190     247    1.50%     19  clk_dram (u_gate_dram GCLK)
    head        17261     247    1.41%     19  clk_head (u_gate_head GCLK)
    sched       24342     338    1.37%     26  clk_sched (u_gate_sched GCLK)
    cfg          1044      26    2.43%      2  cfg_clk (u_gate_cfg GCLK)
    check_spares: PASS

The clock rule on M6 has 64 pieces of 0.096 um, none the wrong way, two of them shorter than
0.641 um (``make clock-wires``).

Layout
------

.. image:: q64_pass_3.png
   :width: 600

Tail banks at the west, head banks at the east, slot memories beside them, the pointer register
files at the south centre, and release 2.0's pins moved out with their edges.

Release run
-----------

The release commit adds the views below, their ``[[rebuilt]]`` entries and this run's
``runs/signoff.csv`` to commit bc8b64e, with run records and documents, and changes no flow
input. The LEF and the SS and FF Liberty models of ``make views LEVEL=kersey_pbm_q64``, on which
``make check-views`` passed, are committed in ``views/kersey_pbm_q64/``; they are byte-equal to
those of run ``q64_pass_2``. The clone was brought to the release commit (30a997f), and
``signoff run signoff/kersey_pbm_q64.toml --release -j 12 --out build/signoff_release`` judged the
same build folder::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  routing      6 of 6 items passed, 625 s
    PASS  goals        18 of 18 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersey_pbm_q64: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars left nothing open, and ``signoff/pending`` is empty. The record check compared
the run's figures with ``runs/signoff.csv`` as ``--record`` wrote it in this run.

Open
----

- The ECO route reroutes unchanged wide clock nets onto narrower layers, which costs up to
  3.3 ps of hold at FF after the round (above). Not fixed.
- The longest clock stages left are the dram's south-east group buffer to its tree root
  (53.7 ps over 150 um) and the head's south tree, which runs south and back north.
- Setup at SS is +21.3 ps, 29.0 ps below release 2.0's, on an input path with its port budget.
- The resizer still backs out hold buffers and resets its count; the re-read catches the
  misread that follows, at the cost of a second repair in the pass.
