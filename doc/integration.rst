Kersey-PBM integration notes
============================

Kersey-PBM sits in one port slice between the packet processor (west), the egress scheduler and
the egress path (east), the memory controllers (south) and the configuration master (north). It
is one flat block, ``kersey_pbm``, that contains its clock trunk and power mesh. The top must
provide what follows for the block to meet its specification. ``NUM_QUEUES`` (Q) is 40 and may
be set from 40 to 64. Measured figures are from run ``closing_3`` (release 1.1) except in the
sections Release 2.0 and Release 3.0, which give those releases' where they moved, and the
section Releases 2.2 and 3.2, which gives the current releases' figures at 40 and 64 queues.
Each is given once, in a table where possible, with its source.

Outline and pins
----------------

The die is 208.980 um square (43,672.6 um2) in run ``closing_3``, from 52% utilisation at the
floorplan. From release 2.0 on, every signal pin stands where release 1.2 has it, with its layer
and size: the floorplan fixes each pin from ``flow/pins.txt``, which is read from release 1.2's
placement stage, and the floorplan check holds the placed and routed pins to that file.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (um)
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
     - 74.64 to 134.38 from the west edge
     - M5
   * - North centre
     - ``core_clk``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 92.50 to 116.42 from the west edge
     - M5

The clock and test pins thus lie within 12 um of the die's vertical centre line, beside the root
clock mux.

Clock and port timing
---------------------

``core_clk`` enters at the north centre from the slice PLL, and ``scan_clk`` from a test pin
beside it. Every port budget counts from the mean arrival of its clock at the block's registers,
at each corner. The mean is taken over the clock's registers, each at its latency midway between
early and late arrival, with clock gates and macros left out, and the constraints reference the
register whose arrival lies nearest it. The block's leaf clocks are balanced by region means, so
its port registers stand near that mean. The neighbours' port registers must be clocked at the
same mean arrival as the block's, at every corner. The AXI budgets count in the same way from
the mean arrival of cfg_clk at the registers of ``pbm_cfg``, and every budget in shift mode from
the mean arrival of scan_clk.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Arrival from the clock pin (run ``closing_3``)
     - Reference for
     - SS (0.63 V, 100 C)
     - FF
     - Source
   * - core_clk, mean over the registers
     - every core_clk port
     - 307.7 ps
     - 210.1 ps
     - sign-off, func
   * - cfg_clk, mean over ``pbm_cfg``
     - ``axi_`` ports
     - 329.9 ps
     - 197.5 ps
     - sign-off, func
   * - scan_clk, mean over the registers
     - every port in shift mode
     - 333.4 ps
     - 222.4 ps
     - sign-off, shift
   * - core_clk port registers, farthest from the mean
     -
     - 23.5 ps
     - 24.8 ps
     - sign-off, func
   * - core_clk, region means of late arrivals
     -
     - 305.7 to 318.5 ps
     - 206.3 to 221.9 ps
     - ``make trunk-report``
   * - core_clk, latest sink (insertion delay)
     -
     - 339.8 ps
     - 242.9 ps
     - ``make trunk-report``

The trunk report reads late arrivals with the 5% derate and counts the SRAM clock pins, and its
means, which count from the clock pin without the driving cell ahead of it, differ from the
reference. The block's insertion delay is measured in the same way, from its clock pin, against
the budget of 350 ps. The driving cell that the constraints put ahead of the pin is the top's
clock driver and the top's share: it adds 19.9 ps at SS and 9.9 ps at FF, so that the latest sink
reads 359.7 ps at SS from the driver's input. The spread of the block's own port registers about the mean is timed inside the
block.

The block keeps no margin for a neighbour whose clock differs from its mean (design review case
S4). Any difference is taken from the neighbour's share of the cycle, never from the block's. A
neighbour clocked d ps later than the block's mean has d ps less for its paths into the block
and needs d ps more hold margin on paths from it. One clocked d ps earlier has d ps less for
paths from the block and needs d ps more hold margin on paths into it. The minimum outside delay
in the block's constraints is 0 on every port that has a budget.

