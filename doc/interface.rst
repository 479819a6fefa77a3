Kersey-PBM interface
====================

This is what the block shows at its ports and registers. A transfer takes place at a rising
edge of the port's clock at which valid and ready are both high. Senders on either side hold
valid and its data until the transfer, as in AXI. Every input goes straight into a flop and every
output comes straight from a flop. Budgets are the share of the cycle outside the block, counted
from the block's mean leaf clock arrival. ``NUM_QUEUES`` (Q) is 40, and figures are given at
Q = 40 unless stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 9 9 11 42

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     -
     - core clock, 937.5 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     -
     - scan clock, 100 MHz, shift mode only
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     -
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     -
     - configuration reset, active low
   * - ``scan_mode``
     - in
     - 1
     - scan_clk
     - north
     - 20%
     - 1 selects scan_clk at the root mux, 0 in func mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - north
     - 20%
     - 1 forces every clock gate on and shifts the chains, 0 in func mode
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - north
     - 20%
     - chain inputs, joined when the chains are stitched
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - north
     - 20%
     - chain outputs, held low while ``scan_mode`` is 0
   * - ``in_valid``
     - in
     - 1
     - core_clk
     - west
     - 430 ps
     - an ingress beat is offered
   * - ``in_ready``
     - out
     - 1
     - core_clk
     - west
     - 430 ps
     - the block takes the beat
   * - ``in_data``
     - in
     - 256
     - core_clk
     - west
     - 430 ps
     - beat data
   * - ``in_queue``
     - in
     - 6
     - core_clk
     - west
     - 430 ps
     - queue of the cell, read from beat 0
   * - ``in_last``
     - in
     - 1
     - core_clk
     - west
     - 430 ps
     - 0 on beat 0, 1 on beat 1
   * - ``eg_valid``
     - out
     - 1
     - core_clk
     - east
     - 480 ps
     - an egress beat leaves, no backpressure
   * - ``eg_data``
     - out
     - 256
     - core_clk
     - east
     - 480 ps
     - beat data
   * - ``eg_queue``
     - out
     - 6
     - core_clk
     - east
     - 480 ps
     - queue of the cell, on both beats
   * - ``eg_last``
     - out
     - 1
     - core_clk
     - east
     - 480 ps
     - 0 on beat 0, 1 on beat 1
   * - ``dq_valid``
     - in
     - 1
     - core_clk
     - east
     - 430 ps
     - a dequeue request is offered
   * - ``dq_ready``
     - out
     - 1
     - core_clk
     - east
     - 480 ps
     - the block takes the request
   * - ``dq_queue``
     - in
     - 6
     - core_clk
     - east
     - 430 ps
     - queue of the request
   * - ``dq_credit_valid``
     - out
     - 1
     - core_clk
     - east
     - 480 ps
     - one-cycle pulse, a block of ``dq_credit_queue`` is in DRAM
   * - ``dq_credit_queue``
     - out
     - 6
     - core_clk
     - east
     - 480 ps
     - queue of the credit
   * - ``dram_wr_valid``
     - out
     - 1
     - core_clk
     - south
     - 590 ps
     - a write beat is offered
   * - ``dram_wr_ready``
     - in
     - 1
     - core_clk
     - south
     - 590 ps
     - the controller takes the beat
   * - ``dram_wr_addr``
     - out
     - 24
     - core_clk
     - south
     - 590 ps
     - block address {queue, block index}, the same on all 8 beats
   * - ``dram_wr_data``
     - out
     - 256
     - core_clk
     - south
     - 590 ps
     - beat data
   * - ``dram_wr_last``
     - out
     - 1
     - core_clk
     - south
     - 590 ps
     - 1 on beat 8 of the block
   * - ``dram_rd_req_valid``
     - out
     - 1
     - core_clk
     - south
     - 590 ps
     - a block read is requested
   * - ``dram_rd_req_ready``
     - in
     - 1
     - core_clk
     - south
     - 590 ps
     - the controller takes the request
   * - ``dram_rd_req_addr``
     - out
     - 24
     - core_clk
     - south
     - 590 ps
     - block address {queue, block index}
   * - ``dram_rd_valid``
     - in
     - 1
     - core_clk
     - south
     - 590 ps
     - a return beat is offered
   * - ``dram_rd_ready``
     - out
     - 1
     - core_clk
     - south
     - 590 ps
     - the block takes the beat
   * - ``dram_rd_data``
     - in
     - 256
     - core_clk
     - south
     - 590 ps
     - beat data
   * - ``dram_rd_last``
     - in
     - 1
     - core_clk
     - south
     - 590 ps
     - 1 on beat 8 of the block
   * - ``axi_awvalid``, ``axi_awaddr[11:0]``
     - in
     - 1, 12
     - cfg_clk
     - north
     - 1,070 ps
     - write address
   * - ``axi_awready``
     - out
     - 1
     - cfg_clk
     - north
     - 1,070 ps
     - write address taken
   * - ``axi_wvalid``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in
     - 1, 32, 4
     - cfg_clk
     - north
     - 1,070 ps
     - write data and byte strobes
   * - ``axi_wready``
     - out
     - 1
     - cfg_clk
     - north
     - 1,070 ps
     - write data taken
   * - ``axi_bvalid``, ``axi_bresp[1:0]``
     - out
     - 1, 2
     - cfg_clk
     - north
     - 1,070 ps
     - write response, always OKAY (0)
   * - ``axi_bready``
     - in
     - 1
     - cfg_clk
     - north
     - 1,070 ps
     - write response taken
   * - ``axi_arvalid``, ``axi_araddr[11:0]``
     - in
     - 1, 12
     - cfg_clk
     - north
     - 1,070 ps
     - read address
   * - ``axi_arready``
     - out
     - 1
     - cfg_clk
     - north
     - 1,070 ps
     - read address taken
   * - ``axi_rvalid``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out
     - 1, 32, 2
     - cfg_clk
     - north
     - 1,070 ps
     - read data, response always OKAY (0)
   * - ``axi_rready``
     - in
     - 1
     - cfg_clk
     - north
     - 1,070 ps
     - read data taken
   * - ``cfg_phase``
     - out
     - 1
     - core_clk
     - north
     - 530 ps
     - high in the core_clk cycle that ends on a cfg_clk rising edge

