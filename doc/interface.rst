=====================================
Murmanite-DLL interface and registers
=====================================

1 Overview
==========

Murmanite-DLL connects eight lanes of a PCI Express PHY at 32 GT/s and below
to the transaction layer of one x8 switch station. Toward the PHY each lane
carries 32 raw bits a cycle in each direction with its own clock. Toward the
transaction layer two 256-bit valid/ready streams carry TLPs, one each way, and
two credit buses carry flow-control credits. Registers are reached over a
32-bit AHB-Lite slave. This document gives what is seen at the ports and
registers. Internal structure is in the plan document.

All core-side ports are synchronous to ``core_clk`` (1.0 GHz). AHB ports are
synchronous to ``hclk`` (250 MHz). Each lane's receive data is synchronous to
its own ``rxclk_n``, and each lane's transmit data to its forwarded
``txclk_n``.

2 Port configurations
=====================

The eight lanes form one, two, four or eight ports, as set by ``PORT_MODE``.
Port p owns lanes p x W to p x W + W - 1, where W = 8 / N lanes and N is the
number of ports. The table below gives the configurations.

.. list-table::
   :header-rows: 1

   * - PORT_MODE
     - Ports N
     - Lanes a port W
     - Beats a port
   * - 0
     - 1
     - 8
     - every cycle
   * - 1
     - 2
     - 4
     - every 2nd cycle
   * - 2
     - 4
     - 2
     - every 4th cycle
   * - 3
     - 8
     - 1
     - every 8th cycle

The transmit stream follows a fixed calendar. A slot counter starts at zero
in the first cycle after core reset and advances every cycle. Slot s belongs
to port s mod N.

Bytes of a port's 256-bit link beat are striped over its lanes in the order of
the PCI Express Base Specification (byte b goes to lane b mod W). Each lane
therefore carries N 32-bit words of a beat.

3 Ports
=======

3.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion. Synchronized inside.
   * - ``hclk``
     - in
     - 1
     - AHB clock, 250 MHz, asynchronous to ``core_clk``.
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low. Resets the AHB slave alone.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - Scan test mode. Bypasses the reset synchronizers. Held low in
       functional operation.
   * - ``scan_in[28:0]``
     - in
     - 29
     - Scan chain inputs. Chains 0 to 4 are the top's (0 to 3 on
       ``core_clk``, 4 on ``hclk``). Chains 5 + 6k to 10 + 6k belong to
       partition k (four on ``core_clk``, then one on each of its two
       ``rxclk``).
   * - ``scan_out[28:0]``
     - out
     - 29
     - Scan chain outputs, numbered as ``scan_in``. 0 while ``scan_mode``
       is low.

3.2 Lanes
---------

Each lane n (0 to 7) has the ports below. Bit 0 of a word is the earliest bit
on the wire.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``rxclk_n``
     - in
     - 1
     - Recovered clock, 1.0 GHz within 300 ppm, asynchronous to every other
       clock. The lanes of one port share one frequency. Their phases are
       free.
   * - ``rx_data_n``
     - in
     - 32
     - Receive bits, valid from 300 ps before to 300 ps after the rising edge
       of ``rxclk_n``.
   * - ``txclk_n``
     - out
     - 1
     - Forwarded transmit clock, ``core_clk`` gated per lane. It stops low
       while the lane is disabled.
   * - ``tx_data_n``
     - out
     - 32
     - Transmit bits. Every bit switches within 60 ps of the rising edge of
       ``txclk_n``.

Lane traffic uses 128b/130b encoding with the sync headers, ordered sets,
framing tokens and scrambler given in section 6. The block takes lane-to-lane
skew of up to 192 bits (6 ns) at the pins. Larger skew is not supported, and
the port then need not reach L0 or count a deskew error. Clearing a port's
LINK_ENABLE bit stops its lanes at once, with ``txclk_n`` low, and sends no
EDS or EIOS first.

3.3 Transaction layer, transmit
-------------------------------