Resets
------

The packet processor, the egress scheduler and the memory controllers must be reset with
``core_rst_n``. The block cannot recognise a half-sent cell, a credit or a read return from
before a core reset, and it discards the transfers it took before the reset acted. A core
reset also restarts the DRAM block indices of all queues at 0, so whatever the controllers hold
from before it is stale. The configuration master is reset with ``cfg_rst_n``, or restarts a
transaction that was under way when ``cfg_rst_n`` fell. During a core reset the AXI port takes
no access, so the master's accesses wait for the reset to end. A counter write that the port
took just before the reset acted is answered OKAY, and the reset clears or drops it unless the
reset was short enough for the write to reach the core after it (interface specification,
Simultaneous events).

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
cycles from the pick to the request and from the return to the cell. With every queue holding
cells the controllers may take 2 cycles, and each queue that holds none adds 6. Picks held for
head room after light load (design review R2) are the one exception.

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

A later return holds the lookahead FIFO for a slot and counts a miss, and no cell is lost or
reordered. While misses occur, the request latency bound of 2(3Q + 1) + 6 cycles (248 at Q = 40,
and the required 392 at Q = 64) no longer holds. A controller across the die is likely to exceed
these figures when most queues hold cells, so the top should plan its controllers' latency and
the number of active queues together.

Configuration master
--------------------

The AXI4-Lite port runs on cfg_clk, which the block divides from core_clk and does not bring
out. The block gives its phase instead: ``cfg_phase`` is high in the core_clk cycle that ends on
a cfg_clk rising edge. A master on core_clk loads its AXI registers only at edges that end a
cycle with ``cfg_phase`` high, and its AXI paths are then timed as cfg_clk paths with 1,070 ps
outside the block each way. ``cfg_phase`` itself has 530 ps outside. The master follows
``cfg_phase`` in every cycle rather than counting, because a core reset can stretch one cfg_clk
cycle to three core_clk cycles.

Routing over the block
----------------------

The block routes signals on M2 to M7, keeps M1 for cell pins and supply rails, and uses M8 and
M9 for its power mesh. One M7 track in three across the whole block is left to the top for its
routes over the block. M7 runs vertically at a 64 nm pitch, so the reserved tracks repeat every
192 nm, starting with the first M7 track, 16 nm east of the block's west edge. The block treats
them as obstructions from the floorplan on and places no power strap on M7. The other M1 to M7
tracks, and M8 and M9, belong to the block.

Supplies and IR drop
--------------------

The supply pins are the M9 straps of the mesh, ``VDD`` and ``VSS``, which run north to south
over the height of the core. Each strap is 1.6 um wide, and there are 19 of each net. The straps
of each net repeat every 10.8 um, and ``VDD`` and ``VSS`` alternate 5.4 um apart, centre to
centre. The first strap from the west is ``VSS``, centred 4.16 um from the die's west edge, and
the first ``VDD`` strap is centred at 9.56 um.

The block keeps its static IR drop within 3% of the supply per rail (21 mV at 0.7 V) from those
pins, at the typical corner with the activity of full-rate traffic on every queue. The top's drop
to the pins adds to the block's, so the top must leave 3% of the chip's drop budget to the block
and hold its own drop to the pins within the rest. Against the 5% that sign-off allows by
default, the top's share is 2%.

.. list-table::
   :header-rows: 1

   * - Static IR drop (run ``closing_3``, sign-off, TT)
     - Drop
     - Worst at
   * - ``VDD``
     - 2.25% (15.7 mV), estimate
     - ``u_dram/u_tail_pointers``
   * - ``VSS``
     - 2.20% (15.4 mV), estimate
     - ``u_dram/u_head_pointers``

Both drops rest on the macros' stated power and typical-only models, and are estimates.

Power
-----

