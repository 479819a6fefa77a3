Trial q64_tree_groups: the head and dram regions in more trees
==============================================================

Run ``q64_pass_1`` missed the 350 ps insertion limit at SS with two SRAM clock pins at the ends
of long branches, ``u_head/u_links`` (354.2 ps) and ``u_dram/u_tail_pointers`` (352.6 ps). The
flow already builds the dram region as several trees behind buffers beside its gate
(``TREE_GROUPS``). This trial ran the tree stage again on that run's placement (``3_place.odb``
of commit b23f65e, 12 threads) with the setting changed on the command line, and read the trunk
report's script on the placement estimate at SS. Nothing else changed, and no later stage ran.

.. list-table::
   :header-rows: 1

   * - ``TREE_GROUPS``
     - tail max
     - dram max
     - head max
     - sched max
     - Skew
   * - ``dram 4`` (run ``q64_pass_1``)
     - 348.6 ps
     - 362.2 ps
     - 365.5 ps
     - 351.7 ps
     - 60.1 ps
   * - ``dram 4 head 2``
     - 348.6 ps
     - 362.2 ps
     - 344.8 ps
     - 351.7 ps
     - 54.2 ps
   * - ``dram 5 head 2``
     - 348.6 ps
     - 347.9 ps
     - 344.8 ps
     - 351.7 ps
     - 43.8 ps

With two head trees the head region splits into 718 sinks around (188, 150) and 2,045 around
(164, 47), and its latest sink falls by 20.7 ps. A fifth dram group splits the south-west group
that fed the pointer files (861 sinks around (39, 14) before, 772 around (33, 13) and 610
around (124, 13) after), and the dram region's latest sink falls by 14.3 ps. The sched region,
untouched, then holds the latest sink on the estimate, at 351.7 ps, which read 330.1 ps when
extracted in run ``q64_pass_1``.

These are tree-stage estimates. In run ``q64_pass_1`` the head branch fell 11.3 ps from its
estimate when extracted and the sched region 21.6 ps, so ``dram 5 head 2`` can be expected a few
ps to some 15 ps inside the limit after routing, which only a routed run shows. The setting is
not in ``flow/kersey_pbm_q64/layout.mk``, which still builds what run ``q64_pass_1`` built, and
it is the first change for the derivative's closure.
