===================================================================
R39 murmanite_dll: rebuild with the new die, framer and RTL names
===================================================================

The top is rebuilt from synthesis with three changes after R37: the
transmit framer's take rule (commit ``d336a4f``), the die of 362.016 x
271.512 um (commit ``dd26b2d``) and the register names of the top's
synthesis that the RTL comparison needs (commit ``7a9e913``). The build
runs in a clean clone with its own build folder, and the partition is
R37's, whose stamps the clone's sources match.

.. code-block:: text

   make murmanite_dll-final

1 Stages so far
===============

The stages reached are listed below beside R37.

.. list-table::
   :header-rows: 1

   * - Stage
     - R37
     - R39
   * - Synthesis, standard cells
     - 161,015
     - 160,658 (26,378 flip-flops, 26,323 in R37)
   * - Floorplan, utilization by the plan's definition
     - 54.9%
     - 53.7%
   * - Placement, utilization
     - 55.2%
     - 54.1%
   * - Placement, setup WNS and TNS at SS
     - -80.3 ps, -72.0 ns
     - -80.3 ps, -21.2 ns
   * - Scan flops on a chain
     - 26,319
     - 26,374

2 Clock tree stop
=================

The first run of the tree stage stopped in the split of tree nets that
cross a hard block:

.. code-block:: text

   block crossing: clkbuf_3_7_0_core_clk_registers_net_east_net drives 1 sinks west of a block from clkbuf_3_7_0_core_clk_registers_net_east_west
   Error: cts.tcl, 147 invalid command name "NULL"

Run again with the error caught, the stack showed ``dbNet_create``
returning NULL in ``clock_buffer``, called from ``split_block_crossings``.
A split feeds its new buffer from the parent net, so in the next pass the
parent can need a split of its own on a side that it was already split on,
and the new buffer's name was taken. On the die of R37 no parent needed
that second split. Commit ``d4f031a`` gives the buffer of such a later
split the pass number, and the tree stage was started again from the scan
stage's database.

The tree stage then split 12 tree nets at the blocks, inserted 2,174 hold
buffers (1,960 in R37) and ended its repair at -0.2 ps of setup at SS, as
R37 did.

.. code-block:: text

   block crossings: 12 tree nets split
   cts_tree: setup WNS -248.3 ps, TNS -97172.8 ps
   [INFO RSZ-0032] Inserted 2174 hold buffers.
   cts: setup WNS -0.2 ps, TNS -0.3 ps

The tree's estimated arrivals with placement parasitics are listed below
in ps beside R37's.

.. list-table::
   :header-rows: 1

   * - Corner and group
     - R37 (min, mean, max, spread)
     - R39 (min, mean, max, spread)
   * - SS, top registers
     - 465.8, 486.1, 515.0, 49.2
     - 440.2, 481.1, 515.0, 74.8
   * - SS, partition registers (estimated)
     - 470.0, 480.5, 490.8
     - 472.4, 482.9, 493.4
   * - FF, top registers
     - 256.5, 269.3, 291.3
     - 246.5, 268.3, 290.9, 44.4

The spread over the top's registers at SS grew by 25.6 ps, all of it at
the early end, against the 100 ps of ``core_clk`` skew across the
hierarchy. The early sinks were not traced to their branches; the 12 split
nets at the blocks are the first suspects, since R37's tree split one.
A read of the tree's database at SS with placement parasitics (an
OpenSTA session on ``cts.odb``, kept outside the repository) puts 653
``core_clk`` registers of the top below 465 ps. The early end is a few
leaves, listed below. The rest lie from 459 ps up.

.. code-block:: text

   clkbuf_leaf_1769_core_clk_registers_net/Y    5 sinks,  440.2 to 440.4 ps
   clkbuf_8_34__f_core_clk_registers_net/Y      1 sinks,  440.9 ps
   clkbuf_8_128__f_core_clk_registers_net/Y     1 sinks,  445.4 ps
   clkbuf_leaf_1569_core_clk_registers_net/Y    8 sinks,  446.8 to 447.0 ps
   clkbuf_leaf_1566_core_clk_registers_net/Y    7 sinks,  449.1 to 449.9 ps
   clkbuf_leaf_1567_core_clk_registers_net/Y    5 sinks,  449.2 to 449.3 ps
   clkbuf_leaf_1583_core_clk_registers_net/Y    8 sinks,  450.1 to 450.3 ps
   clkbuf_leaf_1565_core_clk_registers_net/Y    5 sinks,  451.6 to 452.8 ps

Two registers hang directly on buffers of the tree's eighth level, and
five leaves with consecutive numbers sit 10 to 20 ps ahead of the rest.
Whether they come from the splits at the blocks was not traced. A delay on
those eight nets would bring the spread back near R37's.

3 Global route
==============

Global routing of the tree's database found no congested edge.

.. code-block:: text

   global route: 394 s
   global route: 0 congested edges
   groute: setup WNS -284.4 ps, TNS -200142.3 ps