The reset pins are synchronized inside and carry no budget. The scan pins, and every other port
in shift mode, have 20% of the scan_clk period outside. In func mode ``scan_mode`` and
``scan_en`` are held at 0.

Ready outputs (``in_ready``, ``dq_ready``, ``dram_rd_ready``) are low while the region behind
them sleeps. When valid rises at a sleeping region, ready rises two cycles later (``dq_ready``
two or three, since it is high only in odd cycles). Each of them is also low while its buffers
are full, during a core reset, and during the 64-cycle pointer rewrite that follows it.

Ingress cells
-------------

A cell is two beats: beat 0 with ``in_last`` 0, then beat 1 with ``in_last`` 1. The cell's queue
is ``in_queue`` of beat 0, and ``in_queue`` of beat 1 is ignored. Gaps between beats and between
cells are allowed. The port takes one beat per cycle while ready, which sustains one cell per
slot.

The block tracks the expected beat position, 0 after a core reset. A beat 0 moves it to 1 and is
held, and a beat 1 completes the held beat 0's cell and moves it back to 0. A beat whose
``in_last`` contradicts the position is a protocol error and is counted in ``COUNTER_3``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 62 14

   * - Position
     - Beat
     - Outcome
     - ``COUNTER_3``
   * - 0
     - beat 0
     - held, position 1
     - unchanged
   * - 0
     - beat 1
     - dropped, position stays 0
     - +1
   * - 1
     - beat 0
     - the held beat 0 is discarded, the new beat 0 is held and starts a cell of its own queue,
       position stays 1
     - +1
   * - 1
     - beat 1
     - completes the cell, position 0
     - unchanged

