==================================
Murmanite-DLL design specification
==================================

1 Design
========

Murmanite-DLL is the non-flit PCI Express data link layer of one x8 station
of a Gen5 switch, with the logical-PHY datapath of its eight lanes, at
32 GT/s and below. It is built in ASAP7 at a core clock of 1.0 GHz. One
256-bit pipeline is shared by up to eight bifurcated ports and changes
context every cycle. The layering, the packet formats and the retry scheme are
those of the PCI Express Base Specification. What is seen at the ports and
registers is specified in the interface specification.

The design has two levels. The partition is hardened once and placed four
times along the die's south edge. The top is synthesized with the partition as
a black box and timed with the partition's views. The levels are listed
below.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - partition
     - ``lane_pair``
     - ``u_pair0`` (lanes 0 and 1) to ``u_pair3`` (lanes 6 and 7)
     - 23,000 each
     - none
   * - top
     - ``murmanite_dll``
     - one
     - 20,000 own
     - nine

The sizing parameter is ``RX_FIFO_DEPTH``, the depth of each lane's crossing
FIFO. It may be set from 8 to 24 to bring the partition nearest its estimate.
Section 9 gives the value chosen and the counts.

2 Clocks and modes
==================

2.1 Clocks
----------

The SDC clock names are fixed. A clock that is sourced at a port has the
port's name. The clocks are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``core_clk``
     - port, west edge
     - 1.000 ns
     - switch PLL
   * - ``rxclk_0`` to ``rxclk_7``
     - ports, south edge
     - 0.9997 ns (1.0 GHz + 300 ppm)
     - asynchronous to every other clock
   * - ``txclk_0`` to ``txclk_7``
     - generated on the output ports from ``core_clk``
     - 1.000 ns
     - forwarded with its lane
   * - ``hclk``
     - port, west edge
     - 4.000 ns
     - asynchronous

Inside the partition the same names are used for its own ports:
``core_clk``, ``rxclk_0``, ``rxclk_1``, ``txclk_0`` and ``txclk_1``, with the
local lane index.

2.2 Modes and corners
---------------------

There are two modes, ``func`` and ``shift``. In ``shift`` the ports
``scan_en`` and ``scan_mode`` are held at 1 and every clock port is driven at
10.0 ns. Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes.
Setup and hold are checked at SS (0.63 V, 100 C) and at FF, with 5% OCV on
cells and nets, and 10% on the SRAM macros, which have only a typical view.

2.3 Clock structure
-------------------

The ``core_clk`` trunk enters on the west edge at the bottom of the top band,
runs east along the lane-bus row to a centre tap above the keep-out, and
branches with matched lengths to the four partitions' ``core_clk`` pins and to
the top's own tree. The budget of 600 ps of insertion is split into about
300 ps in the trunk and 250 ps in the partition, with 50 ps of margin. Skew
across the hierarchy is at most 100 ps, measured flat.

Each ``rxclk_n`` port reaches its partition's pin through one buffer of the
top (section 7.6), and a lane clock has no other tree at the top. Insertion
counts from the die port, so that buffer and the lane's tree in the partition
together stay within 200 ps. The 32 capture flops of a lane sit on one branch
beside the pins, with at most 20 ps of arrival spread.

The 32 transmit data flops of a lane sit beside the pins on one leaf. The
lane's ``txclk_n`` is taken from that leaf through a clock-gate wrapper and a
delay chosen to match the flops' clock-to-output at both corners, so that
every data pin switches within 60 ps of the forwarded clock at SS and at FF.

The SRAM views need 50 ps of hold at every corner, 63 ps with the 10% derate
and the hold uncertainty, which a flop's clock-to-output at FF (about 35 ps)
does not cover. The nine macros are therefore clocked about one buffer stage
(30 ps at FF) ahead of the registers around them, from their own branch, and
room is left beside their pin edges for hold buffers.

3 Data flow
===========

3.1 Receive lane
----------------

Each lane of the partition contains the receive units below, in data-flow
order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``rx_capture``
     - rxclk
     - 32 capture flops beside the pins.
   * - ``rx_block_align``
     - rxclk
     - Locks the 130-bit block boundary on an EIEOS at any of the 32 bit
       offsets, then checks every sync header. Four bad headers within 64
       blocks drop the lock.
   * - ``rx_cdc_fifo``
     - rxclk to core_clk
     - ``RX_FIFO_DEPTH`` words with block-start and ordered-set flags. SKP
       ordered sets are removed whole on the write side. Gray pointers count
       over a window of 2 x ``RX_FIFO_DEPTH`` codes centred in a power-of-two
       Gray sequence, so every step changes one bit at any depth.
   * - ``rx_descramble``
     - core_clk
     - 23-bit LFSR, 32 bits a cycle, seeded by the lane's number in its port.
   * - ``rx_os_detect``
     - core_clk
     - TS1, TS2, SDS, EIEOS and EIOS detection, reported to link control.
   * - ``rx_deskew``
     - core_clk
     - 16 words. Only data-block words after an SDS are written, the first
       with an alignment marker.
   * - ``rx_lane_pack``
     - core_clk
     - Places the lane's words in the port's beat byte lanes and emits the
       partition's contribution to the receive beat.

