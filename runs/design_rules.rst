Trials design_rules (t1, t2a, t3)
=================================

The repairs before routing had no fanout limit and no slew margin, and run ``closing_2``
missed the slew limit on the 90 loads of one net once its wires were extracted. These trials
put the fanout limit of 32 and 20% slew and capacitance margins into the repairs at placement,
after the tree and at global routing, as ``doc/specification.rst`` (Design rules before
routing) derives them. Each ran from the folded RTL of commit 1d97edf and the fixed outline of
commit 910d561, in a build folder of its own, through global routing, beside other runs on the
machine: t1 at 8 threads, t2a and t3 at 4. The changes each one tried landed in commit 33ba819.

Cause
-----

In t1 the placement stage's repair found 402 nets over the fanout limit and inserted 677
buffers in 420 nets, but left the scan enable alone: the constraints hold it at 0, so it has no
slew and the repair does not buffer it. The tree stage frees it, as the shift paths need, and
its repair then found 24 nets over the slew limit and inserted 1,350 buffers in them. The scan
enable's tree came out at 1,289 buffers for 12,473 loads, 16 levels deep, with 453 ``BUFx2``
that the limit and the margin made too weak for their wires::

    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0035] Found 2 fanout violations.
    [INFO RSZ-0038] Inserted 1350 buffers in 24 nets.

Freeing the enable at placement (t2a) moved that work to the placement stage and gave the
same tree, 1,302 buffers. The enable is static in both modes and only the limits bind it, so
t3 builds its tree by location before the repair (``flow/scripts/enable_tree.tcl``): 528
``BUFx4f`` over runs of 24 loads, 25 ``BUFx12f`` over those, and two ``BUFx16f``. The repair
then added 20 more, for 575 in 7 levels::

    enable tree scan_en: level 0, 528 BUFx4f_ASAP7_75t_L over 12400 loads
    enable tree scan_en: level 1, 25 BUFx12f_ASAP7_75t_L over 528 loads
    enable tree scan_en: level 2, 2 BUFx16f_ASAP7_75t_L over 25 loads

Results
-------

Release 1.2's base (run ``release_1_2``) is given for comparison. Cells are counted by the
flow's stage reports, taps aside. t3 also tried the delay cells for hold repair (trial
``hold_recovery``), which changes its count after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 base
     - t1
     - t2a
     - t3
   * - Placement repair: nets over the fanout limit, buffers inserted
     - none checked, 37 in 16 nets
     - 402, 677 in 420 nets
     - 404, 1,978 in 422 nets
     - 403, 696 in 423 nets
   * - Tree stage repair: buffers inserted
     - 340 in 17 nets
     - 1,350 in 24 nets
     - 62 in 22 nets
     - 62 in 22 nets
   * - Scan enable tree after the tree stage: buffers, levels, largest fanout
     - 306, 28, 56
     - 1,289, 16, 19
     - 1,302, 16, 17
     - 575, 7, 24
   * - Cells after placement
     - 67,785
     - 68,740
     - 70,041
     - 69,314
   * - Setup WNS at SS after placement, estimate
     - not read
     - +5.1 ps
     - +5.0 ps
     - +4.6 ps

``scripts/check_floorplan.py``, which now holds every signal net other than the clock nets to
the fanout limit, fails on release 1.2's base: 420 nets over 32 on the placed database (the
scan enable with 12,398 loads among them) and 694 on the routed one, the largest with 88 loads.

Not checked
-----------

- None of these trials was routed, so their slew on extracted wires is not known. Whether the
  ECO stage's design pass finds nothing to fix is left to the first routed run.
- The fanout check was not run on the trials' databases.
