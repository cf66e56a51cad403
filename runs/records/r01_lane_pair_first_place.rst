============================================
R01 lane_pair: first synthesis and placement
============================================

The partition was synthesized from the first complete RTL with
``RX_FIFO_DEPTH`` at 16 and then at 8, and placed on a 78.2 x 97.2 um
outline at SS in ``func``, with scan flops swapped in and the clock gates of
the forwarded clocks in place.

Synthesis gave 34,664 cells at depth 16, of which 6,284 are buffers that ABC
inserts, and 31,995 cells at depth 8 (5,926 buffers, 5,296 flops). Without
the buffers the partition has about 26,000 cells against the estimate of
23,000. Depth 8, the smallest that the plan allows, is nearest the estimate,
so it was chosen. The crossing FIFO only covers the synchronizer latency,
because SKP ordered sets are removed before it, and the FIFO unit bench passes
at depth 8.

The placed partition reaches ``core_clk`` within 1 ps (-0.94 ps, 2 ps of
slack in an earlier run of the same netlist). The worst paths are the
scrambler's and descrambler's 32-step LFSR advance, 17 to 18 XOR levels.
``rxclk`` has 135 ps of slack. The only
failing endpoints are the ``tx_data`` pins against their forwarded clocks
(-37 ps), which are timed with ideal clocks before the tree: the forwarded
clock has no insertion yet while the data carries the flop's clock-to-output.
The clock-tree stage takes the matched delay.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - global placement
     - -77.6
     - -4.81
   * - after repair_design
     - -79.7
     - -4.85
   * - detailed placement with repair
     - -37.2
     - -2.32

The cell area is 4,363 um2 on a 7,600 um2 outline (57.4% by the plan's
definition, against 58% planned). Not checked in this run: hold (no clock tree), routing, IR drop.