Because SKP ordered sets never reach the deskew buffer, the lanes of a port
stay in step once aligned. Each lane reports its deskew level and head marker.
The top's ``deskew_control`` waits until every lane of a port shows its marker,
then issues one common read to all the port's lanes in every cycle in which
each of them holds a word, counting the reads still in flight. The N-th read
of a beat is issued only in the port's calendar slot, so at most one port
completes a beat in a cycle and the four partitions' contributions can be
ORed.

3.2 Transmit lane
-----------------

Each lane of the partition contains the transmit units below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``tx_lane_unpack``
     - core_clk
     - Takes the lane's N words from the broadcast beat into a buffer of 2N
       words.
   * - ``tx_os_insert``
     - core_clk
     - Generates SKP, TS1, TS2, SDS, EIEOS and EIOS blocks, only on request
       from the top.
   * - ``tx_scramble``
     - core_clk
     - 23-bit LFSR, 32 bits a cycle.
   * - ``tx_gearbox``
     - core_clk
     - Packs 130-bit blocks into 32-bit words, 65 words per 64.
   * - ``tx_launch``
     - core_clk
     - Output flops beside the pins and the forwarded clock.

Every transmit lane runs one gearbox frame of 65 cycles and 16 blocks,
started by the top. A lane takes one payload word in frame cycles 0 to 63 and
none in cycle 64, and block b takes its words in cycles 4b to 4b+3. During an
ordered-set block the lane takes no data words.

3.3 Top
-------

The top contains the units below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``tdm_calendar``
     - Slot k belongs to port k mod N.
   * - ``tx_block_schedule``
     - One block count for all transmit lanes, the gearbox gap, the SKP
       interval and training ordered sets, and a model of each port's lane
       buffer fill.
   * - ``tx_ingress``
     - Transaction-layer capture at the north edge.
   * - ``tx_sequencer``
     - Credit guard, sequence number, STP token, gap rule.
   * - ``tx_lcrc``
     - LCRC generation.
   * - ``retry_buffer``
     - Four 256x256 banks, one access a cycle.
   * - ``seq_table``
     - 256x32, sequence number and end pointer of each sent TLP.
   * - ``replay_control``
     - Ack purge, Nak and timer replay, REPLAY_NUM.
   * - ``dllp_tx``
     - Ack, Nak, InitFC and UpdateFC with CRC-16.
   * - ``tx_framer``
     - Framing mux of new TLPs, replayed TLPs, DLLPs and IDL, packing into
       link beats, and EDS before every ordered-set block.
   * - ``rx_framer``
     - Token decode and TLP and DLLP extraction.
   * - ``rx_lcrc``
     - LCRC check with three data terms and two verdicts a beat.
   * - ``rx_hold_buffer``
     - Four 128x64 two-port macros as one 128-beat buffer, with a queue of
       TLP descriptors per port.
   * - ``dllp_rx``
     - CRC-16 check, Ack and Nak, flow-control updates.
   * - ``link_control``
     - Training per port and the data link state machine.
   * - ``deskew_control``
     - Lane alignment and common reads per port.
   * - ``rx_egress``
     - Transaction-layer receive stream at the north edge.
   * - ``ahb_slave``, ``csr``
     - AHB-Lite slave on hclk and registers on core_clk.

4 Pipeline
==========

4.1 Per-port loops
------------------

An unbifurcated x8 port returns to its own context every cycle. Every
per-port loop is therefore closed in one cycle: the context is selected from
an 8-entry flop file, updated and written back in the same stage. This holds
for the LCRC residues, NEXT_TRANSMIT_SEQ, ACKD_SEQ, NEXT_RCV_SEQ, the credit
counters, the framer's carry and the retry pointers. No per-port loop spans
two stages and no bypass is used. The LCRC loop holds only the context mux,
the 32-bit fold of the old residue through the beat's DW count and the XOR
with the data term. The data term of each beat, with its DW mask, is computed
in the two stages before the loop.

4.2 Receive
-----------

A receive beat can hold the tail of one TLP, all of a second short TLP and
the start of a third. The shortest TLP takes 5 DW on the link (STP, a 3-DW
header and LCRC), so a beat of 8 DW holds at most three TLP segments and at
most two TLP ends. ``rx_lcrc`` has three data terms for these segments. The
whole TLP gets its own verdict and the starting TLP's term is written to the
port's residue. NEXT_RCV_SEQ can advance by two in a cycle.

The receive latency from a TLP's last beat leaving the partition's
``rx_beat_`` register to its LCRC verdict is at most 10 cycles. The stages
are listed below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - partition output register
   * - 1
     - lane-bus register above the partition
   * - 2
     - receive merge register (OR of the four contributions)
   * - 3
     - token decode
   * - 4
     - TLP segment alignment
   * - 5, 6
     - LCRC data terms
   * - 7
     - residue loop
   * - 8
     - compare and verdict register

