==================================================================
R30 lane_pair: rebuilt from synthesis, whole run with the new limits
==================================================================

The partition was rebuilt from a clean build folder with the flow and RTL
that R17 signed off, because the build folder of R16 and R17 was not kept.
``make lane_pair-views lane_pair-routed-views`` ran synthesis through
the ECO, fill, GDS and the routed views at each corner in a session of its
own, in about 60 minutes with the partition's 8 threads. The whole run
then used the limits that add the goal on ``die_area_um2`` (7,387 to
7,689 um²):

.. code-block:: text

   signoff run signoff/lane_pair.toml -D build=build -j 4 --out build/signoff/lane_pair

It ended in SIGNOFF PASS after about 25 minutes.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=31995 die_area_um2=7600.3 core_area_um2=7226.1 cell_area_um2=4517.9
            ... power_mw=15.557 period_ns=1 setup_slack_ns=0.007423 hold_slack_ns=0.005759 ...
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The rebuild repeated R16 and R17 exactly at the fixed thread count, as the
figures below show.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16 and R17
     - R30
   * - Setup slack, worst (ps)
     - +7.4
     - +7.4
   * - Hold slack, worst (ps)
     - +5.8
     - +5.8
   * - Cells at synthesis
     - 31,995
     - 31,995
   * - Workload power (mW)
     - 15.56
     - 15.56
   * - Die area (um²), goal 7,387 to 7,689
     - not judged
     - 7,600.3
   * - Checks passed
     - 27
     - 28 (goals added)

The DRC check ran the deck on 36 of the die's 80 windows, as in R17.
