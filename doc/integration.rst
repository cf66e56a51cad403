=====================================
Murmanite-DLL integration datasheet
=====================================

1 Design
========

Murmanite-DLL is the non-flit PCI Express data link layer of one x8 station
of a Gen5 switch, with the logical-PHY datapath of its eight lanes. It is
built in ASAP7 for a core clock of 1.0 GHz. The block is delivered as the
``murmanite_dll`` top, which contains four instances of the ``lane_pair``
partition (``u_pair0`` to ``u_pair3``, two lanes each) and nine SRAM macros.
The partition is hardened once and delivered with its own views, so that the
top can be read either flat or with the partition as a block.

This datasheet describes the block as it will be handed off, which is the
routed hierarchy of run R41. Its partition is that of R37, built from a
clean checkout of commit ``8fe97c2`` with the figures of R30. Its top was
rebuilt from synthesis as R39, on the RTL of this line with the transmit
framer's take rule of commit ``d336a4f``, the register names of the
synthesis of commit ``7a9e913`` and the die of commit ``dd26b2d``. R41
takes R39's ECO database through the ``eco_ports`` stage and then the final
stage again. That stage swaps 15 clock buffers and 34 data-path cells to
their SLVT twins of the same footprint and moves no wire (section 9). The
RTL carries the credit cut outside DL_Active and the SDS rule of the design
specification (section 11), with which the RTL of commit ``e8c2455``
passes the bench run ``fc_limits`` at seeds 1 to 40. Every lane port
reaches its partition pin through one buffer of the top, placed on a strip
of rows below the partitions (design specification, section 7.6).

The partition passes the sign-off command on R37. R39's whole run on the
top, on the database that R41 takes before ``eco_ports``, passed 27 checks
with the RTL comparison among them, and failed two (section 11). R41's
release run (``signoff run --release`` from a clean clone of commit
``68dd8b7``) ends in SIGNOFF PASS with 30 checks, and the partition's
(commit ``9640f85``) with 28.

The receive stream is specified packed at DW boundaries with the outputs
``tl_rx_start``, ``tl_rx_end`` and ``tl_rx_start_port`` (interface
specification, section 3.5), which the RTL of this line does not have yet.