Received TLPs are written to the hold buffer packed, as they arrive, and the
write pointer never moves back. Each verdict completes a descriptor in its
port's queue. ``rx_egress`` realigns good TLPs to beat boundaries, steps over
discarded ones, and frees a row once every TLP in it has left or been
discarded. Each of the four macros is read at its own row, so a realigned
beat takes one read. A TLP that the buffer cannot hold until its verdict is
discarded unacknowledged and counted, and the port answers it with a Nak.
The buffer then keeps 10 rows for that port's replay. Other ports claim rows
only while the kept rows stay free, and until the replay is stored the port
claims rows for its next TLP in sequence alone. A replay refused again is
answered with a new Nak.

4.3 Transmit
------------

The transmit lanes share one block schedule in the top. Each lane buffer
holds 2N words, and the top sends a port's beat only when its model of the
port's lane buffers shows room for N more words. The framer fills an empty
slot with IDL, so a lane never runs dry inside a packet. Before an ordered-set
block the framer holds back any packet that would cross the block's end,
places EDS in the block's last DW and requests the ordered set.

Block types are decided 28 blocks ahead of the lanes. A SKP or stream exit
decided for a port in a stream sets a mark in that port's written stream,
where the framer places EDS. The mark must lead the written stream by at
least 88 DW, so that no packet started before it can cross it (72 DW for
the longest packet, one beat in which it starts and one beat sent in the
decision cycle). In steady state the lead is at least 96 DW in x1, which is
28 blocks of 4 DW less the two beats held in the lane buffer. At a stream
start the written stream runs two beats ahead of the decided one, and in x1
the decided stream needs 27 blocks to gain the lead. An SDS is therefore
decided only while the next SKP is at least 28 blocks away. The SKP interval
then stays exact at the reset value of 370 and at every value above 28,
and a port can send up to 28 more TS2 blocks before its SDS. An exit waits
for the lead, and so does a SKP when SKP_INTERVAL is 28 or less.

Each port holds two marks. At an interval of 28 blocks or less a second
SKP mark is pending in nearly every block, so a SKP also waits while a port
in a stream must leave it, and the exit takes the first mark entry that
frees. The exit request is held until the exit is decided, even if the port
has trained back to SDS by then.

A port in detect (disabled, or outside the port configuration) has its lane
buffers held in reset by the partition, and the schedule clears the port's
stream state and lane buffer model while it stays there. Nothing decided
before a disable or a PORT_MODE change is therefore carried into the next
training. A stream start that is decided but not yet sent when the port
returns to TS1 is dropped before its SDS. Up to two beats of IDL may
already be written for it, and these stay in the lane buffers and lead the
next stream. Every return to TS1 begins with an EIEOS, unless no TS has
followed the last EIEOS.

New TLPs go from the sequencer and ``tx_lcrc`` straight to the framer and are
written to the retry buffer at the same time. The retry buffer is read only
for a replay. A new chunk that its slot does not take waits in the framer's
pool of 32 entries, which all ports share. The ingress lets each of N ports
hold 8/N chunks from its grant to the framer, but 4 in x1, so the pool holds
every port's budget at once. The x1 budget covers the backlog that eight x1
ports build while they wait for the same SKP.

In x1 a pooled chunk that ends the TLP in progress short of the full beat is
followed in the same beat by the port's next chunk, if that one starts a TLP,
and the DWs that do not fit are carried to the port's next slot. The next
chunk is the one behind it in the pool or, when the pool holds no other, the
one arriving in the slot. A 70-DW TLP then takes 8.75 beats instead of 9,
which lets a port send its backlog before the next SKP. Only x1 pairs, because
a port's slots are further apart there than the pipeline from grant to framer,
so every later chunk of the paired TLP arrives in time. A replayed TLP, a
nullified first TLP and a second TLP of a single chunk are not paired. A DLLP
that is due keeps the slot after the first TLP, unless the second TLP fits
before the EDS only in this beat, as for a TLP that passes a DLLP below.
Carried DWs lead the port's next beat and count against the room before the
EDS.

In a port's slot the framer continues a packet in progress first. At a
packet boundary a DLLP that is due (Nak, Ack at the end of ACK_LATENCY,
InitFC or UpdateFC) goes ahead of a new or replayed TLP, and an early Ack
fills only a slot that would otherwise carry IDL. A TLP that fits before the
next EDS in this slot, but would not fit in the port's next slot behind the
DLLP, is taken first instead. Otherwise it would wait for the ordered set
and the room before the EDS would be sent as IDL. A new TLP needs one DW of
room more than its length, because it may still end nullified with EDB.

