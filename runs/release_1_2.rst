Run release_1_2
===============

``make signoff FLOW_CORES=12`` in a clean clone of commit 9eb08b8, with an empty build folder,
started at 18:54 UTC and left uninterrupted. It rebuilt release 1.1 from the flow inputs that
release 1.1 was built from (those of commit 77adcc9), ran ``signoff run
signoff/kersey_pbm.toml --record`` and the own checks on that base, then applied release 1.2's
metal-only change (``eco/saturating_counters.tcl``) to the base's routed database and ran
``signoff run signoff/kersey_pbm_eco1.toml --record``, ``make eco-paths``, ``make eco-image``,
``make eco-views``, ``make eco-check-scan`` and ``make eco-check-four-state``. Nothing was
pulled into the clone during the run, and the pending list of the commit is empty. The whole
run took 5 hours 12 minutes (18,701 s) with the one-thread trials of ``runs/tree_repeat.rst`` and ``make hold-buffers`` beside it
(at most three threads more), and exited 0.

Verdicts
--------

The base's signoff::

    PASS  slack        36 of 36 items passed, 317 s
    PASS  drc          3 of 3 items passed, 1396 s
    PASS  rtl          6 of 6 items passed, 1894 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS kersey_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's signoff::

    PASS  equiv        6 of 6 items passed, 454 s
    PASS  frozen       11 of 11 items passed, 574 s
    PASS  lvs          7 of 7 items passed, 858 s
    PASS  drc          3 of 3 items passed, 1371 s
    PASS  rtl          6 of 6 items passed, 2159 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kersey_pbm_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

As soon as the ECO's signoff had written its verdict, while the run's last own checks went
on, ``signoff run signoff/kersey_pbm_eco1.toml --release -j 12 --out
build/signoff_release_eco1`` ran on the same databases in the same clone, against the
``runs/signoff.csv`` that the run had just recorded, and took 37.8 minutes (2,265 s)::

    PASS  frozen       11 of 11 items passed, 534 s
    PASS  rtl          6 of 6 items passed, 2232 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kersey_pbm_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not applicable: antenna (the kit has no antenna rules), rebuilt (no committed view is listed),
levels (no macro is a hardened block) and faults (no project fault is listed). This run is
release 1.2.

Every own check passed: the trunk report at SS and FF (``TRUNK PASS``), the worst-path reports,
the clock-wire listing, ``check-routed``, the four-state simulation of the RTL and of both
netlists, the scan-shift simulation of both netlists (8 chains, 12,462 flops), and the views
check of both databases (``VIEWS CHECK PASSED: 85 checks``).

The base
--------

