Kersey-PBM specification
========================

Kersey-PBM is the packet buffer manager of one port slice of the line-card traffic manager. It
takes 64-byte cells from the packet processor on the west edge, keeps the newest cells of each
queue in an SRAM tail cache, writes every four cells of a queue to DRAM as one 256-byte block,
fetches blocks back into an SRAM head cache ahead of need, and sends cells to the east edge in
the order in which the egress scheduler requests them. Replenishment follows the earliest
critical queue first method of "Analysis of a Memory Architecture for Fast Packet Buffers"
(section "Earliest Critical Queue First"), with b = 4 cells per block and Q queues.

The block is one flat level, ``kersey_pbm``, with no hardened partition inside. It runs at
937.5 MHz and moves one cell in and one cell out every two cycles, which is 240 Gb/s each way.
The parameter ``NUM_QUEUES`` (Q) is 40 and may be set from 40 to 64. The block is released at
Q = 40 as level ``kersey_pbm`` and is built from the same RTL at Q = 64 as the derivative level
``kersey_pbm_q64``, with the queue count given by the define ``PBM_NUM_QUEUES`` from the level's
design JSON (40 without it). Sizes are given in Q, with their values at Q = 40 and, where the
plan quotes them, at Q = 64. The ports and registers are specified in the interface
specification, and the rules for the top in the integration notes.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Item
     - Size
     - Derivation
   * - Cell
     - 64 bytes, two 256-bit beats
     -
   * - Block
     - 4 cells, 8 beats, 256 bytes
     - b = 4
   * - Slot
     - 2 core_clk cycles
     - one cell in and one cell out per slot, 512 bits / 2.1333 ns = 240 Gb/s
   * - Tail cache
     - 256 slots, four 256x128
     - 3Q cells of open blocks plus 64 slots for closed blocks at Q = 64, 3 x 64 + 64 = 256
   * - Full-block queue
     - 64 entries, flops
     - 256 slots / 4 cells, one entry per block that the tail cache can hold
   * - Head cache
     - 256 slots, four 256x128
     - Q(b-1) + 64 at Q = 64, 192 + 64
   * - Lookahead FIFO
     - 3Q + 1 entries {valid, queue}, flops
     - Q(b-1) + 1, 121 at Q = 40 (193 at Q = 64)
   * - Demand FIFO
     - 128 entries of 6 bits
     - at most (6Q + 1) / 4 waiting demands, 60 at Q = 40 (96 at Q = 64), see Margins
   * - Outstanding-read FIFO
     - 64 entries
     - one block per four reserved head slots, 256 / 4
   * - Requestable count
     - 21 bits per queue
     - 2^18 blocks of 4 cells
   * - Region free-block count
     - 19 bits per queue
     - free blocks plus 2^18 - 1, so that bit 18 is ``room[q]``
   * - DRAM block address
     - 24 bits, {queue[5:0], block[17:0]}
     - one region of up to 2^18 blocks per queue
   * - Request latency
     - at most 2(3Q + 1) + 6 cycles
     - 3Q + 1 slots of 2 cycles plus at most 6 cycles of entry and readout, 248 at Q = 40
       (392 at Q = 64)
   * - Event counters
     - 8 of 32 bits
     -

The caches keep 256 slots at every legal Q, while the lookahead FIFO, the demand bound and the
latency scale with it.

Units
-----

Each unit is one region of the clock trunk, except configuration, which runs on cfg_clk.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Region
     - Contents
   * - ``pbm_tail``
     - tail
     - ``in_`` port, beat alignment register, frame positions, tail free-slot map, tail lists,
       four tail banks, tail slot memory (256x32), full-block queue
   * - ``pbm_dram``
     - dram
     - block write engine, read request issue, return steering, head and tail pointer register
       files (two 64x64 two-port), region free-block counts, active region size, credits
   * - ``pbm_head``
     - head
     - return fill, head free-slot map and free count, head lists, four head banks, head slot
       memory (256x32), cell readout, ``eg_`` port
   * - ``pbm_sched``
     - sched
     - ``dq_`` port, requestable counts, lookahead FIFO, request counters, demand FIFO, pick,
       event counters
   * - ``pbm_cfg``
     - cfg_clk
     - AXI4-Lite slave and registers
   * - ``pbm_clocking``
     - ungated
     - root clock mux, cfg_clk divider gate, regional gates and their enable flops, slot phase
       flop, reset synchronizers and the core reset's delay flop

Clock gates, the clock mux, synchronizers and memories stand behind the wrappers
``pbm_clock_gate``, ``pbm_clock_mux``, ``pbm_sync``, ``pbm_sram_256x128``, ``pbm_sram_256x32``
and ``pbm_regfile_64x64``.

Operation
---------

Slots and bank pairs
~~~~~~~~~~~~~~~~~~~~

The slot phase flop toggles every cycle and is 0 in the first cycle after a core reset. A slot is
an even cycle (``slot_phase`` 0) followed by an odd cycle. In each cache, pair A (banks 0 and 1,
bits 127:0 and 255:128) holds beat 0 of every cell and pair B (banks 2 and 3) holds beat 1, and
the slot number is the SRAM address. The write side owns pair A in even cycles and pair B in odd
cycles, and the read side owns the other pair. A cell is therefore written beat 0 then beat 1 in
one slot, and read beat 0 in an odd cycle then beat 1 in the following even cycle. A beat that
arrives out of phase waits one cycle in the alignment register.

Ingress and frames
~~~~~~~~~~~~~~~~~~

A cell is beat 0 (``in_last`` 0) followed by beat 1 (``in_last`` 1), and its queue is the
``in_queue`` of beat 0. The block tracks the expected beat position. At position 0 a beat 1 is
dropped and counted as a protocol error, and the position stays 0. At position 1 a beat 0 means
that the sender abandoned the held beat 0. The held beat is discarded and counted as a protocol
error, and the new beat 0 starts a cell of its own queue, so the position stays 1.

Each queue has a 2-bit frame position that advances on every complete cell of the queue, whether
accepted or dropped. At frame position 0 the block decides for the whole frame of four cells. The
frame is accepted if the queue is enabled and its region has room (``room[q]``), and otherwise
all four cells are dropped and counted. An accepted frame reserves one block in its region when
its first cell is accepted. A queue number of Q or more counts as a disabled queue. Changing an
enable, or filling a region, in mid-frame therefore never splits a frame, and a queue's blocks
stay aligned with the frames that the packet processor builds. The decision is taken from the
enable and ``room[q]`` at beat 0, but the frame position, the decision and the reservation are
stored only when beat 1 completes the cell, so a discarded beat 0 leaves them unchanged.

An accepted cell takes a free tail slot at beat 0 and is appended to the queue's open block
(per-queue first and last slot, with links in the tail slot memory) at beat 1. The fourth cell
closes the block, which is pushed as {queue, first slot} into the full-block queue. The slot of
an abandoned beat 0 stays held and is written by the next accepted beat 0, so the discarded data
never joins a block. The abandoned beat is not kept in the alignment register, because the next
beat 0 writes the same slot and could reach the bank pair in the same cycle. ``in_ready`` falls
while fewer than two tail slots are free.

Block write
~~~~~~~~~~~

The tail unit pops the full-block queue, walks the four slots of the block through the tail slot
memory, and streams its 8 beats (cell 0 beat 0, cell 0 beat 1, cell 1 beat 0 and so on) to the
write engine. The engine reads the queue's tail pointer with the first beat, sends all 8 beats
with the address {queue, tail pointer}, and writes back the tail pointer plus one, modulo the
active region size, as soon as the address is assigned. A block is committed when its last beat
is accepted on ``dram_wr_``. The commit frees the four tail slots and sends one credit on
``dq_credit_``, which allows four more requests for the queue.

Regions
~~~~~~~

Each queue owns one DRAM region, whose index is the queue number. A block of a queue counts
against its region from the first cell of its frame until the last beat of its read return is
accepted. Both events in one cycle leave the count unchanged. ``room[q]`` is 1 while the
region holds fewer blocks than the active region size. A block index is therefore written again
only after the previous read of that index has been fully returned.

The count is kept as the number of free blocks plus 2^18 - 1, which is loaded with the active size
when the pointer rewrite ends, falls by one at a frame accept and rises by one at a completed read
return. Bit 18 of this count is ``room[q]``, taken straight from the flop with no comparator.

``REGION_SIZE`` holds the size minus one (reset 0x3FFFF, 2^18 blocks). The write and read
engines use an active copy held in core_clk, which is loaded from the register when the pointer
rewrite after a core reset ends. A size written before then, during the core reset or the
rewrite, therefore takes effect, and a later one waits for the next core reset. A cfg reset
alone, or a write during traffic, leaves the active size and the DRAM addresses unchanged.

A reserve raises ``room[q]`` to its new value in fewer cycles than the 8 that separate two frame
starts of one queue, so the next frame of a queue whose region has just filled is dropped whole.

Requests and the lookahead FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dq_ready`` is high only in odd cycles, so at most one request is taken per slot, and a request
whose handshake is in an odd cycle is judged in the even cycle that follows. A dequeue request is
legal if its queue is below Q and the queue's requestable count is above zero. A legal request
decrements the count and enters the lookahead FIFO at the next slot boundary. An illegal one is
dropped and counted, and its handshake completes. Each credit adds 4 to the count, and it counts
for the requests whose handshake is in its ``dq_credit_valid`` cycle or later. Queue enables do
not affect requests, so a disabled queue can be drained.

The FIFO shifts once per slot, and the entry shifted out is the leave, which reads out the oldest
cell of its queue. When the entry about to leave is valid and its queue has no unclaimed cell in
the head cache, the FIFO holds for the slot, ``dq_ready`` falls, and one miss is counted. No cell
is lost or reordered by a hold.

Replenishment
~~~~~~~~~~~~~

