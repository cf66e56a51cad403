===================================================================
R43 murmanite_dll: rebuild on the mended RTL of release 1.0
===================================================================

The top is rebuilt from synthesis on the RTL of commit ``524519e``, which
carries the mends of the defects of release 1.0 (data link through
retraining, training counts, flow-control initialization and credit
fields, Acks, replay limit and replay after a retrain, transmit block state
and stream exit, receive egress, counters, AHB core reset). Later commits
of the line change only the testbench, documents and records, so their RTL
is the same. The partition is R42's, whose stamps the sources match, and
the build runs at 8 threads by ``make murmanite_dll-final``.

1 Stages
========

The stages reached are listed below beside R39.

.. list-table::
   :header-rows: 1

   * - Stage
     - R39
     - R43
   * - Synthesis, standard cells
     - 160,658 (26,378 flip-flops)
     - 163,665 (26,558 flip-flops)
   * - Floorplan, utilization by the plan's definition
     - 53.7%
     - 54.3%
   * - Placement, utilization
     - 54.1%
     - 54.8%
   * - Placement, setup WNS and TNS at SS
     - -80.3 ps, -21.2 ns
     - -80.3 ps, -20.6 ns
   * - Scan flops on a chain
     - 26,374
     - 26,554 (4 left off, as in R39)
   * - Clock tree: tree nets split at the blocks, hold buffers
     - 12, 2,174
     - 10, 2,102
   * - Clock tree: setup WNS at SS after its repair
     - -0.2 ps
     - -0.2 ps (hold +4.9 ps)
   * - Global route
     - no overflow
     - no overflow, 0 congested edges, 859 s
   * - Global route, before its repair: setup WNS at SS, worst core_clk endpoint
     - not recorded
     - -275.1 ps (``tx_data`` outputs), -170.5 ps on core_clk (``g_row[0].u_lane_bus/rx_beat_data[188]``)

2 Placement
===========

Before its timing repair the placement read -362.7 ps on core_clk, from
``u_csr/port_mode[0]`` through the transmit block schedule's send decision
and the replay control to the retry banks' enables and addresses, 15 cells
of logic behind a port-mode fanout tree of 379 ps. The block schedule's
stream state gained terms for a disabled port and a dropped start, and its
lead and mark distances were also among the worst endpoints (-303 ps). The
repair (1,351 cells resized, 49 buffers) took core_clk past the -80.3 ps of
the transmit data ports, which the clock tree closes, as in R39. After
detailed placement the second repair started from -133.7 ps at
``u_rx_datapath/u_rx_lcrc/rx_ack_seq[11]`` and ended at the same -80.3 ps.

.. code-block:: text

   global_place: setup WNS -360.7 ps, TNS -656528.8 ps
   repair_design: setup WNS -362.7 ps, TNS -668233.3 ps
   place: setup WNS -80.3 ps, TNS -20602.1 ps

3 Clock tree
============

The tree stage split 10 tree nets that cross a hard block, inserted 2,102
hold buffers and ended its repair at -0.2 ps of setup at SS from -248.4 ps
on the tree alone, as R39 did. The estimated core_clk arrivals at the top's
registers are 441.3 to 514.6 ps at SS (spread 73.3 ps) and 246.1 to
294.2 ps at FF (48.1 ps).

.. code-block:: text

   block crossings: 10 tree nets split
   cts_tree: setup WNS -248.4 ps, TNS -107203.0 ps
   [INFO RSZ-0032] Inserted 2102 hold buffers.
   cts: setup WNS -0.2 ps, TNS -0.2 ps

4 Global route
==============

The shift-mode repair after the tree added 1,013 cells and left +556.2 ps
of setup and +9.9 ps of hold in shift. Global routing took 859 s and ended
with no overflow and no congested edge. The nets crossing a macro column use
at most 26.3% of its free M2, M4 and M6 tracks (``u_rx_hold3``). Before the
repair on global-route parasitics the report with both corners loaded read
the figures below. The ``tx_data`` rows (-275.1 ps of setup at SS and
-239.7 ps of hold at FF) are the outputs against their forwarded clocks,
which a session with both corners loaded misjudges (record R37), and the
worst core_clk setup endpoint is -170.5 ps at the lane bus's receive beat.

.. code-block:: text

   global route: 859 s
   global route: 0 congested edges
   corner   check      WNS ps       TNS ps
   ss       setup      -275.1    -171048.5
   ss       hold        -28.2      -5919.4
   ff       setup       -30.3      -6488.7
   ff       hold       -239.7     -64869.4

5 Not done
==========

The repair on global-route parasitics was running when this record was
written. Its slew and wire-length pass, with 175,282 nets to check, had not
ended 90 minutes after the stage started at 8 threads. Detailed route, the
ECO stages, the final stage, the whole run of the top and the own scripts on
R43 are not done, so no figure of this record is a sign-off figure. The
placed top is in ``runs/r43_murmanite_dll_placed.png``.
