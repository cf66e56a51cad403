===================================================================
R47 murmanite_dll: rebuild on the larger die
===================================================================

The top is rebuilt from its floorplan on the die of commit ``5beb622``,
362.880 x 272.130 um, with the netlist of R46 (RTL of commit ``41a67b8``)
and the partition of R46. R46 stood at 54.3% at the floorplan on the
362.016 x 271.512 um die and failed the floorplan check
(``runs/records/r46_rebuild.rst``, section 2). The build runs at 8 threads
by ``make murmanite_dll-final``, whose route stage now starts with the
stage ``route_global`` (first global route and its repair), saved apart so
that a stopped run restarts after it.

1 Floorplan check
=================

The floorplan check on R47's scan database passes every item. Its
utilization lines read:

.. code-block:: text

   info  die 362.880 x 272.130 um, build/murmanite_dll/scan.odb
   PASS  utilization/start        54.0% at the floorplan, target 52% within 2 points
   info  utilization after placement 54.6%
   PASS  die/aspect               width over height 1.3335, target 4:3 (1.3333)
   35 passed, 0 failed

The figure at the floorplan is 53.95% before rounding, so the top stands
0.05 points inside the tolerance, on a die at the edge of its area goal.

The sign-off command's early run on the same database, with the routed
partition's views, passes every check that it makes:

.. code-block:: text

   signoff run signoff/murmanite_dll.toml -D build=<R47 build> -D partition_views=<R47 build>/lane_pair --early <R47 build>/murmanite_dll/scan.odb

   PASS  placement    2 of 2 items passed, 20 s
   PASS  constrained  19 of 19 items passed, 323 s
   PASS  exceptions   3 of 3 items passed, 323 s
   PASS  sdc          29 of 29 items passed, 324 s

A first call named the placed partition's view, which has no typical
corner, and stopped with an error in those three checks.

2 Stages
========

The stages reached are listed below beside R46's, on the smaller die.

.. list-table::
   :header-rows: 1

   * - Stage
     - R46
     - R47
   * - Synthesis, standard cells
     - 163,637
     - 163,637 (R46's netlist)
   * - Floorplan, utilization by the plan's definition
     - 54.3%
     - 54.0%
   * - Placement, setup WNS and TNS at SS
     - -80.3 ps, -20.7 ns
     - -80.3 ps, -20.6 ns
   * - Scan flops on a chain
     - 26,578 (4 left off)
     - 26,578 (4 left off)
   * - Clock tree: tree nets split at the blocks, hold buffers
     - 6, 2,244
     - 9, 2,006
   * - Clock tree: setup WNS at SS after its repair
     - +0.1 ps
     - -0.1 ps
   * - Clock tree: core_clk arrival spread at the top's registers, SS and FF
     - 61.5 ps, 43.4 ps
     - 57.8 ps, 38.4 ps
   * - Global route
     - not reached
     - 0 congested edges (359 s)

The placement read -288.6 ps after global placement and ended at the
-80.3 ps of the ``tx_data`` outputs, which the clock tree closes, as in
R43 to R46.

.. code-block:: text

   global_place: setup WNS -288.6 ps, TNS -695832.6 ps
   repair_design: setup WNS -290.3 ps, TNS -703003.1 ps
   place: setup WNS -80.3 ps, TNS -20553.9 ps
   block crossings: 9 tree nets split
   cts_tree: setup WNS -248.2 ps, TNS -88512.3 ps
   [INFO RSZ-0032] Inserted 2006 hold buffers.
   cts: setup WNS -0.1 ps, TNS -0.1 ps

The clock tree's estimated core_clk arrivals at the top's registers are
461.1 to 518.9 ps at SS and 254.0 to 292.4 ps at FF.

Global routing took 359 s and ended with no congested edge. Before its
repair the report with both corners loaded read the figures below, where
the ``tx_data`` outputs give the setup row at SS and the hold row at FF, as
in R43 to R45.

.. code-block:: text

   global route: 359 s
   global route: 0 congested edges
   corner   check      WNS ps       TNS ps
   ss       setup      -273.5    -213942.8
   ss       hold        -26.1      -5366.9
   ff       setup       -28.4      -5946.7
   ff       hold       -238.1     -59725.2

``repair_design`` then inserted 3,028 buffers in 2,376 nets, and the setup
repair started from -101.0 ps at ``u_rx_datapath/u_rx_framer``
(R45: -165.2 ps at ``u_link_control/ts_count[6]``).

.. code-block:: text

   [INFO RSZ-0038] Inserted 3028 buffers in 2376 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -101.035 |   -44169.1 |   -58256.7 |   3404 | u_rx_datapath/u_rx_framer/s5_seq_expected\[

3 Route stage split
===================

The route stage's second session (``flow/murmanite_dll/route.tcl``) opens
the database of ``route_global`` and applies the timing context again. It
had not run in a layout, so it was run once on a copy of R47's clock tree
database standing in for ``route_global.odb``, in a scratch folder, and
stopped once its repair had started. The fresh global route, the SDC, the
false path on the ``tx_data`` outputs and the reports ran as in the single
session of R44, and the repair started:

.. code-block:: text

   groute_fresh: setup WNS -215.9 ps, TNS -145739.0 ps
   corner   check      WNS ps       TNS ps
   ss       setup      -215.9    -145739.0
   ss       hold          7.5          0.0
   ff       setup       165.7          0.0
   ff       hold        -15.3       -323.1

These figures are of an unrepaired tree database and say nothing of R47's
route stage. Whether the two sessions give the same result as the single
session of R44 is not known until R47 has routed.

4 Not done
==========

The repair on the first global route (stage ``route_global``) was running
when this record was written, and it stops with the session. Its database
is not saved, so the run restarts from the clock tree's database
(``cts.odb``), which ``make murmanite_dll-final`` finds by its stamps when
the build folder is kept. The fresh global route and second repair, the
detailed route, the ECO stages, the final stage, the whole run of the top
and the own scripts on R47 are not done, so no figure of this record after
the floorplan check is a sign-off figure.
