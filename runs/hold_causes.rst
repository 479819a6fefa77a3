Trial hold_causes
=================

Release 1.2's base holds 4,196 hold buffers, 3,908 of them from the tree stage, which repairs
hold on placement estimates at SS and FF in one session with a 10 ps margin. This trial finds
why each class of endpoint needs that delay. ``flow/scripts/hold_causes.tcl`` times one database
a session, and ``scripts/hold_causes.py`` summarises the sessions. Both ran, as commit 33ba819
holds them, through ``make hold-causes`` in a build folder of their own, with copies of the base's
``4_cts.odb`` and ``6_final.odb`` and signoff's SS and FF parasitics of the base. Each session
ran at one thread, at most four at a time, beside other flow runs on the machine, and the whole
target took 922 s and exited 0. The summary was then run once more on the same session outputs,
after a fix to its count of buffers on endpoints with need.

Sessions
--------

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
     - Parasitics
     - Sessions
     - Endpoints recorded
   * - ``4_cts.odb``
     - the tree stage's 3,908 removed with ``remove_buffers``
     - placement estimate
     - func and shift at SS and at FF, one corner a session
     - hold slack under 10 ps
   * - ``4_cts.odb``
     - the same 3,908 removed
     - placement estimate
     - func constraints with scan_en free, SS and FF in one session, as the tree stage times
     - hold slack under 10 ps
   * - ``6_final.odb``
     - all 4,196 in place
     - signoff's SS and FF
     - func and shift at SS and at FF, one corner a session
     - hold slack under 60 ps

``remove_buffers`` with no instance strips every buffer of the block, the clock trees included,
so the script names the hold buffers, checks that every name is found, and checks afterwards
that the other 4,654 buffers are still there. Each endpoint's worst hold path is split into
these terms.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Term
     - Definition
   * - Launch
     - early clock arrival at the launching register's clock pin. For a port, the early arrival
       at the reference register of ``at_mean_arrival``, since the minimum input delay is 0.
   * - Capture
     - late clock arrival at the capturing pin
   * - Skew
     - capture less launch, the sum of the offset and the spread
   * - Offset
     - early arrival at the capturing pin less the launch
   * - Spread
     - late less early arrival at the capturing pin
   * - Data
     - data arrival less the launch, clock-to-output included
   * - Hold
     - the Liberty hold time of the check
   * - Clock terms
     - the 8 ps hold uncertainty less the reconvergence credit (CRPR)
   * - Required
     - skew, hold and clock terms plus the tree stage's 10 ps margin
   * - Need
     - 10 ps less the slack, the delay that repair must add

Terms by class
--------------

Without the tree stage's buffers, 1,541 endpoints are under 10 ps in func mode at FF and 488 at
SS. Every one of them is captured on a different leaf net from its launch, while 8,863 of the
final database's 10,701 flop endpoints and 11,772 of its 12,448 scan inputs under 60 ps share
one. The table gives median and 90th percentile in ps, func mode at FF, placement estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Need
     - Required
     - Data
     - Skew
     - Offset
     - Spread
     - Hold
     - Clock terms
   * - Port inputs
     - 775
     - 30.7 / 41.2
     - 65.3 / 80.2
     - 37.5 / 59.4
     - 42.5 / 57.4
     - 8.7 / 21.2
     - 33.8 / 36.3
     - 5.3 / 5.8
     - 8.0 / 8.0
   * - SRAM inputs
     - 615
     - 12.2 / 23.0
     - 78.4 / 85.9
     - 61.7 / 75.9
     - 31.5 / 39.6
     - 0.8 / 7.9
     - 30.7 / 31.7
     - 50.0 / 50.0
     - -14.0 / -11.3
   * - Flop to flop
     - 115
     - 6.7 / 16.2
     - 62.0 / 72.0
     - 52.5 / 58.5
     - 42.8 / 55.2
     - 12.2 / 19.3
     - 33.6 / 36.0
     - 5.9 / 6.5
     - 1.8 / 3.6
   * - Scan inputs
     - 36
     - 3.2 / 13.4
     - 43.0 / 56.2
     - 35.8 / 46.3
     - 40.8 / 52.0
     - 7.9 / 15.8
     - 34.5 / 36.0
     - 5.6 / 6.2
     - -14.9 / -11.3

At SS only port inputs (486) and two scan inputs are under 10 ps. The ports need 25.3 ps at the
median and 29.7 ps at the 90th percentile there, with a spread of 50.0 / 53.8 ps. Summed over
the endpoints, the need at FF is 22,266 ps for port inputs, 8,101 ps for SRAM inputs, 894 ps for
flop to flop and 212 ps for scan inputs.

Causes
------

Port inputs
~~~~~~~~~~~

