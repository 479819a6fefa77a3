Trial eco1_trial
================

Release 1.2's metal-only change (COUNTER_3 and COUNTER_4 saturate) tried on a rebuilt release
1.1 database. Three parts ran on one machine, side by side where the times overlap:

- ``make signoff FLOW_CORES=12`` in a clean clone of commit 1c69164, whose flow inputs are those
  of release 1.1 (commit 77adcc9's), with an empty build folder, uninterrupted: 13,532 s (3 h 45
  min, slower than run ``closing_3`` because the trials below and a CI check shared the
  machine), exit 0, SIGNOFF PASS with 28 checks passed, and every own check passed.
- ``make eco-layout`` of commit 8e64098 on that rebuild's routed database, 4 threads, 5,828 s,
  then ``make eco-gds``, ``make eco-paths``, ``make eco-synth`` and ``signoff run
  signoff/kersey_pbm_eco1.toml --record -j 12`` in the working tree, with ``build/flow`` a link
  to the rebuild's flow folder.
- A second ECO run with the slew fix described below (the ECO script of commit 49080ee), and
  signoff's electrical, slack, frozen, goals and equiv checks on its database.

This is a trial and not release 1.2: the figures come from separate commands of several
commits, not from one uninterrupted ``make signoff``.

The rebuild of release 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - ``closing_3`` (release 1.1)
     - rebuild
   * - Setup WNS func SS / TT / FF (ps)
     - +12.5 / +118.9 / +167.6
     - +11.9 / +116.6 / +165.9
   * - Hold WNS func SS / TT / FF (ps)
     - +22.8 / +18.4 / +0.8
     - +23.1 / +17.4 / +6.3
   * - Hold WNS shift SS / TT / FF (ps)
     - +8.0 / +14.5 / +0.8
     - +9.3 / +15.5 / +6.3
   * - Placed cells
     - 73,216
     - 73,212
   * - Wire length (um)
     - 444,287
     - 444,326
   * - Power (mW)
     - 121.62
     - 121.62

The rebuild differs from run ``closing_3`` from the tree stage on, as ``closing_3`` differed
from ``closing_2``. The cause was found here. The tree stage was run twice more from the
rebuild's placed database at one thread (``flow/scripts/cts.tcl``, 889 s and 798 s). The two
databases written after the trees (``4_1_tree.odb``) differ in bytes, but their DEFs are equal.
After the stage's last legalization and mirroring (``detailed_placement`` and
``optimize_mirroring``), the DEFs differ in one cell's orientation, hold buffer ``hold11259``
at the same place, ``FS`` in one run and ``S`` in the other. The 12-thread rebuild differs from
the first of them in another single cell (``u_tail/block_last[33][7]``, ``S`` against ``FS``).
One mirror choice thus varies from run to run at any thread count, and the routes then
differ. A ``make signoff`` therefore rebuilds release 1.1 to within a few ps, not bit for bit,
and each rebuild stands on its own SIGNOFF PASS. The release 1.2 change is written to find its
nets by query for that reason, not by name.

The change
----------

``eco/saturating_counters.tcl`` reads the netlist first. Counter 3's bit-31 select is an AO32
whose write term holds the written value's carry out (an OR3 of inverted terms, so
``~(event & &write_data)``) and whose count term holds the XNOR of bit 31 with the carry into
it. Counter 4 adds after its select, so its bit-31 sum is an XNOR of the AND5 carry and the
selected bit. The script reuses those nets:

- A spare flop of ``pbm_sched`` per counter holds the flag. Its D is an AO22 of (write select,
  write carry out) and (count select, count overflow or flag); the overflow is an OAI21 of the
  carry into bit 31, bit 31's QN and the flag's QN. Counter 4's form uses a NOR2 of the
  inverted carry and the selected bit, and the hold select of its AO21.
- A spare group near the read multiplexer decodes ``counter_read_index`` and the two flags into
  one select (NAND2, two NOR2, AOI21 on its tie, NAND2, OAI21).
- The 32 ``counter_read_data`` bits are ORed with that select in the groups nearest the
  multiplexer (AO22 with joined pins, NOR2 with INVx2, AOI21 with a NAND2 as inverter), and
  the OR outputs take over the bit's loads in ``pbm_cfg``.

