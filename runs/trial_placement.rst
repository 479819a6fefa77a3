Trial placement at 40 queues
============================

Commit aeec93d, ``make place`` with 4 threads. The RTL was the complete block
with ``NUM_QUEUES`` = 40, synthesised by ORFS (LVT, hierarchy kept, no ABC),
then taken through the project's floorplan, scan swap, power grid and
placement stages.

Sizing
------

The first synthesis of the whole block counted far more cells than the plan's
50,000. A yosys mapping of the same RTL at three queue counts gave the trend,
and the ORFS flow then gave the figures of record at 40 queues.

.. list-table::
   :header-rows: 1

   * - Queues
     - Yosys mapping (cells)
     - ORFS synthesis (cells)
     - Flops (yosys)
   * - 64
     - 70,327
     - 87,485 (earlier draft of pbm_dram)
     - 15,192
   * - 48
     - 60,881
     - not run
     - 13,320
   * - 40
     - 56,247
     - 69,502
     - 12,384

Forty queues, the least that the requirements accept, come nearest 50,000.
The placed design has 67,927 standard cells and 12 macros, with 8,108 tap
cells and no fill. The clock tree and hold repair are still to come; the
sign-off tool's notes on ASAP7 report about 800 hold buffers for 2,900 scan flops
and about five buffers per SRAM input, so the routed block is estimated at
72,000 to 76,000 instances. The count per queue is dominated by per-queue
state (requestable counts, head and tail lists, region counts) and by the
lookahead window, which is 3Q + 1 entries.

Floorplan and placement
-----------------------

The core is 204.714 um by 204.660 um (aspect 1.0003) at 52.00% utilisation,
standard cells plus macros over the core. After placement and repair the
utilisation is 52.63%. All 12,384 flops are scan flops (SDFH) with SI tied low
until the chains are stitched.

.. image:: trial_placement.png
   :width: 400

Timing
------

Worst setup paths at SS after detailed placement, ideal clocks, placement
parasitics::

   Endpoint                                       Required Actual  Slack
   u_dram/dram_wr_data[6]$_DFFE_PP_/D              1007.1  937.2   69.9 (MET)
   u_dram/dram_wr_data[246]$_DFFE_PP_/D            1007.3  936.9   70.3 (MET)
   u_dram/dram_wr_data[62]$_DFFE_PP_/D             1007.3  936.9   70.4 (MET)
   tns max 0.0
   wns max 0.0

The worst path starts at ``dram_wr_ready``, which arrives 590 ps into the
cycle, and fans out through two buffers to the load enables of the write
port's 256-bit output register. Everything inside the block has more slack.
The cfg_clk paths (AXI read data from the core) have about 694 ps.

Stage times with 4 threads: synthesis 217 s, floorplan 26 s, global placement
485 s, detailed placement and repair 125 s.

Not checked in this run
-----------------------

Hold, the clock tree, routing, DRC and IR drop were not run. Slack with a
propagated clock and extracted parasitics is expected to differ.
