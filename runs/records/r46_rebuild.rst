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
framing error before L0. The partition's bench runs through the top's
testbench, so its bench, gate and mutant checks ran on that top RTL.

.. code-block:: text

   signoff run signoff/lane_pair.toml --release -j 4 -D build=<R46 build> --out <folder>

   PASS  slack        36 of 36 items passed, 309 s
   PASS  equiv        5 of 5 items passed, 724 s
   PASS  bench        17 of 17 items passed, 1030 s
   PASS  gatesim      24 of 24 items passed, 1264 s
   PASS  mutants      2 of 2 items passed, 1454 s
   PASS  rtl          5 of 5 items passed, 1483 s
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
