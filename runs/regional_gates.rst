Regional gates, the dram tree and the repair before routing
===========================================================

Trials on the placed database of run ``candidate_4`` (``3_place.odb``, commit 41329d1), which
decided the changes of commit 7820eaa. Each trial ran the tree stage and the global-route stage
of the flow named below from a copy of that database, at the thread count given, and was judged
at global routing.

Where the gates go
------------------

A copy of ``flow/scripts/cts.tcl`` at commit 49848d2 (the flow of candidate_4) printed each
regional gate's position after each command of the tree stage. The script places each gate at
its sinks' centroid, the placer legalises it there, and ``clock_tree_synthesis`` then moves all
four. No later command of the stage moves them.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Gate
     - Legalised at its centroid (um)
     - After ``clock_tree_synthesis`` (um)
     - Move (um, x + y)
   * - tail
     - 44.8, 98.1
     - 58.5, 105.7
     - 13.7 + 7.6 = 21.3
   * - dram
     - 97.1, 67.4
     - 104.6, 104.5
     - 7.4 + 37.1 = 44.6
   * - head
     - 164.8, 72.8
     - 153.4, 95.6
     - 11.4 + 22.8 = 34.2
   * - sched
     - 120.2, 115.7
     - 132.8, 123.5
     - 12.6 + 7.8 = 20.4

The tail gate's centroid (54.7, 97.8) lies inside the macro ``u_tail/u_bank_2``, so the placer
put it at the nearest free site, 9.9 um west in the channel between the two bank columns. The tree builder moves a clock gate that drives one of its
nets to the centre of that net's sinks' box, which for the dram region is near the die centre.

An earlier trial fixed each gate at its centroid before the tree builder ran, and the tree
stage stopped at its placement check::

    [WARNING DPL-0006] Site aligned check failed (3).
     u_clocking/u_gate_dram/u_cell
     u_clocking/u_gate_head/u_cell
     u_clocking/u_gate_sched/u_cell
    [ERROR DPL-0033] detailed placement checks failed.

That trial fixed the gates at the centroid's raw coordinates, which lie off the placement
sites, and the placer leaves a fixed cell where it is. No row or blockage was involved. The flow
now fixes the gates after the placer has legalised them, so they stand on sites.

The dram region's sinks
-----------------------

The 2,772 register sinks of the dram region (the four pointer register file clock pins are
detached while the tree is built) lie in four places. Grouped by place from seeds spread as far
apart as the sinks allow:

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Group
     - Sinks
     - Centre (um)
     - Box (um)
   * - north centre, the free block list
     - 870
     - 90.6, 180.0
     - x 44 to 120, y 154 to 206
   * - south-east port registers
     - 968
     - 151.9, 10.5
     - x 91 to 206, y 3 to 26
   * - south-west port registers
     - 883
     - 37.4, 17.8
     - x 3 to 92, y 3 to 68
   * - beside the head banks
     - 51
     - 169.4, 86.9
     - x 127 to 201, y 81 to 99

One tree over all of them has its root at the centre of their box. In candidate_4's tree
stage the dram gate stood at (104.6, 104.5) and its root buffer beside it, and a south-east
leaf ran through buffers at (124.9, 58.1), (167.7, 14.8) and (195.8, 12.0): the leaves at both
south corners were the block's latest, 376 to 378 ps at the tree stage, and the north leaves
its earliest in that region, 317 ps.

Trials of the tree
------------------

* g3, three groups from seeds taken along the sink list, each behind a ``BUFx16f`` at its
  group's centre, 7 threads. The group buffers ended at (48.8, 35.4) and (150.4, 51.0), the
  gate drove them over a box 102 by 145 um with a 155 to 158 ps edge at their inputs, and the
  dram region's mean at the tree stage was 402.0 ps against 350.3 ps in candidate_4. The
  south-east group also took the 51 registers beside the head banks, so its box reached y =
  99 um. Stopped after the tree stage.
