==================================================================
R36 both levels: make signoff from a clean checkout, first stages
==================================================================

The build folders of R30 to R35 were not kept when the machine was
replaced, so no routed database of either level remained. A clean clone
of commit ``9c40744``, with an empty build folder, ran:

.. code-block:: text

   make -j2 signoff

This is the one-piece run that rebuilds both levels from committed files
to GDS, the ECO stages included, and then runs the sign-off command on
each level and the own scripts.

1 Partition
===========

The partition went from synthesis to its routed views at each corner in
41 minutes with its 8 threads, and its whole sign-off run was then made
on that build folder with the command below.

.. code-block:: text

   signoff run signoff/lane_pair.toml -D build=build -j 4 --out <own folder>

It ended in SIGNOFF PASS after 20 minutes.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=31995 die_area_um2=7600.3 core_area_um2=7226.1 cell_area_um2=4517.9
            ... power_mw=15.557 period_ns=1 setup_slack_ns=0.007423 hold_slack_ns=0.005759 ...
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The rebuild repeated R30 at the fixed thread count, as the figures below
show.

.. list-table::
   :header-rows: 1

   * - Figure
     - R30
     - R36
   * - Cells at synthesis
     - 31,995
     - 31,995
   * - Standard cells, final
     - 32,371
     - 32,371
   * - Setup at SS, final stage's report (ps)
     - +13.3
     - +13.3
   * - ECO route
     - 0 violations, 0 antenna faults
     - 0 violations, 0 antenna faults
   * - Setup and hold slack, whole run (ps)
     - +7.4 and +5.8
     - +7.4 and +5.8
   * - Workload power (mW)
     - 15.56
     - 15.56
   * - Checks passed
     - 28
     - 28

2 Top
=====

Through global route the top repeated the earlier rebuild from
synthesis with the flow of commit ``6c79ad1``, which the machine's memory
limit stopped in its repair at global route (-276.1 ps before repair). Its repair at global route, which took
101 minutes in R31, was running when this record was written, and the
detailed route, ECO stage, final stage and sign-off run of the top had
not been reached.

.. code-block:: text

   161957  2.1E+04 cells
   place: setup WNS -80.3 ps, TNS -20455.9 ps
   global route: 333 s
   global route: 0 congested edges
   groute: setup WNS -276.1 ps, TNS -135073.4 ps

The figures of R33 in the README stay the top's last signed-off result.
Its database came from R31 and the ECO stages of R32 and R33, made in
build folders of their own, and was lost with the machine.