The transmit stream carries TLPs from the transaction layer into the block.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``tl_tx_port_next``
     - out
     - 3
     - Port whose slot is in the next cycle.
   * - ``tl_tx_ready``
     - out
     - 1
     - The slot's port may transfer a beat in this cycle. Registered.
   * - ``tl_tx_valid``
     - in
     - 1
     - A beat is presented.
   * - ``tl_tx_port``
     - in
     - 3
     - Port of the beat. Must equal ``tl_tx_port_next`` of the previous cycle.
   * - ``tl_tx_sop``
     - in
     - 1
     - First beat of a TLP. The TLP header's DW0 is beat DW0.
   * - ``tl_tx_eop``
     - in
     - 1
     - Last beat of a TLP.
   * - ``tl_tx_last_dw``
     - in
     - 3
     - Index of the last valid DW of the eop beat.
   * - ``tl_tx_data``
     - in
     - 256
     - Beat data. DW k is bits 32k+31 to 32k, and byte 0 of a DW is its bits
       7 to 0.

A beat transfers in a cycle in which ``tl_tx_valid`` and ``tl_tx_ready`` are
both high and ``tl_tx_port`` equals the port announced in the previous cycle.
A beat with another tag does not transfer and counts a protocol error for the
announced port. Inside a TLP such a beat is a gap. From sop to eop the
transaction layer must present the TLP's next beat in every slot of that port
in which ``tl_tx_ready`` is high. A slot
with ready high and valid low inside a TLP is a gap. The block then pads the
TLP with zero DWs to the length in its header, sends it nullified (inverted
LCRC followed by EDB), consumes no sequence number and no credits for it,
counts a protocol error, and accepts and drops the TLP's remaining beats up to
eop. The STP of the nullified TLP carries the sequence number that the next
TLP takes.

The transaction layer presents a TLP only when it fits the partner's credits
reported on ``tl_tx_fc_``. The block checks credits again at sop. A TLP that
does not fit is refused (ready stays high, the beats are dropped up to eop)
and counted as a protocol error. The largest payload is 256 bytes.

A TLP that is open when its port leaves DL_Active is dropped. The transaction
layer then starts with a new TLP at sop. Beats that continue the old one are
dropped and counted as protocol errors.

``tl_tx_ready`` is low while core reset is asserted, while the port's data link
is not DL_Active, while the port replays, and while the port's transmit
buffers are full.

3.4 Transmit credits
--------------------

The block reports the partner's credit limit for a port and credit type each
time it changes, first from InitFC and then from each UpdateFC that changes it.
A limit can be reported again unchanged (InitFC1 and InitFC2, two UpdateFC in
one beat). Each report carries the current cumulative limit.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``tl_tx_fc_valid``
     - out
     - 1
     - A new limit is reported.
   * - ``tl_tx_fc_port``
     - out
     - 3
     - Port.
   * - ``tl_tx_fc_type``
     - out
     - 2
     - 0 posted, 1 non-posted, 2 completion.
   * - ``tl_tx_fc_hdr``
     - out
     - 8
     - Header credit limit (cumulative, modulo 256). 0 in InitFC means
       infinite.
   * - ``tl_tx_fc_data``
     - out
     - 12
     - Data credit limit (cumulative, modulo 4096). 0 in InitFC means
       infinite.

3.5 Transaction layer, receive
------------------------------

The receive stream carries good TLPs out of the block. Each TLP leaves from a
sop beat, with its header DW0 in DW 0, to an eop beat, and every beat belongs
to one port. The outputs ``tl_rx_start``, ``tl_rx_end`` and
``tl_rx_start_port`` of a stream packed at DW boundaries are not built.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``tl_rx_valid``
     - out
     - 1
     - A beat is presented.
   * - ``tl_rx_ready``
     - in
     - 1
     - The transaction layer takes the beat.
   * - ``tl_rx_port``
     - out
     - 3
     - Port of the beat.
   * - ``tl_rx_sop``
     - out
     - 1
     - First beat of a TLP. The TLP header's DW0 is beat DW0.
   * - ``tl_rx_eop``
     - out
     - 1
     - Last beat of a TLP.
   * - ``tl_rx_last_dw``
     - out
     - 3
     - Index of the last valid DW of the beat.
   * - ``tl_rx_data``
     - out
     - 256
     - Beat data, laid out as on the transmit stream.

DWs 0 to ``tl_rx_last_dw`` are valid and the rest of the beat is 0. The beats
of one TLP follow each other on the stream with no beat of another TLP
between them.

TLPs of one port leave in the order in which they were received. Ports are
served in round-robin order at TLP boundaries. After a TLP of port p ends,
the next TLP is taken from the first port after p, in the order p + 1 to
p + 7 modulo 8, that has a good TLP ready. A port's next TLP joins the turn
within 8 cycles after its previous TLP has left. Discarded and nullified TLPs
never reach the stream.