Every figure names the run that produced it. Runs R16 to R41 are those of
the run records. Three further runs of ``make`` targets are named in this
datasheet, and they are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 20 12 50

   * - Run
     - Command
     - Commit
     - Inputs and output
   * - partition hand-off
     - ``make handoff HANDOFF_LEVELS=lane_pair``
     - ``c122c86``
     - The partition rebuilt through its final stage from the sources of
       ``687897d``, which are unchanged at ``c122c86`` (every stage stamp
       current). Its views, manifest, floorplan report and scan chains.
   * - R37 hand-off
     - ``make handoff``
     - ``abf02e1``
     - A clean clone of ``abf02e1`` with R37's build folder, each level's
       final stage named as R37 at ``e8c2455`` (partition) and ``8fe97c2``
       (top), two jobs of two threads. Every stage stamp of both levels
       current. The views of both levels (22 files in the manifest, none
       failed to open, the top's GDS opened with a warning), the floorplan
       reports and the 6 and 29 scan chains traced in each netlist, in
       785 s.
   * - R41 hand-off
     - ``make handoff``
     - ``68dd8b7``
     - A clone of ``68dd8b7`` with the build folder of R39 and R41, the
       top's final stage named as R41 at ``68dd8b7`` and the partition's as
       R37 at ``8fe97c2``, two threads. Every stage stamp of both levels
       current. The views of both levels (22 files in the manifest, none
       failed to open, the top's GDS opened with a warning), the floorplan
       reports and the 6 and 29 scan chains traced in each netlist, in
       812 s.

2 Outline and placement
=======================

2.1 Die and blocks
------------------

The die is 362.016 x 271.512 um (4:3), with its origin at the south-west
corner. The outline derived at RTL freeze is 359.424 x 269.568 um (design
specification, sections 7.5 and 7.6). The die of R39 and R41 is 1.5%
larger in area, inside the 2% goal, because the top's cells grew after the
freeze and the floorplan of R37 on the derived outline started at 54.9%
where the plan asks for 52% within 2 points. Its width is a whole number of
steps of the partition grid. From run R47 the die is 362.880 x 272.130 um,
2.0% larger than the derived outline, because the mends after release 1.0
raised the top to 54.3% at the floorplan (design specification, section
7.5). The positions and views in this datasheet are those of R41's die
until R47 is handed off. The four partitions stand on a strip of
0.864 um along the south edge, two on each side of the PLL keep-out, and the
SRAM macros sit below the north edge. The x origins of the partitions and
macros lie on a 0.432 um grid, which holds the M3 and M5 tracks.

The block positions below were read from R41's final DEF with the
floorplan report script of the hand-off target
(``scripts/handoff/floorplan.py``), and the R41 hand-off read the same.

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 28

   * - Instance
     - Cell
     - Origin x, y (um)
     - Size (um), orientation
   * - ``u_pair0``
     - ``lane_pair``
     - 3.456, 0.864
     - 78.192 x 97.200, N
   * - ``u_pair1``
     - ``lane_pair``
     - 87.696, 0.864
     - 78.192 x 97.200, N
   * - ``u_pair2``
     - ``lane_pair``
     - 196.128, 0.864
     - 78.192 x 97.200, N
   * - ``u_pair3``
     - ``lane_pair``
     - 280.368, 0.864
     - 78.192 x 97.200, N
   * - ``u_retry_bank0`` to ``3``
     - ``fakeram7_256x256``
     - x = 24.192, 71.280, 257.472 and 304.560, y = 181.440
     - 33.250 x 84.000, FN, N, FN, N
   * - ``u_seq_table``
     - ``fakeram7_256x32``
     - 108.432, 220.320
     - 8.360 x 42.000, FN
   * - ``u_rx_hold0`` to ``3``
     - ``fakeregfile_128x64``
     - x = 230.256 and 244.944, y = 190.080 and 228.960
     - 8.360 x 33.600, N

2.2 PLL keep-out
----------------

The keep-out is 30.240 x 50.000 um and reaches the die's south edge,
between ``u_pair1`` and ``u_pair2``. It spans x = 165.888 to 196.128 um and
y = 0 to 50.000 um (R41), centred on the die.
It carries a placement blockage and routing obstructions on M1 to M7, so it
holds no cell and no wire of the block, and the rows of the lane port strip
stop at it. The top's M7 straps above it stop at its north edge. The top's
abstract LEF covers the whole die with obstructions on every layer it uses,
so the keep-out is not visible in the abstract and must be taken from this
section.

2.3 Lane port strip
-------------------

The strip holds one ``BUFx4`` for each of the 528 lane ports, in row 1 at
y = 0.270 um, and row 0 holds no cell. Each buffer is centred on the site
grid under the partition pin that it serves, and the top port lies directly
below that pin on the same M5 track. The data and clock buffers of a lane
are placed as one cell, in one row and one orientation, and their offsets
from their pins differ by at most one site (0.054 um). The buffers are fixed
at the floorplan and held ``dont_touch`` with their nets, so repair and the
clock tree leave them as placed. These are the rules of the design
specification, section 7.6. The ECO stage moves the 256 ``tx_data``
buffers to the SLVT flavour in place (section 5.4). The strip of R41 is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - ``BUFx4_ASAP7_75t_R`` (``rx_data``, ``rxclk``, ``txclk``)
     - 272, row 1, fixed
     - R41
   * - ``BUFx4_ASAP7_75t_SL`` (``tx_data``)
     - 256, row 1, fixed
     - R41
   * - Ports directly below their partition pins
     - 528 of 528
     - R41
   * - Spread of a lane's buffer offsets from their pins
     - at most 0.048 um
     - R41
   * - Receive distances, port to buffer and buffer to partition pin,
       pin centre to pin centre
     - 0.329 to 0.378 um and 0.692 to 0.740 um
     - R41

The counts were read from R41's final DEF. The other figures come from the
floorplan check of R41, which reads the scan-stage database that R41 shares
with R39. The strip is fixed from the floorplan on. Every figure of the
table equals R37's.

3 Pins
======

3.1 Pin map
-----------

The top has two supply pins and its signal pins on the west, north and
south edges. The pin map by edge and layer is given below, from the
floorplan report of R41's final DEF (1,265 signal pins).

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 20 54

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Signals
   * - south
     - M5
     - 528
     - x = 4.812 to 357.180
     - ``rx_data_n``, ``rxclk_n``, ``tx_data_n``, ``txclk_n`` of lanes 0 to 7
   * - west
     - M4
     - 75
     - y = 99.564 to 268.572
     - ``core_clk``, ``hclk``, AHB-Lite slave, ``scan_en``, scan ports
   * - west
     - M6
     - 75
     - y = 100.560 to 269.776
     - ``core_rst_n``, ``hresetn``, AHB-Lite slave, ``scan_mode``, scan ports
   * - north
     - M5
     - 294
     - x = 64.572 to 297.036
     - transaction-layer streams and credit buses
   * - north
     - M7
     - 293
     - x = 64.976 to 297.424
     - transaction-layer streams and credit buses

The packed receive stream would add 22 outputs on the north edge
(``tl_rx_start[7:0]``, ``tl_rx_end[7:0]`` and ``tl_rx_start_port[5:0]``),
which the RTL of R41 does not have. The west pins run from the clock and
reset pins at the bottom of the top band (``core_clk`` at y = 99.564 um)
through the AHB-Lite slave to the scan pins. The transmit stream and the
receive credits take the west half of the north edge, and the receive
stream and the transmit credits the east half, with each bus in bit order
and its bits alternating between M5 and M7. The east edge has no pins.

3.2 Lane pins
-------------

Each lane has 66 ports on M5 in one run along the south edge: 16 receive
bits, ``rxclk_n``, the other 16 receive bits, 16 transmit bits, ``txclk_n``
and the other 16 transmit bits. The clock of each direction sits in the
middle of its data bits. Each port lies directly below its partition pin
and reaches it through its buffer in the strip (section 2.3). The lane
positions are listed below, from the floorplan report of R41's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 12 16 28 22 22

   * - Lane
     - Partition
     - Pins from, to x (um)
     - ``rxclk_n`` x (um)
     - ``txclk_n`` x (um)
   * - 0
     - ``u_pair0``
     - 4.812, 41.772
     - 13.932
     - 32.652
   * - 1
     - ``u_pair0``
     - 43.356, 80.268
     - 52.428
     - 71.196
   * - 2
     - ``u_pair1``
     - 89.052, 126.012
     - 98.172
     - 116.892
   * - 3
     - ``u_pair1``
     - 127.596, 164.508
     - 136.668
     - 155.436
   * - 4
     - ``u_pair2``
     - 197.484, 234.444
     - 206.604
     - 225.324
   * - 5
     - ``u_pair2``
     - 236.028, 272.940
     - 245.100
     - 263.868
   * - 6
     - ``u_pair3``
     - 281.724, 318.684
     - 290.844
     - 309.564
   * - 7
     - ``u_pair3``
     - 320.268, 357.180
     - 329.340
     - 348.108

Within a lane the receive bits run from ``rx_data_n[0]`` at the west end and
the transmit bits from ``tx_data_n[0]``, at a pitch of 0.528 um or more.

3.3 Partition pins
------------------

The partition is 78.192 x 97.200 um. Its 132 lane pins are on M5 on its
south edge, and its 615 core-side pins are on M3 (308) and M5 (307) on its
north edge, facing the lane-bus registers of the top. Its supply pins are its
M6 straps, 18 for each net. These figures are from the floorplan report of
R37's partition, and the partition hand-off read the same.

The partition's core-side ports are listed below. Suffix 0 or 1 names the
lane of the pair, and a 2-bit field holds one bit for each lane.

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 11 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - core_clk
     - Core clock, also forwarded as ``txclk_0`` and ``txclk_1``
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Pipelined core reset, synchronized again into each ``rxclk``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - Scan shift enable and scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - core_clk, rxclk
     - Ends of the six scan chains
   * - ``lane_pair_id``
     - in
     - 2
     - static
     - Position of the pair (lanes 2i and 2i + 1)
   * - ``lane_port_mode``
     - in
     - 2
     - static
     - Port configuration (PORT_MODE)
   * - ``lane_enable``
     - in
     - 2
     - core_clk
     - Lane enabled for training and traffic
   * - ``lane_block_lock``
     - out
     - 2
     - core_clk
     - Block lock of each lane
   * - ``lane_err_sync``, ``lane_err_fifo``, ``lane_err_desk``
     - out
     - 2 each
     - core_clk
     - Sync header, crossing FIFO and deskew error events
   * - ``tx_beat_valid``, ``tx_beat_port``, ``tx_beat_data``
     - in
     - 1, 3, 256
     - core_clk
     - Transmit beat broadcast to every pair
   * - ``tx_beat_frame``
     - in
     - 1
     - core_clk
     - Strobe that aligns the transmit frame counters of the lanes
   * - ``os_tx_type_0``, ``os_tx_type_1``
     - in
     - 3 each
     - core_clk
     - Ordered set to send next on each lane
   * - ``os_rx_valid``
     - out
     - 2
     - core_clk
     - Ordered set received on each lane
   * - ``os_rx_type_0``, ``os_rx_type_1``
     - out
     - 3 each
     - core_clk
     - Type of the received ordered set
   * - ``os_rx_link_0``, ``os_rx_link_1``, ``os_rx_lane_0``, ``os_rx_lane_1``
     - out
     - 8 each
     - core_clk
     - Link and lane numbers of a received TS1 or TS2
   * - ``desk_level_0``, ``desk_level_1``
     - out
     - 5 each
     - core_clk
     - Fill level of each lane's deskew buffer
   * - ``desk_marker``
     - out
     - 2
     - core_clk
     - Alignment marker at the head of each deskew buffer
   * - ``desk_read``, ``desk_read_last``, ``desk_flush``
     - in
     - 2 each
     - core_clk
     - Common deskew read, last read of a beat, and flush
   * - ``rx_beat_valid``, ``rx_beat_port``, ``rx_beat_data``
     - out
     - 1, 3, 256
     - core_clk
     - The pair's contribution to the receive beat, ORed in the top

4 Power
=======

4.1 Supply pins and grid
------------------------

The block has one supply, ``VDD`` with ``VSS``. The top's supply pins are
its M7 straps, which cross the whole die except above the keep-out, and the
chip grid must connect to them from above. The partition's supply pins are
its M6 straps, which the top's M7 straps cross and join with vias. R41's
top has 36 straps on each net (R37's had 35 on ``VSS`` on the narrower
die), and its partition 18 on each net. The grid of both levels is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 36

   * - Layer
     - Level
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - both
     - 0.018
     - 0.540
     - rails on the cell rows
   * - M5
     - both
     - 0.120
     - 5.400
     - straps, joined to the rails on M2
   * - M6
     - both
     - 0.288
     - 5.400
     - straps, the partition's supply pins
   * - M7
     - top
     - 0.544
     - 10.800
     - straps, the top's supply pins, joined to the partitions' M6 pins

The SRAM supply pins are M4 rails across each macro, which the M5 straps
cross. No M5 or M6 strap of the core grid enters the lane port strip below
a partition, because the lane wires rise there on M5. In the power grid
stage of this line each M7 strap over a partition drops to the strip rail
of its net through an M6 bar and a via stack between two lane pin columns,
so the rails at 0.27 and 0.54 um are fed every 10.8 um (design
specification, section 7.6). The power grid stage of R39, whose grid R41
keeps, placed 60 such stacks (58 in R37).

4.2 IR drop
-----------

The static IR drop limit is 3% of the supply over the whole path from the
top's pins to a cell. Because the drops of the two levels add, it is split
into 1% inside each partition and 2% in the top, and each level is checked
against its own share. The top's analysis counts each macro at a fixed
power, 3 mW for each 256x256 macro and 1.5 mW for each smaller one, which is
19.5 mW for the nine. The results are given below.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Level
     - Limit
     - Static IR drop
     - Run
   * - partition
     - 1%
     - 0.37% (2.6 mV)
     - R37
   * - top
     - 2%
     - 1.61% (11.3 mV)
     - R39

The top's figures are those of R39's whole run, whose database R41 keeps
with 49 cells of another flavour and no wire moved. R41's release run read
the same drops and 200.61 mW. The partition's worst
drop is 0.37% on VDD and 0.30% on VSS. The top's is 1.52% (10.7 mV) on
VDD and 1.61% (11.3 mV) on VSS, both at the receive hold-buffer macro
``u_rx_hold1`` (234.4, 207.0). R37 read 1.22% on VDD and 1.07% on VSS.
Over the
528 buffers of the lane port strip the drop is at most 0.58% on VDD and
0.33% on VSS, read from the voltage files of R39's IR check (0.45% and
0.51% in R37). Before the strip feed (R32) the strip under the two inner
partitions was fed from one end only and read 25.02%. The workload power
is 15.56 mW for the partition (R37) and 200.6 mW for the top with its
partitions (R39). The macros' share of it is an estimate, because the
macros have only a typical view.

5 Clocks
========

5.1 Clocks at the pins
----------------------

The clocks of the block are listed below. The SDC names are fixed. The
receive clocks are asynchronous to every other clock, and ``hclk`` is
asynchronous to ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 52

   * - Clock
     - Direction
     - Period (ns)
     - Definition
   * - ``core_clk``
     - in, west
     - 1.000
     - port ``core_clk``, from the switch PLL
   * - ``hclk``
     - in, west
     - 4.000
     - port ``hclk``
   * - ``rxclk_0`` to ``rxclk_7``
     - in, south
     - 0.9997
     - port ``rxclk_n``, 1.0 GHz + 300 ppm
   * - ``txclk_0`` to ``txclk_7``
     - out, south
     - 1.000
     - generated on port ``txclk_n`` from ``core_clk``, divide by 1

5.2 core_clk
------------

``core_clk`` enters on M4 at the west edge, at the bottom of the top band,
and its trunk runs east along the lane-bus row to a tap above the keep-out.
From there the tree reaches the top's registers, the macros' own branch and
the four partitions' ``core_clk`` pins, where each partition's own tree
continues. The insertion limit of 600 ps from the pin and the skew limit of
100 ps apply to the flat hierarchy. The macros are clocked about one buffer
stage ahead of the registers around them, to cover their hold, and are left
out of the skew. The figures are listed below. The register and pin
arrivals come from R41's final stage, which also reads the partition view's
insertion, and the flat figures from the own clock script on R41's routed
hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - SS
     - FF
     - Run
   * - Top registers, min, mean, max
     - 469.1, 506.2, 562.9
     - 265.9, 286.4, 326.8
     - R41
   * - Partition ``core_clk`` pins
     - 357.4 to 364.2
     - 204.5 to 209.7
     - R41
   * - Insertion in the partition view
     - 167.1
     - 109.3
     - R37
   * - Flat insertion, limit 600
     - 562.9
     - 374.6
     - R41
   * - Flat skew, limit 100
     - 93.8
     - 69.3
     - R41

In R41 the flat insertion and skew are set by the top's own registers, and
the skew at SS lies 6.2 ps inside its limit. R37 read a flat skew of
68.9 ps at SS and 51.1 ps at FF.

5.3 Receive clocks
------------------

The data of a lane are valid from 300 ps before to 300 ps after the rising
edge of ``rxclk_n`` at the die pin. The lane clock passes one buffer of the
strip and then the partition's tree, which brings it to the 32 capture flops
of the lane on one branch beside the pins. The data bits pass buffers of the
same cell over wires of the same length, so the window reaches the
partition pins shifted by the buffer stage and narrowed only by the spread
between the lane's buffers. The insertion limit of 200 ps counts from the
die pin, so the top's buffer stage and the partition's tree share it. The
own clock script on R41's routed and extracted hierarchy gives the figures
below, worst over the eight lanes. The per-lane table of R41
(``runs/lane_table.csv``) reads the same.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - SS
     - FF
     - Limit
   * - Receive setup margin against the window
     - 299.1
     - 293.1
     - at least 0
   * - Receive hold margin against the window
     - 205.6
     - 232.1
     - at least 0
   * - Capture spread
     - 3.9
     - 4.0
     - at most 20
   * - ``rxclk`` insertion from the die pin
     - 145.3
     - 85.2
     - at most 200

In the partition's own clock check of R37 the capture flops of its two
lanes sit at a mean of 96.4 and 98.5 ps from the partition pins at SS, so
the strip buffer and its wires take about 45 to 47 ps of the lane's
insertion in R41.

5.4 Forwarded transmit clocks
-----------------------------

Each ``txclk_n`` is ``core_clk`` taken from the leaf of its lane's 32 launch
flops through a clock-gate wrapper and a matched delay, so that every
``tx_data_n`` bit switches within 60 ps of the rising edge of ``txclk_n`` at
the die pins, at SS and at FF. ``txclk_n`` stops low while its lane is
disabled or core reset is asserted. The partition's and the top's Liberty
views carry one positive-unate combinational arc from ``core_clk`` to each
``txclk`` pin, because the timing model would otherwise write a
falling-edge arc that gives a rising output half a period early. On the
top the clock and data of a lane each pass one strip buffer of the same
size, the data's in the SLVT flavour. The partition view lumps each pin's
clock path and launch into one arc, so sign-off derates the data late and
the clock early with no common path to credit. With the faster data buffer
and the 30 ps setup uncertainty, the ``tx_data`` outputs keep 7.7 ps of
setup and 8.1 ps of hold at SS and 6.3 ps of setup at FF. These are the
worst output items of R39's whole run, and R41's final stage reads the same
in its one-corner reports. The own clock script on R41 gives the figures
below, worst over the eight lanes, without uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - SS
     - FF
     - Limit
   * - Data after ``txclk``
     - 9.6
     - 14.5
     - at most 60
   * - Data before ``txclk``
     - 30.4
     - 8.6
     - at most 60

6 Resets
========

The block has two resets, both active low. Registers use synchronous reset
behind synchronizers, because ASAP7's scan flops have no asynchronous reset.
The effect of each reset asserted alone is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - Asserted asynchronously and synchronized into ``core_clk``, into each
       ``rxclk_n`` inside the partitions and into ``hclk``. It resets the
       lanes, both datapaths, link control and the registers. While it is
       asserted ``tl_tx_ready``, ``tl_rx_valid`` and ``tl_tx_fc_valid`` are
       low, every lane sends zeros, every ``txclk_n`` is stopped and the
       AHB-Lite slave answers every access with a two-cycle ERROR response.
       After release every port is in DL_Inactive and the registers hold
       their reset values.
   * - ``hresetn``
     - Resets the AHB-Lite slave alone. A request pending toward the core
       side is dropped there by a synchronized copy. Links and traffic
       continue. While it is low ``hreadyout`` is high and ``hresp`` is OKAY.

The release of ``core_rst_n`` must reach its synchronizers within one core
cycle (a 1,000 ps bound in the SDC), and ``hresetn`` is timed as an AHB
input. ``scan_mode`` bypasses every reset synchronizer. The four-state
reset simulation of R41's routed netlists finds all 18 output groups known
and released after ``core_rst_n``.

7 Modes
=======

The block has two modes, set by two ports that the chip must hold steady,
and each has its own constraints. The modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Functional operation. ``scan_out`` is 0.
   * - ``shift``
     - 1
     - 1
     - Scan shift. Every clock pin is driven at 10.0 ns and the reset
       synchronizers are bypassed.

In functional operation the lanes form one, two, four or eight ports as set
by the PORT_MODE register (offset 0x004), which takes a write only while
every LINK_ENABLE bit is clear. The port configuration is a register
setting, and the ``func`` constraints time every configuration at once.

8 Scan
======

Scan is mux-D with SDFH cells and one domain for each chain. The top has 29
chains at its ports: its own chains 0 to 3 on ``core_clk`` and 4 on
``hclk``, and chains 5 + 6k to 10 + 6k through partition k (four on
``core_clk``, then one on ``rxclk_2k`` and one on ``rxclk_2k+1``). Every
chain shifts on its own clock pin at 10.0 ns in ``shift`` mode, and
``scan_mode`` gates every chain end. The reset synchronizer flops are left
off the chains. The chains are listed below, as they were traced from each
``scan_out`` port back to its ``scan_in`` port through the delivered
netlists by the R41 hand-off (29 of 29 at the top, 6 of 6 in the
partition).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Chains
     - Clock
     - Flops each
   * - 0 to 3
     - ``core_clk``
     - 6,577, 6,577, 6,577 and 6,576
   * - 4
     - ``hclk``
     - 67
   * - 5 + 6k to 8 + 6k
     - ``core_clk``
     - 1,039, in ``u_pairk``
   * - 9 + 6k
     - ``rxclk_2k``
     - 568, in ``u_pairk``
   * - 10 + 6k
     - ``rxclk_2k+1``
     - 568, in ``u_pairk``

A receive path with the packed stream would change the top's register
count and with it the lengths of chains 0 to 3. The shift simulation of R41
passes 6 of 6 chains on the partition's routed netlist and 29 of 29 on the
top's.

9 Constraints
=============

9.1 Port budgets
----------------

The budgets of the top's ports are counted from the mean clock arrival at
the port registers, except the lane pins, which are timed against their own
clock at the die pin. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output carries 5 fF. Setup uncertainty is 30 ps and hold uncertainty
8 ps in both modes, with 5% OCV on cells and nets and 10% on the macros. The
budgets of each mode are listed below (delays in ps, maximum and minimum).

.. list-table::
   :header-rows: 1
   :widths: 26 12 31 31

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``rx_data_n``
     - ``rxclk_n``
     - input 700, 300 at the pin
     - input 700, 300 from the mean arrival
   * - ``tx_data_n``
     - ``txclk_n``
     - output -60, 60 at the pin, same edge
     - output 400, 0 on ``core_clk``
   * - ``tl_*`` inputs and outputs
     - ``core_clk``
     - 400, 0
     - 400, 0
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 2,000, 0
     - 2,000, 0
   * - ``scan_in``
     - chain clock
     - held at 0
     - input 2,000, 0
   * - ``scan_out``
     - chain clock
     - output 200, 0
     - output 2,000, 0
   * - ``core_rst_n``
     - none
     - 1,000 maximum delay, no hold check
     - as ``func``

The port registers must lie within 50 ps of their clock's mean arrival for
these budgets to hold. R39's whole run failed the sign-off command's clock
check at SS, because 3 of the 1,466 ``core_clk`` port registers lay up to
53.6 ps from the mean, behind a late branch of the register tree. The
``eco_ports`` stage of R41 swaps the 15 clock buffers above the late port
registers to SLVT, which brings the worst port register to 44.7 ps from the
mean at SS in the stage's own measure. That measure reads about 3 ps more
than the check's. The clock check of R41's release run passes 16 of 16
items. The ECO stage of R39 delayed no clock pin.

9.2 Constraint files
--------------------

Each mode has its own SDC, written by the final stage from the source
constraints after the parasitics are read, so that the port budgets carry
the reference arrivals of the routed clock tree. The shift constraints are
written in a session of their own, because one timer cannot replace one
mode's port budgets with another's. The crossings between ``core_clk`` and
``hclk`` are bounded at the top by a maximum delay of 800 ps each way with no
hold check, and those between ``core_clk`` and each ``rxclk`` by the same
bound in the partition's constraints. The top's SDC reads the partition as a
block and does not repeat the lane bounds, so a flat analysis of the
hierarchy must add them, as ``make own-lane-table`` does.

In a flat analysis the partitions' registers count in the mean clock
arrival from which the ``core_clk`` port budgets are counted. They move it
from 506.2 to 519.0 ps at SS in R39's flat timing, so every ``core_clk``
input launches about 13 ps later than in the top's own sessions. The
``eco_ports`` stage of R41 swaps 34 cells of the input-port paths to SLVT
against an estimate of that reference, 17.3 ps later, which errs on the
strict side. The own flat timing of R41 in ``func`` reads +11.4 ps of
setup and +20.8 ps of hold at SS, and +15.5 ps of setup and +5.0 ps of hold
at FF (R39 read -0.5 ps of setup at SS).

10 Views
========

10.1 Files
----------

``make handoff`` gathers the views of both levels into ``build/handoff/``
and writes ``manifest.csv`` there, which names for each file its level, its
view, its corner or mode, its source, and the run and commit that made it,
with the tool that opened it and the result. The views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files of level L
     - Source
   * - GDS
     - ``L.gds``
     - final stage. The top's GDS contains the partition's GDS, and an
       empty cell for each of the three SRAM types, which the kit ships
       without layout.
   * - LEF
     - ``L.lef``
     - abstract of the routed level, written in the SS session
   * - Liberty
     - ``L_ss.lib``, ``L_tt.lib``, ``L_ff.lib``
     - timing model of the routed and extracted level with its clock tree
       arcs, one corner an OpenROAD session
   * - netlist
     - ``L.v``
     - final stage. The top's netlist omits fill cells, the partition's
       lists them.
   * - SPEF
     - ``L_ss.spef``, ``L_tt.spef``, ``L_ff.spef``
     - final stage. ASAP7 has one set of extraction rules, so the three
       files hold the same extraction.
   * - SDC
     - ``L_func.sdc``, ``L_shift.sdc``
     - final stage, one mode a session

Each timing view is written in an OpenROAD session of its own with one
corner loaded, because a generated clock mixes the corners' latencies when
several are loaded. The sessions run one at a time on two threads. The
partition's views are written from its final database and SPEF, and the
top's views of a corner with the partition's view of the same corner. The
views hold clocks only. Drivers, derates and uncertainty are left to the
level above, which would otherwise count them twice.

``make handoff`` takes each level's final files as the build holds them and
never enters a stage. It removes the previous hand-off first, and stops at
once, naming the missing files, when a level has no final database,
netlist, SPEF, GDS, DEF or SDC. It compares every stage stamp with the
present sources and writes the result into the manifest. The run and
commit of each level's final stage are given on the command line
(``HANDOFF_RUN_lane_pair``, ``HANDOFF_COMMIT_lane_pair`` and the same for
the top), because the build folder does not record them, and the target
stops without them. ``HANDOFF_LEVELS`` limits it to some levels, and it then
ends with an error that names the levels left out.

10.2 Opening the views
----------------------

Every file is opened with the tool that integration would use, and the
target fails if any open fails or any file is not opened. OpenSTA reads the
netlist of each level with the SPEF of a corner and the SDC of a mode, one
session for each corner and mode, with the top linked to the partition's
Liberty view of that corner, and runs ``report_checks``. OpenSTA also reads
every Liberty view of both levels in one session, KLayout the GDS and
OpenROAD the LEF. The results of the R41 hand-off are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Files
     - Tool
     - Result
   * - netlist, SPEF and both SDC of each level
     - OpenSTA
     - clean in all 12 sessions, 130,719 cells and 5 clocks in the
       partition, 185,774 cells and 18 clocks in the top. The taps link as
       black boxes, and so do the fillers in the partition's netlist, which
       is expected.
   * - Liberty, six views
     - OpenSTA
     - clean, 781 pins on ``lane_pair`` and 1,305 on ``murmanite_dll``
   * - ``lane_pair.lef``, ``murmanite_dll.lef``
     - OpenROAD
     - clean, 749 and 1,267 pins, outlines 78.192 x 97.200 um and
       362.016 x 271.512 um
   * - ``lane_pair.gds``
     - KLayout
     - clean, 126 cells, one top cell with the LEF's outline
   * - ``murmanite_dll.gds``
     - KLayout
     - opened with a warning. Shapes reach 0.009 um below the south edge
       of the die, as the M7 supply straps did in R37. The three SRAM cells
       are empty.

The worst slack that each OpenSTA session of the R41 hand-off read is given
below. The top's ``func`` figures equal the one-corner reports of R41's
final stage, and the top's figures of both modes equal the slack items of
R39's whole run. In the top's SPEF 36
drivers have no parasitics, because they drive no load (section 11), and in
the partition's SPEF one.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 24 24

   * - Level
     - Corner
     - Mode
     - Setup (ps)
     - Hold (ps)
   * - ``lane_pair``
     - SS, TT, FF
     - ``func``
     - 13.3, 13.6, 13.2
     - 26.2, 15.6, 8.3
   * - ``lane_pair``
     - SS, TT, FF
     - ``shift``
     - 7.4, 264.7, 407.1
     - 12.9, 11.0, 5.6
   * - ``murmanite_dll``
     - SS, TT, FF
     - ``func``
     - 7.7, 7.2, 6.3
     - 8.1, 11.3, 5.0
   * - ``murmanite_dll``
     - SS, TT, FF
     - ``shift``
     - 542.3, 631.6, 676.8
     - 20.8, 11.3, 5.0

10.3 Partition hand-off
-----------------------

The partition was rebuilt through its final stage and its views (R17's
sources, see section 1), and ``make handoff HANDOFF_LEVELS=lane_pair`` ran
on that build in 161 s. It wrote 11 files, opened every one of them without
a failure and then ended with an error, because the top was left out. The
results of the opens are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Files
     - Tool
     - Result
   * - ``lane_pair.v``, ``lane_pair_{ss,tt,ff}.spef``, ``lane_pair_func.sdc``,
       ``lane_pair_shift.sdc``
     - OpenSTA
     - clean in all 6 sessions, 130,719 cells and 5 clocks. The fillers and
       taps link as black boxes.
   * - ``lane_pair_{ss,tt,ff}.lib``
     - OpenSTA
     - clean, 781 pins in each view
   * - ``lane_pair.lef``
     - OpenROAD
     - clean, 749 pins, 78.192 x 97.200 um, obstructions on M1 to M6
   * - ``lane_pair.gds``
     - KLayout
     - clean, 126 cells, one top cell with the LEF's outline

The worst slack that each OpenSTA session read is given below. It equals the
figures of R16 and of the R37 hand-off.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``
     - SS, TT, FF
     - 13.3, 13.6, 13.2
     - 26.2, 15.6, 8.3
   * - ``shift``
     - SS, TT, FF
     - 7.4, 264.7, 407.1
     - 12.9, 11.0, 5.6

Each session found one driver without parasitics, the root buffer
``clkbuf_0_core_clk``, whose output net has no load in the netlist. The SS
and FF Liberty views and the LEF are byte-identical to the views that the
partition's build wrote with eight threads, and the TT view holds the same
lines in another order.

11 Known limits and open items
==============================

The partition passes the sign-off command on R37. R39's whole run on the
top failed the clock check on the skew of its port registers (section 9.1)
and the level check, which read a release run of the partition that had
failed on its bench figures alone. With those figures renewed, the
partition's release run on R37 ends in SIGNOFF PASS with 28 checks.
R41's release run ends in SIGNOFF PASS with 30 checks, the RTL comparison
and the clock check among them, so the block is released as 1.0 with the
open items below. The receive path of this line is the frozen one, the
bench run ``x1_stall`` fails, and run ``replay`` failed at seed 2 on the
RTL of commit ``8fe97c2``.
The open items and the limits of the hand-off views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - State
     - Run
   * - Receive path
     - The packed receive stream and the hold buffer that frees rows in any
       order (design specification, section 12.1) are not in the RTL of
       this line, so the hold buffer discards TLPs under legal traffic and
       the partner replays them (review cases R2-2 and PF-1 to PF-4). In the
       bench run ``workload`` on the frozen RTL it discarded 4 to 10 TLPs a
       port in 8,000 cycles. Three rewrites were made apart from this line,
       and each missed a bar. The first had no discard but took about
       65,600 cells more than the frozen units. The second took 25,401 cells
       more, still discarded 25 to 35 TLPs with eight x1 ports in step and
       missed 1.0 GHz by 485 ps at SS. The third discarded nothing in the
       receive runs at seeds 1 to 6, but took 74,894 cells for the two
       units against a bar of 50,026, missed 1.0 GHz by 396 ps at SS and
       lowered the transmit figure of ``workload`` to 969.
     - R19, bench run ``workload``
   * - Receive stall bound, eight x1 ports
     - Eight x1 ports receiving back-to-back 256-byte writes with
       ``tl_rx_ready`` stalls within the 32-cycle bound lose 68 TLPs to a
       full hold buffer in 6,000 cycles (5 to 13 a port), which replays
       recover. The bound is derived at x8 only (interface specification,
       section 3.5).
     - bench run ``x1_stall``
   * - Replay at seed 2
     - On the RTL of commit ``8fe97c2`` port 1 delivers no TLP for the
       1,000 cycles after its retrain. The hold buffer refuses rows for
       sequence 101 (5 free, 6 needed), so the good TLP is discarded and
       its replay is refused again, and only the partner's replay timer
       (1,500 cycles) recovers the port. ``tl_rx_ready`` stays high, so the
       cause is the receive path above. Sign-off runs seed 1, which passes.
       The RTL of R41 carries the framer of commit ``d336a4f``, on which
       the run passes at seeds 1 to 20, only because the transmit order
       moved the traffic. The receive path is unchanged.
     - bench run ``replay``, seed 2
   * - Transmit framer carry storage
     - The framer's held count stays zero, so its carry storage and the
       take rule's compare for a held count of 7 serve no function. This is
       proved by induction in all four port modes
       (``make formal-framer-carry``) under five assumptions read from the
       upstream RTL and not proved, and it does not cover a change of port
       mode. The logic stays in the RTL, since removing it changes the
       frozen RTL and needs a rebuild of the top.
     - ``make formal-framer-carry``
   * - Transmit window at the top
     - The partition view lumps each pin's clock path and launch into one
       arc, so the top's sign-off credits no common clock path inside the
       partition. The ``tx_data`` strip buffers take the SLVT flavour,
       which leaves 7.7 ps of setup and 8.1 ps of hold at SS.
     - R41
   * - Top GDS outline
     - Shapes of the top's GDS reach 0.009 um below the south edge of the
       die (KLayout's open of the top's GDS). In R37 these were the M7
       supply straps.
     - R41 hand-off
   * - Unloaded clock buffer in the partition
     - The root buffer ``clkbuf_0_core_clk`` drives a net without a load.
     - R37 hand-off, R41 hand-off
   * - Top drivers without parasitics
     - 36 drivers of the top's SPEF have no parasitics, because they drive
       no load. These are the inputs ``hwdata[31:16]`` and ``htrans[0]``,
       which the netlist leaves unconnected, 10 output bits of the sequence
       table, the 8 bits of ``ev_tx_timeout`` in replay control and the
       clock buffer ``clkbuf_3_7_0_core_clk_registers_net``.
     - R41 hand-off