A TLP passes a DLLP only while the room before the EDS is less than its
length plus 9 DW, which is at most 80 DW for the longest packet. Every
packet that passes ends before the EDS, so the DLLP is sent no later than
the port's first slot after the ordered set. The rule adds at most 80 DW of
the port's stream and one ordered-set block to the wait of a due DLLP, under
100 cycles in x1 and under 20 cycles in x8. With ACK_LATENCY at its reset
value of 100 cycles, an Ack then leaves the framer within about 280 cycles
of its TLP's verdict in x1, behind a packet in progress and the passing
packets, which is well inside a replay timer of 1,000 cycles (the reset
value of REPLAY_TIMEOUT). A Nak waits no longer than an Ack without its
latency. An UpdateFC is delayed by the same bound, which is small against
the FC_UPDATE repeat of 2,000 cycles, and InitFC is sent only outside
DL_Active, where no TLP is sent.

A TLP longer than the room before the EDS waits until after the ordered
set. Above an interval of 28 blocks the SKP is not moved to meet a TLP
boundary. Its interval is exact there (interface specification, section 6),
one SKP schedule serves every port and is decided 28 blocks ahead, before
the TLPs that will meet the mark reach the framer, and the tolerance of the
base specification (370 to 375 blocks) is 20 DW in x1.

At an interval of 28 blocks or less the room between two SKP marks can be
shorter than the longest TLP. In x1 at an interval of 18 blocks it is 68 DW,
so a 70-DW TLP would wait for good. The framer therefore flags a port whose
packet start it holds back for room, and no SKP is decided while a port in a
stream is flagged. The marks already set pass, the room grows to the full
127 DW, and the packet starts and its flag clears in the same slot. The
next SKP's mark then leads the packet's start by at least 88 DW, which is
more than the longest packet, so a SKP never splits a TLP and a packet start
waits at most for the marks that were set before it was flagged.

4.4 Replay rules
----------------

The replay scheme is that of the PCI Express Base Specification. The model
checks of the Ack/Nak protocol and of the transmit pipeline settled the points
below, which the base specification leaves to the implementation.

* A TLP start waits while 256/N TLPs of its port are unacknowledged, because
  the sequence table holds 256/N entries a port. Without the wait, short TLPs
  in x8 overwrite an entry that an Ack still needs.
* An Ack that names ACKD_SEQ again purges nothing, and the sequence table is
  not read for it.
* A nullified TLP returns the retry write pointer to its first beat and
  consumes no sequence number.
* A Nak's replay starts only after the Nak's own purge has moved the free
  pointer, so the first TLP replayed is the oldest one still unacknowledged.
* From the Nak, the timeout or the exit from L0 until the replay starts, the
  framer starts no new TLP on the link. The TLPs already admitted reach the
  framer and are dropped there at their start, as the rest of a TLP cut by
  an exit is, so their chunks pass the sent pointer and the replay sends
  them after the unacknowledged ones. A new TLP that is being sent when the
  Nak arrives is completed first.
* A Nak received during a replay starts the replay again once the current one
  has ended, with REPLAY_NUM incremented.
* Of the Acks and Naks received in one beat, the last Nak is acted on if there
  is one, otherwise the last Ack.

5 Memories
==========

The nine macros are the kit's fakeram abstracts. Each sits behind a wrapper,
and the project writes its own simulation models, because the kit's models
are missing or have other ports. The macros are listed below.

.. list-table::
   :header-rows: 1

   * - Instances
     - Kit cell
     - Organisation
     - Use
   * - ``u_retry_bank0`` to ``3``
     - ``fakeram7_256x256``
     - single port, 256 x 256
     - retry buffer, 1024 beats split evenly between the configured ports
   * - ``u_rx_hold0`` to ``3``
     - ``fakeregfile_128x64``
     - one read and one write port, 128 x 64
     - 64-bit slices of the 128-beat receive hold buffer
   * - ``u_seq_table``
     - ``fakeram7_256x32``
     - single port, 256 x 32
     - sequence number and retry end pointer of each sent TLP

The two banks of each retry pair share one write bus and one read mux in the
pair's channel, ahead of the output register, so only 256 read and about 270
write signals leave a pair. Each bank has its own register for its enable,
write enable and address, loaded with the decode of the next cycle's request,
so that the wire across the top band ends at a register and not at the early
clocked macro pin. The retry read data is registered at the pair's
output and again at the framing mux. A TLP starts only while more than 33
beats of the port's retry share are free. A 256-byte write takes 9 beats. The macros have only a typical timing
view, so they carry a 10% derate, and every figure that rests on them is an
estimate.

The largest payload is 256 bytes in every port configuration. A TLP of that
size takes 71 DW on the link with its digest. Each DW is stored in the column
of its beat position, so such a TLP spans at most 10 beats and takes at most
10 rows of the hold buffer, and one such TLP for each of eight ports takes 80
of the 128 rows. A TLP is admitted only while 10 rows beyond those already
claimed are free, so 38 rows are left for the verdict window and the 32-cycle
ready stall.

6 Reset and test
================