The transaction layer may hold ``tl_rx_ready`` low, for every port at once,
for at most 32 cycles in any window of 700 consecutive cycles. The window
follows from the largest payload. At x8 a run of back-to-back 256-byte writes
(68 DWs each, 70 DWs on the link) delivers about 7.63 TLP DWs a cycle after
the physical layer's 1.8% of gaps, so a 32-cycle stall leaves about 244 DWs
behind. The stream gains 0.37 DW a cycle on such traffic and drains that
backlog in about 660 cycles. The hold buffer covers the LCRC verdict window
and one stall of that length. Traffic within this bound never fills the hold
buffer.

A beat transfers in a cycle in which ``tl_rx_valid`` and ``tl_rx_ready`` are
both high. While ``tl_rx_valid`` is high and the beat has not transferred, the
block holds every ``tl_rx_`` output steady.

3.6 Receive credits
-------------------

The transaction layer owns its receive buffers and releases credits to the
block, which advertises them to the partner.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``tl_rx_fc_valid``
     - in
     - 1
     - Credits are released.
   * - ``tl_rx_fc_port``
     - in
     - 3
     - Port.
   * - ``tl_rx_fc_type``
     - in
     - 2
     - 0 posted, 1 non-posted, 2 completion.
   * - ``tl_rx_fc_hdr``
     - in
     - 8
     - Header credits released (increment).
   * - ``tl_rx_fc_data``
     - in
     - 12
     - Data credits released (increment).

The block keeps CREDITS_ALLOCATED for each port, type and field (header and
data), cleared by core reset. A field is finite if credits of it were
released before the port first left DL_Inactive after core reset, and
infinite otherwise. It keeps that choice until the next core reset, so the
transaction layer releases its initial allocation, at most 127 header and
2,047 data credits a type, before it first sets the port's LINK_ENABLE bit.

Each release to a finite field is added to CREDITS_ALLOCATED. InitFC
advertises the current value of each finite field, and UpdateFC the
cumulative value, modulo 256 for headers and 4096 for data. An infinite
field is advertised as 0 in every InitFC and UpdateFC, and releases to it
are ignored.

The block also counts the credits of every TLP that the transaction layer
takes on ``tl_rx_`` (one header credit and one data credit per 4 DW). In
every cycle in which a port is out of DL_Active, each finite field of
CREDITS_ALLOCATED is cut by the credits counted so far and by those of a TLP
taken in that cycle, and the count is cleared. The allocation then equals
the space that the transaction layer still has free. A TLP of the old link
that is taken after the port has left DL_Active is subtracted in this way and
never counts toward the next link, and a release in the same cycle is still
added. A TLP of the new link is taken only after its LCRC verdict has moved
the port to DL_Active. The port returns to DL_Inactive only when its
LINK_ENABLE bit is cleared, and the InitFC of the next link advertises the
cut value, so the transaction layer needs no new release when the bit is set
again. It must release the credits of every TLP it takes, including one it
drops and one of an infinite type.

A finite field that has been cut to 0 cannot be advertised, because 0 in
InitFC means infinite. While any finite field of a port is 0, the port sends
no InitFC. Its data link can move on to FC_INIT2 when the partner's InitFC1
set arrives, but it stays there until it has sent a whole InitFC2 set, which
waits until the transaction layer releases credits of that field.

A release raises an UpdateFC for its type from FC_INIT1 on, because the
partner may have recorded an InitFC formed before the release. FC_UPDATE
raises one for every type (section 4). UpdateFC are sent only in DL_Active.
A port serves its raised types in turn, starting after the type of its last
UpdateFC, so a release is advertised within three of the port's UpdateFC
whatever the value of FC_UPDATE. A release to a type with two infinite
fields raises none.

3.7 AHB-Lite slave
------------------

The AHB-Lite slave uses the standard signals ``hsel``, ``haddr[11:0]``,
``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
``hreadyout``, ``hrdata[31:0]`` and ``hresp``. Only 32-bit accesses are
supported. Each access is carried to ``core_clk`` by one request and
acknowledge handshake, and ``hreadyout`` stays low until the core side has
answered. An access of another size gets an ERROR response and no access.
IDLE and BUSY transfers get a zero-wait OKAY.