Rebuilds differ from run to run from the tree stage on (``runs/tree_repeat.rst``), so this
run's base is a rebuild of release 1.1 that stands on its own SIGNOFF PASS. It is not the
database that run ``closing_3`` handed over. The ``[frozen]`` check of the ECO configuration
compares the ECO's database with this base, so it proves the change metal-only against this
rebuild, and says nothing about ``closing_3``'s database. Against ``closing_3`` the base has 13
fewer cells (73,203 against 73,216). The tree and global-route stages placed as many hold
buffers as there (3,908 and 66), and the ECO stage 222 where ``closing_3``'s placed 234. The
base has 23 um more wire, and its slack lies within 5 ps of ``closing_3``'s at every mode and
corner. Its hold margin at FF is 6.6 ps in both modes, where ``closing_3`` had 0.8 ps. Detailed routing took
eight iterations (20,089, 2,447, 1,382, 47, 6, 5, 5 and 0 markers).

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - ``closing_3`` (release 1.1)
     - base of this run
     - ECO of this run
   * - Setup WNS func SS / TT / FF (ps)
     - +12.5 / +118.9 / +167.6
     - +17.0 / +115.4 / +165.0
     - +13.5 / +115.3 / +164.8
   * - Hold WNS func SS / TT / FF (ps)
     - +22.8 / +18.4 / +0.8
     - +26.8 / +17.1 / +6.6
     - +25.5 / +17.1 / +6.6
   * - Setup WNS shift SS / TT / FF (ps)
     - +7,533.2 / +7,640.0 / +7,689.8
     - +7,534.2 / +7,637.4 / +7,687.3
     - +7,534.2 / +7,637.4 / +7,687.8
   * - Hold WNS shift SS / TT / FF (ps)
     - +8.0 / +14.5 / +0.8
     - +9.5 / +15.3 / +6.6
     - +9.7 / +15.5 / +6.6
   * - Placed cells
     - 73,216
     - 73,203
     - 73,203
   * - Logic cells (buffers and ties aside)
     - 63,239
     - 63,239
     - 63,508
   * - Wire length (um)
     - 444,287
     - 444,310
     - 447,967
   * - Vias
     - not recorded
     - 742,973
     - 744,695
   * - Power at the workload, TT (mW)
     - 121.62
     - 121.62
     - 121.63
   * - Static IR drop (worst rail)
     - 2.25%
     - 2.25%
     - 2.25%
   * - Latest core_clk sink from the pin, SS (ps)
     - 339.8
     - 340.4
     - clock tree kept
   * - Skew over core_clk sinks, SS / FF (ps)
     - 50.4 / 48.7
     - 50.3 / 48.1
     - clock tree kept
   * - Regional enable slack, SS (ps)
     - 610.2 to 689.2
     - 610.1 to 689.3
     - clock tree kept

The ECO column is the database that release 1.2 hands over. Against its base the change kept
every cell in place, added 3,657 um of wire and 1,722 vias, and moved hold by at most 1.3 ps.
Setup at SS lost 3.5 ps on the same worst path, from ``dram_rd_valid`` to
``u_dram/outstanding_count[6]``, whose gates and wires did not change. The input budget counts
from the register whose clock arrival lies nearest the mean, and the mean moved by 0.2 ps with
the new wires, so the reference passed from ``u_clocking/u_core_reset_sync/q`` (329.1 ps) to
``u_dram/outstanding_queue[11][1]`` (332.6 ps), and the port's data arrives 3.5 ps later.

The change
----------

``eco/saturating_counters.tcl`` found its nets by query on the base and took the same 81 spare
cells in 11 groups as trial ``eco1_trial``, with 136 nets routed again::

    eco1: 81 spare cells used, 136 nets routed again

The detailed route ended with no marker (399 markers after its first pass, then 4, 1 and 0).
The ECO took about 23 minutes on 12 threads. Signoff's goals read 0 cells added, removed, moved and
resized and 138 nets rerouted (at most 400), and its frozen check passed on all 11 items: ports,
pins, pin order, outline, placement, base layers, clock tree, and the wires and vias of V7, M8,
V8 and M9, each with 0 changes. Equivalence proved all 623 outputs, 12,464 registers and 1,486
macro inputs equal to the resynthesised patched RTL.

``eco/layers.py`` compared the base's DEF with the ECO's: 138 signal nets changed, the 136
touched and two neighbours that the router moved (``u_sched/_06909_`` and ``u_sched/_06910_``),
with 79 new nets. Nothing changed on M7, on V6 and above, or on any special net::

    section      layer  nets changed
    NETS         net              79
    NETS         V1              138
    NETS         V2              136
    NETS         M2              138
    NETS         V3              120
    NETS         M3              136
    NETS         V4               24
    NETS         M4              120
    NETS         V5                4
    NETS         M5               24
    NETS         M6                4
    SPECIALNETS  none              0
    signal nets changed: 138

.. image:: release_1_2_eco_map.png

The picture (``make eco-image``) shows the changed nets by layer (M2 blue, M3 red, M4 yellow,
M5 green, M6 magenta) and the spare cells taken (white squares) over the macro outlines.