Earliest critical queue first can be stated with a signed count per queue of cells that are
cached or fetched and not yet promised. A request that finds the count positive is covered,
otherwise uncovered, and at each pick the queue of the oldest uncovered entry in the FIFO gets
one block, which covers that queue's four oldest uncovered entries. The design uses an
equal form with a demand FIFO.

Each queue has a 2-bit request counter, the number of its legal requests modulo 4. A legal
request that finds the counter at 0 is a demand, and its queue is pushed into the demand FIFO.
A pick may be made in any slot that is at least four slots after the previous pick, so at most
one block is fetched every four slots. In such a slot the oldest demand is popped if
``head_room`` and ``fetch_ready`` are both 1, and it issues one block read for its queue and
reserves four head slots. A demand that is judged while the demand FIFO is empty and a pick is
allowed is picked in that slot, so a burst is picked from its slot of arrival. For a request
whose handshake is in cycle a, such a demand is judged and picked in cycle a + 1, and its read
request is presented in cycle a + 4. A pick that cannot
be made waits for the first slot in which all the conditions hold.

The two forms pick the same queue in the same slot. A queue receives cells only in blocks of
four and only through picks of its demands, so after p picks the queue has been sent 4p
cells. Its requests numbered 1 to 4p are covered, and its oldest uncovered entry is request
4p + 1, which found the counter at 0 and is the queue's oldest unpicked demand. An uncovered
request cannot leave the FIFO, since its cell has not been fetched. The oldest uncovered entry in
the FIFO is therefore the oldest unpicked demand, which is the head of the demand FIFO. The pick
then covers requests 4p + 1 to 4p + 4 in both forms, and those of them that have not yet arrived
make up the positive count of the signed form.

Read returns and egress
~~~~~~~~~~~~~~~~~~~~~~~

A pick raises ``fetch_valid`` to ``pbm_dram`` in the cycle after the pick decision. ``pbm_dram``
reads the queue's head pointer, raises the read request {queue, head pointer} two cycles after
``fetch_valid``, writes back the head pointer plus one modulo the active region size, and pushes the
queue into the outstanding-read FIFO. Returns come back in request order, 8 beats per block. Each
returned cell takes a free head slot at fill time and is appended to its queue's head list. The head
unit keeps a free count, 256 after reset, from which a pick subtracts 4 and a readout adds 1, and
``head_room`` is the registered test that 4 or more are free.

A leave takes the slot at the head of its queue's list, reads beat 0 from pair A in an odd cycle
and beat 1 from pair B in the next even cycle, frees the slot and follows the link. The two
beats leave on ``eg_`` in consecutive cycles, the first two cycles after the leave.

Memory access schedules
~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM makes at most one access per cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Memory
     - Even cycle (``slot_phase`` 0)
     - Odd cycle (``slot_phase`` 1)
   * - Tail pair A, head pair A
     - write (beat 0 of an arriving cell)
     - read (beat 0 of a cell read out)
   * - Tail pair B, head pair B
     - read (beat 1 of a cell read out)
     - write (beat 1 of an arriving cell)
   * - Tail slot memory
     - write (link of an appended cell)
     - read (walk of a closed block)

The head slot memory takes the link writes of appends in one phase and the link reads of
readout in the other. A readout that follows the link of a queue's last cell while a fill
appends behind that cell takes the new link (bypass), so the head list stays whole.

The pointer register files have one read port and one write port, each usable in any cycle, and
return the old entry when one entry is read and written at the same edge. This case does not
arise, because each pointer is written back within a few cycles of its read, and reads of one
file are at least 8 cycles apart (one per block of 8 beats, one per pick).

Margins
-------

Request latency
~~~~~~~~~~~~~~~

An accepted request enters the FIFO at the next slot boundary and leaves 3Q + 1 slots later when
no hold occurs. With the entry and the readout, which take at most 6 cycles together, the first
egress beat leaves at most 2(3Q + 1) + 6 cycles after the request is accepted, which is 248 at
Q = 40 (392 at Q = 64). As built, a request whose handshake is in cycle a is judged in cycle
a + 1, and its first egress beat leaves in cycle a + 2(3Q + 1) + 4. The run ``test=workload``
measures 246 cycles at Q = 40. A held slot delays by one slot every request judged in it or
earlier that has not yet left, and the bound then does not hold.

Read latency without a miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time from a pick to the leave of the demand that caused it is what the read request, the
memory controllers and the fill may use. Let N of the Q queues hold cells in DRAM, and let each
of them receive one demand in consecutive slots. Demand i (i = 0 to N-1) arrives in slot i and
leaves in slot i + 3Q + 1. Demand 0 is picked in its slot of arrival and demand i in slot 4i, so
its slack is 3Q + 1 - 3i slots. The least is at i = N - 1, 3(Q - N) + 4 slots. Each queue that
holds no cells thus adds 3 slots.

No other request pattern does worse while head room and the request path allow the picks. Over a
run of T slots, N queues present at most (T + 3N) / 4 demands, because a queue makes one demand
per four of its requests. A pick may follow the previous one in any slot four or more later, so
the picks of a run begin at its first demand in whatever slot it arrives. Taking one demand every
4 slots, they pick a demand that arrives in slot t by slot t + 3(N - 1).

K is the fixed overhead of the design on this path, with the controllers ready at once, and is
6 cycles. ``fetch_valid`` rises one cycle after the pick decision and the read request two cycles
after ``fetch_valid``. Each return beat reaches ``fill_valid`` one cycle after the port, and the
bank writes and ``cell_ready`` follow one cycle after beat 1 of the cell, in time for the hold
decision, which is made in an even cycle. The read latency L is counted from the cycle of the
read request's handshake (``dram_rd_req_valid`` and ``dram_rd_req_ready`` high) to the cycle in
which the first return beat is presented on ``dram_rd_valid``, with the beats following one per
cycle. Without a miss, L may be at most 2(3(Q - N) + 4) - K = 6(Q - N) + 2 cycles.

.. list-table::
   :header-rows: 1

   * - Queues, Q
     - Queues holding cells, N
     - Least slack
     - Tolerated read latency L
   * - 40
     - 40
     - 4 slots, 8 cycles
     - 2 cycles
   * - 40
     - 32
     - 28 slots, 56 cycles
     - 50 cycles
   * - 40
     - 24
     - 52 slots, 104 cycles
     - 98 cycles
   * - 40
     - 16
     - 76 slots, 152 cycles
     - 146 cycles
   * - 64
     - 64
     - 4 slots, 8 cycles
     - 2 cycles
   * - 64
     - 48
     - 52 slots, 104 cycles
     - 98 cycles
   * - 64
     - 40
     - 76 slots, 152 cycles
     - 146 cycles

The bench runs below make one request to each of N queues in consecutive slots at Q = 40. Each
of the N queues holds three blocks. The requests go round the N queues eight times, one per slot,
and once every request of the first burst has left four more times, which drains the queues, so
each queue receives twelve requests in two bursts. The miss slots are those of both bursts.

.. list-table::
   :header-rows: 1

   * - Run
     - Queues holding cells, N
     - Read latency L
     - Miss slots
   * - ``test=round_robin +latency=2``
     - 40
     - 2 cycles
     - 0
   * - ``test=round_robin +latency=3``
     - 40
     - 3 cycles
     - 2
   * - ``test=round_robin +latency=4``
     - 40
     - 4 cycles
     - 2
   * - ``test=round_robin +active=32 +latency=50``
     - 32
     - 50 cycles
     - 0
   * - ``test=round_robin +latency=60``
     - 40
     - 60 cycles
     - 84

The run at 60 cycles keeps the order and the data of every cell through its misses. With all Q
queues holding cells, the burst therefore misses with any real controller. A late return holds the
FIFO and counts a miss, with no loss or reorder, and the request latency bound does not hold for
that burst. The FIFO length and the fetch rate are fixed by the requirements.

Head cache and pick hold
~~~~~~~~~~~~~~~~~~~~~~~~

With no read latency, earliest critical queue first needs a head cache of Q(b-1) cells, 120 at
Q = 40 (192 at Q = 64). The further slots, 64 at Q = 64, hold blocks that are reserved at a pick and
not yet read out, 16 blocks, which is 128 cycles of picks. Light load can leave up to three spare
cells in every queue (fetched for a group whose later requests have not yet come). Full rate after
that can need more slots than the cache has, about 384 at Q = 64 in the case of design review
finding R2. A pick therefore waits while fewer than four slots are free, and since the free count
includes reservations, no slot is ever written while still in use. The cost is delayed picks and
counted misses.

The hold cannot deadlock. When the entry at the head of the FIFO waits for its own pick, every older
request has left. Each other queue then holds at most three cells, the rest of its last block, and
the waiting queue holds none. At most 3(Q - 1) slots, 117 at Q = 40 (189 at Q = 64), are then used
or reserved, so ``head_room`` is 1 and only ``fetch_ready`` can delay that pick.

Demand FIFO
~~~~~~~~~~~

A demand is popped only by its pick, and its request cannot leave the FIFO before that. Between
two demands of one queue there are exactly three of its requests, so a queue with d unpicked
demands fills at least 4d - 3 FIFO entries. With D demands waiting over at most Q queues,
4D - 3Q <= 3Q + 1, so D <= (6Q + 1) / 4, which is 60 at Q = 40 (96 at Q = 64). The few requests
between the port and the FIFO add to this, well within 128 entries.

Tail cache
~~~~~~~~~~