4 Registers
===========

Registers are 32 bits wide at word addresses. Unmapped addresses read 0 and
answer OKAY. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D44_4C4C.
   * - 0x004
     - PORT_MODE
     - RW
     - [1:0] port configuration (section 2). Reset 0. A write while any
       LINK_ENABLE bit is set is ignored.
   * - 0x008
     - LINK_ENABLE
     - RW
     - [7:0] one bit a port. Bits of ports N and above read 0 and ignore
       writes. Reset 0.
   * - 0x00C
     - CAPABILITY
     - RO
     - [15:0] largest payload in bytes (256), [19:16] number of ports N.
   * - 0x010
     - REPLAY_TIMEOUT
     - RW
     - [15:0] replay timer limit in cycles. Reset 1000.
   * - 0x014
     - ACK_LATENCY
     - RW
     - [15:0] longest wait before an Ack is sent, in cycles. Reset 100.
   * - 0x018
     - SKP_INTERVAL
     - RW
     - [9:0] SKP period in blocks. Reset 370. A write applies from the SKP
       decided after it, up to 28 blocks later.
   * - 0x01C
     - FC_UPDATE
     - RW
     - [15:0] cycles between repeated UpdateFC. 0 disables the repeat. Reset
       2000.
   * - 0x020 + 4p
     - PORT_STATUS[p]
     - RO
     - [2:0] training state (0 detect, 1 TS1, 2 TS2, 3 SDS, 4 L0), [5:4] data
       link state (0 DL_Inactive, 1 FC_INIT1, 2 FC_INIT2, 3 DL_Active), [6]
       every lane of the port block-locked, [19:8] NEXT_TRANSMIT_SEQ, [31:20]
       NEXT_RCV_SEQ.
   * - 0x040 + 4l
     - LANE_STATUS[l]
     - RO
     - [0] block lock, [15:8] sync header errors, [23:16] crossing FIFO
       errors, [31:24] deskew errors. Counters saturate.
   * - 0x100 + 0x20p + 4k
     - PORT_COUNT[p][k]
     - RW
     - [15:0] event count of port p, saturating. Any write clears it. k = 0
       bad LCRC, 1 duplicate TLP, 2 NAK sent, 3 NAK received, 4 replays
       started, 5 REPLAY_NUM rollovers, 6 bad DLLP, 7 transaction-layer
       protocol errors. k = 4 counts each replay request, from a Nak or the
       timer, also one that finds nothing left to send. k = 6 does not count
       DLLPs of other types with a good CRC, which are ignored. Events of TLPs
       and DLLPs that arrive in the last cycles before a port leaves L0 may go
       uncounted.
   * - 0x200 + 4p
     - PORT_DISCARD[p]
     - RW
     - [15:0] TLPs discarded for a full hold buffer, [31:16] malformed or
       nullified TLPs received. Any write clears both. A TLP with a good LCRC
       whose STP length disagrees with its header is malformed: it is
       acknowledged, dropped and counted, and its credits are not returned.
       An STP longer than the largest TLP is either dropped in the same way
       or taken as a framing error. In the second case each replay of that
       TLP retrains the port again, until its LINK_ENABLE bit is cleared.

Bits that no field names read 0. PORT_STATUS of ports N and above reads 0. A
counter that is written in the same cycle as one of its events is cleared,
and that event is not counted.

The timers bound the block's responses as follows. An Ack leaves within
ACK_LATENCY + 400 cycles of its TLP's arrival, a timer replay starts within
REPLAY_TIMEOUT + 300 cycles, an event is counted within 150 cycles,
UpdateFC repeats within FC_UPDATE + 300 cycles, and a release in DL_Active
is advertised within 300 cycles, also with FC_UPDATE 0.

5 Resets and link states
========================

5.1 Core reset
--------------

``core_rst_n`` resets every part of the block on ``core_clk`` and on the
lane clocks: the lanes, both datapaths, link control and the registers. It is
synchronized into ``core_clk`` and into each ``rxclk_n``, and into ``hclk``
for the AHB slave. While it is asserted:

* ``tl_tx_ready``, ``tl_rx_valid`` and ``tl_tx_fc_valid`` are low, and
  ``tl_rx_port``, ``tl_rx_sop`` and ``tl_rx_eop`` are 0 until the first
  received beat;