The first run of the script took 70 spare cells in 11 groups and touched 125 nets. The global
route reopened incrementally before the edits, each touched net lost its wires, and the
detailed route ended with no marker (458 markers after its first pass, 5 and 3 after the next
two, none at the end).
No pin lost its access point. ``eco/layers.py`` compared the DEFs: 126 signal nets changed,
the 125 touched and one neighbour that the router moved (``u_dram/net7499``), with 68 new nets.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets changed
   * - M2, V1
     - 126
   * - M3, V2
     - 125
   * - M4, V3
     - 112
   * - M5, V4
     - 19
   * - M6, V5
     - 5
   * - V6 to V9, M7 to M9
     - none
   * - Special nets (supplies), every layer
     - none

.. image:: eco1_trial_map.png

The picture (``make eco-image`` on the second run's database, below) shows the changed nets by layer (M2 blue, M3 red, M4 yellow, M5 green, M6
magenta) and the spare cells taken (white squares) over the macro outlines. The flags lie
beside the counters' bit-31 logic in the north centre, the decode and ORs around the read
multiplexer and the ``pbm_cfg`` read register, and the easternmost flag group near ``u_head``'s
north macros.

Signoff of the first run
------------------------

``signoff run signoff/kersey_pbm_eco1.toml --record -j 12`` on the first run's database::

    PASS  equiv        6 of 6 items passed, 461 s
    PASS  frozen       11 of 11 items passed, 553 s
    PASS  gatesim      24 of 24 items passed, 705 s
    FAIL  electrical   1 of 13 items passed, 298 s
            fail slew/func/SS: 42 pins over; worst u_tail/spare_34_ao22x1_10/B1 0.7462 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst u_dram/spare_44_oai21x1_8/Y 60.79 fF (at most 46.08)

The whole run took 2,836 s and ended in SIGNOFF FAIL with 28 checks passed, electrical failed,
and antenna, rebuilt, levels, faults and record not applicable (record because the run wrote
the figures). Its goals read 0 cells added, removed, moved and resized, and 126 nets rerouted
(the bound is 400).

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - rebuild of release 1.1
     - first ECO run
   * - Setup WNS func SS / TT / FF (ps)
     - +11.9 / +116.6 / +165.9
     - +11.8 / +116.0 / +165.9
   * - Hold WNS func SS / TT / FF (ps)
     - +23.1 / +17.4 / +6.3
     - +27.2 / +17.4 / +6.3
   * - Setup WNS shift SS (ps)
     - +7,533.1
     - +7,532.8
   * - Hold WNS shift SS / TT / FF (ps)
     - +9.3 / +15.5 / +6.3
     - +9.1 / +16.5 / +6.3
   * - Placed cells
     - 73,212
     - 73,212
   * - Logic cells (buffers and ties aside)
     - 63,239
     - 63,508
   * - Wire length (um)
     - 444,326
     - 447,894
   * - Power (mW)
     - 121.62
     - 121.62
   * - Nets rerouted, spare cells used
     - none
     - 126, 70

Equivalence with the resynthesised patched RTL passed, so the spare logic is the RTL patch's
function. Frozen passed on every kept item (ports, pins, pin order, outline, placement, base
layers, clock tree, and the wires and vias of V7, M8, V8 and M9). Setup, hold and the rest
passed; the electrical miss is the only failure.

Its cause is one net. The read select, the OAI21x1 of the decode group, drives 42 pins in nine
groups spread over about 118 um by 81 um: 60.8 fF at SS, 736 ps of slew at the OR inputs. The
paths through the new nets at SS in func (``make eco-paths``, one corner a session) show it::

    41   60.8  735.6  301.6 1882.4 ^ u_dram/spare_44_oai21x1_8/Y (OAI21x1_ASAP7_75t_L)
     2    2.7  159.8  124.0 2006.5 v u_dram/spare_38_aoi21x1_7/Y (AOI21x1_ASAP7_75t_L)
    ...
                                49.0   slack (MET)   u_cfg/axi_rdata[28]$_SDFFE_PP0P_/D

The counter read path, a core_clk to cfg_clk path of two core cycles, had 512.5 ps of setup
slack at SS before the change and 49.0 ps after it. The flags' D inputs have 298.8 ps and
357.9 ps, and every path through the new nets has at least 263.7 ps of hold slack at SS.