Each queue holds at most three cells in an open block, 3Q cells in all, 120 at Q = 40 (192 at
Q = 64). This leaves at least 64 slots for 16 closed blocks waiting for DRAM. A closed block holds
four slots until its commit, so the full-block queue of 64 entries holds as many blocks as 256 slots
allow. When writes stall, the tail cache fills and ``in_ready`` falls, and no cell is lost.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
     - Sinks
   * - core_clk
     - port ``core_clk``, north centre
     - 1.06667 ns (937.5 MHz)
     - func
     - all logic but configuration, every SRAM clock pin
   * - cfg_clk
     - clock gate passing every other core_clk pulse
     - 2.13333 ns
     - func
     - ``pbm_cfg``
   * - scan_clk
     - port ``scan_clk``, north centre
     - 10 ns (100 MHz)
     - shift
     - every flop, through the same trunk

In ``shift`` mode ``scan_mode`` selects scan_clk at the root mux and ``scan_en`` forces every gate
on. cfg_clk rises on core_clk rising edges, so paths between the two clocks are timed at one
core period. The divider flop toggles freely and is set to 0 only at the edge at which the core
logic is reset, which can lengthen one cfg_clk cycle and never shortens one. ``cfg_phase`` is
the divider flop, high in the core_clk cycle that ends on a cfg_clk rising edge.

The constraints give every clock 32 ps of setup and 8 ps of hold uncertainty, with 5% early and
late derates. The memory macros get 10% instead, because their timing models are typical only,
and every slack on a path to or from a macro is therefore an estimate.

Clock gating
~~~~~~~~~~~~

Each region (tail, dram, head, sched) has one regional gate and one enable flop beside it on an
ungated leaf. The flop loads force | busy | wake at each edge, and its output gates the next
edge of the region.

* busy is the OR of every valid bit and non-idle state of the region that needs an edge: input
  and skid registers, the alignment register, pipeline and output valids, pulse registers,
  non-empty work queues and pending counts. State that only holds data (open blocks, cached
  cells, counts) does not keep the region awake.
* wake covers every event that another unit sends into the region. The sender ORs the D input
  and the Q output of its event register, so the region is clocked at the edge that captures
  the event and at the edge after it.
* force covers the core reset and the pointer rewrite after it.

A region that owns an input port keeps its ready output low while it may sleep. Ready loads
can_accept & (valid | busy) & init_done, the raw valid input is part of wake, and a ready at 1
keeps the region busy. A port whose region sleeps therefore raises ready two cycles after valid
rises. Output valids and pulses stay in busy until they clear, so no region sleeps with an
output high. Synthesis infers no gate below the regional gates.

Resets
~~~~~~

Each reset is asynchronous at its pin and passes through a two-flop synchronizer in its own
domain (core reset on the root clock, cfg reset on cfg_clk). Logic resets synchronously,
because the kit's scan flops have no asynchronous reset. Each pin must be held low for at least
four cycles of its clock, and the cycle after the last edge that resets the logic is the first
cycle after the reset. The cfg logic is reset at the third rising cfg_clk edge after
``cfg_rst_n`` falls, and the second rising edge after the pin rises is the last that resets it.

The core synchronizer's output goes straight to ``pbm_cfg``, and through a delay flop on the
root clock to the core_clk units, the divider and the slot phase flop. The core logic is therefore
reset at the fourth rising edge after ``core_rst_n`` falls, and the third rising edge after the
pin rises is the last that resets it. ``pbm_cfg`` lowers the AXI ready outputs at the first
cfg_clk edge that sees the synchronizer's output. That is the third or the fourth edge after the
fall, and never later than the edge that resets the core logic. The regional gates are forced on
from the synchronizer's output, and every region, idle or not, is reset at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - Effect
     - Ports
   * - Core alone
     - Empties every queue, both caches, the full-block queue, the lookahead, demand and
       outstanding-read FIFOs, and clears the beat and frame positions, the request counters,
       the requestable counts, the region block counts and the event counters. After it ends,
       both pointer register files are written to zero over 64 cycles, the active region size
       is loaded from ``REGION_SIZE``, and ``init_done`` rises.
       Configuration registers keep their values. Regional gates are forced on from the reset
       until ``init_done``.
     - ``in_ready``, ``dq_ready`` and ``dram_rd_ready`` low from the reset until after
       ``init_done``, output valids low, and the AXI ready outputs low from the first cfg_clk
       edge that sees the synchronizer's output high until the first that sees it low
   * - cfg alone
     - Queue enables to 0, ``REGION_SIZE`` to 0x3FFFF, AXI state cleared. The core keeps its
       state, its counters and its active region size. Frames that have started complete.
     - AXI ready outputs low during the reset
   * - Both
     - Both of the above
     - Both of the above

The packet processor, the egress scheduler and the memory controllers are reset with
``core_rst_n``, because the block cannot recognise a half-sent cell, a credit or a read return
from before a core reset. The divider has no reset of its own, so a four-state simulation holds
``core_rst_n`` high for three cycles before asserting it.

Clock trunk
-----------

The clock pins enter at the north centre, and the core_clk pin drives the root mux directly.
The mux is placed on the vertical centre line two rows inside the core's north edge. One trunk
buffer a row below the mux drives a trunk down the centre line. Five branch buffers hang on it,
each on the centre line level with what it feeds: one for each regional gate and one for the
ungated leaves. The cfg_clk gate is placed 2 um east of the root mux and has a branch of its own
on the mux output. Each regional gate is placed at the centroid of its sinks, with its enable
flop 3 um east of it. The ungated leaves hold only the enable flops, the slot phase flop, the
divider, the reset synchronizers and the core reset's delay flop. Once the placer has legalised them, the gates are fixed,
because the tree builder moves a clock gate that drives one of its nets to the centre of that
net's sinks. In candidate_4's flow it moved the four gates by 20 to 45 um, the dram gate 37 um
north (``runs/regional_gates.rst``).

The dram region's sinks lie in four groups: the port registers along the south edge, west and
east of the pointer register files, the free block list near the north centre, and about 50
registers beside the head banks. A single tree over them has its root at the centre of their
box, near the die centre, and in run ``candidate_4`` every south corner leaf was fed from 37 um
north of the gate and back, which made them the block's latest leaves. The region is therefore
built as four trees (``TREE_GROUPS``), and in the derivative as five, with its head region as
two. Its sinks are grouped by place from four seeds, the sink
farthest from their centroid and then each sink farthest from the seeds so far, and each group
takes a ``BUFx16f`` fixed beside the gate that drives the root of its own tree. With three
groups the registers beside the head banks join the south-east group, whose box then reaches
99 um north and puts that tree's root halfway up. A group buffer at its group's centre leaves
the gate driving three long wires, with a 155 ps edge at their ends, and the region's mean came
50 ps later than with one tree.

The tree builder then builds a tree below each regional gate, below the cfg_clk gate and below
the ungated branch. Its trees for regions that span most of the block's height leave some
leaves up to 60 ps later than the rest, so the tree stage corrects them in this order:

#. A tree net that drives ten or more buffers over 60 um or more, its driver included, is split
   into groups of about six by place, each driven by a ``BUFx12f`` at its centre. Where the
   net drives nothing else, its driver moves to the centre of those buffers, since the tree
   builder places it at a point of its H-tree that can lie far from them.
#. A leaf of the ungated branch whose sinks span 60 um or more, its driver included, is split
   by place into groups about 60 um across, each driven by a ``BUFx12f`` at its centre. The
   enable flops stand beside their gates across the die, and one leaf that reached four of them
   gave the far ones a 64 ps edge at TT, over the 60 ps limit for clock pins.
#. The SRAM clock pins, detached before the trees were built (design review finding R9), each
   get a ``BUFx12f`` beside their pins, driven from the net above the leaf buffer nearest to
   them and never from a net that drives registers, so that they sit at the depth of the flops.
#. A register that the tree builder hung on a net above the leaves moves to its nearest leaf.
#. A leaf driver whose sinks arrive more than 12 ps after its region's mean is sized up one
   step, up to ``BUFx16f``, in up to three rounds.
#. Delay buffers ahead of each branch buffer bring every region's mean to that of the latest
   region, as the trees left it. No round raises a branch above that target, and a last round
   of ``BUFx2`` closes the remainder. cfg_clk and the ungated leaves aim at the same mean, which
   is the reference that every port is timed against in shift mode.
#. Every leaf more than 60 ps earlier than the block's latest leaf takes up to four ``BUFx2``
   ahead of its driver.

The band of 60 ps keeps the skew within its 80 ps limit with room for routing: in run
``candidate_3`` a band of 50 ps gave 53.0 ps of skew at SS on extracted wires. A narrower band
delays more leaves, and with release 1.2's pins, whose DRAM pins reach both south corners, 50 ps
delayed 116 to 318 leaves where 60 ps delayed 33 to 147 (``runs/candidate_4.rst``).

Planned early sinks
~~~~~~~~~~~~~~~~~~~

Two kinds of sink take their clock earlier than the rest of their region by a planned amount,
because their hold checks need delay that the tree can give more cheaply than hold buffers.
Trial ``hold_causes`` split the hold need of release 1.2's base, without the tree stage's hold
buffers, into its terms:

* A port capture register takes an input port at its D pin through combinational cells alone
  (``in_data`` into the alignment register, ``dram_rd_data`` into the return skid register,
  and the like). Its hold check runs from the reference register's early arrival, where the
  minimum input delay of 0 sits, to its own late arrival, with no reconvergence credit. It
  therefore pays the whole early-to-late spread of its clock path, 33.8 ps at FF at the median, and the registers of the dram region
  also sit 17.9 ps after the reference. Need at FF: 31.2 ps at the median, 42.4 ps at the 90th
  percentile, on 829 endpoints that hold 2,389 of the 4,196 buffers.
* An SRAM input has a hold time of 50 ps in the macro's Liberty, for every slew and at every
  corner, while its SRAM's clock pin sits level with the flops that drive it (0.8 ps apart at
  the median) and two ``u_links`` macros sit about 21 ps after them. Need at FF: 12.2 ps at the
  median, 23.0 ps at the 90th percentile and 33.2 ps at most, on 615 inputs that hold 716
  buffers.

