================================================
R02 murmanite_dll: first synthesis and placement
================================================

The top was synthesized with the partition as a black box and placed with the
partition's abstract and SS timing model, on a 359.4 x 269.5 um die (4:3),
with the four partitions along the south edge, the 30 x 50 um keep-out
between the second and third, and the nine macros placed by script.

Synthesis gave 139,431 cells in the top's own logic, of which 25,701 are
buffers and 25,415 flops, and 18,720 um2 of cell area. The estimate was
20,000 cells and about 6,000 flops. The largest units are listed below (cells
including buffers).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Main content
   * - ``tx_framer``
     - 26,402
     - skid pool (8 x 263 bits), per-port carry (8 x 224 bits), 8:1 DW muxes
   * - ``rx_hold_buffer``
     - 16,130
     - descriptor queues (8 ports x 16 entries), row allocation
   * - ``tx_lcrc``
     - 10,705
     - 256-bit data term and fold matrices
   * - ``csr``
     - 9,322
     - 92 saturating 16-bit counters
   * - ``rx_lcrc``
     - 9,044
     - three data terms and two verdicts a beat
   * - ``rx_egress``
     - 8,957
     - realignment and output queue

The design is off its estimate because of the function, not padding: every
per-port context of eight ports is kept in flops, and the 256-bit datapath is
registered at every stage that the plan names. The top's own logic is about
twice the locked cell limit, which stands as an open item.

Placement reached 52.1% utilization by the plan's definition (cells and
macros over the die less the partitions and the keep-out). Timing at SS in
``func``, with placement parasitics, is far from closed:

.. code-block:: text

   core_clk  WNS -509.5 ps   10,644 violating endpoints
   u_tx_datapath/u_tx_ingress/_1721_ -> u_tx_sequencer (credit guard) -> u_tx_ingress/_1690_/D

The violating endpoints group by unit as follows (worst slack, count).

.. list-table::
   :header-rows: 1

   * - From -> to
     - Worst (ps)
     - Endpoints
   * - tx_ingress -> tx_ingress, tx_sequencer
     - -509
     - 1,146
   * - tx_lcrc -> tx_framer
     - -417
     - 4,648
   * - tx_sequencer -> tx_block_schedule
     - -376
     - 315
   * - tl_rx_fc inputs -> dllp_tx
     - -373
     - 455
   * - rx_hold_buffer -> rx_egress
     - -369
     - 24
   * - rx_lcrc -> rx_lcrc
     - -350
     - 144
   * - rx_framer -> rx_hold_buffer
     - -290
     - 2,243
   * - dllp_rx -> replay_control, dllp_rx
     - -208
     - 413

The cause is RTL depth: the credit guard of the sequencer runs over 30 gate
levels, and the framer's chunk selection, the LCRC data terms and the hold
buffer's row allocation each do two steps in one cycle. These were taken back
to the RTL (R03). A second placement at 07:32, with the bench fixes of the
RTL but before the path changes, on the final outline of 357.7 x 268.4 um,
gave -405.2 ps (TNS -2,473.5 ns) with the same units at the top of the list
and about 15% of the global-placement tiles overflowed. The hreset synchronizer's path from ``hresetn`` (2.0 ns
input delay) was held to the 800 ps bound between the two clocks and showed
-1,269 ps; it got its own bound counted from the input delay.
