First full pass
===============

One ``make signoff`` in a clean clone of commit 74266a1, on 8 threads, from synthesis to GDS,
then ``signoff run signoff/kersey_pbm.toml`` in full (modes func and shift, corners SS, TT and
FF, parasitics extracted by signoff) and the own checks. Five fixes were pulled into the clone
ahead of the stages that they touch, and the run went on from the stage that changed: the
detailed router's layer options (5d14038), the final netlist (02d3d4e), two changes to the ECO
stage (159f75a, 85087b9) and SLVT fill (9a35f4b). It reached GDS at commit 9a35f4b 2 hours 30
minutes after it started, and signoff and the own checks took 62 minutes more. Signoff's verdict
was SIGNOFF FAIL, with 21 checks passed and structure, routing, drc, lvs, slack, clocks and
record failed.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Parasitics
   * - detailed placement, chains stitched
     - 2 min
     - 67,027
     - +68.4
     - not timed
     - placement, ideal clocks
   * - trunk, trees, repair
     - 7 min
     - 75,054
     - +24.8
     - +9.7 / +5.5
     - placement
   * - global route and repair
     - 23 min
     - 75,871
     - +3.9
     - +9.1 / -1.1
     - global route
   * - detailed route
     - 53 min
     - 75,871
     - not timed
     - not timed
     -
   * - ECO (report only)
     - 4 min
     - 75,871
     - +22.7
     - +24.1 / -26.1
     - extracted, both corners in one session

The tree stage added 6,982 hold buffers (3,086 endpoints, most of them shift paths into SI)
and global routing 816 more. Global routing had no overflow. The demand was 15% of the
resources, 27% on M2 and 31% on M3, and 0.25% of M7. Detailed routing ended with no marker
after six iterations (20,383, 2,510, 1,436, 62, 4, 0), 44 minutes of it in the router itself.

Signoff
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - Setup WNS (ps)
     - +8.1
     - +135.0
     - +195.7
     - +7,531
     - +7,721
   * - Hold WNS (ps)
     - +24.1
     - +9.4
     - -0.3
     - -55.9
     - -17.6

Other figures: 75,871 placed cells, die 43,684 um2 (core 41,897 um2), utilisation 55.1%, wire
432,861 um, 746,284 vias, power 121.5 mW with 89.7 mW of it the macros' stated power, IR drop
2.25% (15.7 mV), mean clock latency 364 ps and skew 90 ps as signoff reads them, port skew 34
ps. Coverage, mutants (29 of 30, 18 of 20 in control), gate simulation on both netlists,
equivalence, crossings, electrical, grid, power and IR passed.

The failures, as signoff printed them::

    fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    fail hold/func/FF: -0.000287 ns (at least 0), u_tail/align_data[18]$_DFF_P_/QN to u_tail/u_bank_0/u_macro/wd_in[18]; 1 of 25975 endpoints miss
    fail hold/shift/SS: -0.055858 ns (at least 0), cfg_rst_n to u_clocking/u_cfg_reset_sync/stage_1$_DFF_P_/D; 40 of 25977 endpoints miss, by 0.5951 ns in all
    fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374 7.443 um, ...
    fail rule/V1.M2.EN.2: 19345 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
    fail slew/func/TT: 94.986 ps (at most 60), u_dram/event_block_read$_SDFF_PP0_/CLK; 1 of 12384 pins over
    fail rules/Min_Area/M2: 24149 in build/signoff/kersey_pbm/routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Causes and fixes:

- Routing (31,162 markers, 24,149 of them minimum area on M2) and most of the DRC markers
  (19,345 via enclosures on V1 and 1,169 corner spacings on M3 among 49,226): the ECO stage
  extracted parasitics for its timing report and then saved the database, and extraction drops
  the router's patches. The ECO stage now writes the database before extraction (commit
  fb7b9c5).
- Structure: the AXI responses, always OKAY, and the ignored address bits 1:0 are now listed
  under ``[[allow]]`` with their reasons (commit 8bccf35).
