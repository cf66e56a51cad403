===========================================
R05 murmanite_dll: second setup repair pass
===========================================

R04 ended with 2,084 failing endpoints, most of them on the framer's take
decision, and only 3.4% SLVT cells. The first ``repair_timing`` pass had
stopped at its effort limit. A second pass with 20 ps of setup margin was
added to the end of the placement stage (``flow/murmanite_dll/place.tcl``,
after legalization) and run on R04's placed database in a session of its
own, with the same timing context, routing layers and 8 threads. It took
about 4 minutes.

.. code-block:: text

   before_second_repair: setup WNS -74.6 ps, TNS -68866.6 ps
   second_repair: setup WNS -37.1 ps, TNS -10505.9 ps

The figures before and after the second pass are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - core_clk WNS (ps)
     - -74.6
     - -35.2
   * - WNS of all groups (ps)
     - -74.6
     - -37.1 (tx_data pins against the forwarded clock, ideal clocks)
   * - TNS (ns)
     - -68.9
     - -10.5
   * - standard-cell area (um2)
     - 21,195
     - 21,200
   * - SLVT share
     - 3.4%
     - 3.5%

The top now meets the trial aim of -50 ps at SS in ``func``. A timing
session on R05's database counts 147 failing ``core_clk`` endpoints, against
2,084 in R04. The worst groups are the LCRC stage into ``dllp_tx`` (16
endpoints, -35.2 ps), ``dllp_rx`` (7, -25.1 ps), the receive LCRC loop (6,
-23.1 ps) and the configuration registers into ``replay_control`` (57,
-16.8 ps). The
``tx_data`` pins switch about 67 ps after their forwarded clock, where 30 ps
are allowed once the uncertainty is taken from the 60 ps window, because the
forwarded clock has no insertion before the tree. The clock-tree stage adds
the matched delay.

Not checked here, and open: hold (no clock tree), global routing and its
congestion, and the electrical limits. The placed top still has max-slew
violations on nets that the flow does not repair yet: ``scan_mode`` into the
reset synchronizers' bypass muxes (about 1.37 ns), and the scan-enable and
scan-input pins of flops on shared tie nets (up to about 0.72 ns), all of
which scan stitching and the next repair_design will change.

A full run of ``make murmanite_dll-place`` with the second pass in the
placement stage, from the same netlist and floorplan, reproduced these
figures exactly (``place: setup WNS -37.1 ps, TNS -10505.9 ps``, 52.8%
utilization), and the layout picture in ``runs/`` comes from it.