The offsets are set at FF, where the hold need is, and measured there on the early arrival.
A clock delay at SS is about 1.48 times the same delay at FF (the leaf spreads of trial
``hold_causes``, 50.0 ps against 33.8 ps), so each offset is that much larger at SS. A port
capture group takes its clock up to 18 ps before its region's mean at FF, and an SRAM clock pin
24 ps before it, each with a tolerance of 6 ps.

The early port set is chosen by timing, on the tree stage's placement estimate before its hold
repair. A register joins it when an input port's hold path ends at its D pin with less than the
stage's hold margin, its D pin has at least (18 + 6) x 1.48 + 10 = 45.5 ps of setup at SS, and
it is clocked inside a region's tree, so that the enable flops and the reset synchronizers on
the ungated leaves stay out. The registers of one leaf form a group. A group moves by the
offset or by the least hold slack of the paths that leave its registers less the margin,
whichever is smaller, and a group whose move would be under the tolerance stays where it is.
Paths into SRAM inputs and scan inputs are left out of that slack, because the SRAMs move
earlier too and each group's chain passes to a normal register once.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Bound
     - Port capture groups, up to 18 ps early at FF
     - SRAM clock pins, 24 ps early at FF
   * - Port registers within 5% of the period (53.3 ps) of the mean at every corner, as
       signoff requires
     - at SS, (18 + 6) x 1.48 = 35.5 ps and the spread of one leaf, about 13 ps, 48.8 ps in all
     - not a port register
   * - Skew over every core_clk sink, at most 80 ps
     - counted with the rest
     - at SS, (24 + 6) x 1.48 = 44.4 ps before the mean against the latest leaf about 25 ps
       after it, 69.4 ps
   * - Setup at the early pins, SS
     - at least 10 ps after the move, by the choice of the set
     - at least 131.5 ps into the 11 macros with hold need in release 1.2's base, so at least
       96 ps after the move; the tree stage lists the setup at every early pin
   * - Hold on the paths that leave them, FF
     - at least the margin, by the choice of the move
     - at least 166.4 ps in release 1.2's base
   * - Insertion at most 350 ps
     - lowered at those pins
     - lowered at those pins

The read paths out of the SRAMs gain the SRAM offset. Early groups move the block's mean
arrival, which the port budgets reference, by a few ps, and the constraints pick the reference
register again, so the budgets follow the new mean.

The early sinks are built after the balancing steps of the tree stage. A group that fills its
leaf keeps the leaf's driver, and a group that shares one moves to a copy of that driver at the
group's centre, fed from the net above it. Each SRAM keeps the buffer it was given. Then, in up
to four rounds on placement estimates, a driver whose sinks arrive after the target by more than
the tolerance takes its input from the net one level higher in the tree, and a driver whose
sinks arrive before it by more than the tolerance takes the nearest whole number of ``BUFx2``
(about 8 ps each at FF), at most four, ahead of it. The region's mean is taken over its
registers. The chains are reordered after the early leaves exist, so that each group is one run
of its chain. The stage lists every early driver against its target, with the setup at its pins,
in ``reports/4_cts_early.txt``, and counts those left outside the tolerance.

Release 2.0 does not build the early sinks. Their script left the flow after commit ba1eb7d,
where its last version (commit 8d1c911) stands behind ``EARLY_SINKS`` = 0. In
trials t5 and t7 the set came out as planned, 690 port hold paths in 49 groups, but after the
rounds 51 and 52 of the 61 drivers were outside the tolerance, most of the dram groups 50 to
100 ps after their target, because a raised driver is fed from a net whose driver stands far
from it and no round checks that a raise made the driver earlier (``runs/hold_recovery.rst``).
Without them, the delay cells, the smaller tree-stage margin and the cfg_clk exception brought
the hold buffers to 1,121 after global routing and 1,505 after the ECO stage's two rounds
(trial t6, ``runs/flow_t6.rst``).

The trunk, its branches and every tree net above the leaves carry a non-default rule of three
times the width on M6, which cuts their resistance there to a third, and 0.072 um of spacing
there, which the LEF's spacing table asks beside any M6 wire wider than 0.033 um. The rule
states that spacing because the router keeps a net with a rule of its own to that rule's spacing
alone: at twice the minimum (0.064 um) a wide piece of run ``candidate_1`` stood 0.064 um from a
signal wire. The width is an odd multiple of the minimum because the kit forbids an even
multiple on any M6 piece shorter than 0.64 um (rule M6.W.3), and the router makes such pieces at
jogs and via landings: the double width of run ``closing`` left two markers of that rule. M4 and
M5 keep the default rule, because the kit allows only rectangles on them and a wide wire's bends
and via landings break that, and M7 keeps it, because a wider wire does not fit between the
tracks reserved there. The leaf nets keep it too. While the ECO stage routes, the M6 tracks
within 0.072 um of a wide piece are blocked wherever no wire stands on them yet, and a track that
the piece covers in part is blocked for 0.072 um past each end of the piece. The router keeps a
new wire only the default spacing from a ruled net (seven markers in run ``candidate_2``), and
in run ``candidate_5`` it put a new wire's end 0.071 um past the end of a wide piece of
``clknet_0_clk_head``. ``make clock-wires`` lists the wide-rule
pieces on M6 of a routed database by width, direction and length. Clock nets are routed on M4 to
M7. ``make trunk-report`` measures the result at SS and FF from the clock pin, with the driving
cell that the constraints put at the pin left to the top.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Position
     - Cell
   * - Root mux
     - ``AO22x2_ASAP7_75t_SL``
   * - Regional gates and the cfg_clk gate
     - ``ICGx4_ASAP7_75t_SL``
   * - Trunk and branch buffers, tree roots
     - ``BUFx16f_ASAP7_75t_SL``
   * - Tree buffers
     - ``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f``, SLVT
   * - SRAM clock buffers, split buffers
     - ``BUFx12f_ASAP7_75t_SL``
   * - Balancing delay buffers
     - ``BUFx4_ASAP7_75t_L`` (about 26 ps), then ``BUFx2_ASAP7_75t_SL`` (about 12 ps)

The limits are those on insertion from the clock pin, on skew and on the enable path. The split
of the insertion between the trunk and the trees below the gates is a plan, by which the trunk
and the balancing delay are built. The table gives both at SS, with what release 2.0 builds on
extracted wires, and for the derivative what its trial tree builds on the tree stage's placement
estimate and what its first full pass and release 3.0 build on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Item
     - Limit or plan
     - Release 2.0, final, extracted (run ``candidate_6``)
     - ``kersey_pbm_q64``, tree stage, placement estimate (run ``q64_trial``)
     - ``kersey_pbm_q64``, final, extracted (run ``q64_pass_1``)
     - ``kersey_pbm_q64``, final, extracted (run ``q64_pass_3``, release 3.0)
   * - Root to regional gate clock pin, tail / dram / head / sched
     - plan, 150 ps
     - 133.4 / 145.8 / 150.2 / 158.3 ps
     - 165.0 / 157.0 / 152.4 / 141.3 ps
     - 159.8 / 157.5 / 148.8 / 141.2 ps
     - 157.5 / 154.3 / 145.5 / 138.0 ps
   * - Gate to the latest leaf or SRAM clock pin of its region
     - plan, 200 ps
     - up to 193.5 ps (tail, 326.9 - 133.4)
     - up to 213.1 ps (head, 365.5 - 152.4)
     - up to 205.4 ps (head, 354.2 - 148.8)
     - up to 189.3 ps (sched, 327.2 - 138.0)
   * - core_clk insertion from the clock pin
     - limit, at most 350 ps
     - 274.9 to 328.3 ps
     - 305.4 to 365.5 ps
     - 290.5 to 354.2 ps, over the limit
     - 288.1 to 333.5 ps
   * - cfg_clk insertion from the clock pin
     - limit, at most 420 ps
     - 339.9 ps
     - 344.5 ps
     - 341.5 ps
     - 341.0 ps
   * - Skew over every core_clk sink, regions and SRAMs included
     - limit, at most 80 ps
     - 53.4 ps
     - 60.1 ps
     - 63.6 ps
     - 45.4 ps
   * - Enable flop to regional gate
     - limit, one cycle less the 200 ps by which the gate leads the leaf, clock-to-output, gate
       setup, 32 ps uncertainty and 5% derate, about 700 ps (about 650 ps with the largest ICG)
     - least slack 664.1 ps (tail)
     - least slack 614.8 ps (tail)
     - least slack 646.6 ps (tail)
     - least slack 649.8 ps (tail)

Release 2.0 goes beyond the planned 150 ps at the head and sched gates and stays inside the
insertion limit. The balancing delay ahead of each gate is the reserve that a deeper tree takes.
In run ``q64_trial`` the sched region gained a fifth tree level, and its balancing delay fell by
one ``BUFx4``, so that its gate's clock pin moved from 171.5 to 141.3 ps on the placement
estimate (release 2.0's tree stage against the derivative's). The tree stage's estimate reads
the clock wires slow and lies above the extraction (release 2.0's latest sink at 363.8 ps on the
estimate and 328.3 ps extracted), so the limits are judged on the extracted, routed block. The
derivative's first full pass saw its latest sink fall only from 365.5 to 354.2 ps, which missed
the limit by 4.2 ps at SS. Its latest sinks are two SRAM clock pins (``u_head/u_links`` and
``u_dram/u_tail_pointers``), each at the end of a branch with long wires from its region's root
(``runs/q64_pass_1.rst``). Release 3.0 builds the derivative's dram region as five trees and its
head region as two (``TREE_GROUPS`` in ``flow/kersey_pbm_q64/layout.mk``), so that those SRAM
clock pins hang on trees of their own side of the region. Its latest sink is then a head flop at
333.5 ps, and skew falls from 63.6 to 45.4 ps (``runs/q64_tree_grt.rst``, ``runs/q64_pass_3.rst``).

