Trial q64_tree_grt: tree groups judged on global-route parasitics
================================================================

Run ``q64_pass_1`` missed the 350 ps core_clk insertion limit at SS at two SRAM clock pins,
``u_head/u_links`` (354.2 ps) and ``u_dram/u_tail_pointers`` (352.6 ps). Trial
``q64_tree_groups`` had judged more tree groups on the tree stage's placement estimate, which
lay 10 to 22 ps above the extraction in ``q64_pass_1`` and cannot judge a change of a few ps.
This trial judges them on the parasitics of the global routes instead.

Each variant ran the tree stage and the global-route stage (``flow/scripts/cts.tcl`` and
``grt.tcl``, 12 threads, ``TREE_GROUPS`` on the command line) on ``q64_pass_1``'s
``3_place.odb``, whose sums equal those of a clean build of the derivative at that commit.
``make trunk-estimates`` (new) then wrote the global routes' parasitics with
``flow/scripts/grt_parasitics.tcl`` and read the trunk report on them at both corners. The
same reports were made on ``q64_pass_1``'s own databases, so that each estimate can be set
beside that run's final extraction.

Estimates against the extraction
--------------------------------

Latest sink of each region at SS in run ``q64_pass_1`` (``TREE_GROUPS`` = ``dram 4``), in ps
from the core_clk pin:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - tail
     - dram
     - head
     - sched
     - cfg_clk
     - Skew
   * - Tree stage, placement estimate (``4_cts.odb``)
     - 348.6
     - 362.2
     - 365.5
     - 351.7
     - 344.5
     - 60.1
   * - Global routes (``5_1_grt.odb``)
     - 351.3
     - 373.8
     - 368.3
     - 365.0
     - 351.0
     - 68.5
   * - Extraction of the final database
     - 334.4
     - 352.6
     - 354.2
     - 330.1
     - 341.5
     - 63.6

The global routes read every region later than the extraction, by 14.1 ps (head) to 34.9 ps
(sched), and later than the placement estimate too. Stage by stage along the dram's latest path
the two agree within 2.6 ps at each buffer except on long wires, where the global-route figure is
about 1.15 times the extracted one (61.3 against 53.5 ps over the 124 um from the group buffer
beside the gate to the root of the pointer files' tree). The sched region has the most long tree
wires and the largest offset. A tree change is therefore judged by how it moves the global-route
figures, and a region's extracted figure is predicted from ``q64_pass_1``'s offset for it.

Variants
--------

.. list-table::
   :header-rows: 1

   * - ``TREE_GROUPS``
     - tail
     - dram
     - head
     - sched
     - Skew
     - Setup at GRT
   * - ``dram 4`` (``q64_pass_1``)
     - 351.3
     - 373.8
     - 368.3
     - 365.0
     - 68.5
     - +15.0
   * - ``dram 5 head 2``
     - 351.6
     - 364.1
     - 350.1
     - 365.0
     - 52.5
     - +12.5
   * - ``dram 5 head 2 sched 2``
     - 334.9
     - 347.0
     - 353.6
     - 367.8
     - 69.8
     - +10.4

Figures are the latest sink at SS on the global routes in ps, and the global-route stage's own
setup slack at SS. At FF ``dram 5 head 2`` reads 238.8 to 256.4 ps, skew 41.5 ps. Global routing
had no overflow in any variant (17.07% used with ``dram 5 head 2``).

With ``dram 5 head 2`` the head region's latest sink falls by 18.2 ps and moves from the
``u_links`` SRAM to ``u_head/cell_select[55]``, on the south tree. The pointer files no longer
end the dram region, whose latest sink is now the south-east group (516 sinks around 186, 10),
fed over 150 um from its group buffer beside the gate. Taken through ``q64_pass_1``'s offsets the
latest sinks predict 334.7 (tail), 342.9 (dram), 336.0 (head) and 330.1 ps (sched) when
extracted. Along the dram path, stage by stage with the long-wire factor above, the prediction
is about 340 ps.

A sched region in two trees moves the balance: the trunk's target falls with sched's mean,
tail and dram lose about 16 ps, but sched's east group reaches a leaf at (213, 103) 96 um from
its parent buffer and its latest sink rises to 367.8 ps, skew to 69.8 ps. Its predicted maximum
(head, about 340 ps) is no better, its skew is worse and its long sched branch is new, so it is
not taken.

The derivative takes ``TREE_GROUPS`` = ``dram 5 head 2`` (``flow/kersey_pbm_q64/layout.mk``).
Only the routed run shows the extracted figure. The long wires from a group buffer beside its
gate to a distant group's root, 150 um for the dram's south-east group, are what the trees still
spend most on; repeaters on them would change ``flow/scripts/cts.tcl``, which release 2.0 reads,
and were not tried.