``core_rst_n`` is synchronized in the top and distributed as a pipelined
synchronous reset, and each partition synchronizes it again into each
``rxclk`` domain. ``hresetn`` resets the AHB slave alone. The core reset is
also synchronized into ``hclk`` and registered once more there, so that its
assertion reaches every flop of the AHB slave at the same ``hclk`` edge.
Registers use synchronous reset because
ASAP7's scan flops have no asynchronous reset. Only the reset synchronizers
have an asynchronous reset, and ``scan_mode`` bypasses them. Clock gates are
``ICGx*`` cells behind a wrapper, with the test enable on ``scan_en``.

Scan is mux-D with SDFH cells, with chains per clock domain and no domain
mixing. The partition has six chains (four on ``core_clk`` and one on each
``rxclk``) and the top five (four on ``core_clk`` and one on ``hclk``), so
the top has 29 at its ports. No chain ends on a synchronizer's first stage.

The crossings are the lane FIFOs (rxclk to core_clk, Gray pointers through
two-flop synchronizers), the register handshake between ``core_clk`` and
``hclk``, and the reset synchronizers.

7 Floorplan
===========

7.1 Die and partitions
----------------------

The die is a 4:3 rectangle, wider than tall. The first estimate is made by
cell class (scan flops at 0.36 um2, other cells at 0.10 um2, about 6,000
flops in the top), with 58% utilization in the partitions and 52% in the top.
The top's utilization is its standard cells and macros over the die less the
partitions and the keep-out. The first estimate is given below. Section 9
redoes it from the first synthesis.

.. list-table::
   :header-rows: 1

   * - Object
     - First estimate
   * - die
     - 280 x 210 um
   * - partition
     - 59 x 108 um, four along the south edge
   * - channels P0-P1 and P2-P3
     - 6 um (12 at most)
   * - keep-out
     - 30 x 50 um centred on the south edge, between P1 and P2
   * - top band
     - 280 x 102 um above the partitions, with the strip above the keep-out

7.2 Placement of the top
------------------------

The lanes face the PHY, so the partitions sit along the south edge with two
on each side of the keep-out. Directly above them runs the lane-bus row,
which carries the transmit broadcast and the receive merge, with one register
bank above each partition. The datapath spine sits in the middle of the top
band, with transmit and receive side by side, the sequence table and the hold
buffer beside them, and the transaction-layer pins above it on the north
edge. The four retry banks flank the spine as two mirrored pairs, with pins
facing a channel in each pair. The AHB slave, the registers and the clock
entry sit at the west end. The floorplan script reports the horizontal tracks
used at each macro column, because the lane-bus row and the retry buses pass
the banks on M4 and M6 alone.

7.3 Layers and power
--------------------

Partitions route on M1 to M6 and the top adds M7. The partition's grid uses
M1 and M2 rails with M5 and M6 straps, and its supply pins are on M6. The top
adds M7 straps. The static IR drop limit of 3% is split into 1% for the
partition and 2% for the top, because the drops of the two levels add. SLVT
cells are at most 32% of each level.

7.4 Outline from the first synthesis
------------------------------------

The floorplan was redone from the first synthesis. A partition of 4,363 um2
of placed cells (R01) at 58% needs about 7,500 um2, and 78.2 x 97.2 um was chosen
so that four partitions, two channels of 6 um and the 30 um keep-out span the
die's width. The top's cells (20,700 um2 placed, estimated from the
18,720 um2 of its first synthesis in R02) and macros (12,650 um2) at
52% need about 64,000 um2 outside the partitions and the keep-out. With the
partitions (30,400 um2) and the keep-out (1,500 um2) this gives a die of
357.7 x 268.4 um, which is 4:3 and holds the top at 52.1% at the floorplan.
The partitions sit at x = 1.3, 85.5, 194.0 and 278.2 um with 6.05 um
channels, and the keep-out is drawn 30.24 um wide so that the inner
partitions abut it. The top band above the partitions is 171 um tall.

7.5 Outline at RTL freeze
-------------------------

The outline is derived again from the frozen RTL (section 11), with the
placed areas of run R08. The partition places 4,372.0 um2 of standard cells,
which at 58% need 7,537.9 um2. The top places 21,235.8 um2 of standard cells
and 12,646.7 um2 of macros, which at 52% need 65,158.7 um2 outside the
partitions and the keep-out. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Object
     - Area (um2)
     - Outline
   * - partition at 58%
     - 7,537.9
     - 77.55 x 97.2 um, at the same height
   * - four partitions
     - 30,151.6
     -
   * - keep-out
     - 1,512.0
     - 30.24 x 50 um
   * - top at 52%
     - 65,158.7
     -
   * - die
     - 96,822.3
     - 359.3 x 269.5 um (4:3)

The die built up to run R24, 357.696 x 268.380 um (95,998.5 um2), is 0.85%
smaller. On it the partition stands at 57.5% and the top at 52.9% (run R08).
With the lane buffers of section 7.6 the top stood at 54.1% at the
floorplan, above the 2-point tolerance of its 52% target, so from run R26
the die is built at the derived outline. Its width is rounded to the
partition grid and its height follows at 4:3, which gives 359.424 x
269.568 um (96,889.8 um2) and 53.4% at the floorplan. The channels and the
keep-out are unchanged, and each end of the partition row gains 0.864 um.