A beat 0 at position 1 means that the sender abandoned the held beat 0. The abandoned beat is not
written to DRAM or sent on ``eg_``. It advances no frame position and reserves no region block,
so the cells that follow are taken as if it had not been sent. A lone beat 1 is dropped in the
same way. If the sender counted a discarded beat as a cell of its frame, the queue's frame
boundaries differ from the sender's afterwards, until the next core reset.

Cells are taken in frames of four per queue. Each queue has a frame position, 0 after a core
reset, that advances on every complete cell of the queue. At frame position 0 the block accepts
or drops the whole frame of four cells. It accepts the frame if the queue's bit in
``QUEUE_ENABLE`` is 1 and the queue's region has room, that is, fewer blocks counted than the
active region size. A cell with a queue of Q or more is always dropped. Accepted cells are
counted in ``COUNTER_0`` and dropped cells in ``COUNTER_2``. The four cells of an accepted frame
form one DRAM block, and the block earns a credit only when it has been written, so a queue's
last partial frame waits in the block until the packet processor completes it.

``in_ready`` falls while fewer than two tail slots are free. When the write port stalls, the
tail cache fills and ``in_ready`` stays low, and no accepted cell is lost.

Egress cells
------------

Each cell leaves as two beats in consecutive cycles, beat 0 with ``eg_last`` 0 and beat 1 with
``eg_last`` 1, with ``eg_valid`` high and ``eg_queue`` equal to the cell's queue on both. There is
no backpressure, and at most one cell leaves per slot. ``eg_data``, ``eg_queue`` and ``eg_last``
are not defined while ``eg_valid`` is 0.

The n-th legal request for a queue since the core reset receives the n-th accepted cell of that
queue, with both beats unchanged. Cells leave in the order in which their requests were
accepted. Without a hold, the first beat of a cell leaves within 2(3Q + 1) + 6 cycles of its
request's handshake (248 at Q = 40, 392 at Q = 64).

Dequeue requests and credits
----------------------------

``dq_credit_valid`` is a one-cycle pulse with the queue in ``dq_credit_queue``. Each pulse means
that a block of four cells of the queue has been written to DRAM, its last beat accepted two
cycles earlier, and that four more requests for the queue are legal. A credit counts for the
requests whose handshake is in the ``dq_credit_valid`` cycle or later. Credits leave at most
once per 8 cycles, and the egress scheduler must take every one.

A request is the transfer of ``dq_queue``. It is legal if the queue is below Q and the queue's
requestable count is above zero. The count is 4 per credit less 1 per legal request, from 0
after a core reset. A legal request enters the lookahead FIFO at the next slot boundary. An
illegal request is dropped and counted in ``COUNTER_4``, and its handshake completes as usual.
Queue enables do not affect requests, so a disabled queue can be drained.

A slot is two core_clk cycles, an even one and an odd one, and the first cycle after a core reset is
even. ``dq_ready`` is high only in odd cycles, so the port takes at most one request per slot. A
request whose handshake is in cycle a is judged in cycle a + 1, and without a hold its first egress
beat leaves in cycle a + 2(3Q + 1) + 4 (a + 246 at Q = 40). While the FIFO holds for a missing cell,
``dq_ready`` is low and ``COUNTER_5`` counts each held slot. The FIFO holds for a cell unless
beat 1 of the cell's read return was accepted at least 5 cycles before the cell's first egress
beat would leave. A held slot delays by one slot every request judged in it or earlier that has
not yet left.

DRAM block write
----------------

A block is 8 beats in the order cell 0 beat 0, cell 0 beat 1, cell 1 beat 0 and so on to cell 3
beat 1. ``dram_wr_addr`` is {queue[5:0], block index[17:0]} on all 8 beats, and
``dram_wr_last`` is 1 on beat 8 only. The beats of two blocks do not interleave, and
``dram_wr_valid`` may be low between beats of a block. A queue's block index starts at 0 after a
core reset and advances by one per block, modulo the active region size.

A block is committed when its last beat is accepted. ``COUNTER_6`` counts commits, and
``dq_credit_valid`` for the block is high in the second cycle after the cycle in which its last
beat is accepted. A block index is written again only after the
read return of its previous contents has been fully accepted.