* g4, four groups from seeds along the list: the north group was split in two, of 426 and 445
  sinks. Stopped after the grouping.
* g4s, four groups from spread seeds, each group buffer fixed beside the gate, 12 threads. This
  is the tree stage of commit 7820eaa.
* g4r, the tree stage of g4s followed by commit 7820eaa's global-route stage, 12 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree stage and global routing
     - candidate_4
     - g4s
     - g4r
   * - dram region's mean at the tree stage, before balancing (ps)
     - 350.3
     - 343.0
     - 343.0
   * - Latest leaf after balancing (ps, estimate)
     - 389.7
     - 385.2
     - 385.2
   * - Leaves delayed, delay buffers
     - 33, 39
     - 24, 31
     - 24, 31
   * - Hold buffers after the tree stage
     - 1,289
     - 1,060
     - 1,060
   * - Cells after the tree stage
     - 71,542
     - 71,305
     - 71,305
   * - Hold buffers after global routing
     - 1,382
     - not counted
     - 1,136
   * - Cells after global routing
     - 71,665
     - 71,416
     - 71,424
   * - Setup at SS, global routing (ps)
     - +13.2
     - +22.2
     - +22.2
   * - Hold at FF, global routing (ps)
     - +3.3
     - +2.9
     - +2.9
   * - Global route wire length (um), overflow
     - 577,816, 0
     - 576,780, 0
     - 576,780, 0

The latest leaves of g4s are those of the north dram group (383.5 ps) and of the tail region
near (77, 100) um (379.6 ps). The south corners are no longer the latest.

Design-rule repair before routing
---------------------------------

Candidate_4's ECO stage buffered ``u_tail/net8407`` and ``u_tail/net6195``. Their worst load
slew at SS, read on candidate_4's databases with the flow's own estimates and with the ECO
stage's extraction of the detailed route (``5_3_eco_before.spef``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Net
     - Driver, loads, box
     - Placement estimate, tree stage
     - Global-route estimate
     - Extracted
   * - ``u_tail/net8407``
     - ``BUFx2``, 32, 47.7 um
     - 242.2 ps, 37.1 fF
     - 296.6 ps, 39.3 fF
     - 293.4 ps, 37.5 fF
   * - ``u_tail/net6195``
     - ``BUFx3``, 4, 132.4 um
     - 184.2 ps, 25.1 fF
     - 187.9 ps, 23.0 fF
     - 291.6 ps, 28.8 fF
   * - ``u_tail/net6198`` (worst pin slew, ``u_tail/_32216_/A2``)
     - ``BUFx3`` ``u_tail/place6198``, 4, 130.8 um
     - 181.3 ps
     - 186.5 ps
     - 285.2 ps

``u_tail/net8407`` was over the repair's 256 ps already on the saved global route. A design
repair run again on that database found five such nets and inserted 9 buffers in them, so the
nets went over after the stage's own design repair, while its setup repair removed three
buffers and its hold buffers and incremental route changed loads. ``u_tail/net6195`` and
``u_tail/net6198`` are repeater nets that the placement repair made, routed on M3 (128.8 and
123.1 um of their guides). The estimates put their far loads at about the driver pin's slew,
and extraction adds the wire's own share. Among candidate_4's nets with over 150 ps extracted,
the ``u_tail`` repeater nets of 121 to 132 um read 170 to 191 ps on the global-route estimate
and 176 to 292 ps extracted.

A wire-length limit in the repair, tried on candidate_4's global route, inserted 170 buffers
in 165 nets at 100 um and 43 in 42 nets at 120 um. Commit 7820eaa instead sizes the driver of
each signal net over 110 um to ``BUFx6f`` where it is a weaker buffer, 69 drivers in g4r and no
instance added, and repeats the design repair after the incremental route, which inserted
8 buffers in 4 nets in g4r. Whether the extracted slews then stay under 288 ps is shown by
candidate 5's ECO stage.