The RTL changes after freeze (section 11) and the per-bank retry registers
raised the top's cells, and run R37 stood at 54.9% at the floorplan on that
die, outside the tolerance. From run R39 the die is 362.016 x 271.512 um
(98,291.7 um2), 1.5% above the derived outline and inside its 2% goal. Its
width is a multiple of twice the partition grid, so that the keep-out's
centre lies on the grid and the inner partitions still abut it, and its
height follows at 4:3. On R37's netlist this floorplan reads 53.7% (trial
R38). The channels and the keep-out are unchanged, and each end of the
partition row gains 1.296 um.

7.6 Lane port strip
-------------------

The partitions stand on a strip of the top's own rows along the south edge.
The strip holds one buffer for each of the 528 lane ports (``rxclk_n``,
``rx_data_n``, ``txclk_n`` and ``tx_data_n``), so that every lane port is
driven by or drives a cell of the top. The lowest row is left empty, because
its ground rail would lie on the die edge. The buffers stand in row 1, and
the strip is those two rows rounded up to the 0.432 um partition grid, which
also holds row 2. No row lies under a partition, and the strip rows stop at
the keep-out, which still reaches the die edge.

Each buffer is centred on the site grid under the partition pin that it
serves, and the top port lies directly below that pin on the same layer. The
data and clock buffers of a lane are of one cell, in one row and one
orientation, and their offsets from their pins differ by less than one site,
so their wires to the port and to the pin are of equal length within the
lane. The ECO stage then gives the ``tx_data`` buffers the SLVT twin of that
cell (same footprint and pins), because the partition's view lumps clock
tree and launch into one arc a pin and sign-off derates the data arc late
and the ``txclk`` arc early with no common path to credit. That moves the
data about 14 ps earlier at SS, back into the middle of the 60 ps window
(R32). The buffers are found by script, the ports by name and the partition
pins through the port nets. They are fixed at the floorplan and held
``dont_touch`` with their nets from placement on, so that repair and the
clock tree leave them as placed. The strip is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - strip height, partition origin y
     - 0.864 um (two steps of the partition grid)
   * - rows in the strip
     - row 1 (buffers) and row 2, row 0 left out
   * - buffer cell
     - ``BUFx4_ASAP7_75t_R``, the drive that sign-off assumes at every port
   * - buffers
     - 528, one per lane port, in row 1 (y = 0.270 um)
   * - port and partition pin layer
     - M5, on the same track
   * - pin offset spread within a lane
     - at most one site (0.054 um)

The strip rows take the M1 and M2 rails of the top's grid. No M5 or M6 strap
of the core grid enters the strip below a partition, because the lane wires
rise on M5 to the partition pins. Instead, every M7 strap that crosses a
partition feeds the strip rail of its own net directly below. A short M6 bar
under the strap runs to the nearest free gap between two lane pin columns,
where a stack of vias goes down from M6 to the M2 rail, so the pin columns
keep their M5 tracks and the rails are fed every 10.8 um. The ECO route
adds the same feed to a routed database whose grid was built without it, and
the detailed router then moves the signal wires that the bars and stacks
meet (run R33). The strip feed is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - M6 bar, ``VDD``
     - 0.288 um, y = 0.009 to 0.297 um, over the row 1 rail at 0.27 um
   * - M6 bar, ``VSS``
     - 0.288 um, y = 0.369 to 0.657 um, over the rail at 0.54 um
   * - stack in the gap
     - V5, V4, V3 and V2, the vias of the channel straps
   * - M5 landing
     - 0.12 um wide, at least 0.072 um from both pin columns
   * - feed points
     - one per M7 strap over a partition, 10.8 um apart on each rail

The top rail of row 2 (``VDD`` at 0.81 um) is still fed from the channels
alone, because a stack there would come within the wide-metal spacing of the
partition's M5 obstruction. Row 2 holds only taps below the partitions.

The floorplan check holds the placed top to this section. It fails unless
every lane port reaches its partition pin through exactly one buffer of the
lane cell, fixed and ``dont_touch`` in the strip with the pin over it, and
unless the buffers of each lane share a row and their pin offsets to within
one site. It does not check the strip feed, which the grid check of the
sign-off command sees only as connected shapes.

8 Port budgets
==============

The top's port budgets are those of the requirements, counted from the mean
clock arrival at the port registers. The receive pins are timed against their
own ``rxclk_n`` and the transmit pins against their forwarded ``txclk_n``, at
the pin. Every lane port passes one top buffer of the same cell on the way to
its partition pin, over wires of equal length within the lane (section 7.6),
so the partition's lane pins carry the top's lane budgets unchanged. The partition's core-side pins face the lane-bus
registers of the top, and their budgets are derived in the constraints from
the lane-bus register's clock-to-output and the wire across the channel.