Power is measured on the final netlist at the typical corner in func mode, with the activity of
the bench run ``test=workload`` (full-rate traffic on every queue) and extracted parasitics.
Glitch power is not counted. The macros' share is their stated power at full rate (6 mW per
256x128, 2 mW per 256x32 and 1.5 mW per 64x64, 55.0 mW for the 12) plus what their fakeram
Liberty files give, so it and the total are estimates.

.. list-table::
   :header-rows: 1

   * - Power at the workload (run ``closing_3``, sign-off, TT)
     - mW
   * - Macros, estimate
     - 89.7
   * - Clock network
     - 9.2
   * - Registers
     - 15.6
   * - Other logic
     - 7.2
   * - Total, estimate
     - 121.6

Scan
----

The block has eight scan chains. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and every
chain shifts on ``scan_clk`` at 100 MHz. In shift mode ``scan_mode`` is 1, which selects scan_clk
at the root clock mux, and ``scan_en`` is 1, which forces every clock gate on and shifts the
chains. In func mode both are held at 0, and ``scan_out`` is then low. Every scan flop has only
an inverted output, so each stage inverts the shifted data, and a chain of odd length delivers
its pattern inverted. The scan pins, and every other port in shift mode, have 20% of the
scan_clk period outside the block.

.. list-table::
   :header-rows: 1

   * - Chain
     - Region
     - Flops, release 2.0 (``candidate_6``)
     - Flops, derivative (``q64_pass_3``)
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
     - cfg and the block's ungated clocking flops
     - 201
     - 227

The lengths are those of the final netlists, which ``scripts/scan_shift_sim.py`` shifted, and
include the spare flops (73 in release 2.0, 90 in the derivative). Hold in shift mode is met:
in run ``closing_3`` the ECO stage repaired the paths
that missed by up to 26.3 ps at SS against the mean scan_clk arrival after routing, and signoff
then read +8.0 ps at SS and +0.8 ps at FF.

Spare cells
-----------

Release 2.0 carries 73 groups of spare cells for metal-only fixes after release, 949 cells in
all (run ``candidate_6``), and the derivative 90 groups, 1,170 cells, two of them in ``pbm_cfg``
with their flops on the cfg_clk gate. Each group holds a ``TIELOx1``, two ``INVx2``, a ``BUFx2``, two ``NAND2x1``,
two ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``XOR2x1``, an ``AO22x1`` and an ``SDFHx1``, all
LVT. Group n of unit U is named ``u_U/spare_n_*``, and its tie net ``u_U/spare_n_low`` holds
every input of the group low. The gates and ties carry dont_touch. The flop is a leaf of the
unit's regional clock tree and a stage of the unit's scan chain, so a fix that uses it rewires
only D and QN, and the chain keeps its length. No flop of a unit is more than 30 um (Manhattan)
from a group of its own unit. The specification gives the count per unit.

Release 1.2
-----------

Release 1.2 changes the function of two registers and nothing that the top connects to.
``COUNTER_3`` (``protocol_errors``) and ``COUNTER_4`` (``requests_refused``) saturate at
0xFFFFFFFF, as the interface specification states, and software that reads them needs no other
change. The change is wired in metal from the spare cells of the routed database, so the ports,
pin shapes and order, outline, placement, clock tree and the M8 and M9 supply mesh stay as they
were, and only wires and vias on M2 to M6 change. The new logic lies on the counter read path
from core_clk to cfg_clk inside the block and on no path to or from a port, so the constraints
are unchanged.