Spare cells used, by unit (``build/eco1/reports/eco1_spares.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups used
     - Cells used
     - Cells left
   * - ``pbm_tail``
     - 2 (34, 47)
     - 16
     - 283 of 299
   * - ``pbm_dram``
     - 4 (38, 39, 43, 44)
     - 34
     - 200 of 234
   * - ``pbm_head``
     - none
     - 0
     - 182 of 182
   * - ``pbm_sched``
     - 5 (40, 45, 46, 67, 68)
     - 31
     - 151 of 182
   * - All
     - 11
     - 81
     - 816 of 897

By type: 21 ``INVx2``, 19 ``NOR2x1``, 11 ``AO22x1``, 9 ``BUFx2``, 9 ``NAND2x1``, 8 ``AOI21x1``,
2 ``OAI21x1`` and 2 ``SDFHx1`` (the flags, ``u_sched/spare_45_flop_11`` and
``u_sched/spare_67_flop_11``). No tie and no ``XOR2x1`` was needed. The specification's spare
table gives the cells left per type and unit.

Paths through the new nets
--------------------------

``make eco-paths`` of commit 25b9243 on this run's ECO database, one session a mode and
corner (the run itself ran the commit's SS func session only, with the same figures there).
Each of the 34 endpoints behind the new nets is met in every session:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Flags' D, setup / hold (ps)
   * - func, SS
     - +302.2 (flag D), +318.0 (``axi_rdata[28]``)
     - +97.0
     - +302.2 and +357.7 / +97.0 and +105.7
   * - func, FF
     - +631.5
     - +33.3
     - +633.3 and +672.2 / +33.3 and +46.4
   * - shift, SS
     - +8,971.6
     - +97.0
     - / +97.0 and +105.7
   * - shift, FF
     - +9,421.4
     - +33.3
     - / +33.3 and +46.4

The worst hold through the new nets is counter 4's flag, whose D follows bit 31 of counter 4
through a NOR2 and an AO22 of its group (33.3 ps at FF in both modes). The read ORs hold at
least 155.2 ps at FF. The worst setup path runs from counter 4's flag through the decode and
the select's fan-out to ``axi_rdata[28]``::

     2    6.4   74.0   96.7 1513.4 v u_sched/spare_67_flop_11/QN (SDFHx1_ASAP7_75t_L)
     2    8.1   68.1   45.9 1559.3 ^ u_sched/spare_67_invx2_1/Y (INVx2_ASAP7_75t_L)
     1    1.1   25.9   22.6 1581.9 v u_dram/spare_44_aoi21x1_7/Y (AOI21x1_ASAP7_75t_L)
     2    3.4   82.7   29.8 1611.6 ^ u_dram/spare_44_oai21x1_8/Y (OAI21x1_ASAP7_75t_L)
     6   15.3   98.6   73.1 1684.7 ^ u_dram/spare_44_bufx2_2/Y (BUFx2_ASAP7_75t_L)
     5    5.2   38.1   54.6 1739.3 ^ u_dram/spare_38_bufx2_2/Y (BUFx2_ASAP7_75t_L)
     2    2.7   48.1   24.2 1763.5 v u_dram/spare_38_aoi21x1_7/Y (AOI21x1_ASAP7_75t_L)
     1   11.4  156.9   76.6 1840.1 ^ u_dram/spare_38_nand2x1_3/Y (NAND2x1_ASAP7_75t_L)
    ...
                               318.0   slack (MET)

Hand-off views
--------------

``make eco-views`` wrote the ECO's views, and the views check passed on them. Compared with the
base's views by ``eco/views_diff.py``::

    kersey_pbm_ss.lib: tables 6125, arcs 1823, arcs moved by 0.5 or more: 22, largest change 2.946
       +2.946  axi_rdata[23] core_clk rising_edge cell_fall
       +2.821  scan_in[6] core_clk setup_rising rise_constraint
       -2.720  scan_in[6] core_clk hold_rising rise_constraint
    kersey_pbm_ff.lib: tables 6125, arcs 1823, arcs moved by 0.5 or more: 17, largest change 1.966
       +1.966  scan_in[6] core_clk setup_rising fall_constraint
       -1.807  scan_in[6] core_clk hold_rising fall_constraint
       +1.317  axi_rdata[23] core_clk rising_edge cell_rise

The early models moved in the same way (23 arcs at SS, 17 at FF, at most 2.97 ps). The LEF is
identical, and the constraints differ only in the mean arrivals (0.2 ps or less) and the
register nearest them that the budgets reference. The moved arcs lie on ports whose registers
sit near the new wires (``axi_rdata``, ``dq_credit_queue``, ``cfg_phase``, ``core_rst_n``,
``scan_in[0]`` and ``scan_in[6]``). Why those arcs moved, with none of their cells or nets
changed, was not traced here. The extraction's coupling to the new wires is the likely
cause. The integration notes give the changes for the top.

Hold buffers of the base
------------------------

``make hold-buffers`` (commit 4230528) on the base, with signoff's parasitics, one session a
mode and corner. Each hold buffer is counted at the endpoint in its fanout that has the least
hold slack over both modes at SS and FF, which is the endpoint it serves. Chains that start at
an input port are counted once more in the last column, beside their endpoint's kind. The tree
and global-route stages repair hold on the flow's constraints at SS and FF in one session, and
the ECO stage one mode and corner a pass.

.. list-table::
   :header-rows: 1

   * - Stage that added them
     - Buffers
     - Scan inputs
     - SRAM inputs
     - Other flop inputs
     - Output ports
     - From an input port
   * - Tree stage
     - 3,908
     - 61
     - 836
     - 3,011
     - 0
     - 1,322
   * - Global route
     - 66
     - 7
     - 38
     - 21
     - 0
     - 4
   * - ECO stage, func at FF
     - 122
     - 7
     - 105
     - 10
     - 0
     - 2
   * - ECO stage, shift at SS
     - 97
     - 0
     - 0
     - 97
     - 0
     - 59
   * - ECO stage, shift at FF
     - 3
     - 0
     - 0
     - 3
     - 0
     - 3
   * - All
     - 4,196
     - 75
     - 979
     - 3,142
     - 0
     - 1,390

No hold buffer serves a clock-gate enable. Where the endpoint's slack is now least:

.. list-table::
   :header-rows: 1

   * - Stage
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Tree stage
     - 0
     - 1,613
     - 0
     - 2,295
   * - Global route
     - 0
     - 62
     - 0
     - 4
   * - ECO stage, func at FF
     - 0
     - 118
     - 0
     - 4
   * - ECO stage, shift at SS
     - 0
     - 0
     - 89
     - 8
   * - ECO stage, shift at FF
     - 0
     - 0
     - 0
     - 3

Every buffer serves an endpoint whose least hold slack is at FF, except 89 of the 97 that the
ECO stage added for shift mode at SS. More are bound in shift mode than in func at FF (2,314
against 1,793). Why shift binds the tree stage's buffers was not analysed here. Both modes
have 8 ps of hold uncertainty. A third of the buffers (1,390) lie on paths from input ports,
and 979 serve SRAM inputs, so a recovery job that aims at fewer buffers would start with the
input budgets and the SRAM inputs.

Open
----

- The base is a rebuild, and rebuilds do not repeat exactly from the tree stage on. The fix
  (``runs/tree_repeat.rst``) waits for the next implementation job, as it changes release
  1.1's flow.
- Hold at FF has 6.6 ps of margin in both modes, at the base's own endpoints. The new paths
  hold at least 33.3 ps.
- Why 22 Liberty arcs moved by up to 2.9 ps, on ports whose cells and nets the change did not
  touch, was not traced.
- The paths through the new nets at FF and in shift mode come from ``make eco-paths`` of
  commit 25b9243 on this run's database, not from the run itself, which ran the commit's SS
  func session only.