9 Sizes
=======

The first synthesis gave the counts below (ASAP7 cells after mapping, ABC
buffers included, run records R01 and R02).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Flops
     - Cell area (um2)
   * - ``lane_pair``, ``RX_FIFO_DEPTH`` = 16
     - 23,000
     - 34,664
     - 5,858
     - 4,337
   * - ``lane_pair``, ``RX_FIFO_DEPTH`` = 8
     - 23,000
     - 31,995
     - 5,296
     - 3,995
   * - ``murmanite_dll`` own logic
     - 20,000
     - 139,431
     - 25,415
     - 18,720

``RX_FIFO_DEPTH`` is set to 8, the value of the allowed range nearest the
partition's estimate. Without the buffers that ABC inserts the partition has
about 26,000 cells. The crossing FIFO only has to cover the synchronizer
latency, because SKP ordered sets never enter it, so depth 8 costs no
function.

The top is about seven times its estimate. Its flops alone outnumber the
estimate: every stage of the 256-bit datapath is registered in both
directions, and every per-port context of eight ports (LCRC residues,
sequence numbers, credits, the framer's carry of up to seven DW, the
descriptor queues and 92 error counters) is held in flops. The largest units
are the transmit framer (26,400 cells), the hold buffer's descriptor queues
(16,100), the transmit LCRC (10,700), the registers (9,300), the receive LCRC
(9,000) and egress (9,000). Nothing was padded and nothing was cut. The
top's estimate was corrected after RTL freeze (section 12.3).

10 Verification and sign-off
============================

The Python reference model in ``model/`` covers the LCRC, CRC-16, scrambler,
128b/130b blocks, framing tokens and DLLP formats, and generates the vectors
that the benches read into ``tests/cases/``. Two Murphi models are checked
with ``make model`` before the replay logic: the Ack/Nak and replay messages
with corruption and loss, and the transmit pipeline cycle by cycle with its
tables.

The top-level testbench is self-checking and contains a link-partner model.
Its workload run saturates all ports of the eight-port configuration in both
directions and reports the link beats carrying TLP or DLLP bytes per 1000 core
cycles each way. On every port the transaction layer sends 80% posted writes
(three quarters of them 256 bytes long, the rest 1 to 64 DW), 10% reads and
10% completions of 0 to 64 DW. The partner sends 70% 256-byte writes, 10%
writes of 1 to 63 DW, 10% completions of 1 to 64 DW and 10% reads. The
figures depend on this mix. The physical layer's own gaps take about 1.8%, so one beat a
cycle reads about 982 and the goal is at least 970. The crossing FIFO has its
own unit bench at depths 8, 16 and 24, because the top bench cannot override
the parameter.

Sign-off is the installed ``signoff`` command at both levels. The project's
own scripts measure utilization, clock skew and insertion, capture spread,
transmit skew, the SLVT share, flat timing of the hierarchy, the scan shift
and a four-state simulation, and produce the per-lane table for all eight
lanes at both corners.

The sign-off RTL comparison pairs netlist and RTL registers by name, so the
top's synthesis reads arrays as registers rather than memories and names
every flip-flop after the RTL register bit that it holds, with each entry
of a one-bit array under its own index. The partition is synthesized
without these steps, as it was signed off.

11 RTL freeze
=============

The RTL is frozen at commit ``82f827e``. The last changes before the freeze
came from failing tests: FC_INIT2 ends on a received TLP with a good LCRC
(a bench run that withholds InitFC2), the receive stream's tag and frame
bits are reset (the four-state simulation), and a Nak's replay starts only
after its own purge (the bench run ``short`` with partner Naks). After the
freeze an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

One change followed the freeze. The gate-level simulation of the
synthesized top in the first whole sign-off run of the top failed every
bench run from its first TLP, with a bad LCRC, while the RTL passed. The
transmit framer indexed its beat rotation with a 3-bit size cast of a
signed difference, which is negative for offsets 4 to 7, so synthesis read
zero where the RTL simulator had wrapped the index. Commit ``3dc5b94``
masks the index to three bits instead.

A second change came from a search of the RTL for the same construct. The
transmit block scheduler indexed a lane's ordered-set type with
``3'(l) >> (3 - port_mode)``, which is negative for lanes 4 to 7 with eight
x1 ports. The synthesized top happened to resolve that index as the RTL
simulator does, but another synthesis need not. Commit ``3481585`` drops the
size cast.

A third change came from the bench run ``fc_limits``, which disables every
port once in mid-traffic and enables it again. ``dllp_tx`` cut the receive
credit allocation only in the cycle in which the port left DL_Active. A TLP
that the transaction layer took in that cycle was lost from the count, and
one taken a few cycles later counted toward the next link, so the first
InitFC after the cut advertised 128 completion header credits where the
transaction layer had room for 127. The allocation is now cut in every
cycle outside DL_Active, including a TLP taken in that cycle, and the used
counters are held at zero there (interface specification, section 3.6).