The database under the change is not run ``closing_3``'s. It is the rebuild of release 1.1
that run ``release_1_2`` made from the same flow inputs, which passed signoff on its own, and
the frozen-layout check proves the change metal-only against that rebuild. Rebuilds differ
from run to run from the tree stage on, so the top must take release 1.2's views and
constraints as a set and not mix them with release 1.1's. The measured figures elsewhere in
this document are ``closing_3``'s. Those that the top balances against moved as follows
(signoff on the ECO's database, in func, and in shift for scan_clk; the last two rows from the
base's trunk report, since the change keeps the clock tree):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closing_3`` SS / FF
     - release 1.2 SS / FF
   * - core_clk, mean over the registers
     - 307.7 / 210.1 ps
     - 308.4 / 210.7 ps
   * - cfg_clk, mean over ``pbm_cfg``
     - 329.9 / 197.5 ps
     - 330.3 / 197.8 ps
   * - scan_clk, mean over the registers
     - 333.4 / 222.4 ps
     - 333.8 / 222.9 ps
   * - core_clk port registers, farthest from the mean
     - 23.5 ps at SS
     - 23.9 ps at SS
   * - core_clk, latest sink from the pin
     - 339.8 / 242.9 ps
     - 340.4 / 242.8 ps
   * - Skew over core_clk sinks
     - 50.4 / 48.7 ps
     - 50.3 / 48.1 ps

At commit 9eb08b8, ``make eco-views`` rebuilt the hand-off views from the ECO's database into
``build/eco1/views``, and ``make check-views`` passed on them as on the base's. Against the
base's views of the same run, the LEF is identical and the netlist differs only by the spare
cells' new connections. Of the Liberty models' 1,823 arcs, 22 at SS and 17 at FF moved by 0.5
ps or more and the rest by less. Those lie on pins whose registers sit near the new wires:
nine ``axi_rdata`` outputs, six ``dq_credit_queue`` outputs, ``cfg_phase``, ``core_rst_n``
and ``scan_in[0]`` and ``scan_in[6]``. The largest are ``axi_rdata[23]``'s clock-to-output,
+2.9 ps at SS and +1.3 ps at FF, and ``scan_in[6]``'s setup and hold constraints, +2.8 and
-2.7 ps at SS and +2.0 and -1.8 ps at FF. In the views' constraints the mean arrivals moved by
0.2 ps or less, and the register nearest the mean, which the budgets reference, changed:
``u_dram/free_blocks[4][109]`` for core_clk (was ``u_sched/requestable[0][109]``) and
``u_cfg/axi_rdata[16]`` for cfg_clk (was ``u_cfg/counter_write_data[27]``). The budgets
themselves are unchanged.

Release 2.0
-----------

Release 2.0 is a new implementation of release 1.2's function, run ``candidate_6`` at commit
d7d07ac. Every view is new: layout, netlist, parasitics, timing models, abstract and constraints
all come from that run's database, and none may be mixed with release 1.2's. The outline and
the pins are release 1.2's. The floorplan fixes every signal pin from ``flow/pins.txt``, which
``make pin-file`` reads from release 1.2's placement stage rebuilt at commit 9eb08b8, and stops
unless the die equals that file's, 208.980 um square. ``check-routed`` held the placed and
routed pins to the file by name, layer and shape, and the pins read back from the final
database with ``scripts/pin_file.py`` equal the file line for line, 1,241 signal pins. The port
budgets and the constraints' form are unchanged.

The figures that the top balances against moved as follows (signoff on each release's database
in func mode, and in shift mode for scan_clk; release 1.2's as its record gives them, from the
ECO's database and, for the last three rows, from its base's trunk report):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 SS / FF
     - release 2.0 SS / FF
     - Moved SS / FF
   * - core_clk, mean over the registers
     - 308.4 / 210.7 ps
     - 298.6 / 201.8 ps
     - -9.8 / -8.9 ps
   * - cfg_clk, mean over ``pbm_cfg``
     - 330.3 / 197.8 ps
     - 332.2 / 198.6 ps
     - +1.9 / +0.8 ps
   * - scan_clk, mean over the registers
     - 333.8 / 222.9 ps
     - 325.2 / 214.8 ps
     - -8.6 / -8.1 ps
   * - core_clk port registers, farthest from the mean
     - 23.9 ps at SS
     - 19.4 ps at SS (``u_head/align_data[22]``)
     - -4.5 ps
   * - core_clk, latest sink from the pin
     - 340.4 / 242.8 ps
     - 328.3 / 236.9 ps
     - -12.1 / -5.9 ps
   * - Skew over core_clk sinks
     - 50.3 / 48.1 ps
     - 53.4 / 49.8 ps
     - +3.1 / +1.7 ps
   * - Driving cell of the constraints at the clock pin
     - 20.0 ps at SS
     - 19.7 / 9.8 ps
     - -0.3 ps at SS

The neighbours' port registers must follow the new means, as the section Clock and port timing
states, so a top built for release 1.2 clocks its core_clk and scan_clk port registers about
9 ps earlier for release 2.0 at both corners.

Pin loads and drives are those of release 2.0's Liberty models. Every output is driven by a
``BUFx2_ASAP7_75t_L``, except the four constant response outputs, which a ``TIELOx1`` drives.
The inputs load the top with 1.07 fF at SS at the median and at most 8.3 fF (``in_valid``,
``dq_valid`` and ``core_rst_n``), and ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` with none.
The hold repair placed a delay cell (``HB4xp67``) as the first load of 577 inputs, where release
1.2's placement stage, rebuilt at 9eb08b8, had a ``BUFx2`` on 606 inputs. Release 1.2's record
gives neither its routed port cells nor its Liberty arcs one by one, only which arcs moved
against its base, so no arc-by-arc comparison with release 1.2 is given here. In release 2.0
the least output slack in func mode is +235.3 ps for setup at SS (``dram_wr_valid``) and
+34.8 ps for hold at FF (``eg_last``).

Release 3.0, the derivative at 64 queues
----------------------------------------

Release 3.0 is the derivative ``kersey_pbm_q64``: the same RTL with ``NUM_QUEUES`` = 64, the
count that the top-level owner planned, built by ``make signoff-q64`` in run ``q64_pass_3`` at
commit bc8b64e. Ports, clocks, modes, port budgets, the constraints' form and the 12 macros are
release 2.0's. Every view is new and comes from that run's database, and none may be mixed with
release 2.0's. Its views are built by ``make views LEVEL=kersey_pbm_q64`` into
``build/kersey_pbm_q64/views``, and its LEF and SS and FF Liberty models are committed in
``views/kersey_pbm_q64``.

The die is 219.780 um square (48,303.2 um2), a core of 798 rows by 3,990 sites (215.460 um
square) inside the 2.16 um margin, from 52% utilisation at the floorplan. The M9 straps number 20
for each supply, one more than release 2.0's 19. Every signal pin keeps release 2.0's edge, layer,
shape and order along its edge and lies 5.424 um further along that edge, measured from the
die's lower left corner (``flow/kersey_pbm_q64/pins.txt``, written by ``make pin-file-q64``).
``check-routed`` held the placed and routed pins to that file, and a comparison of the two LEFs
(``scripts/compare_views.py``) found all 1,241 signal pins on the same edge and layer, in the
same order, each moved by +5.424 um.

The figures that the top balances against (signoff on each release's database, func mode, and
shift mode for scan_clk; the last three rows from the trunk reports):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0 SS / FF
     - release 3.0 SS / FF
     - Moved SS / FF
   * - core_clk, mean over the registers
     - 298.6 / 201.8 ps
     - 306.5 / 209.1 ps
     - +7.9 / +7.3 ps
   * - cfg_clk, mean over ``pbm_cfg``
     - 332.2 / 198.6 ps
     - 333.5 / 200.2 ps
     - +1.3 / +1.6 ps
   * - scan_clk, mean over the registers
     - 325.2 / 214.8 ps
     - 332.0 / 221.6 ps
     - +6.8 / +6.8 ps
   * - core_clk port registers, farthest from the mean
     - 19.4 ps at SS
     - 16.5 ps at SS (``u_dram/fill_data[113]``)
     - -2.9 ps
   * - core_clk, latest sink from the pin
     - 328.3 / 236.9 ps
     - 333.5 / 231.5 ps
     - +5.2 / -5.4 ps
   * - Skew over core_clk sinks
     - 53.4 / 49.8 ps
     - 45.4 / 36.0 ps
     - -8.0 / -13.8 ps
   * - Driving cell of the constraints at the clock pin
     - 19.7 / 9.8 ps
     - 19.6 / 9.7 ps
     - -0.1 / -0.1 ps

A top built for release 2.0 therefore clocks its core_clk and scan_clk port registers about
7 ps later for release 3.0 at both corners.

The Liberty models keep release 2.0's 1,241 pins and 1,823 arcs, and the cell's area grows from
22,363.3 to 24,838.3 um2. Because every port now reaches logic over a larger die, nearly every
arc moved (``scripts/compare_views.py`` against ``views/``):

.. list-table::
   :header-rows: 1

   * - Arcs
     - Moved at SS
     - Moved at FF
     - Most moved
   * - Clock-to-output, 619
     - -37.7 to +68.1 ps
     - -20.3 to +37.5 ps
     - ``in_ready`` (+68.1 ps at SS), ``dram_wr_data`` and ``eg_data`` (up to +55.6 ps)
   * - Setup, 602
     - -114.5 to +170.7 ps
     - -80.7 to +84.0 ps
     - ``axi_wstrb`` (+164.3 to +170.7 ps), ``axi_wvalid`` (+152.9 ps), ``dram_rd_data`` (down
       to -114.5 ps)
   * - Hold, 600
     - -163.1 to +92.8 ps
     - -80.0 to +41.4 ps
     - ``axi_wstrb`` (down to -163.1 ps), ``in_valid`` (+92.8 ps), ``in_data`` (up to +80.0 ps)
   * - core_clk insertion arcs, 2
     - +0.6 to +13.1 ps
     - -7.7 to +9.8 ps
     -

Transitions on the outputs moved by 2 ps or less. Of 610 inputs, 347 changed their load by
0.1 fF or more at SS; the largest are ``in_valid`` (8.3 to 12.6 fF), ``scan_en`` (5.2 to
10.2 fF) and ``core_rst_n`` (7.9 to 0.7 fF). In release 3.0 the least output slack in func mode
is +268.8 ps for setup at SS (``dram_wr_data[252]``) and +36.0 ps for hold at FF
(``dram_rd_req_addr[8]``). The AXI inputs' setup constraints rose most, so a top that met
release 2.0's AXI timing with little margin must be timed again with release 3.0's models.

Power at TT on the workload is 126.50 mW, against 121.06 mW for release 2.0, of which the
macros' stated power is 89.39 mW (an estimate) and the clock network 10.56 mW. Static IR drop is
2.22% at most (15.5 mV), against 2.25% for release 2.0. Both rest on
the macros' stated power and typical-only models.

Releases 2.2 and 3.2
--------------------

Releases 2.2 (40 queues, run ``release_2_2``) and 3.2 (64 queues, run ``release_3_2``) are new
layouts of the RTL of commit 6d05999, in which the core logic takes its reset one edge after the
AXI port sees it (section Resets, and the interface specification's section Resets). Every
view is new and none may be mixed with an earlier release's. Each level's outline, pins,
supplies and abstract are those of its previous release: the LEF of release 2.2 equals release
2.1's byte for byte, and that of release 3.2 equals release 3.1's. Ports, clocks, modes, port
budgets and the constraints are unchanged.

The figures that the top balances against (signoff on each release's database, func mode, and
shift mode for scan_clk; the last three rows from the trunk reports):

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.1 SS / FF
     - release 2.2 SS / FF
     - release 3.1 SS / FF
     - release 3.2 SS / FF
   * - core_clk, mean over the registers
     - 291.2 / 196.1 ps
     - 287.8 / 194.0 ps
     - 297.1 / 201.1 ps
     - 283.9 / 191.1 ps
   * - cfg_clk, mean over ``pbm_cfg``
     - 314.3 / 187.7 ps
     - 324.9 / 194.6 ps
     - 331.6 / 198.9 ps
     - 333.2 / 199.8 ps
   * - scan_clk, mean over the registers
     - 317.5 / 209.0 ps
     - 314.8 / 207.3 ps
     - 323.0 / 213.7 ps
     - 312.2 / 205.1 ps
   * - core_clk port registers, farthest from the mean
     - 31.4 ps at SS (``u_head/eg_data[37]``)
     - 29.3 ps at SS (``u_clocking/enable_sched``)
     - 27.1 ps at SS (``u_tail/input_data[112]``)
     - 28.8 ps at SS (``u_clocking/enable_head``)
   * - core_clk, latest sink from the pin
     - 329.5 / 231.7 ps
     - 335.6 / 233.0 ps
     - 331.9 / 236.2 ps
     - 315.8 / 217.7 ps
   * - Skew over core_clk sinks
     - 58.9 / 52.1 ps
     - 77.3 / 58.4 ps
     - 55.1 / 50.1 ps
     - 53.3 / 43.7 ps
   * - Driving cell of the constraints at the clock pin
     - 19.9 / 9.9 ps
     - 19.9 / 9.8 ps
     - 19.6 / 9.7 ps
     - 19.5 / 9.6 ps

A top built for release 2.1 therefore clocks its core_clk and scan_clk port registers about
3 ps (SS) and 2 ps (FF) earlier for release 2.2, and its AXI registers about 11 ps (SS) and 7 ps
(FF) later. A top built for release 3.1 clocks its core_clk port registers about 13 ps (SS) and
10 ps (FF) earlier for release 3.2, its scan_clk port registers about 11 and 9 ps earlier, and
its AXI registers about 2 and 1 ps later.

The Liberty models keep their 1,241 pins and 1,823 arcs, and nearly every arc moved
(``scripts/compare_views.py`` against each level's previous release):

.. list-table::
   :header-rows: 1

   * - Arcs, at SS
     - release 2.1 to 2.2
     - release 3.1 to 3.2
   * - Clock-to-output, 619
     - -118.2 to +79.0 ps (``axi_wready`` -118.2 ps, ``dram_wr_data`` up to +79.0 ps)
     - -91.2 to +35.2 ps (``eg_data`` down to -91.2 ps, ``cfg_phase`` -44.3 ps)
   * - Setup, 602
     - -72.9 to +99.9 ps (``axi_awvalid`` +99.9 ps, ``dram_rd_data`` down to -72.9 ps)
     - -70.6 to +83.0 ps (``in_last`` +83.0 ps, ``axi_awaddr`` up to +74.3 ps)
   * - Hold, 600
     - -64.7 to +68.8 ps (``in_data`` up to +68.8 ps, ``axi_awvalid`` -64.7 ps)
     - -80.2 to +66.8 ps (``in_last`` -80.2 ps, ``in_data`` up to +66.8 ps)
   * - core_clk insertion arcs, 2
     - -11.2 to +9.6 ps
     - -12.2 to +1.1 ps

A top must time its AXI and memory-controller paths again with the new models. In release 2.2 the
input loads that moved most are ``in_valid`` (14.8 to 12.2 fF) and ``scan_en`` (10.8 to 9.6 fF); in
release 3.2, ``dq_valid`` (11.9 to 3.8 fF). Power at TT on the workload is 121.02 mW in release 2.2
and 126.69 mW in release 3.2, and static IR drop 2.25% and 2.22%, estimates as before. The scan
chains 0 to 7 hold 2,167, 2,168, 1,386, 1,386, 2,087, 1,536, 1,537 and 202 flops in release 2.2
(12,469) and 2,395, 2,396, 1,638, 1,639, 2,764, 2,118, 2,119 and 228 in release 3.2 (15,297), spare
flops included, as ``scripts/scan_shift_sim.py`` shifted them.

Hand-off views
--------------

``make views`` writes the block's views into ``build/views`` from the routed database, and
``make check-views`` checks that they agree. ``make signoff`` runs both. The abstract and the
late models at SS and FF of release 2.2 (run ``release_2_2``) are committed in ``views/``, and
those of release 3.2 (run ``release_3_2``) in ``views/kersey_pbm_q64/``. Signoff's rebuilt check
compares every rebuild of a level with them. The other views are built, never
committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``kersey_pbm.gds``
   * - Abstract
     - ``kersey_pbm.lef``
   * - Netlist
     - ``kersey_pbm.v``
   * - Parasitics
     - ``kersey_pbm_ss.spef``, ``kersey_pbm_ff.spef``
   * - Timing models, func mode
     - ``kersey_pbm_ss.lib`` and ``kersey_pbm_ff.lib`` (late), ``kersey_pbm_ss_early.lib`` and
       ``kersey_pbm_ff_early.lib`` (early)
   * - Constraints
     - ``kersey_pbm_func.sdc``, ``kersey_pbm_shift.sdc``
   * - Trunk report
     - ``make trunk-report``, SS and FF

The abstract has the signal pins on M4 (west and east edges) and M5 (north and south edges), and
``VDD`` and ``VSS`` as the M9 straps. M1 to M7 are obstructed over the whole block except each
pin with its spacing and the reserved M7 tracks, each of which is left clear over its own width
and the M7 spacing on both sides. On M8 only the block's mesh straps are obstructed.

The netlist leaves out taps, fill and decaps. The kit has one set of extraction rules, so the SS
and FF parasitics are the same extraction and the two files are identical. The corners differ
only in their cell libraries.

The timing models are written by OpenSTA's ``write_timing_model`` from the routed block with its
extracted parasitics, one corner a session, in func mode, with no derate, clock uncertainty,
driving cell or load. The insertion delay of ``core_clk`` is held in the models' clock tree path
arcs, so the top must propagate its clocks, because with ideal clocks OpenSTA takes that delay
out of the arcs. The late model gives each output its latest arrival only, so the early model
gives the earliest, and the top reads them as the maximum and minimum views of one corner
(``read_liberty -max kersey_pbm_ff.lib`` and ``read_liberty -min kersey_pbm_ff_early.lib``).

The models time the cfg registers from ``core_clk`` through the divider gate, because
``write_timing_model`` gives arcs only to clocks on the block's ports. The top therefore gives
the AXI paths their two core_clk cycles with a multicycle of 2 for setup and 1 for hold. The
reset pins have setup arcs and no hold arcs. ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``
(unread), ``axi_bresp`` and ``axi_rresp`` (always OKAY), ``scan_out`` (held low outside scan
mode), ``scan_clk``, ``scan_en`` and ``scan_mode`` have no arc. Shift mode has no model and is
timed with the netlist, the parasitics and ``kersey_pbm_shift.sdc``. That file holds the SE pins
of the four regional clock gates and the cfg divider gate at 0, while ``scan_en`` stays at 1 on
the scan flops. With the kit's Liberty, OpenSTA passes no rising edge through an ICG cell whose
SE is held at 1, so the registers behind the gates would go untimed. With SE at 0 the gate's
clock arc depends on its enable alone, which no constant holds, and every register is timed.
OpenSTA then warns (STA-1521) that the value propagated from ``scan_en`` differs from the
constraint on those five pins, which is expected.

The constraints are the block's own for each mode, made to stand alone. Each port budget counts
from a named register (``-reference_pin``), the one whose clock arrival is nearest the mean
arrival of its clock at both corners, and the per-corner means are given in the file as
comments. OpenSTA must time one corner a session with them, because with both corners in one
session it takes cfg_clk's source latency from the fast corner for early arrivals and from the
slow corner for late ones.

The top sets the driving cells on the inputs, the loads on the outputs and its own clock
uncertainty. The block was closed with a ``BUFx2_ASAP7_75t_L`` driving each input, 5 fF on each
output, and 32 ps of setup and 8 ps of hold uncertainty. The constraints keep the block's
derates, 5% early and late and 10% on the memory macros, whose views are typical only.