In run ``first_pass``, before these corrections, the gates' clock pins saw 193 to 220 ps at SS
and insertion reached 423.0 ps with 111.3 ps of skew. The analysis of that run is kept in the
run records.

Port budgets
------------

Each budget is the share of the cycle taken outside the block, counted from the block's mean
leaf clock arrival at the same corner. The mean is taken over the clock's registers, each at
its latency midway between early and late arrival, with clock gates and macros left out. The
constraints set the reference with ``at_mean_arrival``, which picks the register whose clock
arrival lies nearest that mean at every corner. Every port is
registered at its edge, and every valid/ready port has a skid register, so that a ready input
arriving 590 ps into the cycle only drives load enables. In the constraints each input is driven
by a ``BUFx2_ASAP7_75t_L`` and each port is loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input
     - Output
   * - West
     - ``in_``
     - core_clk
     - 430 ps
     - 430 ps
   * - East
     - ``eg_``, ``dq_``
     - core_clk
     - 430 ps
     - 480 ps
   * - South
     - ``dram_``
     - core_clk
     - 590 ps
     - 590 ps
   * - North
     - ``axi_``
     - cfg_clk
     - 1,070 ps
     - 1,070 ps
   * - North
     - ``cfg_phase``
     - core_clk
     -
     - 530 ps
   * - North centre
     - ``scan_``, and every port in shift mode
     - its clock
     - 20% of the period
     - 20% of the period

The west edge has one budget, so it binds ``in_ready`` too. ``cfg_phase`` takes about half the
core period, the share that the north edge gives the outside. Every minimum outside delay is 0.

Floorplan
---------

Outline
~~~~~~~

The core was sized at RTL freeze from a utilization of 52%, counted as standard-cell and macro
area over core area, as near square as whole rows (0.270 um) and sites (0.054 um) allow, and a
margin of 2.16 um, eight rows, surrounds it. The floorplan stage now builds that outline as a
fixed count of rows and sites (``CORE_ROWS`` and ``CORE_SITES`` in ``flow/layout.mk``), so that
a change of the netlist cannot move it. The figures of ``kersey_pbm`` below are those of run
``closing_3`` (``build/flow/reports/2_floorplan.txt``). Release 2.0's netlist, with the
saturating error counters in the RTL, has 9,400.5 um2 of standard cells at the floorplan, 52.06%
of the same core, where sizing from the utilization would have widened the core by 0.270 um.

The derivative ``kersey_pbm_q64`` is sized by the same rule from its netlist in run
``q64_trial``, and its rows and sites are set in ``flow/kersey_pbm_q64/layout.mk``. Its outline
is proposed from that trial and is fixed in its locked limits at its RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 20 24 24 32

   * - Item
     - ``kersey_pbm``, Q = 40 (run ``closing_3``)
     - ``kersey_pbm_q64``, Q = 64 (run ``q64_trial``)
     - Derivation
   * - Standard cells at the floorplan
     - 9,377 um2
     - 11,731.1 um2
     - after the netlist clean-up and the scan swap, before taps and spares
   * - Macros
     - 12,406 um2
     - 12,406.2 um2
     - 12 macros, see below
   * - Core area needed
     - (9,377 + 12,406) / 0.52 = 41,891 um2
     - (11,731.1 + 12,406.2) / 0.52 = 46,418 um2
     - standard cells and macros at 52%
   * - Core
     - 204.660 um square, 41,886 um2, 758 rows of 3,790 sites
     - 215.460 um square, 46,423 um2, 798 rows of 3,990 sites
     - nearest square of whole rows and sites (``CORE_ROWS``, ``CORE_SITES``)
   * - Utilization at the floorplan
     - 52.01%
     - 51.99%
     -
   * - Die
     - 208.980 um square, 43,673 um2
     - 219.780 um square, 48,303 um2
     - core plus 2 x 2.16 um each way
   * - Aspect
     - 1.0
     - 1.0
     - at most 1.2

The derivative's pins are release 2.0's on the same edge and layer, with the same shape and order
along each edge. The pins of the east and north edges move out with their edge, and every pin
moves 5.424 um along its edge, half the die's growth of 10.800 um rounded up to the 0.048 um
pitch of M4 and M5. The pin file is generated by ``scripts/pin_file_level.py``
(``make pin-file-q64``).

