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

5 Repair on global route
========================

The repair on global-route parasitics was stopped at a session's end and
run again from the clock tree database, with the same global route (0
congested edges). It took 8,982 s at 8 threads: the slew and wire-length
pass buffered 2,355 nets with 2,984 buffers, the setup repair went from
-106.7 ps at ``u_rx_framer/s5_dllp_body[12]`` to +10.0 ps in its running
estimate, and the hold repair went from -40.2 ps at the partition pin
``u_pair1/tx_beat_data[127]`` to +5.0 ps with 277 buffers. After detailed
placement the estimate read -50.0 ps. The fresh global route then read
-93.4 ps at ``u_tx_lcrc/c_data[230]`` (R39: -27.9 ps), and its repair ended
at +10.1 ps of setup at SS and +5.0 ps of hold at FF in 1,777 s, with 458
cells resized, 14 buffers and 406 hold buffers.

.. code-block:: text

   global route repair: 8982 s
   groute_repair_incremental: setup WNS -50.0 ps, TNS -2565.2 ps
   groute_fresh: setup WNS -93.4 ps, TNS -18154.2 ps
   fresh global route repair: 1777 s
   groute_repair: setup WNS 10.1 ps, TNS 0.0 ps

The detailed-route session first repaired shift-mode hold, from -37.3 ps
at FF with 374 buffers, and then routed in detail at 14 threads. The
router's violations fell from 48,965 after the first pass to 5,386, 3,296
and 5, and the route ended with none and no antenna fault after 3,908 s
(R39: 1,715 s).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48965.
   [INFO DRT-0199]   Number of violations = 5386.
   [INFO DRT-0199]   Number of violations = 3296.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route 3908 s, 0 DRC violations
   eco: antenna check 0 nets

6 Superseded
============

One more RTL mend (the InitFC2 order, commit ``ae5a0ca``) came while this
repair ran, so the top is rebuilt from synthesis again as R44
(``runs/records/r44_top_rebuild.rst``). R43 went on through detailed
route as a trial of the later stages on a netlist that differs from R44's
only by that mend. Its ECO stage read the routed and extracted database
before its repair as below (R39: -36.0 ps of setup at SS and -11.0 ps of
hold at FF), with the worst setup endpoint at the transmit ingress's
``i_shape_err`` register. The stage then stopped with an error (section 7).
No whole run of the top was made on R43.

.. code-block:: text

   eco_extracted: setup WNS -119.7 ps, TNS -2277.6 ps
   corner   check      WNS ps       TNS ps
   ss       setup      -119.7      -2277.6
   ss       hold         15.5          0.0
   ff       setup       174.9          0.0
   ff       hold         -4.3        -75.2

7 ECO trials
============

The first ECO run on R43 (commit ``aa9bf03``) stopped with ``invalid
command name "NULL"`` at its first clock delay: the clock pin of
``u_tx_ingress/i_shape_err`` was looked up in the database by the name
that the timer prints, which the database did not find. The same lookup
served the step that moves far loads to slew buffers, where a name not
found was skipped without a message. Both now take the database pin from
the timer's object (commit ``8e567f2``).

The second run (same database) then moved the far loads, but took the slew
report's driver pins as loads too: 9 of its 17 slew buffers were left
without a driver and their output nets with two. Its detailed route
stopped with DRT-0222 (a buffer's input pin visited by no guide). Only load
pins move now, and a check that every net of an added cell has exactly one
driver stops the stage otherwise (commit ``d69d8e6``,
``flow/murmanite_dll/eco_checks.tcl``). On the second run's saved database
the check reports all 18 nets (9 with no driver, 9 with two) and fails.

The third run (commit ``d69d8e6``) passed the check and ended its repair
at -22.3 ps of setup at SS, on an input-port path from ``tl_tx_data[29]``
to ``i_shape_err`` whose cells are all SLVT, after three rounds of clock
delays (36 clock pins) and 17 slew buffers, and at +5.0 ps of hold at FF:

.. code-block:: text

   eco round 3: 20 endpoints under the margin, 0 cells swapped, SS setup -84.8 ps
   eco clock round 0: 20 clock pins delayed, SS setup -632.2 ps
   eco: 10 slew drivers swapped
   eco: 3 loads of u_tx_datapath/u_retry_buffer/_0736_ moved to slew_buffer_37
   eco: 117 hold buffers, 136 routed nets split
   eco check: the nets of 53 added cells have one driver each
   eco: setup WNS -22.3 ps, TNS -24.2 ps
   ss       hold         15.5          0.0
   ff       hold          5.0          0.0

The round lines print the worst slack that the timer gives right after the
edits, before its update, as in R41. The detailed route of its split nets
stopped once with DRT-1231 on a scan-enable pin
(``u_tx_framer/carry_store[5][10]``), which the stage's second attempt
handles by removing that cell's wires. The second attempt's router was
killed by the kernel for want of memory (24 GB each) while R44's detailed
route ran beside it, so the trial did not reach its routed ECO database,
and it was not run again. Two detailed routes of the top do not fit in the
machine's 48 GB at once.