- Hold in shift mode: the reset pins reach their synchronizers' first stage with no hold
  exception in the shift constraints, and AXI inputs miss hold against the mean scan_clk
  arrival by up to 23 ps. The flow repairs only func mode. The shift constraints now carry the
  func mode's reset exceptions, bounded to one scan_clk period, and ``signoff --only slack`` on
  the same database then left hold/shift at -23.2 ps (SS), -9.4 ps (TT) and -2.0 ps (FF) on
  the AXI inputs alone. Open.
- Hold at FF in func: one SRAM data input, 0.3 ps. The ECO repair that would fix it is held off
  (below). Open.
- Clock slew at TT: one flop clock pin at 95 ps, over ASAP7's 60 ps. Open.
- The 11 wires on M2 missing from the GDS went with the patches: the check below passed.
- Record: no ``runs/signoff.csv`` exists yet. Open.

Check of the fixes
~~~~~~~~~~~~~~~~~~

In the same clone at commit 8bccf35, ``make gds`` redid the ECO stage (now writing the
database before extraction), the final stage and the GDS in 7 minutes, and ``signoff run
signoff/kersey_pbm.toml --only structure,routing,drc,lvs`` then passed all four: structure 7
of 7 items, routing 6 of 6 with no router marker, LVS 7 of 7 and DRC 3 of 3. signoff's DRC
deck ran on 89 of the die's 441 windows, and 28,516 markers lay in the 15 rules that stock
blocks break too, which it does not judge. The other checks were not run again.

ECO
---

The ECO stage first repaired hold at both corners with extracted parasitics (98 hold buffers
after 319 endpoints) and rerouted the touched nets. The detailed router then reported pins not
reached on thousands of nets and stopped with a segmentation fault, first when only the nets
of moved cells lost their wires and again when every net whose pins had changed did. The
repair and reroute are held off in ``flow/scripts/eco.tcl`` until the cause is found, and the
stage only reports.

Trunk report
------------

From the final database with the flow's extracted parasitics, late arrivals with the SDC's
derates, from the ``core_clk`` pin (``make trunk-report``).

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks (SRAMs)
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - tail
     - 4,307 (5)
     - 312.0 / 357.8 / 408.5
     - 211.9 / 243.3 / 284.2
   * - dram
     - 2,757 (4)
     - 336.4 / 360.6 / 418.6
     - 223.9 / 246.3 / 277.8
   * - head
     - 2,077 (5)
     - 311.7 / 367.2 / 423.0
     - 202.0 / 244.8 / 287.3
   * - sched
     - 3,056
     - 343.0 / 365.3 / 385.4
     - 219.1 / 240.4 / 259.9
   * - cfg (cfg_clk)
     - 192
     - 387.1 / 390.1 / 393.8
     - 229.4 / 232.7 / 236.6
   * - ungated
     - 9
     - 377.2 / 383.6 / 389.8
     - 233.1 / 238.5 / 243.6

Skew over the 12,206 core_clk sinks is 111.3 ps at SS and 85.3 ps at FF, against 80 ps.
Insertion reaches 423.0 ps at SS against 350 ps, in every region. cfg_clk insertion is 393.8
ps, inside its 420 ps. The regional enables have 581.0 (tail), 598.6 (dram), 619.3 (head) and
675.6 ps (sched) of setup slack at SS, and 99.93% of the flops (12,375 of 12,384) are behind a
gate. The gates' clock pins see 193 to 220 ps at SS, against the plan's 150 ps, so the trunk
takes about 60 ps more than planned and the trees below the gates spread by 42 to 111 ps inside
one region.

Own checks
----------

``scripts/check_floorplan.py`` with ``--routed`` passed 5,159 checks: outline, macros, pins,
the eight chains, no signal wire on a reserved M7 track, and 744 SLVT cells of 75,871 (0.98%).
``scripts/four_state_sim.py`` passed on the RTL and on the final netlist, every control output
known in all 400 cycles. ``scripts/scan_shift_sim.py`` traced all eight chains in the final
netlist (2,151, 2,151, 1,376, 1,377, 2,072, 1,528, 1,528 and 201 flops, every flop on one
chain).