Every port endpoint captures later than its reference. Hold is checked from the reference
register's early arrival to the capture register's late arrival, and a port path gets no
reconvergence credit (its clock terms are the full 8 ps), so each port pays the whole
early-to-late spread of a leaf, 33.8 ps at FF and 50.0 ps at SS at the median. The capture
registers sit at or after the mean as well. The 519 captures in the dram region (511 of them
from ``dram_rd_data``) arrive 17.9 ps after the reference at equal derate (median), and the 256
``in_data`` captures in the tail region 1.7 ps before it. Setting the spread alone to zero would
clear 94% of the class's need at FF, and the offset alone 34%. The path to
``u_dram/return_skid_data[61]`` at FF (hold buffers removed) reads::

   0.0  203.8 v input external delay
   0.6  261.4 ^ u_dram/return_skid_data[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   8.0  269.4   clock uncertainty
   0.0  269.4   clock reconvergence pessimism
   4.8  274.2   library hold time
        -38.8   slack (VIOLATED)

SRAM inputs
~~~~~~~~~~~

The macros' Liberty gives a flat 50 ps hold time on every input, for both transitions and every
slew. The flow loads the same typical view at SS and at FF, so the check is 50 ps at both
corners. The SRAM clock pins arrive with the flops that drive them (offset 0.8 ps at the
median), and the late SRAM clock against the early flop clock leaves a skew of 31.5 ps, of which
CRPR returns about 22 ps. The required delay is therefore 78.4 ps against a data delay of 61.7
ps. Two macros see their clock later than their drivers do, ``u_tail/u_links`` by 20.1 ps at
equal derate (median, need up to 33.2 ps) and ``u_head/u_links`` by 22.5 ps (need up to 25.1
ps). No SRAM input is under 10 ps at SS. The worst SRAM path at FF
(``u_tail/u_links/u_macro/addr_in[1]``) reads::

   0.6  195.4 ^ u_tail/link_write_address[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   2.7  249.6 ^ u_tail/u_links/u_macro/clk (fakeram7_256x32)
   8.0  257.6   clock uncertainty
 -19.3  238.3   clock reconvergence pessimism
  50.0  288.3   library hold time
        -23.2   slack (VIOLATED)

Flop to flop
~~~~~~~~~~~~

The 115 flop endpoints are all between leaves, 108 of them between regions (76 tail to dram, 32
cfg to sched). They capture 12.2 ps after their launch at equal derate, and their reconvergence
credit is only about 6 ps (clock terms 1.8 ps), since launch and capture share only the root and
the trunk buffer. 73 of them (and 235 SRAM
inputs, 53 port inputs and 28 scan inputs) have a slack of 0 or more and are under the target
only because of the 10 ps margin.

The tree stage's own session times SS and FF together, where cfg_clk takes the other corner's
latency up to its gate. There 90 endpoints on paths to or from cfg_clk need 4,369 ps more than
they do one corner a session. The worst, ``u_clocking/cfg_phase`` to the scan input of
``u_cfg/queue_enable[7]`` at FF, reads -115.6 ps, because its cfg_clk capture is timed on the
slow clock path::

   10.2   10.2 ^ core_clk (in)
    3.8  192.4 ^ u_clocking/cfg_phase$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   23.3   23.3 ^ core_clk (in)
    0.4  338.5 ^ u_cfg/queue_enable[7]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       -115.6   slack (VIOLATED)

At SS the launch from ``u_cfg/counter_write_data[18]`` is timed on the fast clock path in the
same way, and its path to ``u_sched/write_data[18]`` reads -63.6 ps.

Shift mode at FF
~~~~~~~~~~~~~~~~

In shift mode scan_clk reaches the root mux through a port buffer (``input874``,
``BUFx2_ASAP7_75t_L``) that core_clk does not have, so every sink sees the clock 11.8 ps later
at FF (late) than in func mode. The capture side of the path to ``u_dram/return_skid_data[61]``
at FF reads, in func mode and then in shift mode::

  11.4   11.4 ^ core_clk (in)
  17.4   28.8 ^ u_clocking/u_root_mux/u_cell/Y (AO22x2_ASAP7_75t_SL)

   8.7    8.7 ^ scan_clk (in)
  16.3   24.9 ^ input874/Y (BUFx2_ASAP7_75t_L)
  15.7   40.6 ^ u_clocking/u_root_mux/u_cell/Y (AO22x2_ASAP7_75t_SL)

Register-to-register paths lose nothing, since the extra delay is common to launch and capture
and CRPR returns it, and their slack is the same in both modes to 0.1 ps. Port paths move by the
reference's early arrival (10.3 ps) against the capture's late arrival (11.8 ps), which costs
them 1.5 ps at FF and 1.9 ps at SS. In the final database the same holds at FF (1.4 ps for port
paths, 0.0 ps for all others). At SS the ten port endpoints under 60 ps in both modes are 5.5 ps
lower in shift mode. In shift mode the ``axi_`` inputs are also timed against the block's mean
instead of cfg_clk's, which adds 11 endpoints at FF and 53 at SS into cfg registers. The count
of buffers bound in shift mode at FF in run release_1_2 (section "Hold buffers of the base",
2,314 against 1,793 in func) follows from this. That summary takes the lowest slack over the
four sessions, and where func and shift tie the name order picks func. In the sessions of ``make
hold-buffers`` behind that table, shift at FF is lower than func at FF for 2,403 buffers, by 1.4
ps at the median, and equal for 1,789, and every one of the 1,390 chains from an input port is
among the lower ones. With scan_en at 1 the D pins are checked by the kit's unconditional hold
arc, at the same hold time as in func mode (4.8 ps on ``u_dram/return_skid_data[61]`` in both).
Shift mode adds no need of its own beyond those port paths.

Fixes
-----

Each buffer of the final database that lies on an endpoint's worst path there (3,570 of 4,196)
is counted once, at the endpoint with the most need in any of the five sessions without buffers.
3,456 of them lie on endpoints that need delay: 2,389 on port inputs, 716 on SRAM inputs, 304 on
flop to flop and 47 on scan inputs. The count of buffers that a fix removes scales each
endpoint's buffers by the share of its need that the fix takes away. It is linear in delay, so
it is an estimate, not a run.

.. list-table::
   :header-rows: 1

   * - Fix
     - Endpoints
     - Buffers
     - Need median / p90 / max
     - Buffers gone if the need falls by 5 / 10 / 20 / 40 ps
   * - Earlier clock at the port capture registers
     - 829
     - 2,389
     - 31.2 / 42.4 / 50.3 ps
     - 388 / 753 / 1,436 / 2,322
   * - Earlier SRAM clock pins
     - 613
     - 716
     - 12.2 / 23.0 / 33.2 ps
     - 259 / 437 / 663 / 716
   * - Smaller tree-stage margin
     - 1,650
     - 3,456
     - 20.8 / 41.1 / 125.6 ps
     - 770 / 1,362 / 2,337 / 3,333
   * - One corner a session in the tree stage
     - 90
     - 185
     - 4,369 ps more in all in the tree stage's view
     - 185 at the most
   * - Grouping sinks by connectivity, skew to 0 between leaves
     - 83
     - not counted
     - skew 42.8 / 55.2 ps (flop to flop at FF, median and p90)
     - 119 at the most

A clock 42 ps earlier at the port capture registers would clear the need of 90% of them, and 50
ps earlier all of it. Setup at their D pins (SS, func, final database) is at least 143.8 ps, so
setup allows it. The limit is the paths that leave them, which would lose the same amount of
hold slack at FF. Those paths into other pins have at least 10.1 ps (19.6 ps at the 10th
percentile, 41.6 ps at the median), and those into their scan successors at least 11.0 ps. The
scan successors must therefore move with them, and a move of more than about 10 ps needs delay
on some of the other paths. An earlier group would also move the block's mean by about its share
of the registers (829 of 12,462), and the reference with it.

A clock 23 ps earlier at the SRAM clock pins would clear the need of 90% of their inputs, and 34
ps earlier all of it. Setup into the 11 macros with need is at least 131.5 ps at SS, and hold on
the paths that leave them is at least 166.4 ps at FF, so both allow it. The two ``u_links``
macros need the most and could take their clock from a higher tree net.

The margin exists because the tree stage times estimated wires, and the final database holds
hold at FF with 6.6 ps of slack in both modes. A 5 ps margin would have saved about 770 buffers,
if the estimate's error stays within 5 ps. Timing one corner a session in the tree stage, as the
ECO stage does, removes the cfg-crossing need, 185 buffers on those endpoints.

Not run
-------

- No fix was built or timed, so every buffer count under Fixes is an estimate.
- The terms come from placement estimates, which differ from the extracted wires. The final
  database was timed only as it stands, with its buffers.
- 626 of the 4,196 buffers lie on no endpoint's worst path in the final sessions, and 114 more
  on endpoints without need, so they are in no estimate.
- The reference register's own late arrival, and a minimum input delay other than 0, were not
  tried.
- Setup at the capture registers was read at SS in func mode only, and the paths that leave
  them were followed at FF in func mode only.
- The tree stage's own view was timed in func mode only, as the stage times it.
- ``make hold-buffers`` was not run again. Its figures under Shift mode at FF come from the
  sessions behind the table of run release_1_2.
- Signoff was not run.