The fix
-------

The script now fans the select out through the decode group's BUFx2 and INVx2 pair, each
feeding the BUFx2 of four OR groups (west and east by position), and each group's BUFx2 drives
only that group's pins. That takes 11 more spare cells, 81 in all, and 136 touched nets. Its
trial is reported under Second run.

Second run
----------

The fixed script (this record's commit) ran on the same rebuilt database on 9 threads in 2,350
s: 81 spare cells, 136 touched nets, 469 markers after the first pass of the detailed route and
none at the end. ``eco/layers.py`` read 137 changed signal nets (the touched ones and again
``u_dram/net7499``) and 79 new nets, on M2 to M6 and V1 to V5 only, with every special net
unchanged. A copy of the same run on 3 threads, started first, was stopped once this one had
passed it.

``signoff run signoff/kersey_pbm_eco1.toml --only electrical,slack,frozen,goals,equiv -j 13``
on its database::

    PASS  equiv        6 of 6 items passed, 169 s
    PASS  frozen       11 of 11 items passed, 221 s
    PASS  electrical   13 of 13 items passed, 252 s
    PASS  slack        36 of 36 items passed, 255 s
    ERROR goals        5 of 11 items passed, 0 s

The goals error is the subset's: the six failed items are release 1.1's goals on figures that
the left-out checks measure (bench cycles, macro and die area). The configuration's own goals
passed, with 0 cells added, removed, moved and resized and 137 nets rerouted. The other
checks (DRC, LVS, rtl, gatesim and the rest) were not run on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild of release 1.1
     - first ECO run
     - second ECO run
   * - Setup WNS func SS / TT / FF (ps)
     - +11.9 / +116.6 / +165.9
     - +11.8 / +116.0 / +165.9
     - +12.0 / +116.0 / +165.9
   * - Hold WNS func SS / TT / FF (ps)
     - +23.1 / +17.4 / +6.3
     - +27.2 / +17.4 / +6.3
     - +27.4 / +17.4 / +6.3
   * - Hold WNS shift SS / TT / FF (ps)
     - +9.3 / +15.5 / +6.3
     - +9.1 / +16.5 / +6.3
     - +9.8 / +16.5 / +6.3
   * - Worst setup through the new nets, SS func (ps)
     - 512.5 (the read path)
     - +49.0
     - +327.9
   * - Worst hold through the new nets, SS func (ps)
     - not timed
     - +263.7
     - +266.2
   * - Slew and capacitance misses
     - none
     - 42 pins, 1 pin
     - none
   * - Spare cells, nets rerouted
     - none
     - 70, 126
     - 81, 137

The worst path through the new nets now runs from counter 4's flag to ``axi_rdata[28]``::

     2    3.4   83.6   30.3 1611.4 ^ u_dram/spare_44_oai21x1_8/Y (OAI21x1_ASAP7_75t_L)
     6   15.6  100.2   74.0 1685.4 ^ u_dram/spare_44_bufx2_2/Y (BUFx2_ASAP7_75t_L)
     5    5.4   39.3   54.9 1740.2 ^ u_dram/spare_38_bufx2_2/Y (BUFx2_ASAP7_75t_L)
     2    2.8   49.5   25.4 1765.7 v u_dram/spare_38_aoi21x1_7/Y (AOI21x1_ASAP7_75t_L)
     1   10.7  142.8   78.0 1843.7 ^ u_dram/spare_38_nand2x1_3/Y (NAND2x1_ASAP7_75t_L)
    ...
                               327.9   slack (MET)

The flags' D inputs keep 298.7 ps and 357.5 ps of setup slack and 96.2 ps and 102.2 ps of
hold slack at SS.

Open
----

- The fixed change has passed equiv, frozen, electrical and slack, but not yet the whole
  configuration. Release 1.2 needs one uninterrupted ``make signoff`` of one commit (release
  1.1's rebuild, the ECO, both configurations), started early in a session. At 12 threads the
  rebuild alone takes about 3 hours 10 minutes.
- ``--record`` wrote this trial's ``kersey_pbm_eco1`` figures to ``runs/signoff.csv``, but they
  were not committed, because the run failed; the release run records them.
- The hand-off views were not rebuilt from the ECO's database in this trial.
