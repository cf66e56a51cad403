==================================================================
R37 both levels: rebuild with the credit and SKP fixes
==================================================================

A clean clone of commit ``e8c2455`` (the partition's flow and RTL as in
R30, the top's RTL with the credit cut outside DL_Active and the SDS rule
of the design specification, section 11) was built with an empty build
folder. The partition went first, alone:

.. code-block:: text

   make lane_pair-routed-views

The top's synthesis ran beside it, and the whole run followed on the same
folder, fast-forwarded to commit ``8fe97c2``, which changed documents
only:

.. code-block:: text

   make -j2 signoff

1 Partition
===========

The partition reached its routed views at each corner in 48 minutes at its
8 threads, and its whole sign-off run on that folder
(``signoff run signoff/lane_pair.toml -D build=build -j 4``) ended in
SIGNOFF PASS after 30 minutes, with the figures of R30 and R36.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=31995 die_area_um2=7600.3 ... power_mw=15.557 period_ns=1
            setup_slack_ns=0.007423 hold_slack_ns=0.005759 ...
   SIGNOFF PASS lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

2 Top
=====

The stages of the top are listed below beside R31, the last rebuild
that reached detailed routing. Slack is at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - Stage
     - R31
     - R37
   * - Synthesis, standard cells
     - 161,944
     - 161,015
   * - Placement, setup WNS (ps)
     - -80.3
     - -80.3 (``u_rx_lcrc`` sequence register)
   * - Placement, utilization by the plan's definition
     - 55.3%
     - 55.2%
   * - Clock tree and repair, setup WNS (ps)
     - -15.7
     - -0.2
   * - Hold buffers at the tree, then for shift mode
     - 1,814, then 1,116
     - 1,960, then 1,042
   * - Global route
     - 614 s, no overflow
     - 317 s, no congested edge
   * - Global route before repair, setup WNS (ps)
     - -226.8
     - -264.7 (TNS -141.5 ns); hold -229.2 at FF
   * - Global-route repair, in the resizer's running estimate (ps)
     - -8.8 setup, 101 minutes
     - +5.8 setup, 55 minutes (3,290 buffers in 2,383 nets, 237 cells resized for slew and wire length, 70 hold buffers)
   * - Fresh global route of the repaired netlist, setup at SS (ps)
     - -77.2
     - -44.6 (TNS -5.10 ns); hold +2.0 at FF
   * - Repair on the fresh global route (ps)
     - +1.5 setup, +5.0 hold at FF, 24 minutes
     - +10.0 setup, +5.0 hold at FF and +20.2 at SS, 8 minutes (4 hold buffers)

The tree's estimated arrivals with placement parasitics are listed below
in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (min, mean, max)
     - Partition registers (estimated)
     - Partition pins
     - SRAM clock pins
   * - SS
     - 465.8, 486.1, 515.0
     - 470.0, 480.5, 490.8
     - 294.7 to 295.2
     - 429.3 to 466.7
   * - FF
     - 256.5, 269.3, 291.3
     - 258.2, 265.0, 271.8
     - 162.5 to 162.9
     - 236.7 to 258.3

The resizer's repair on global-route parasitics went from -264.7 ps to
+5.8 ps in 55 minutes, where R31 needed 101 minutes and ended at -8.8 ps,
and the fresh global route of the repaired netlist read 50 ps below the
running estimate, against 68 ps in R31. Before that repair, the worst
``core_clk`` endpoint of the global-route report was
``u_link_control/ts_count[7]`` at -236.0 ps, from a ``lane_port``
register of link control through a placement buffer with a fan-out of 11.
The worst endpoints of the two repairs were not compared with R31's
one by one.

3 Detailed route and ECO stage
==============================

Detailed routing took 41 minutes and ended clean.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route 2458 s, 0 DRC violations
   [INFO ANT-0002] Found 0 net violations.

On the extracted parasitics of the routed database the block missed setup
by 52.9 ps at SS (TNS -9.71 ns), against -11.5 ps in R31's sign-off run.
The worst path runs from ``u_tx_lcrc/c_port[0]`` through the transmit
framer's port decode to ``u_tx_framer/carry_store[1286]``. Its largest
stage is 192.6 ps into an ``OA211x2`` at the end of a net that a
``BUFx16f`` drives to 66 loads, so most of the miss is the wire of that
broadcast.

.. code-block:: text

   eco_extracted: setup WNS -52.9 ps, TNS -9710.3 ps
   ss       hold         12.0          0.0
   ff       hold         -0.5         -0.5

The ECO stage, on the routed database with its wires kept, swapped 965
cells to SLVT in two rounds (966 SLVT cells in all, an SL share of 4.4%
in the stage's report), set the 256 ``tx_data`` lane buffers to the SLVT
``BUFx4`` and added 15 hold buffers. Its own estimate afterwards,
before the ECO route:

.. code-block:: text

   eco round 0: 400 endpoints under the margin, 826 cells swapped, SS setup -2.0 ps
   eco round 1: 50 endpoints under the margin, 139 cells swapped, SS setup 10.0 ps
   eco: 15 hold buffers, 17 routed nets split
   ss       setup        10.0          0.0
   ff       hold          5.1          0.0

4 ECO route and final stage
===========================

The ECO route ended clean after 25 minutes.

.. code-block:: text

   eco: detailed route 1523 s, 0 DRC violations
   eco: antenna check 0 nets

The final stage extracted the routed database and wrote its GDS. Its
report with both corners loaded gives +11.9 ps of setup on ``core_clk`` at
SS (``u_tx_lcrc/c_data[244]``). Its worst rows, -245.4 ps of setup at SS
and -231.1 ps of hold at FF, are the ``tx_data`` outputs against their
forwarded clocks, whose generated clocks mix the two corners' latencies in
such a session, which is why those outputs are judged in one-corner
sessions. The final stage's one-corner sessions, the partition's second
whole run inside ``make signoff`` and the top's whole sign-off run were
still running when this record was written, so no sign-off figure of the
top exists for R37, and nothing of the top is claimed closed from it.
The build folder is kept for the next run to resume by its stamps.

.. code-block:: text

   ss core_clk flat                      460.8    482.7    508.3     47.4
   ff core_clk flat                      255.0    266.6    301.8     46.8
