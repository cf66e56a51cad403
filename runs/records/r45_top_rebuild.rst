===================================================================
R45 murmanite_dll: rebuild with the SKP and replay order mends
===================================================================

The top is rebuilt from synthesis on the RTL of commit ``3870b4b``. It is
R44's RTL with two more mends in the transmit path. At SKP_INTERVAL 28 or
less no SKP is decided while the framer holds back a port's packet start
for room before the EDS, and a new TLP that reaches the framer while its
port's replay is pending is dropped there and sent in the replay (bench
modes ``skp_x1_tlp`` and ``replay_order``, commit ``77c6849``). R44 lacks
both, so its layout cannot be signed off for this RTL. The partition is
R42's, copied into the build folder, whose stamps the sources match. The
build runs at 8 threads by ``make murmanite_dll-final``.

1 Stages
========

The stages reached are listed below beside R44.

.. list-table::
   :header-rows: 1

   * - Stage
     - R44
     - R45
   * - Synthesis, standard cells
     - 163,722 (26,558 flip-flops)
     - 163,884 (26,582 flip-flops)
   * - Floorplan, utilization by the plan's definition
     - 54.3%
     - 54.3%
   * - Placement, setup WNS and TNS at SS
     - -80.3 ps, -20.4 ns
     - -80.3 ps, -22.0 ns
   * - Scan flops on a chain
     - 26,554 (4 left off)
     - 26,578 (4 left off)
   * - Clock tree: tree nets split at the blocks, hold buffers
     - 12, 2,155
     - 8, 2,062
   * - Clock tree: setup WNS at SS after its repair
     - -0.2 ps
     - -0.3 ps
   * - Clock tree: core_clk arrival spread at the top's registers, SS and FF
     - 82.9 ps, 54.3 ps
     - 73.0 ps, 40.9 ps
   * - Global route
     - 0 congested edges (570 s)
     - 0 congested edges (484 s)

The 24 more flip-flops are the framer's skip and room-wait flags and
replay control's drain flags, eight of each. The placement read -288.2 ps
after global placement and ended at the -80.3 ps of the ``tx_data``
outputs, which the clock tree closes, as in R43 and R44.

.. code-block:: text

   global_place: setup WNS -288.2 ps, TNS -483370.1 ps
   repair_design: setup WNS -289.2 ps, TNS -492029.0 ps
   place: setup WNS -80.3 ps, TNS -22014.5 ps
   block crossings: 8 tree nets split
   cts_tree: setup WNS -248.5 ps, TNS -111360.4 ps
   [INFO RSZ-0032] Inserted 2062 hold buffers.
   cts: setup WNS -0.3 ps, TNS -0.3 ps

The clock tree's estimated core_clk arrivals at the top's registers are
433.8 to 506.8 ps at SS and 243.2 to 284.1 ps at FF.

2 Global route
==============

Global routing took 484 s and ended with no congested edge. Before its
repair the report with both corners loaded read the figures below, where
the ``tx_data`` outputs give the setup row at SS and the hold row at FF, as
in R43 and R44. ``repair_design`` then inserted 3,011 buffers in 2,341 nets,
and the setup repair started from -165.2 ps at ``u_link_control/ts_count[6]``
(R44: -148.2 ps at ``ts_count[19]``).

.. code-block:: text

   global route: 484 s
   global route: 0 congested edges
   corner   check      WNS ps       TNS ps
   ss       setup      -277.7    -214234.5
   ss       hold        -28.5      -5750.0
   ff       setup       -30.5      -6306.0
   ff       hold       -242.2     -61924.1
   [INFO RSZ-0038] Inserted 3011 buffers in 2341 nets.

3 Not done
==========

The setup repair on global route was running when its build machine was
replaced, and no database of R45 was left. The detailed route, the ECO
stages, the final stage, the whole runs of both levels and the own scripts
on R45 were not done, so no figure of this record is a sign-off figure.
R46 and R47 rebuild both levels (``runs/records/r46_rebuild.rst``,
``runs/records/r47_top_rebuild.rst``).