R37 read -264.7 ps (TNS -141.5 ns) at the same point. The resizer's setup
repair on global-route parasitics then went from -151.3 ps, after its
slew and wire-length pass, to -14.4 ps in its running estimate, with 1,865
cells resized (1,608 of them threshold swaps), 52 buffers added and 17
removed. Its worst endpoints lie in the transmit framer's candidate and
carry registers, whose carry storage a probe found unused (``signoff/pending``,
row ``framer_carry``).

.. code-block:: text

       0* |  0 |    0 |  0 |  0 |  0 | +0.0% | -151.320 | -44271.8 | -54861.5 | 3212 | u_link_control/ts_count[31]
    final | 17 | 1865 | 52 | 11 | 72 | +0.0% |  -14.386 | -35506.9 |   -156.1 |  108 | u_tx_datapath/u_tx_framer/cand[240]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1509 endpoints with hold violations.

R37's repair at the same point ended at +5.8 ps. The stage was stopped
during its hold repair and run again from the tree's database, with the
same global route and the same repair figures. The hold repair added 309
buffers (70 in R37), and the repair on global route took 5,401 s (3,295 s
in R37). The fresh global route then read -27.9 ps, and its repair ended
at +6.8 ps in 2,629 s with 19 more hold buffers.

4 Detailed route and ECO
========================

The slack at each step is given below in ps, by the stage reports of the
flow (resizer estimates up to global route, the routed database's
extraction from the ECO on).

.. list-table::
   :header-rows: 1

   * - Step
     - R37 setup SS
     - R37 hold FF
     - R39 setup SS
     - R39 hold FF
   * - fresh global route
     - -44.6
     - 2.0
     - -27.9
     - -3.4
   * - its repair
     - +10.0
     - +5.0
     - +6.8
     - +5.1
   * - routed, extracted, before the ECO
     - -52.9
     - -0.5
     - -36.0
     - -11.0
   * - after the ECO's repair
     - +10.0
     - +5.1
     - +11.2
     - +5.0

Detailed routing ended with no violation after 1,715 s. The ECO moved 596
cells to SLVT, 7 back to RVT for hold, and added 33 hold buffers on 37
split nets (R37: 966, 1 and 15). Its detailed route stopped 4 minutes into
the first optimization pass with DRT-1231 on a net that the ECO had not
changed:

.. code-block:: text

   Completing 50% with 159 violations.
   [ERROR DRT-1231] Pin u_link_control/lane_exit_os\[4\]$_SDFF_PN0_/SE does not have access point
   Error: eco_route.tcl, 82 DRT-1231

The ECO route script was first changed (commit ``1e52a19``) to read the
pin from the router's log, remove the wires of every net on that cell and
run the detailed route again in the same session. Run again from the
ECO's repaired database, its second attempt removed the wires of 5 nets
and went past the point where the first had stopped, but it stayed at 176
violations from its second pass to its 64th, spread over the die (125
shorts, 36 end-of-line keep-outs, 8 spacing, the rest cut rules). Many
name the ECO's slew buffer nets (``slew_buffer_0_net``, ``rtl_tie_lo_0``)
or top nets at the partitions' pins. R37's ECO route, with the same kinds
of change, ended with none.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 520.
   ...
   [INFO DRT-0195] Start 64th optimization iteration.
   [INFO DRT-0199]   Number of violations = 176.
   eco: detailed route 1732 s, 176 DRC violations

Whether the in-session retry or the ECO's changes left those violations
was not traced. Commit ``0c6db3c`` ends the session at DRT-1231 with the
pins written to ``eco_route_pins.txt``, and ``make`` runs the stage again
in a new session that removes the wires of those cells' nets before
global route. A stage with violations left is no longer saved. That
script was started from the ECO's repaired database with the one pin
above already listed, which is what ``make``'s second attempt does. It
removed the wires of 5 nets and ended clean in 1,471 s of detailed route:

.. code-block:: text

   eco route: wires removed from 5 nets on 1 pins without access point
   [INFO DRT-0199]   Number of violations = 348.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route 1471 s, 0 DRC violations

The final stage, its one-corner reports and the whole runs had not been
made on this database when this record was written.

5 RTL comparison before the ECO
===============================

The comparison alone (``signoff run --only rtl``) was run on the
detailed-routed database of R39 (``route.odb``, before the ECO), given as
the final database of a scratch build folder. It took 350 s, against
4,218 s in R37's whole run, and its one failing item is the pending row:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 350 s
           fail pending/*: nothing fails under the pending row murmanite_dll:rtl: remove the row

The ECO adds buffers and changes cell flavours and sizes but no register,
so the final netlist is expected to compare the same way. That is not
shown until the whole run on the final database.

6 Final stage and whole run
===========================

The final stage of R39 ran on commit ``f9d8159`` and read setup +7.7 ps
and hold +8.1 ps at SS, and setup +6.3 ps and hold +5.0 ps at FF, in its
one-corner reports. The whole run on commit ``34e99a2`` passed 27 checks,
``rtl`` among them (6 of 6 items in 1,470 s), and failed ``clocks`` on port
skew (53.6 ps against 50 ps on 3 of 1,545 port registers) and ``levels``.
The own scripts passed but for flat timing of ``func`` at SS (-0.5 ps).
Both misses and their fix, the stage ``eco_ports`` of run R41, are in
record ``r41_port_eco.rst``.

