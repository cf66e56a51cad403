=============================================
R18 murmanite_dll: rebuild from the fixed RTL
=============================================

The top was rebuilt from synthesis after the two post-freeze RTL fixes
(commits ``3dc5b94`` and ``3481585``), with the flow of commit ``687897d``:
the tree's own nets on M6 and M7, repair at global route with the scan
inputs' case analysis lifted and constant-net drivers upsized, and a second
session that repairs shift-mode hold and routes in detail. The partition
views are those of the signed-off partition (R17), with one combinational
arc on each txclk pin.

The stage figures are listed below, at SS for setup and FF for hold, for
the top's own paths (``core_clk``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Placement
     - -37.0
     - not timed
     - 157,343 cells, utilization 54.5% by the plan's definition
   * - Clock tree and repair
     - -59.9
     - +10.0
     - 2,252 hold buffers, shift repair 1,200 cells
   * - Global route, before repair
     - -80.6
     - not repaired yet
     - no congested edge (260 s)
   * - Global route, after repair
     - +3.8 (FF +239.2)
     - +5.0 (SS +20.4)
     - 271 slew buffers, 105 drivers upsized, 1,427 hold buffers, 32 minutes

The clock tree's spread over the top's registers at the tree stage, with
placement parasitics, is listed below in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Register insertion (min, mean, max)
     - Spread
     - Partition pins
   * - SS
     - 466.0, 487.2, 520.4
     - 54.4
     - 328.4 to 330.5
   * - FF
     - 257.5, 270.0, 295.4
     - 37.9
     - 186.9 to 189.0

With both corners loaded, the global-route report reads -243 ps of setup
and -214 ps of hold on ``tx_data``, where the forwarded clocks' generated
latencies mix the corners. Repair leaves those ports out, and sign-off
times them one corner at a time.

The second session (``route_detail.tcl``) routed globally again and read
570 endpoints missing hold in shift mode at FF (worst -18.5 ps), which took
906 hold buffers. After the last global route (no congested edge) shift
mode read +477.5 ps of setup at SS and -10.5 ps of hold at FF on a few
endpoints (TNS -76 ps).

Detailed route on fourteen threads took 44 minutes and ended with no
violation and no antenna violation: 1,376,764 um of wire and 1,745,998
vias, 26,000 MB at its peak. ``final.tcl`` then placed 218,204 fillers,
extracted the block and wrote the GDS. Each corner was reported in a
session of its own.

.. code-block:: text

   slack at ss: setup -55.8 ps, hold 17.8 ps
   slack at ff: setup 4.0 ps, hold -6.4 ps
   ss core_clk registers                 464.3    486.9    545.8     81.5
   ss partition core_clk pins            372.3    383.1    391.7     19.4
   ff core_clk registers                 256.8    269.3    312.5     55.8

Extraction cost 60 ps of setup against the global-route estimate, and the
tree's spread over the top's registers grew from 54.4 to 81.5 ps at SS.
The causes and the whole sign-off run of this database are in R19. The
forwarded clocks read -248 ps of setup and -219 ps of hold on ``tx_data``
in the multi-corner session, and +0.6 ps of setup and +24 ps of hold with
one corner loaded, which is how sign-off times them.