The plan's estimate of 9,000 um2 of standard cells (design review R14) fell 4% short of the
floorplan's figure at Q = 40. After spares, trees, hold repair, routing and the ECO stage, 54.85%
of the core is in standard cells, taps and macros (signoff's utilisation in run ``closing_3``).

Size
~~~~

The block was planned at about 50,000 instances. At Q = 40, the smallest legal value, release
2.0 (run ``candidate_6``) has 69,320 cells from flow synthesis and 71,678 placed standard cells,
of which 949 are spare cells and 1,390 are hold buffers, and 12 macros, with tap, end-cap and
fill cells not counted. The logic grows with Q through per-queue state (requestable counts, head
and tail lists, region counts) and the lookahead FIFO of 3Q + 1 entries, and all 12,395 flops of
the logic are scan flops, as are the 73 spare flops. Earlier runs placed more cells because of
hold repair, with 7,798 hold buffers in run ``first_pass``, most on shift paths into SI, and
4,208 in run ``closing_3``, which placed 73,216 cells. Of the legal values of Q, 40 comes nearest
the planned 50,000 instances, and the size was accepted at that value.

At Q = 64 the derivative ``kersey_pbm_q64`` has 86,799 cells from flow synthesis (run
``q64_trial``), 1.25 times release 2.0's. Scaled by release 2.0's final count over its
synthesis, the derivative was expected at about 89,750 placed cells, and its goal is at most
92,000. Its first full pass placed 88,952 (run ``q64_pass_1``), of which 1,170 are spare cells
and 1,872 hold buffers, so the plan's estimate of about 90,000 placed cells at Q = 64 holds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Q = 40 (run ``candidate_6``)
     - Q = 64 (run ``q64_trial``)
   * - Flow synthesis
     - 69,320
     - 86,799
   * - Floorplan, after clean-up and scan swap
     - 64,736 (9,400.5 um2)
     - 80,637 (11,731.1 um2)
   * - Detailed placement, spares and chains in
     - 69,404
     - 86,055
   * - Tree stage
     - 71,305
     - 88,327
   * - Global routing
     - 71,424
     - 88,599
   * - Final
     - 71,678
     - 88,952 (run ``q64_pass_1``)

The cells and flops of each unit from flow synthesis, before the scan swap and the clean-up, are
given below. The figures at Q = 40 are those of a synthesis of the same commit in run
``q64_trial``, whose synthesized database (``1_synth.odb``) is byte-equal to release 2.0's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, Q = 40
     - Cells, Q = 64
     - Flops, Q = 40
     - Flops, Q = 64
   * - ``pbm_tail``
     - 22,486
     - 25,427
     - 4,311
     - 4,767
   * - ``pbm_dram``
     - 13,221
     - 16,431
     - 2,753
     - 3,257
   * - ``pbm_head``
     - 13,157
     - 17,686
     - 2,072
     - 2,744
   * - ``pbm_sched``
     - 19,300
     - 25,964
     - 3,058
     - 4,210
   * - ``pbm_cfg``
     - 1,104
     - 1,239
     - 190
     - 214
   * - Clocking and top
     - 52
     - 52
     - 11
     - 11
   * - Block
     - 69,320
     - 86,799
     - 12,395
     - 15,203

Macros
~~~~~~

The macros are the kit's fakeram abstracts, and their sizes are taken as given.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128`` (cache banks)
     - 8
     - 16.72 x 84.00
     - 11,236
   * - ``fakeram7_256x32`` (slot memories)
     - 2
     - 8.36 x 42.00
     - 702
   * - ``fakeregfile_64x64`` (pointer files)
     - 2
     - 8.36 x 28.00
     - 468
   * - Total
     - 12
     -
     - 12,406

The tail banks form a block of two columns near the west edge, each two banks high. Pair A is
the outer column and pair B the inner one, mirrored so that their pin edges face a 20 um channel
that holds the tail datapath and opens south toward the DRAM ports. The head banks form the same
block near the east edge. Each slot memory stands beside the inner column of its cache, toward
the centre, with its foot level with the lower bank. The two pointer register files stand back
to back at the south centre. The layout scripts find macros, ports and regions by query and
place each macro on a row that puts its pins on M4 tracks. Standard cells are placed without
fences.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Spacing
     - Value
     - Setting
   * - Core edge to the outer bank column
     - 8.64 um
     - ``BANK_EDGE_STRIP``
   * - Channel between the bank columns
     - 20.0 um, 16.0 um clear of halos
     - ``BANK_CHANNEL``
   * - Between the two banks of a column
     - 0.24 um, so a column is 168.24 um high
     - ``BANK_GAP``
   * - Halo around every macro
     - 2.0 um
     - ``MACRO_HALO``
   * - Bank column to its slot memory
     - one halo, rounded to whole sites toward the column
     -
   * - Core's south edge to the pointer files
     - 10.8 um
     - ``POINTER_RISE``
   * - Between the pointer files
     - one halo, astride the centre line
     -

The bank columns are placed as high as the row and track rules allow. In run ``closing_3``
the macros stood as follows, in die coordinates.

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
   * - ``u_tail/u_bank_0`` and ``_1`` (pair A)
     - 10.800 to 27.520
     - 36.720 to 204.960
   * - ``u_tail/u_bank_2`` and ``_3`` (pair B)
     - 47.520 to 64.240
     - 36.720 to 204.960
   * - ``u_tail/u_links``
     - 66.204 to 74.564
     - 36.720 to 78.720
   * - ``u_dram/u_tail_pointers``
     - 95.148 to 103.508
     - 12.960 to 40.960
   * - ``u_dram/u_head_pointers``
     - 105.516 to 113.876
     - 12.960 to 40.960
   * - ``u_head/u_links``
     - 134.406 to 142.766
     - 36.720 to 78.720
   * - ``u_head/u_bank_2`` and ``_3`` (pair B)
     - 144.720 to 161.440
     - 36.720 to 204.960
   * - ``u_head/u_bank_0`` and ``_1`` (pair A)
     - 181.440 to 198.160
     - 36.720 to 204.960

The columns end 1.86 um below the core's north edge and leave 34.56 um of core below them for
the channels' south mouths. The centre between the slot memories is 59.8 um wide.

Pins
~~~~

Release 2.0 keeps every pin of release 1.2 on its edge, layer, position and size, so that the
top's abstract of release 1.2 still fits. ``flow/pins.txt`` lists each signal pin's layer and
shape. It is generated by ``make pin-file``, which rebuilds release 1.2 (commit 9eb08b8) through
its placement stage at 12 threads and reads the pins there with ``scripts/pin_file.py``. The
floorplan stage creates every pin from the file and fixes it, and no later stage places pins. It
then holds the file to the sides below and stops on a pin off its side or layer. The CI
floorplan check holds the placed design's pins, and with ``--routed`` the routed design's, to
the file by name, layer and shape.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span along the edge (um)
     - Layer
   * - West
     - ``in_``
     - 53.04 to 197.54 from the south edge
     - M4
   * - East
     - ``eg_``, ``dq_``
     - 36.05 to 158.47 from the south edge
     - M4
   * - South
     - ``dram_``
     - 1.68 to 206.18 from the west edge
     - M5
   * - North
     - ``axi_``, ``cfg_phase``, ``core_rst_n``, ``cfg_rst_n``
     - 74.64 to 134.38 from the west edge, between the slot memories
     - M5
   * - North centre
     - ``core_clk``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 92.50 to 116.42 from the west edge, 24 um about the die's centre line
     - M5

The spans are read from ``flow/pins.txt``, from the pins' outer edges.

Routing layers
~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and clock nets on M4 to M7. M1 holds only cell pins and supply
rails, and M8 and M9 carry the power mesh. One M7 track in three across the whole die is
reserved for the top. M7 runs vertically at a 64 nm pitch from a first track 16 nm inside the
die's west edge, and the reserved tracks are the first and every third after it, 192 nm apart.
Each is entered as a full-height routing obstruction at the floorplan, before the grid and the
clock tree, 1,089 of the 3,266 tracks in run ``closing_3``. A strap wider than the minimum
cannot fit between two reserved tracks, so M7 carries no power straps, only minimum-width via
landings on free tracks.

Design rules before routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs at placement, after the tree and at global routing hold every signal net to a
fanout of 32 and aim at 80% of the Liberty's slew and capacitance limits. These settings live
in the flow's own sessions (``flow_repair_design`` in ``flow/scripts/common.tcl``), and the
hand-off constraints carry none of them. Clock nets belong to the tree and are left out.

The fanout limit follows from the slew of the weakest buffer that the repairs use,
``BUFx2_ASAP7_75t_L``. At SS with a 160 ps input slew its output slew is 270.1 ps at 46.08 fF
and 536.9 ps at 92.16 fF, so it reaches 288 ps, 10% under the Liberty's 320 ps, at about
49 fF. A load costs 0.5 to 0.7 fF of input pin and up to about 0.9 fF of wire: on the
global-route estimate of trial ``design_rules``, nets of 8 to 32 loads carry 1.2 fF a load at
the median and 1.5 fF at the 90th percentile. 49 fF at 1.5 fF a load gives 32 loads.

The repair reports some nets over the limit and leaves them: three, of 34 to 41 loads, in a
placement of candidate 4's flow, one of them with its 41 loads in a column 1 um wide. Each
repair of the flow (``flow_repair_design`` in ``flow/scripts/common.tcl``) therefore splits such
a net by place: its loads are sorted along the longer side of their box and cut into equal runs
within the limit, each behind a ``BUFx4f`` at the run's centre, and the repair runs again to
size them. Clock nets are left to the tree stage.

The margins cover what extraction adds to the estimate. The loads of ``u_dram/net6731`` in run
``closing_2`` passed the repair at global routing and read 349 ps at SS once extracted, 9%
over the limit. A repair that aims at 256 ps leaves room for that growth under 288 ps. The ECO
stage runs the same repair with 10% margins on the extracted wires, so it finds nothing to fix
when the earlier repairs have held.

The margins do not cover a long wire. Before routing, the far loads of a net read about the slew
at its driver pin, and extraction adds what the wire's own resistance gives. In run
``candidate_4`` the repeater nets of ``u_tail``, 121 to 132 um long on M3 and driven by
``BUFx3``, read 170 to 191 ps on the global-route estimate and 176 to 292 ps extracted, and
``u_tail/net6195`` went over the ECO stage's 288 ps. The 390 nets that a ``BUFx2`` drives to
32 loads and that read over 150 ps on both, none longer than 78 um, read at most 6.5 ps more
once extracted, and 8.8 ps less at the median. At global routing, ahead of its
repair, every buffer that drives a signal net longer than 110 um (``LONG_NET_UM``) and is weaker
than ``BUFx6f`` (``LONG_NET_BUFFER``) takes that cell, which adds no instance. The length
takes in the 121 to 132 um repeater nets with room below them, and a wire-length limit in the
repair itself would have added 43 buffers at 120 um and 170 at 100 um on candidate_4's global
route.

The setup repair at global routing removes buffers, and its hold buffers and the incremental
route change loads, after the design repair there has run. On candidate_4's saved global route
five nets were back over 256 ps, one of them ``u_tail/net8407``, a ``BUFx2`` with 32 loads at
296.6 ps (293.4 ps extracted), which the ECO stage then buffered. The stage therefore repeats
the design repair after its incremental route and routes what that repair changes.

The scan enable has 12,473 loads and is static in both modes, so only the limits bind it. Its
tree is built by location at placement (``flow/scripts/enable_tree.tcl``): the loads are cut
into bands by y and each band into runs of 24 by x, each run takes a ``BUFx4f`` at its centre,
and the same cut groups those buffers under ``BUFx12f`` buffers. The repair then fixes what is
left over the limits.

Setup margin
~~~~~~~~~~~~

Every setup repair of the flow aims at 15 ps of slack at SS: at placement, after the tree, at
global routing and in the ECO stage (``SETUP_SLACK_MARGIN``). The goal in signoff is 10 ps. The
other 5 ps cover what the global-route stage's hold repair and the legalization after it move,
3.0 ps in trial t6. The estimate read 6.6 ps and 13.7 ps under the extraction in trial t6 and
in release 1.2's base, and that gap is left as a cushion. Hold repairs keep the same margin, so
a delay cell goes only where setup stays 15 ps clear. In the ECO stage the setup pass at SS
comes after the hold passes of each round, and a later round repeats it while setup reads under
10 ps, because a hold pass at FF times no SS setup (trial ``setup_causes``).

Hold repair
~~~~~~~~~~~

Hold is repaired after the tree, at global routing and in the ECO stage. The first two repair
on placement and global-route estimates with a margin of 5 ps, and the ECO stage repairs on
extracted wires with a margin of 10 ps, one mode and one corner a pass. Repairs may use the
kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the platform bars with every other
fractional-drive cell. An ``HB4xp67`` gives about 34 ps at FF where a ``BUFx2`` gives 16 ps,
for 1.4 times the area, so a path needs fewer cells for the same delay.

The tree and global-route sessions time SS and FF together, and there cfg_clk takes the other
corner's latency up to its divider gate: hold between core_clk and cfg_clk reads up to 115 ps
short at FF where one corner a session reads about 1 ps (trial ``hold_causes``). Those two
repairs therefore leave hold between the two clocks out, and the ECO stage, which times one
corner a session with the hand-off constraints, repairs it.

The tree stage's 5 ps margin is half the ECO stage's, because the ECO stage repairs what
extraction and routing move. After its first route it extracts the result again and times
both modes at SS, TT and FF, and while a mode and corner has hold under 6 ps it repairs hold
there and routes the change, in up to three rounds. A round also repeats the setup pass while
setup at SS reads under 10 ps.

The resizer backs out some of the hold buffers that it inserts, and the net of a backed-out
buffer's driver keeps the estimate that it took while the buffer stood, so a repair can read an
endpoint as met that the extraction reads under the margin. At both queue counts each hold
repair of the ECO stage is therefore followed by a re-read (``flow/scripts/eco_reread.tcl``):
every net whose pins are unchanged goes back to the extraction, the repair runs again while an
endpoint stays under the margin, up to two passes, and an endpoint that is still under it takes
a delay cell at its own pin.

The 6 ps are the 5 ps goal and a guard of 1 ps (``ECO_HOLD_GUARD``) for the spread between two
runs that share one global route. Candidate_1 was started on two machines with one global route
and read -2.2 against -1.6 ps of hold in func mode at FF and -43.4 against -44.3 ps in shift
mode at SS before its ECO stage, 0.9 ps apart at most. Candidates 2 and 3 share one detailed
route and differ only in the ECO stage's routing, and read +5.2 and +5.003 ps at FF. The ECO
stage's own sessions and signoff read candidate_3 within 0.01 ps of each other. The guard covers
the largest of these spreads. The two trials of candidate_3's record stopped at detailed
routing, so they give no hold figure. Without the guard, candidate_3's ECO stage read 5.0 ps at
FF after its first round and ran no second one, which left signoff 0.003 ps over the goal.

Scan
----

Every flop is an SDFH scan flop, swapped in by ``flow/scripts/scan_swap.tcl`` at the floorplan,
because the kit's scan replacement does not run on ASAP7. The flop has only the inverted output
QN, so each stage inverts the shifted data, and none has an asynchronous reset. Eight chains are
stitched by ``flow/scripts/scan_stitch.tcl`` on the globally placed database. Chain n runs from
``scan_in[n]`` to ``scan_out[n]`` and shifts on scan_clk at 100 MHz in shift mode. Each region's
flops are ordered along 4.32 um strips, alternating direction from strip to strip, and the order
is cut into that region's chains. The regions take the chains in the order tail, tail, dram,
dram, head, sched, sched, cfg, and each region's flops are split evenly between its chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Region
     - Flops, release 2.0
     - Flops, derivative
   * - 0, 1
     - tail
     - 2,168 each
     - 2,395 and 2,396
   * - 2, 3
     - dram
     - 1,386 each
     - 1,638 each
   * - 4
     - head
     - 2,087
     - 2,763
   * - 5, 6
     - sched
     - 1,536 each
     - 2,118 each
   * - 7
     - cfg and the ungated flops of ``pbm_clocking``
     - 201
     - 227
   * - All
     -
     - 12,468
     - 15,293

The lengths are those of the final netlists of runs ``candidate_6`` (release 2.0) and
``q64_pass_3`` (the derivative), as the chain stitching reported them and
``scripts/scan_shift_sim.py`` shifted them, the spare flops included. They agree with the trunk
report's sinks per region less the SRAM clock pins.

Once the trees exist, each chain is reordered so that the flops on one leaf net follow each
other, with the leaves taken in strip order, because consecutive flops that share a clock
arrival need no hold buffer on their shift path. No chain ends on the first stage of a reset
synchronizer. Each chain ends on an AND2 with ``scan_mode`` ahead of its port buffer, so
``scan_out`` is low in func mode and known after reset. The shift paths are left free of case
analysis in the flow, so that hold repair covers them.

Spare cells
-----------

Later functional fixes are made in metal only, so the block carries spare cells.
``flow/scripts/spares.tcl`` adds them after global placement, ahead of the chains and the
trees. A group goes at each point of a 22 um grid that lies at least 3 um off every macro and
within 22 um of a gated flop, and takes the unit of the nearest flop. Groups are then added at
the flops of a unit that are still more than 30 um (Manhattan) from that unit's groups, the
farthest first. Each group holds the following cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``TIELOx1``
     - 1
     - ties every input of the group
   * - ``INVx2``, ``BUFx2``
     - 2, 1
     - inversions and repeaters
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - simple gates
   * - ``AOI21x1``, ``OAI21x1``, ``AO22x1``
     - 1 each
     - complex gates and a mux
   * - ``XOR2x1``
     - 1
     - a compare or a counter bit
   * - ``SDFHx1``
     - 1
     - a register

Every gate input and the flop's D pin go to the group's tie, so every spare output is constant.
The tie and the gates carry dont_touch, so that repair and the ECO stage leave them alone. The
flop does not, because the tree builder stops on a register that carries one. It is named into
its group's unit, clocked from that unit's regional gate and stitched into that unit's chain, so
that a fix which needs a register finds one on the right clock, and its clock pin is already a
leaf of the tree. A fix then only rewires D and QN, and the chain stays whole.

Release 2.0 places groups in the four units behind regional gates (``pbm_tail``, ``pbm_dram``,
``pbm_head`` and ``pbm_sched``), and ``pbm_cfg`` and the clocking cells carry none. The
derivative ``kersey_pbm_q64`` places them in ``pbm_cfg`` too. Every group holds the 13 cells
above, so a unit's spare cells are 13 times its groups. The final databases of the two releases'
runs hold these groups, as ``make check-spares`` reported them
(``build/flow/reports/spare_cells.txt`` and its twin under ``build/kersey_pbm_q64``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0 groups (``candidate_6``)
     - Farthest flop from a group
     - Derivative groups (``q64_pass_3``)
     - Farthest flop from a group
   * - tail
     - 25
     - 24.9 um
     - 24
     - 27.4 um
   * - dram
     - 19
     - 29.4 um
     - 19
     - 21.4 um
   * - head
     - 15
     - 24.4 um
     - 19
     - 25.3 um
   * - sched
     - 14
     - 29.1 um
     - 26
     - 25.2 um
   * - cfg
     - none
     -
     - 2
     - 13.6 um
   * - All
     - 73 groups, 949 cells
     - 30 um allowed
     - 90 groups, 1,170 cells
     - 30 um allowed

In release 2.0 the spares are 1.3% of its 71,678 placed cells, and in the derivative 1.3% of its
88,740 placed cells (run ``q64_pass_3``). The outline is set at the floorplan from the synthesized netlist, before the
spares exist, and is unchanged by them.

Release 1.2 made the two error counters saturate by a metal-only change that took 81 of these
cells in 11 groups (run ``release_1_2``). The function is in the RTL since release 2.0, so every
spare cell is free again.

.. list-table::
   :header-rows: 1

   * - Cell
     - tail
     - dram
     - head
     - sched
     - All
   * - ``TIELOx1``
     - 23
     - 18
     - 14
     - 14
     - 69
   * - ``INVx2``
     - 42 of 46
     - 28 of 36
     - 28
     - 19 of 28
     - 117 of 138
   * - ``BUFx2``
     - 21 of 23
     - 14 of 18
     - 14
     - 11 of 14
     - 60 of 69
   * - ``NAND2x1``
     - 44 of 46
     - 31 of 36
     - 28
     - 26 of 28
     - 129 of 138
   * - ``NOR2x1``
     - 42 of 46
     - 28 of 36
     - 28
     - 21 of 28
     - 119 of 138
   * - ``AOI21x1``
     - 21 of 23
     - 14 of 18
     - 14
     - 12 of 14
     - 61 of 69
   * - ``OAI21x1``
     - 23
     - 17 of 18
     - 14
     - 13 of 14
     - 67 of 69
   * - ``XOR2x1``
     - 23
     - 18
     - 14
     - 14
     - 69
   * - ``AO22x1``
     - 21 of 23
     - 14 of 18
     - 14
     - 9 of 14
     - 58 of 69
   * - ``SDFHx1``
     - 23
     - 18
     - 14
     - 12 of 14
     - 67 of 69
   * - All cells
     - 283 of 299
     - 200 of 234
     - 182
     - 151 of 182
     - 816 of 897
   * - Groups touched
     - 2 of 23
     - 4 of 18
     - none
     - 5 of 14
     - 11 of 69

``make check-spares`` (``scripts/check_spares.py``) reads the final database and requires every
unit that it checks to hold spare cells of at least 1% of its cells, spares included, and at
least one spare flop, with every spare flop clocked from the unit's gate. For release 2.0 it
checks tail, dram, head and sched, whose shares in run ``candidate_6`` are 1.46, 1.85, 1.46 and
1.00%.

The derivative ``kersey_pbm_q64`` places groups in ``pbm_cfg`` too (``SPARE_REGIONS`` in
``flow/kersey_pbm_q64/layout.mk`` adds cfg), and the spare flops there are clocked from the
cfg_clk gate. After the grid and the 30 um rule, a unit whose spare cells are under 1.1% of its
other cells at placement (``SPARE_MIN_PCT``) takes further groups, each at the unit's flop
farthest from its groups, until they reach that share. ``make check-spares`` checks all five
units of the derivative. After placement in run ``q64_trial`` the units hold the following
spare cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, spares aside
     - Spare cells
     - Share, spares included
     - Spare flops
     - Clock of the spare flops
   * - tail
     - 24,068
     - 312
     - 1.28%
     - 24
     - clk_tail
   * - dram
     - 16,127
     - 247
     - 1.51%
     - 19
     - clk_dram
   * - head
     - 17,234
     - 247
     - 1.41%
     - 19
     - clk_head
   * - sched
     - 24,320
     - 338
     - 1.37%
     - 26
     - clk_sched
   * - cfg
     - 1,035
     - 26
     - 2.45%
     - 2
     - cfg_clk

``pbm_cfg`` has two groups, above the minimum share, and their flops are stitched into chain 7
with the unit's other flops.

Power
-----

The grid runs from the M1 and M2 rails through M5 and M6 straps, and over the macros through
their own grids, up to an M8 and M9 mesh whose M9 straps are the supply pins. M6 reaches M8
through single via stacks with a minimum M7 landing on free tracks, at least 2.5 um apart along
each M8 strap. Offsets are from the core's edge to the first strap's centre, and each pitch is
that of one net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD to VSS spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2 rails
     - horizontal
     - 0.018
     -
     - 0.54
     - 0
   * - M5 straps
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M5 over the macros
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - 0.6
   * - M6 straps
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M8 mesh
     - horizontal
     - 1.6
     - 3.8
     - 10.8
     - 0.705
   * - M9 mesh and pins
     - vertical
     - 1.6
     - 3.8
     - 10.8
     - 2.0

Static IR drop must stay within 3% of the supply per rail from the M9 pins, at the typical
corner with the activity of ``test=workload``. The macros' power is taken as 6 mW per 256x128,
2 mW per 256x32 and 1.5 mW per 64x64 at full rate, added to what their fakeram Liberty files
give. These powers are estimates, and so is every power and drop figure that rests on them. In
run ``closing_3`` the drop was 2.25% (15.7 mV) on VDD and 2.20% (15.4 mV) on VSS, both
estimates, worst at the pointer register files.

Verification
------------

The testbench is self-checking. It was written from this specification by an engineer who did
not write the RTL. While writing it, that engineer saw parts of ``pbm_clocking.sv`` and
``pbm_head.sv`` printed in passing. Its memory model buffers writes, keeps the read-after-write
rule, and asserts that each return equals the last data written to its block. Each run is named
by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run or check
     - What it shows
   * - ``test=workload``
     - Sustained full-rate traffic on every queue. Ingress and egress at 2 cycles per cell or
       better and request latency within its bound, printed as the figures of the sign-off
       goals, and the activity for power.
   * - ``test=round_robin``
     - One request to each of N queues holding cells in consecutive slots, run at 2 cycles of
       read latency with all 40 queues, at 50 with 32 of them and at 60 with all. No miss and
       latency within its bound at the tolerated read latency. At 60 cycles, misses counted,
       order and data kept.
   * - ``test=light_then_full``
     - 25% load that leaves spare cells in every queue, then full rate. Picks wait on head room,
       misses are counted, no slot is overwritten and order is kept. Then queue 0 and the last
       queue alone at a read latency of 1 cycle, with the gap between groups of four requests
       swept so that a head list drains in the cycle a cell is appended.
   * - ``test=open_block``
     - A partial block earns no credit until its fourth cell, then drains in order. Requests
       timed against their own queue's credit: one cycle before it with no count left
       (refused), in its cycle (taken), and two cycles before it with one left (taken, and the
       credit still adds four).
   * - ``test=small_region``
     - A small region set before a core reset. Whole frames are dropped from the right frame on,
       no unread block is overwritten, and a size written during traffic changes nothing until
       the next core reset. A core reset of the idle block then clears every counter and
       credit, and every queue's region takes exactly its size in frames. Counter writes
       offered inside a core reset, in its last cycles and in the two cycles after its pin
       rises are taken only after the reset ends, and then set their counters. The wake time of ``in_ready`` and ``dq_ready`` at the idle block is
       checked.
   * - ``test=idle_gaps``
     - Long idle gaps between bursts, with every credit and counter checked, and a two-request
       burst followed by idle with ``eg_valid`` checked every cycle.
   * - ``test=resets``
     - Core reset alone and cfg reset alone in mid-traffic, and traffic and AXI access in the
       first cycle after each reset ends. Frames under way when a cfg reset clears the enables
       complete, and the active region size and the DRAM addresses stay as they were.
   * - ``test=protocol``
     - Beats with a wrong ``in_last``. A beat 1 at position 0 is dropped, and a beat 0 at
       position 1 discards the held beat 0 and starts a cell of its own, each counted once.
       Requests beyond credit, refused and counted. Frames of enabled and disabled queues
       interleaved in mid-frame, and frames behind a full region, for every queue pair. AXI
       address and data channels in either order, overlapping, and a read while a write waits.
       The run ends with design review finding S5 at regions of two blocks, which
       ``test=abandoned_cell`` also runs alone. A beat 0 of queue 3 is followed by a frame of
       queue 7, whose four cells are written and leave whole on queue 7 while ``COUNTER_3``
       counts one error. A request for queue 3 is refused, and two later frames of queue 3 are
       both kept, so the discarded beat leaves no reservation or frame position behind. A beat 0
       abandoned in mid-frame and a lone beat 1 leave the next frame of queue 7 whole.
   * - ``test=write_stall``
     - Write port stalled under round-robin ingress. The full-block queue fills, ``in_ready``
       falls, and no cell is lost. A stall at every beat position of back-to-back blocks, with
       the port's valid, address, data and last held while waiting. The tail cache filled to
       one free slot with no beat offered keeps ``in_ready`` low, and every block is written
       and read back once the port is released.
   * - ``test=random``
     - Random traffic, requests, enables and controller latencies, with a lone beat 1 or an
       abandoned beat 0 ahead of some cells.
   * - ``model/messages.m``
     - The messages between the units, where a message that a state does not expect is an error.
       Run by ``make model``.
   * - ``model/replenishment.m``
     - The pick pipeline cycle by cycle with its tables, the pick hold and the bypass. Run by
       ``make model``.
   * - ``scripts/scan_shift_sim.py``
     - Traces the eight chains of a netlist and flushes a pattern through all of them in shift
       mode (Icarus).
   * - ``scripts/four_state_sim.py``
     - No control output is unknown after reset, on the RTL and on the final netlist (Icarus).
   * - ``scripts/check_floorplan.py`` (CI)
     - Outline, utilization and macro placement of the floorplan, and keep-outs, pin sides,
       routing layers, M7 obstructions, supplies, scan chains and SLVT share of the placed
       design. With ``--routed``, also no signal wire on a reserved M7 track.
   * - ``signoff run --early`` (CI)
     - Constraints and taps of ``build/flow/3_place.odb`` before routing.
   * - Trunk report (``make trunk-report``)
     - Insertion delay and skew per region, enable slack of each regional gate, gated share of
       flops, at SS and FF with extracted parasitics.
   * - ``make check-invariants`` (CI)
     - Every bench test with the assertions of ``tb/kersey_pbm_invariants.sv`` bound into
       ``pbm_dram``.
   * - ``make worst-paths``
     - Ten worst setup and hold endpoints and the worst of each class, per mode at SS and FF,
       with extracted parasitics.
   * - ``make clock-wires``
     - Width, direction and length of every wide-rule clock piece on M6.
   * - ``tests/kersey_pbm_counter_reset_tb.sv`` (sign-off's mutants and coverage, CI)
     - A core reset of the idle block clears every counter after cells, a protocol error and a
       counter write have set three of them. The locked bench writes every counter after its
       idle core reset, so it no longer reads the cleared values. With the counters' reset
       branch removed from a copy of ``pbm_sched``, this bench was seen to fail.
   * - ``tests/kersey_pbm_reset_window_tb.sv`` (sign-off's mutants and coverage, CI)
     - Core resets of the idle block, with ``cfg_phase`` low and high in the cycle in which the
       pin falls and the pin low for 4 to 40 cycles, and a counter write and read offered from
       four cycles before the fall to seven after it, then a write and a read of each of the
       eight counters in the cycles that tell a write port with its reset term from one
       without. The port takes no access after its last
       edge until the reset ends, the counters and the AXI ready outputs behave as the
       interface's Resets table and Simultaneous events row give, and ``cfg_phase`` is 0 in the
       cycle after the core's reset edge. It was seen to fail on the RTL without the core reset's
       delay flop, and on copies whose ready outputs fall one cfg_clk edge early or late or rise
       one edge late, or whose write port of any one counter ignores the core reset.

Two mutants of the sign-off mutants check survive its runs at 40 and at 64 queues. Each changes no
output under any input that this specification allows, so no test is kept for them.

- ``fill_valid`` stuck at 0 in ``fill_free`` (``pbm_dram``). The head's ``fill_ready`` is 1 in
  every cycle in which ``fill_valid`` is 1, so ``fill_free`` is 1 either way. A fill beat stays
  in the head's alignment register for one cycle at most, because a beat 0 always finds a free
  slot that has already been searched out. A pick reserves four slots only while four are free,
  so the free slots always cover the reserved cells still to arrive, and the search finds one
  slot every two cycles, the fastest rate at which beat 0s arrive. The return skid register is
  therefore never loaded, and coverage lists its branches as not reached. Both invariants are
  checked at every edge of the unit's clock outside reset by assertions bound to ``pbm_dram``.
  The assertion ``fill_ready_with_valid`` requires ``fill_ready`` whenever
  ``fill_valid`` is 1, and ``return_skid_never_loaded`` requires that no read return is accepted
  while the skid register is empty and ``fill_free`` is 0.
- The load condition of ``tail_write_queue`` and ``tail_write_pointer`` stuck at 1
  (``pbm_dram``). Both registers then load in every cycle, but the tail pointer file writes
  them only in the cycle after ``beat_advance && beat_first``, when they hold the same values
  as without the mutant. Only the data pins of the idle write port differ. The assertion
  ``tail_write_after_load`` requires that ``tail_write_enable`` is 1 only in a cycle that follows
  a cycle with ``beat_advance && beat_first`` or with the pointer rewrite still running.
The assertions are in ``tb/kersey_pbm_invariants.sv``, apart from the testbench, because the
sign-off bench must not reach inside the design. ``make check-invariants`` (part of ``make ci``)
compiles the testbench with that file and runs every test of the bench list, failing on any
assertion. With a copy of ``pbm_head`` or ``pbm_dram`` broken on purpose, each assertion was
seen to fail. The sign-off bench, its gate-level runs and the mutant runs leave the file out.

The models are built at the smallest size at which requests collide (two queues), and check
ownership, data, order and deadlock. What each leaves out is listed in ``model/README.rst``.
One run of ``make model`` at commit 0ed5023 with 4 threads gave:

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - ``messages.m``
     - 2 queues, region of 2 blocks, tail and head caches of 8 cells, FIFO of 5
     - 4,343,452
     - 57 s
   * - ``replenishment.m``
     - 2 queues, window of 7, head cache of 8, read latency 1 to 4 cycles
     - 9,987,028
     - 99 s
   * - ``replenishment.m``, bound copy
     - 1 active queue, window of 7, head cache of 16, read latency 8 cycles
     - 6,072
     - under 1 s

The models settled these points, which the design follows:

- A pick may follow the previous one in any slot four slots later. With picks only in slots
  whose number is 0 mod 4, R1's burst that starts one slot after such a slot misses at every
  read latency when every queue holds cells, because its first demand waits three slots.
- The tolerated read latency is L + (L mod 2) <= 2W - 6N for a window of W entries and N
  queues that hold cells, which is the 6(Q - N) + 2 cycles above for W = 3Q + 1. At W = 7 and
  N = 1 the model passes at 8 cycles and misses at 9.
- The head cache needs at least 3Q + 1 slots. With 3Q, spare cells of one queue can hold the
  slots that another queue's pick needs, and a hold never ends.
- ``cell_ready`` is registered from counts that already include the claim of a leave in the
  same cycle. One cycle later, a second leave in the next slot takes a claimed cell.
- A block counts against its region until the last beat of its read return is accepted, and
  the controllers must forward a posted write to a later read of the same block. Each broken
  rule was seen to fail in a copy of the model.