A fourth change came from the same run at seed 2. The block scheduler
could decide a SKP within two blocks of an x1 stream start, while the
written stream was still ahead of the decided one, so the mark's distance
wrapped and port 3 sent SKP ordered sets without EDS after its cut. An SDS
is now decided only while the next SKP is at least 28 blocks away, and a
stream exit, or a SKP at an interval of 28 or less, waits until the mark
leads the written stream by 88 DW (section 4.3).

A fifth change came from the workload run at seeds 1 to 10, whose transmit
figure was 966 to 969 at six of them. Every lost 8-DW group lay at a SKP. At
some SKPs the framer took a DLLP ahead of a TLP that fitted before the EDS
only in that slot, so the TLP went after the ordered set and the room before
the EDS was sent as IDL. Such a TLP now goes first (section 4.3), and the
figure is 970 to 976 at seeds 1 to 10 and 971 to 975 at seeds 11 to 30. The
groups still lost are TLPs longer than the room before the EDS. At seeds 1
to 10 the ports lose groups at 227 of their 400 SKPs, and at 197 of these
the first TLP held back is more than 20 DW longer than the room, so a SKP
moved within the base specification's tolerance would not have taken it.

12 Changes after RTL freeze
===========================

The changes below follow from review case R2-2, from the top's whole
sign-off run (R19) and from the first synthesis. Each RTL change names its
reason in its commit. They were reviewed as the plan was, by a pass that
had only the requirements and this section, and the faults found are in the
review findings document as PF-1 to PF-5, with their fixes given here.

12.1 Receive stream packed at DW boundaries
-------------------------------------------

A TLP-aligned receive stream needs more beats than the link for every TLP
whose length leaves a short last beat. A 3-DW header with 8 DW of data takes
13 DW on the link but two beats on ``tl_rx_``, and a 256-byte write (68 DW)
takes 70 DW on the link but nine beats. The hold buffer then fills under
legal traffic, and good TLPs are discarded and replayed. Packing only the
TLPs of one port is not enough with eight x1 ports, because each port would
first have to build up a backlog of two or more TLPs, and eight backlogs of
256-byte TLPs exceed the 128 rows of the hold buffer.

The stream is therefore packed at DW boundaries, with up to two TLP starts
and two TLP ends a beat, each start with its own port tag (interface
specification, section 3.5). A beat either ends two TLPs or carries eight
DWs. Every TLP has at least 3 DWs and takes 2 DWs more on the link, so the
link delivers at most 1.6 TLPs and fewer than eight TLP DWs a beat, and the
stream stays ahead of it.

The hold buffer also freed its rows too late. Rows were freed in write
order, so with eight x1 ports a row of the last port served stayed held
while the other seven drained, and a TLP's rows were claimed at its STP for
its whole length (PF-1). Eight x1 ports sending back-to-back 256-byte writes
in step then need about 150 rows. A row is now taken from a free list when a
port's beat arrives, the rows of a TLP are linked, and every row goes back to
the list as soon as the TLPs that use it have left or been discarded, in any
order. A row holds one beat of one port, so TLPs of different ports never
share a row (PF-2). The same traffic then peaks near 85 rows, and near 115
with a 32-cycle stall of ``tl_rx_ready``.

Egress gains little on long TLPs (0.37 DW a cycle on back-to-back 256-byte
writes at x8), so stalls are bounded in spacing as well as length: at most
32 cycles of ``tl_rx_ready`` low in any 700 (PF-3). The workload run fails
on any hold-buffer discard, NAK or replay, because its receive figure counts
link beats and would not show a TLP that was discarded and sent again
(PF-4).

12.2 A top buffer at every lane port
------------------------------------

The top's 528 lane ports met the partition pins by abutment, so the top had
no buffer of its own on them and their nets had no wire. The partitions now
stand a few rows north of the south edge, on a strip of the top's own rows,
and the top places one buffer per lane port in that strip, below the
partition pin that it serves. The data and clock buffers of a lane use the
same cell, and their wires to the port and to the pin are equal in length,
so the receive window, the capture spread and the transmit skew keep their
margins. Receive insertion counts from the die port, so the top stage and
the partition's tree share the 200 ps of ``rxclk`` insertion (PF-5). The
keep-out still reaches the die edge, and the strip takes rails and vias from
the top's grid.

12.3 Sizes and outline
----------------------

The top's own estimate of 20,000 cells is corrected to 140,000, the first
synthesis of the frozen RTL, because every per-port context of eight ports
and every registered 256-bit stage is held in flops (section 9). The top's
cell setting is twice the corrected estimate. The partition keeps its
estimate of 23,000 with ``RX_FIFO_DEPTH`` = 8. The outline derived at RTL
freeze (section 7.5) is the goal at both levels within 2% either way: 96,822
um2 for the die and 7,538 um2 for a partition, so the strip of section 12.2
must fit inside the die's share.