DRAM read request and return
----------------------------

Each read request asks for one block at {queue, block index}. Each queue reads its blocks in
the order in which they were written, from index 0 after a core reset, modulo the active region
size. A block is requested only after it has been committed. Picks come at most once per 8
cycles, so requests leave at that rate, except that requests held back by
``dram_rd_req_ready`` may then leave in consecutive cycles. A dequeue request that asks for a
block while no other block waits to be picked and a pick is allowed (its handshake in cycle a)
has that block's read request presented in cycle a + 4, unless an earlier read request is still
held back by ``dram_rd_req_ready``. At most 64 requests are outstanding
(accepted, with the return's last beat not yet accepted).

Returns come in request order, 8 beats per block, in the beat order of the write, with
``dram_rd_last`` 1 on beat 8 only. The block has no other way to match a return to its request.
``COUNTER_7`` counts returns whose last beat has been accepted. ``dram_rd_ready`` is low until
the pointer rewrite after a core reset has ended. It takes one beat per cycle in either bank
phase, and ``dram_rd_ready`` stays high while the beat 0 of a requested block is still to come.
Once every requested block's beat 0 has been accepted, the region may sleep during a pause in
``dram_rd_valid``. A beat offered after a pause of two cycles then waits one cycle for
``dram_rd_ready``, and one offered after a longer pause waits two.

A read returns the data of every write whose last beat was accepted before the read request was
accepted. A return that breaks this rule or the beat count above is outside this specification.

Configuration
-------------

The AXI4-Lite slave runs on cfg_clk, whose rising edges are the core_clk rising edges that end
a cycle with ``cfg_phase`` high. Addresses are 12 bits and data 32 bits. Bits 1:0 of an address
are ignored. The write address and write data may come in either order or together, and the
write takes effect when both have been taken, before ``axi_bvalid`` rises. One write and one
read are handled at a time. Once the write address and data have been taken, ``axi_awready``
and ``axi_wready`` stay low until the write response has been taken, and once a read address
has been taken, ``axi_arready`` stays low until its read data has been taken. ``axi_bresp``
and ``axi_rresp`` are always OKAY. Unmapped addresses read 0 and ignore writes.

Byte strobes are honoured on ``QUEUE_ENABLE_0``, ``QUEUE_ENABLE_1`` and ``REGION_SIZE``. A write
to a counter takes effect only with ``axi_wstrb`` 4'hF, and then sets all 32 bits from
``axi_wdata``. A counter write with any strobe low is ignored, and its response is still OKAY.
The counter moves while the write crosses to core_clk, so part of a word could not be merged with
its value.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     - 0x00000028
     - 6:0 Q. 31:7 zero.
   * - 0x010
     - ``QUEUE_ENABLE_0``
     - RW
     - 0x00000000
     - bit i enables queue i (0 to 31).
   * - 0x014
     - ``QUEUE_ENABLE_1``
     - RW
     - 0x00000000
     - bit i enables queue 32 + i. Bits of queues Q and above read 0 and ignore writes.
   * - 0x020
     - ``REGION_SIZE``
     - RW
     - 0x0003FFFF
     - 17:0 region size in blocks minus one, loaded when the pointer rewrite after a core reset
       ends. 31:18 zero.
   * - 0x024
     - ``REGION_ACTIVE``
     - RO
     -
     - 17:0 active region size in blocks minus one. 31:18 zero.
   * - 0x100 + 4i
     - ``COUNTER_i``, i = 0 to 7
     - RW
     - 0x00000000
     - 31:0 event count. A write with all four strobes sets it.

``INFO`` holds Q, so it reads 0x28 to 0x40 over the legal range. The port takes no access while
a core reset is in effect (section Resets), so a read of ``REGION_ACTIVE`` offered then waits for
the reset to end. Its value is not defined while the pointer rewrite after the reset is under
way. From then on it holds the value that ``REGION_SIZE`` had when the rewrite ended, so a
``REGION_SIZE`` write made during the rewrite takes effect.

.. list-table::
   :header-rows: 1
   :widths: 8 10 18 44 20

   * - Index
     - Offset
     - Counter
     - Counts
     - Counted at the end of cycle
   * - 0
     - 0x100
     - cells_in
     - accepted cells
     - t + 3, t the cycle of beat 1
   * - 1
     - 0x104
     - cells_out
     - cells sent on ``eg_``
     - t + 1, t the cycle of beat 0
   * - 2
     - 0x108
     - cells_dropped
     - cells dropped for a disabled queue, a queue of Q or more, or a region without room
     - t + 3, t the cycle of beat 1
   * - 3
     - 0x10C
     - protocol_errors
     - beats 1 at position 0, and held beats 0 abandoned by a following beat 0
     - t + 3, t the cycle of the offending beat
   * - 4
     - 0x110
     - requests_refused
     - requests beyond credit or with a queue of Q or more
     - t + 2, t the cycle of the handshake
   * - 5
     - 0x114
     - miss_slots
     - slots in which the lookahead FIFO held
     - t + 1, t the even cycle of the held slot
   * - 6
     - 0x118
     - blocks_written
     - blocks committed
     - t + 2, t the cycle in which the last beat is accepted
   * - 7
     - 0x11C
     - blocks_read
     - read returns whose last beat was accepted
     - t + 3, t the cycle in which the last beat is accepted

The counters are in core_clk and are cleared by a core reset only. The last column gives the
edge at which each counter counts an event seen at the ports in cycle t. A read returns the
count as it stood in the core_clk cycle before ``axi_rvalid`` rises. A write sets the count at
the end of the second core_clk cycle after ``axi_bvalid`` rises, and an event counted at that
edge is added to the written value, so a read that follows the write response returns the
written value plus the events since. The port takes no access while a core reset is in effect,
so a counter read or write offered then waits for the reset to end.

From release 1.2 on, the two error counters, ``protocol_errors`` (``COUNTER_3``) and
``requests_refused`` (``COUNTER_4``), saturate: once a count would pass 0xFFFFFFFF, the counter
reads 0xFFFFFFFF until it is written or a core reset clears it, however many events follow, so
that software that polls an error counter never reads a long burst of errors as a few. An AXI
write still sets them to the written value. The other six counters wrap modulo 2^32, as every
counter did in releases 1.0 and 1.1.

cfg_phase
---------

``cfg_phase`` is a core_clk flop, outside the regional gates, that alternates 0 and 1 and is high
in the core_clk cycle that ends on a cfg_clk rising edge. An AXI master on core_clk uses it as a
load enable, so that its AXI registers change only at cfg_clk edges. The divider is set at the
edge at which the core logic is reset (section Resets), and ``cfg_phase`` is 0 in the cycle
after that edge. This can stretch one cfg_clk cycle to three core_clk cycles and never shortens
one. ``cfg_phase`` is defined from the first core reset on.

Simultaneous events
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A request and a credit for one queue in one cycle
     - The request is judged with the credit counted, and so are later requests. A request
       whose handshake is before the ``dq_credit_valid`` cycle is judged without it.
   * - A pick and a fill of one queue in one cycle
     - Both take effect. The fill places a cell of an earlier block and the pick reserves four
       slots for a later one. Cells leave in order.
   * - A pick and a readout in one cycle
     - The free count falls by 4 and rises by 1.
   * - A frame start for a queue whose region has just filled
     - The frame is dropped whole. The reserve that filled the region is seen by the queue's
       next frame start, which comes at least 8 cycles later.
   * - A region filling, or the queue's enable changing, in mid-frame
     - The frame under way completes as it was decided at its first cell.
   * - A frame start and a read return that frees a block of the queue
     - A frame start sees the block that a read return frees if its beat 0 is taken two or more
       cycles after the cycle in which the return's last beat is accepted. If it is taken
       earlier, it does not. The region never holds more blocks than its active size.
   * - A frame reserve and a completed read return for one queue in one cycle
     - The block count does not change.
   * - An enable write and a frame start of that queue
     - A frame sees the new enable if the beat 0 that starts it is taken in the cycle before
       ``axi_bvalid`` of the write rises, or later. If it is taken earlier, the frame sees the
       old enable.
   * - An AXI write and an event on one counter in one core cycle
     - The counter becomes the written value plus 1. From release 1.2 on, an error counter
       (``COUNTER_3``, ``COUNTER_4``) written with 0xFFFFFFFF in that cycle reads 0xFFFFFFFF.
   * - An AXI read and an event on one counter
     - The read returns the count as it stood in the cycle before ``axi_rvalid`` rises.
   * - The write side and the read side of a cache bank pair or slot memory
     - They use opposite phases and do not meet.
   * - A readout following the link of a queue's last head cell while a fill appends behind it
     - The readout takes the new link.
   * - A read and a write of one pointer entry at one edge
     - Does not arise, since a pointer is written back before the next read of its file. The
       register file would return the old entry.
   * - A ``REGION_SIZE`` write offered during a core reset or the pointer rewrite
     - One offered during the core reset waits for the reset to end and is taken during the
       pointer rewrite. Either is loaded when the rewrite ends and takes effect.
   * - Transfers between the fall of ``core_rst_n`` and the edge at which the core logic is
       reset
     - Beats, requests and returns taken up to that edge are discarded with the rest of the
       traffic. The AXI port takes accesses up to the first cfg_clk edge at or after the third
       rising core_clk edge after the pin falls. That is the third edge, or the fourth when
       ``cfg_phase`` is low in the cycle in which the pin falls, and never later than the edge
       at which the core logic is reset. A counter write taken by then is answered OKAY. It sets
       its counter only if it was taken at that last edge and the pin was held low for the
       minimum of four cycles. Otherwise the reset clears the written value or drops the write
       at the core. A counter read taken at that last edge returns 0, and one taken earlier
       returns the count before the reset. A write of which only the address or only the data
       was taken by then completes after the reset and sets its counter.
   * - A cfg reset and an AXI transaction under way
     - The transaction is abandoned. A counter write that has reached core_clk stays, one that
       has not is lost.

Resets
------

Each reset pin is asynchronous, active low, and must be held low for at least four cycles of its
clock (core_clk for ``core_rst_n``, cfg_clk for ``cfg_rst_n``). The core logic is reset at the
fourth rising core_clk edge after ``core_rst_n`` falls, and the third rising edge after the pin
rises is the last that resets it. The configuration logic is reset at the third rising cfg_clk
edge after ``cfg_rst_n`` falls, and the second rising edge after the pin rises is the last that
resets it. The cycle after the last edge that resets the logic is the first cycle after the
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - First access after it ends
   * - Core alone
     - Every queue, both caches, the FIFOs, the requestable and block counts and the counters are
       cleared. ``in_ready``, ``dq_ready`` and ``dram_rd_ready`` are low, and ``eg_valid``,
       ``dq_credit_valid``, ``dram_wr_valid`` and ``dram_rd_req_valid`` are low. Registers keep
       their values. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low, so an AXI
       access waits for the end of the reset.
     - A beat, request or return offered in the first cycle F waits for its ready, which rises
       only after the 64-cycle pointer rewrite: ``in_ready`` and ``dram_rd_ready`` can first be
       high in cycle F + 66, and ``dq_ready`` in cycle F + 67, since it rises only in odd
       cycles. The AXI ready outputs are high again from cycle F, or F + 1 when ``cfg_phase``
       is high in cycle F. The first block of each queue is at index 0.
   * - cfg alone
     - Queue enables become 0 and ``REGION_SIZE`` 0x3FFFF. The AXI ready outputs are low. The
       core, its counters and its active region size carry on, and frames under way complete.
     - An AXI access offered in the first cycle waits for its ready, which rises after the
       reset ends. Cells of the disabled queues are dropped from their next frame start.
   * - Both
     - Both of the above.
     - Both of the above.

The packet processor, the egress scheduler and the memory controllers must be reset with
``core_rst_n``.