* every lane sends zeros and every ``txclk_n`` is stopped;
* the AHB slave answers every access at once with a two-cycle ERROR response
  and drops any request it had pending.

After it is released the registers hold their reset values, every port is in
DL_Inactive, and the first access on AHB is served normally. An access that
starts within four ``hclk`` cycles of the release of ``core_rst_n`` may still
get the ERROR response. A request raised after reset waits until the
acknowledge of the previous handshake is seen low.

5.2 AHB reset
-------------

``hresetn`` resets the AHB slave alone. A request that was pending toward the
core side is dropped there by a synchronized copy of ``hresetn``. Links and
traffic are not affected. ``hreadyout`` is high and ``hresp`` OKAY from the
first ``hclk`` edge at which ``hresetn`` is low. Whether a write in flight when
``hresetn`` falls takes effect is free.

5.3 Link training and data link states
--------------------------------------

Setting a port's LINK_ENABLE bit starts training on its lanes. The port sends
TS1 (with an EIEOS first and after every 32 TS) until it has received eight
consecutive TS1 or TS2 with its link and lane numbers on every lane, then TS2
until eight consecutive TS2 have been received and sixteen sent after the
first one received, then SDS, and starts its data stream. The SDS is placed
at least 28 blocks before the next SKP ordered set, so up to 28 more TS2 blocks
can precede it. The port is in L0 once its SDS is sent and every lane's
receive data stream has been aligned.
At the first L0 after the LINK_ENABLE bit is set, the data link leaves
DL_Inactive. It sends InitFC1 for posted, non-posted and completion credits,
in that order, until it has received InitFC1 or InitFC2 of all three types,
and then InitFC2 in the same way. A set starts on entry to FC_INIT1 and to
FC_INIT2. Each further set starts at the next tick of a free-running 64-cycle
timer after the previous set is out, so the second set can follow the first
by fewer than 64 cycles. The data link enters DL_Active once it has sent a whole InitFC2 set and has
received an InitFC2, an UpdateFC or a TLP. An InitFC2 received in FC_INIT1
counts.

The receive side takes TLPs from FC_INIT2 on, because the partner may send
its last InitFC or UpdateFC and a TLP in one beat. A TLP ends FC_INIT2 once
its LCRC is found good, whether it is then accepted, dropped as a duplicate or
answered with a Nak. A nullified TLP or one with a bad LCRC does not end
FC_INIT2, because the first is treated as never sent and the header of the
second cannot be trusted.

A TS1 or EIOS received in L0, a framing error, a lost block lock or a
REPLAY_NUM rollover returns the port to training (TS1) and leaves its data
link state unchanged. A receive stream can start before the port is in L0,
since the partner may send its SDS first, so a framing error in that stream
also returns the port to TS1 from TS2 or from the SDS state. The stream
starts again at the partner's next SDS. The port keeps NEXT_TRANSMIT_SEQ, the retry buffer, the
partner's credit limits, NEXT_RCV_SEQ with its Ack and Nak state, and every
complete TLP held for the transaction layer. The transaction layer may go on
presenting TLPs, which wait in the transmit buffers. Only a cleared
LINK_ENABLE bit or core reset returns the data link to DL_Inactive, which
discards all of this and cuts the receive credits to the transaction layer's
free space (section 3.6).

While the port is out of L0 it starts no TLP and no DLLP. A DLLP that falls
due then, such as an Ack, a Nak or an UpdateFC, is sent once the port is in
L0 again. The exit from L0 cuts what is on the link at that moment:

* A new TLP that is being sent is not completed. The rest of its slots carry
  IDL until the data stream ends, and its remaining beats are dropped. The
  retry buffer holds all of it. In x1 this includes a TLP whose last DWs
  were to go out in the port's next beat.
* A port with unacknowledged TLPs replays them from the oldest once it is in
  L0 again, before any new TLP, whether or not it was replaying when it left
  L0. The partner may have lost the tail of the old stream and its Nak with
  it. REPLAY_NUM does not change.
* A DLLP that is being sent is not sent again. A later Ack or UpdateFC
  replaces it, and the partner's replay timer covers a Nak.
* A TLP that is being received when the receive stream stops is dropped 31
  cycles after the port enters TS1, unacknowledged and uncounted. Every
  packet received whole is processed, also one of a new receive stream that
  starts before the port is back in L0.

