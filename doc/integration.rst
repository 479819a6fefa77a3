Kersey-PBM integration notes
============================

Kersey-PBM sits in one port slice between the packet processor (west), the egress scheduler and
the egress path (east), the memory controllers (south) and the configuration master (north). It
is one flat block, ``kersey_pbm``, that contains its clock trunk and power mesh. The top must
provide what follows for the block to meet its specification. ``NUM_QUEUES`` (Q) is 40 and may
be set from 40 to 64.

Resets
------

The packet processor, the egress scheduler and the memory controllers must be reset with
``core_rst_n``. The block cannot recognise a half-sent cell, a credit or a read return from
before a core reset, and it discards the transfers it took before the reset acted. A core
reset also restarts the DRAM block indices of all queues at 0, so whatever the controllers hold
from before it is stale. The configuration master is reset with ``cfg_rst_n``, or restarts a
transaction that was under way when ``cfg_rst_n`` fell.

Each reset pin must be held low for at least four cycles of its clock. The block's cfg_clk
divider has no reset, so a four-state simulation of the top holds ``core_rst_n`` high for three
core_clk cycles before asserting it.

Frames and pad cells
--------------------

The block writes a queue's cells to DRAM only in whole blocks of four, so a queue's last cells
stay in the tail cache, and earn no credit, until a fourth cell arrives. The packet processor
must therefore build frames of four cells per queue and close a queue's last partial frame with
pad cells, which it marks in the cell header for the reassembly stage to discard. This is the
frame building of "OR Project Group II: Packet Buffer Proposal" (section "Preventing
Mis-sequencing"). The block does not read the header.

The block accepts or drops whole frames, decided at the first cell of each frame by the queue's
enable and the room in its region. A frame that it drops is dropped with all four cells, so the
frames that follow stay aligned with the blocks.

Memory controllers
------------------

The controllers see one region of up to 2^18 blocks of 256 bytes per queue, at
{queue[5:0], block index[17:0]}, which is 64 MiB per queue, 2.5 GiB for 40 queues and 4 GiB for
64. The top maps these addresses onto its memory. At full rate the write port carries one beat per
cycle, and so does the read return, which is 240 Gb/s each way.

The controllers must keep this order: a read returns the data of every write whose last beat
was accepted before the read request was accepted. A controller that lets a read pass a
buffered write to the same block returns stale data. Returns come back in request order,
8 beats per block with ``dram_rd_last`` on beat 8, since the block has no tag to match them. The
block writes a block index again only after the previous read of it has fully returned, so the
controllers need no order between a read and a later write. At most 64 reads are outstanding.

The read latency L is counted from the cycle of the read request's handshake
(``dram_rd_req_valid`` and ``dram_rd_req_ready`` high) to the cycle in which the first beat of
its return is presented on ``dram_rd_valid``, with the beats following one per cycle. With N
queues holding cells in DRAM, the block takes any request pattern without a miss if L is at most
6(Q - N) + 2 cycles. This is the least slack of 2(3(Q - N) + 4) cycles less the block's own 6
cycles from the pick to the request and from the return to the cell. Picks held for head room
after light load (design review R2) are the one exception.

.. list-table::
   :header-rows: 1

   * - Queues, Q
     - Queues holding cells, N
     - Tolerated read latency L
   * - 40
     - 40
     - 2 cycles
   * - 40
     - 32
     - 50 cycles
   * - 40
     - 24
     - 98 cycles
   * - 40
     - 16
     - 146 cycles
   * - 64
     - 64
     - 2 cycles
   * - 64
     - 48
     - 98 cycles
   * - 64
     - 40
     - 146 cycles

A later return holds the lookahead FIFO and counts a miss, and no cell is lost or reordered. While
misses occur, a request may wait longer than the 2(3Q + 1) + 6 cycles (248 at Q = 40) that the
specification states without them. A controller across the die is likely to exceed these figures
when most queues hold cells, and the top should plan its controllers' latency and the number of
active queues together.

Configuration master
--------------------

The AXI4-Lite port runs on cfg_clk, which the block divides from core_clk and does not bring
out. The block gives its phase instead: ``cfg_phase`` is high in the core_clk cycle that ends on
a cfg_clk rising edge. A master on core_clk loads its AXI registers only at edges that end a
cycle with ``cfg_phase`` high, and its AXI paths are then timed as cfg_clk paths with 1,070 ps
outside the block each way. ``cfg_phase`` itself has 530 ps outside. The master follows
``cfg_phase`` in every cycle rather than counting, because a core reset can stretch one cfg_clk
cycle to three core_clk cycles.

Clock and port timing
---------------------

``core_clk`` enters at the north centre from the slice PLL, and ``scan_clk`` from a test pin
beside it. Every port budget counts from the mean arrival of core_clk at the block's leaf
registers, and the block's constraints set it that way at every corner. The leaf clocks inside
the block are balanced, with the port registers near the mean. The neighbours' port registers
must therefore be clocked at the same mean arrival as the block's leaves. The AXI budgets count
from the mean arrival of cfg_clk at the registers of ``pbm_cfg`` in the same way, so the
master's AXI registers are clocked at that arrival. In run ``first_pass`` (``make trunk-report``
on the routed database) the mean arrivals from the ``core_clk`` pin were:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (SS, 0.63 V, 100 C)
     - Fast (FF)
   * - core_clk, regions' means
     - 358 to 367 ps
     - 240 to 246 ps
   * - cfg_clk, ``pbm_cfg``
     - 390 ps
     - 233 ps

These figures come from a layout whose trunk misses its insertion and skew targets, and they
will move when it is rebuilt.

The limit on how far a neighbour's clock arrival may differ from the block's mean at any corner will
be given from the same run. Any difference is taken from the neighbour's share of the cycle, never
from the block's. A neighbour clocked d ps later than the block's mean has d ps less for its paths
into the block and needs d ps more hold margin on paths from it. One clocked d ps earlier has d ps
less for paths from the block and needs d ps more hold margin on paths into it.

Routing over the block
----------------------

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh. One M7 track in three
across the whole block is left to the top for its routes over the block. M7 runs vertically at a
64 nm pitch, so the reserved tracks repeat every 192 nm, starting with the first M7 track, 16 nm
east of the block's west edge. The block treats them as obstructions from the floorplan on, and
places no power strap on M7. The other M1 to M7 tracks, and M8 and M9, belong to the block.

Pins and supplies
-----------------

Ingress pins are on the west edge, egress and dequeue pins on the east, DRAM pins on the south,
and AXI, ``cfg_phase``, clock, reset and test pins on the north, with the clock and test pins at
its centre. The block's constraints assume a ``BUFx2_ASAP7_75t_L`` driving each input and 5 fF
on each output.

The supply pins are the M9 straps of the mesh, ``VDD`` and ``VSS``, which run north to south. Each
strap is 1.6 um wide, the straps of each net repeat every 10.8 um, and the ``VDD`` and ``VSS``
straps alternate 5.4 um apart, centre to centre. The block keeps its static IR drop within 3% per
rail from those pins, with macro powers that are estimates, and its figure will be given from the
first routed run. The top's drop to the pins adds to this and must fit in the share of the chip's
budget that the top keeps for itself.
