=====================================================
R08 Both levels: placement and scan of the frozen RTL
=====================================================

Both levels were rebuilt by ``make`` from the RTL of commit ``82f827e``, the
RTL freeze, with the placement stage's new steps: the scan ports are freed
from case analysis while ``buffer_ports`` runs, nets that the timer holds
constant are split behind buffers, and ``global_connect`` follows repair.
The scan stage then stitched the chains by location (six in the partition,
five at the top) and gated each chain end with ``scan_mode``.

.. code-block:: text

   lane_pair      place: setup WNS -37.2 ps, TNS -2321.8 ps
   lane_pair      scan:  setup WNS -39.2 ps, TNS -2416.1 ps
   murmanite_dll  place: setup WNS -37.0 ps, TNS -9251.1 ps

The placed figures of both levels are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_pair
     - murmanite_dll
   * - Synthesis cells
     - 31,995
     - 143,080 (own logic)
   * - Placed standard cells
     - 31,635
     - 146,773
   * - Standard-cell area (um2)
     - 4,372.0
     - 21,235.8
   * - Utilization as the plan defines it
     - 57.5%
     - 52.9%
   * - SLVT share
     - 5.7%
     - 3.7%
   * - Scan chains
     - 1,039 x 4 (core_clk), 568, 568
     - 6,192 x 3, 6,191 (core_clk), 67 (hclk)
   * - Tie cells removed by the scan stage
     - 662
     - 3,105

The worst placed slack of both levels is on the ``tx_data`` pins against
their forwarded clocks, which have no insertion before the tree. The TNS of
both levels is nearly all on those 64 and 256 pins. The partition's
``core_clk`` alone misses by about 1 ps, and the top's by up to 37 ps on the
paths listed in R05.

The four reset-synchronizer flops of each level stay off the chains, since
their asynchronous reset has no scan twin in the library and ``scan_mode``
bypasses them while shifting. ``make scan-shift-lane_pair`` passes 6 of 6
chains on the stitched partition, and the hierarchy's 29 chains passed in a
run of the same script on an earlier stitched top (commit ``0ff1cad``). The
top's shift simulation was not repeated on this build.

The placed areas above give the outline at RTL freeze in section 7.5 of the
specification.