The replay timer is held while the port is out of L0 and cannot expire
there, as in link training of the PCI Express Base Specification. A replay
started by a Nak or by a REPLAY_NUM rollover waits until the port is in L0,
so the retrain of a rollover is followed by the replay of every
unacknowledged TLP. Once a replay is due, no new TLP starts on the link
ahead of it. TLPs that the block has already taken from the transaction
layer then go out in the replay, after the unacknowledged ones.

6 Link format
=============

The lanes follow the 128b/130b encoding of the PCI Express Base
Specification, with the choices below. Each number that verification needs is
given here.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - Sync header
     - Data block: first bit 0, second bit 1. Ordered-set block: first bit 1,
       second bit 0. The header's first bit is bit 0 of the 130-bit block. A
       bad sync header in L0 is counted in LANE_STATUS and does not by itself
       end L0. Four within 64 blocks drop the lock.
   * - Gearbox
     - 16 blocks fill 65 words. The block's bits follow in order, symbol 0 bit
       0 after the header.
   * - Scrambler
     - 23-bit LFSR X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1, one step a bit,
       Galois form, output bit = bit 22 before the step. Seeds by lane within
       the port: 1DBFBC, 0607BB, 1EC760, 18C0DB, 010F12, 19CFC9, 0277CE,
       1BB807 (hex). Data-block symbols are scrambled. Ordered-set symbols are
       not scrambled, but the LFSR advances on them, except on SKP. EIEOS
       resets the LFSR to its seed.
   * - SKP
     - 12 x AAh, E1h, 3 x 00h. Sent on every lane every SKP_INTERVAL blocks.
       The interval is exact for SKP_INTERVAL above 28. At 28 or below, a SKP
       that falls due within 27 blocks of an x1 stream start (fewer at larger
       widths) waits until that stream can take its EDS, and a SKP also waits
       while a port holds back a TLP, new or replayed, that is longer than
       the room before the EDS already placed. A SKP never splits a TLP.
       Received SKP ordered sets of 8 to 24 symbols are removed whole.
   * - TS1, TS2
     - 1Eh (TS1) or 2Dh (TS2), link number (the port), lane number within the
       port, 80h, 1Fh, 00h, then 10 x 4Ah (TS1) or 45h (TS2).
   * - SDS
     - E1h, then 15 x 55h.
   * - EIEOS
     - 4 x 00h, 4 x FFh, 4 x 00h, 4 x FFh.
   * - EIOS
     - 16 x 66h.
   * - Tokens
     - DW-aligned. STP (1 DW): byte 0 [3:0] = Fh, [7:4] = LEN[3:0], byte 1
       [6:0] = LEN[10:4], [7] = FP, byte 2 [3:0] = SEQ[11:8], [7:4] = FCRC,
       byte 3 = SEQ[7:0]. LEN counts the TLP's DWs with STP and LCRC. SDP:
       F0h ACh and a 6-byte DLLP (2 DW). IDL: 00h. EDB: 4 x C0h. EDS: 1Fh 80h
       90h 00h.
   * - FCRC and FP
     - FCRC[0] = L10^L7^L6^L4^L2^L1^L0, FCRC[1] = L10^L9^L7^L5^L4^L3^L2,
       FCRC[2] = L9^L8^L6^L4^L3^L2^L1, FCRC[3] = L8^L7^L5^L3^L2^L1^L0, the
       4-bit CRC of the PCI Express Base Specification, and FP is the XOR of
       LEN[10:0] and FCRC. For a 5-DW TLP with sequence number 0 the STP reads
       0060005Fh.
   * - LCRC
     - CRC-32 of the PCI Express Base Specification, computed as zlib's
       CRC-32 over {0h, SEQ[11:8]}, SEQ[7:0] and the TLP bytes. The LCRC DW
       carries the CRC with its bits 7 to 0 in byte 0. A nullified TLP
       carries the inverted LCRC followed by EDB.
   * - DLLP CRC
     - CRC-16 with polynomial 100Bh, reflected, seed FFFFh, result
       inverted, over the 4 body bytes. Byte 4 carries CRC[7:0] and byte 5
       CRC[15:8].
   * - Ordered sets in a stream
     - EDS is the last DW of the last data block before an ordered-set block.
       No TLP or DLLP crosses into an ordered-set block.
