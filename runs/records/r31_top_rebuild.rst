========================================================================
R31 murmanite_dll: rebuild with lane buffers, named registers and new tree
========================================================================

The top was rebuilt from synthesis with the flow and RTL of commit
``846a16e`` at 8 threads (``FLOW_THREADS=8``), on the partition of R30.
Five changes went in together, each aimed at a miss of R19:

- a strip of the top's rows below the partitions with one ``BUFx4`` per
  lane port (528), fixed below the partition pin that it serves, and the
  die at the outline derived at RTL freeze,
- the top's own synthesis script, which keeps register names (R27),
- a copy of the retry banks' enable, write and address registers beside
  each bank, decoded a cycle early, so that the long wire to each bank's
  pins falls in the stage before (R24's -25.7 ps on ``ce_in``),
- a clock tree whose partition branches are balanced to the partition's
  flat insertion, with a buffer beside each partition's ``core_clk`` pin
  and a driver on the far side of an SRAM for tree nets that cross one,
- repair at global route on a layer RC scaled to extraction, with the
  margins of R29 and a second repair on a fresh global route.

The run was made through detailed routing and its final stage in this
pass. The ECO and the whole sign-off run have not been made.

1 Stages
========

The figures of each stage are listed below beside those of R18, the last
rebuild. Slack is at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - Stage
     - R18
     - R31
   * - Synthesis, cells
     - 150,661
     - 161,944 (register names kept, retry-bank registers added)
   * - Floorplan, die
     - 357.7 x 268.4 um
     - 359.424 x 269.568 um, 96,889.2 um², 528 lane buffers
   * - Placement, setup WNS (ps)
     - -37.0
     - -80.3 (``u_tx_ingress/i_shape_err`` from ``tl_tx_data``, ideal clocks)
   * - Placement, utilization by the plan's definition
     - 54.5%
     - 55.3%
   * - Clock tree and repair, setup WNS (ps)
     - -59.9
     - -15.7 (TNS -0.06 ns)
   * - Hold buffers at the tree, then for shift mode
     - 2,252, then about 1,200
     - 1,814, then 1,116
   * - Global route
     - 260 s, no congested edge
     - 614 s, no overflow after 11 extra iterations
   * - Global route before repair, setup WNS of ``core_clk`` (ps)
     - -80.6
     - -226.8 (reset fan-out into ``g_row[1].u_lane_bus``)
   * - Global-route repair, in the resizer's running estimate (ps)
     - +3.8 setup, +5.0 hold, 32 minutes
     - -8.8 setup (191 endpoints), +5.0 hold, 101 minutes
   * - Fresh global route of the repaired netlist, setup at SS (ps)
     - -88.0 (R29, the same netlist as +3.8)
     - -77.2 (TNS -1.27 ns, 453 endpoints); hold -13.2 ps at FF
   * - Repair on the fresh global route (ps)
     - not made
     - setup +1.5 at SS, hold +5.0 at FF and +19.9 at SS; 169 cells resized, 10 buffers and 561 hold buffers, 24 minutes

2 Clock tree
============

The partition's insertion was taken from its routed netlist and extracted
parasitics at the slew that the top delivers to its pin, and the partition
branches were balanced to it instead of the view's 167.1 ps. Five tree nets
that crossed a block got a driver on the far side.

.. code-block:: text

   partition flat insertion ss: 4156 registers, 175.4 to 195.7 ps, mean 184.5 ps, at 29.6 ps of slew
   partition flat insertion ff: 4156 registers, 95.7 to 109.0 ps, mean 101.4 ps, at 18.1 ps of slew
   block crossings: 5 tree nets split

The estimated arrivals after the tree, with placement parasitics, are
listed below in ps. The partition registers' arrivals are the pin's arrival
plus the flat insertion.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (min, mean, max)
     - Partition registers (estimated)
     - Partition pins
     - Insertion and skew across the hierarchy
   * - SS
     - 463.5, 487.1, 509.6
     - 470.3, 480.9, 491.6
     - 294.9 to 296.0
     - 509.6 and 46.1
   * - FF
     - 255.9, 269.8, 285.5
     - 258.4, 265.4, 272.5
     - 162.7 to 163.5
     - 285.5 and 29.6

Both are within the 600 ps and 100 ps limits with margin. R19 measured
600.7 ps and 136.5 ps at SS on its routed hierarchy, with the partitions
clocked 30 to 60 ps after the top's registers. The flat figures of this
tree are to be read on its routed hierarchy.

3 Retry-bank enables
====================

The copies of the enable and address registers beside each bank leave the
macro inputs with large slack at placement, and the long logic of the next
read's request now ends on those registers. The slacks below were read at
placement with placement parasitics and ideal clocks, in a session of its
own on the placed database.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slack at placement (ps)
   * - Bank inputs (``ce_in``, ``we_in``, ``addr_in``), banks 0 and 1
     - +638.4 and +640.4
   * - Bank inputs, banks 2 and 3
     - +421.8 and +419.4
   * - ``bank_ce`` registers, from ``u_csr/port_mode`` through the calendar,
       ingress and replay control (35 cells)
     - -67.2
   * - ``bank_addr`` registers
     - -46.6
   * - ``bank_we`` registers
     - -26.4

After the tree the worst setup path of the block was -15.7 ps, and at
global route, after ``repair_design``, the worst endpoint was
``bank_ce[0]`` at -106.3 ps. The long wire has left the bank pin, but the
request logic before the copies is now the block's worst path.

4 Global route
==============

With both corners loaded the report reads -271.1 ps on ``tx_data``,
where the forwarded clocks' generated latencies mix the corners, as in
R18. Of the ``core_clk`` paths the worst was -226.8 ps, the synchronous
reset from ``u_core_reset`` through a buffer tree with nets of up to 69 fF
and slews of 360 ps into the lane bus, which had +14.8 ps with placement
parasitics. ``repair_design`` with the 100 um wire-length limit then
inserted 3,288 buffers and resized 189 cells (area +1.2%), and
``repair_timing`` took setup from -106.3 ps to -8.8 ps in its own running
estimate. The two took 101 minutes, against 32 in R18, most of it in
``repair_design`` over all 171,906 nets with the wire-length limit, which
the resizer reports as shorter than the 151 um at which buffering pays.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          7905941       2523393           31.92%             0 /  0 /  0
   global route: 614 s
   global route: 0 congested edges
   global route repair: 6050 s
   groute_repair_incremental: setup WNS -8.8 ps, TNS -166.9 ps
   groute_fresh: setup WNS -77.2 ps, TNS -1272.9 ps

A fresh global route of the repaired netlist read 68 ps worse than the
resizer's running estimate, as R29 found on R18 (+3.8 against -88.0). The
second repair on that route brought setup to +1.5 ps at SS, with the
worst endpoints in ``u_tx_lcrc`` and on the retry banks' ``bank_ce``
registers before it. Hold at FF then missed by 13.2 ps into the partitions'
``tx_beat_data`` pins, with the 21 ps of hold uncertainty that repair
gives those pins, and 561 hold buffers brought it to +5.0 ps.

.. code-block:: text

   fresh global route repair: 1439 s
   groute_repair: setup WNS 1.5 ps, TNS 0.0 ps
   corner   check      WNS ps       TNS ps
   ss       setup         1.5          0.0
   ss       hold         19.9          0.0
   ff       setup       232.3          0.0
   ff       hold          5.0          0.0

5 Detailed route
================

The second session (``route_detail.tcl``) routed globally again with no
congested edge and read shift-mode hold at FF at +3.2 ps, which took one
hold buffer (R18: 906 buffers for -18.5 ps), since the shift repair after
the tree already holds the scan paths. Functional hold at FF read +0.5 ps
on that route. Detailed routing on the script's fourteen threads took 45
minutes at a peak of about 25 GB and ended with no violation and no
antenna fault.

.. code-block:: text

   route_shift: setup WNS 481.8 ps, TNS 0.0 ps
   ff       hold          3.2          0.0
   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 1873437.
   eco: detailed route 2678 s, 0 DRC violations
   [INFO ANT-0002] Found 0 net violations.

6 Final stage
=============

The final stage filled, extracted and streamed the GDS. Its own report
loads both corners in one session, so its ``tx_data`` figures mix the
corners' forwarded-clock latencies as before and are not judged here. Of
the ``core_clk`` paths the worst setup endpoint is the ingress shape check
fed from ``tl_tx_data``, 12.2 ps short, against R19's 55.8 ps, and the
worst ``core_clk`` hold endpoint has +1.15 ps.

.. code-block:: text

   final: setup WNS -260.8 ps, TNS -65496.4 ps       (tx_data, corners mixed)
   u_tx_datapath/u_tx_ingress/i_shape_err$_DFF_P_/D   1353.22 1365.47  -12.24 (VIOLATED)
   u_tx_datapath/u_tx_framer/txb_data[104]$_DFF_P_/SI  294.09  295.24    1.15 (MET)
   ss core_clk registers                 460.2    481.0    503.3     43.1
   ss partition core_clk pins            330.8    332.9    335.8      5.0
   ff core_clk registers                 252.0    265.0    281.8     29.7
   ff partition core_clk pins            185.5    187.6    190.3      4.8

With the partition's flat insertion at SS (175.4 to 195.7 ps) the
partition registers sit at about 506 to 532 ps against the top's 460 to
503 ps, so the estimated insertion across the hierarchy is about 532 ps
and the skew about 72 ps, within the 600 ps and 100 ps limits. These are
estimates from the stage report, not the own script's flat figures.

7 Not run
=========

The single-corner reports of the final stage were still running when this
record was written. The ECO, the whole sign-off run and the own scripts on
the routed hierarchy (flat timing, clocks, the per-lane table) have not
been made, and the ``tool:`` rows for the lane ports have not been tried
again.
