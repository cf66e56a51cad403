=====================================================================
Receive path rewrites: three designs of the hold buffer and egress
=====================================================================

The receive hold buffer and egress of the frozen RTL give a TLP-aligned
stream on ``tl_rx_*`` and free hold-buffer rows in write order. Under legal
traffic (eight x1 ports with back-to-back 256-byte writes, or stalls of
``tl_rx_ready`` within the bound of the interface specification, section
3.5) the buffer fills, good TLPs are discarded and the partner replays them
(review cases R2-2 and PF-1 to PF-4). The packed stream and rows freed in
any order are specified (design specification, section 12.1), and three
rewrites of ``rx_hold_buffer`` and ``rx_egress`` were made apart from the
main line. None met all of its bars, so the line keeps the frozen units.

1 Bars
======

Each rewrite had to meet the bars below. Sizes and slack come from the two
units synthesized alone with the flow's Liberty files and ABC settings and
timed with OpenSTA at SS and 1.0 ns with 30 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Bar
     - Value
   * - Hold-buffer discards, Naks and replays
     - none in ``x1_stall``, ``rx_pack`` (x8 and eight x1), ``rx_mixed`` and ``workload``
   * - Design runs
     - all twelve pass, both throughput figures at 970 or more
   * - Internal paths at SS
     - +100 ps
   * - Cells of the two units
     - at most 20,000 above the frozen units' 30,026

2 Results
=========

The three designs are compared below. The discard counts are for seeds 1
to 6 of each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First design
     - Second design (``d21679d``)
     - Third design (``20b3a13``)
   * - Structure
     - per-port egress rings with prefetch
     - rows from a free list, descriptor queues shared by mode, two TLP starts a step, two picks a cycle
     - as the second, with each macro reading its own queue of requests into a data queue, one DW kept per port, a stage of four TLPs
   * - Cells, both units
     - 92,857
     - 55,427
     - 74,894
   * - Worst internal path at SS
     - +100 ps only when synthesized for 700 ps
     - -485 ps
     - -396 ps
   * - ``x1_stall`` discards
     - not recorded
     - 13 to 26
     - none
   * - ``rx_pack`` at x1 discards
     - not run
     - 25 to 35
     - none
   * - ``rx_mixed`` discards
     - not run
     - 3 to 16
     - none
   * - ``workload``, transmit and receive
     - passes with no discard, receive 982
     - 970 and 982
     - fails, transmit 969, receive 982 with no discard

The first design was not kept when its machine was replaced, and its
figures are those recorded at the time. The second and third remain in the
repository's history at the commits named, with their design descriptions
in sections 12.4 and 12.5 of the design specification at those commits.

3 What limits each
==================

The first design's per-port rings of 256-bit words held the area. Trials
that cut them to 8 DW or dropped the prefetch hints failed the x8 run with
Naks.

The second design's egress read only the macros that the TLP in hand left
free, so the last step of a TLP rarely served a TLP of another port, and a
TLP starting in the second column of a pair read that pair twice. Egress
read 7.6 useful DWs a cycle on 256-byte writes where 8 are needed. Its
worst path ran from the descriptor queue fronts through both picks into
the pops and back.

The third design removed both losses by decoupling the macro reads from
the steps, and no run discards a TLP. Its area lies in the queues (2,048
flip-flops of read data, 792 of queued steps and 256 of kept DWs), and cutting
the data queues to four pairs a macro brought back up to 16 discards in
``x1_stall`` and 34 in ``rx_pack`` at x1. Its worst path is the same pick
loop, from each port's read turns and queue fronts through both picks into
the pops and queue pointers (-352 to -437 ps over several syntheses).
Registering the pops reached -188 ps but limited a port to two TLPs every
other cycle, and ``rx_mixed`` then discarded 4 to 18 TLPs. Its transmit
figure in ``workload`` moved from 972 on its first version to 969 on the
last, with a different traffic mix from the partner, and the cause was not
traced. Mutants were not run on it. Sustained 3-DW TLPs at x8 are designed
for but were not run, since ``rx_pack`` sends bursts of eight of each
length.

4 Where this leaves the block
=============================

The receive path stays open in ``signoff/pending`` (row
``receive_stream``), with the third design as the best functional figure
and the second as the best size and timing. A design that meets all bars
needs the pick loop cut into registered stages without capping a port at
one TLP every other cycle, and read-data queues of less than 8 pairs a
macro that still cover the x1 traffic.

5 Room in the outline
=====================

The bar of 20,000 cells above the frozen units no longer holds. On the die
of R47 (362.880 x 272.130 um, the largest that the die-area goal allows)
the top stands at 53.95% at the floorplan, where the floorplan check allows
54% (52% within 2 points). The cells and macros take 36,066 um2 of the
66,849 um2 that the die leaves outside the partitions and the keep-out, so
about 32 um2 of cells, a few hundred small gates, can still be added. A
rewrite of the receive path must therefore take no more area than the
frozen units, or save area elsewhere in the top. The same holds for the
transmit pairing of ``runs/records/tx_x1_pace.rst``, section 4.
