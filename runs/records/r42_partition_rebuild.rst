======================================
R42 partition rebuild on a new machine
======================================

1 Run
=====

The build machine was replaced, so no database of earlier runs was left.
The partition was built from synthesis to its routed views with
``make lane_pair-gds lane_pair-routed-views`` at the partition's 8 threads,
from commit ``bf7fd22``. That commit sets the largest TLP in the shared
package to 71 DW, a constant that no partition unit reads, and changes no
other partition source. The make run took about 95 minutes.

The whole sign-off run followed with the release bars, from the same
checkout after the top's first mends had been merged (commit ``2845a14``).
The partition's bench runs through the top's testbench, so its bench,
gate and mutant checks ran on that top RTL.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 513 s
   PASS  equiv        5 of 5 items passed, 760 s
   PASS  bench        17 of 17 items passed, 1326 s
   PASS  gatesim      24 of 24 items passed, 2486 s
   PASS  drc          3 of 3 items passed, 2582 s
   PASS  rtl          5 of 5 items passed, 2907 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

2 Comparison with R37's partition
=================================

The rebuild repeats the signed-off partition. The figures below are from
the report of each whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - R37 partition (``runs/signoff.csv``)
     - R42
   * - Setup slack, SS
     - +7.4 ps
     - +7.4 ps
   * - Hold slack, FF
     - +5.8 ps
     - +5.8 ps
   * - Cells at synthesis
     - 31,995
     - 31,995
   * - Wire length
     - 168,134 um
     - 168,134 um
   * - Power
     - 15.557 mW
     - 15.506 mW

The power differs because the workload's activity comes from the top's
testbench, whose RTL changed between the two runs.

4 Whole run on the mended RTL
=============================

The whole run with the release bars was made again on commit ``64b1e19``,
whose top RTL carries the mends of the defects of release 1.0 and whose
testbench has the runs that show them, with R42's build folder:

.. code-block:: text

   signoff run signoff/lane_pair.toml --release -j 4 -D build=<R42 build>

It ended in SIGNOFF PASS with 28 checks after 54 minutes. The bench passed
17 of 17 items (its runs took 41 s) and the figures are those above, with
workload power at 15.517 mW and 973 transmit and 981 receive beats per
kilocycle.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 2033 s
   PASS  coverage     3 of 3 items passed, 2387 s
   PASS  drc          3 of 3 items passed, 2844 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
