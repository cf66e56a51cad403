===================================================================
R46 rebuild of both levels on a new build machine
===================================================================

The build machine was replaced, so no database of R42 or R45 was left.
Both levels are built again from synthesis at 8 threads: the partition by
``make lane_pair-gds lane_pair-routed-views`` from commit ``887c730``,
whose partition RTL is that of R42, and the top by ``make
murmanite_dll-final`` with that partition copied into its build folder.

1 Partition
===========

The partition took 47 minutes to its routed views and repeats R42 in
every figure of the whole run. The whole run with the release bars was
made from commit ``d66878d``, whose top RTL carries the first mend of the
framing error before L0, and again from commit ``5beb622``, whose RTL
carries both. The partition's bench runs through the top's testbench, so
its bench, gate and mutant checks ran on that top RTL. Both runs ended in
SIGNOFF PASS with 28 checks and the same figures. The second read:

.. code-block:: text

   signoff run signoff/lane_pair.toml --release -j 4 -D build=<R46 build> --out <folder>

   PASS  slack        36 of 36 items passed, 192 s
   PASS  equiv        5 of 5 items passed, 322 s
   PASS  bench        17 of 17 items passed, 896 s
   PASS  gatesim      24 of 24 items passed, 1092 s
   PASS  rtl          5 of 5 items passed, 1284 s
   PASS  mutants      2 of 2 items passed, 1289 s
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The run's figures are compared with R42's below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R42
     - R46
   * - Setup slack, SS
     - +7.4 ps
     - +7.4 ps
   * - Hold slack, FF
     - +5.8 ps
     - +5.8 ps
   * - Cells at synthesis
     - 31,995
     - 31,995
   * - Workload power
     - 15.517 mW
     - 15.515 mW
   * - Workload figures, transmit and receive
     - 973, 981
     - 973, 981

2 Top on the RTL of the framing error mend
==========================================

The top was first built on the RTL of commit ``164916c``, and was stopped
in its first global route repair when the TS count clear of commit
``41a67b8`` came in. It was built again from synthesis on that RTL and
reached its clock tree. The figures below are from that second build, with
R45's beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - R45
     - R46
   * - Synthesis, standard cells
     - 163,884 (26,582 flip-flops)
     - 163,637
   * - Placement, setup WNS and TNS at SS
     - -80.3 ps, -22.0 ns
     - -80.3 ps, -20.7 ns
   * - Scan flops on a chain
     - 26,578 (4 left off)
     - 26,578 (4 left off)
   * - Clock tree: tree nets split at the blocks, hold buffers
     - 8, 2,062
     - 6, 2,244
   * - Clock tree: setup WNS at SS after its repair
     - -0.3 ps
     - +0.1 ps
   * - Clock tree: core_clk arrival spread at the top's registers, SS and FF
     - 73.0 ps, 40.9 ps
     - 61.5 ps, 43.4 ps

The floorplan check, run on R46's scan database, failed one item:

.. code-block:: text

   FAIL  utilization/start        54.3% at the floorplan, target 52% within 2 points
   info  utilization after placement 55.0%
   34 passed, 1 failed

The top's cells have grown since R41 (160,658 at synthesis, 53.7% at the
floorplan) with the mends after release 1.0, and R43 to R45 read the same
54.3% at the floorplan, but the check was not run on them. The die is
therefore taken 2.0% above the outline derived at RTL freeze, the most
that its goal allows: 362.880 x 272.130 um (98,750.5 um2), with the width
still on twice the partition grid and the height 0.01% short of 4:3. The
cells and macros of R46's floorplan over that die read 53.95%. R46 was
stopped after its clock tree, and R47 rebuilds the top from its floorplan
on the new die (``runs/records/r47_top_rebuild.rst``).
