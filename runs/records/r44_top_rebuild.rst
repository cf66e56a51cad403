===================================================================
R44 murmanite_dll: rebuild with the InitFC2 order mend
===================================================================

The top is rebuilt from synthesis on the RTL of commit ``ae5a0ca``. It is
R43's RTL with one more mend in the data link transmit unit: no InitFC is
picked in the cycle in which a port's data link state changes, so that an
InitFC2 set opens with InitFC2-P (bench mode ``fc_init2_order``). R43 was
still in its repair on global route when the mend was made, so its layout
cannot be signed off for this RTL. The partition is R42's, copied into the
build folder, whose stamps the sources match. The build runs at 8 threads
by ``make murmanite_dll-final``.

1 Stages
========

The stages reached are listed below beside R43.

.. list-table::
   :header-rows: 1

   * - Stage
     - R43
     - R44
   * - Synthesis, standard cells
     - 163,665 (26,558 flip-flops)
     - 163,722 (26,558 flip-flops)
   * - Floorplan, utilization by the plan's definition
     - 54.3%
     - 54.3%
   * - Placement, setup WNS and TNS at SS
     - -80.3 ps, -20.6 ns
     - -80.3 ps, -20.4 ns
   * - Scan flops on a chain
     - 26,554 (4 left off)
     - 26,554 (4 left off)
   * - Clock tree: tree nets split at the blocks, hold buffers
     - 10, 2,102
     - 12, 2,155
   * - Clock tree: setup WNS at SS after its repair
     - -0.2 ps
     - -0.2 ps
   * - Clock tree: core_clk arrival spread at the top's registers, SS and FF
     - 73.3 ps, 48.1 ps
     - 82.9 ps, 54.3 ps

As in R43, the placement read -362.7 ps before its repair, on the path from
``u_csr/port_mode[0]`` to the retry banks' enables
(``u_retry_buffer/bank_ce[0]``), and the repair ended at the -80.3 ps of the
``tx_data`` outputs, which the clock tree closes.

.. code-block:: text

   global_place: setup WNS -362.7 ps, TNS -715815.1 ps
   repair_design: setup WNS -365.9 ps, TNS -730512.0 ps
   place: setup WNS -80.3 ps, TNS -20403.3 ps
   block crossings: 12 tree nets split
   cts_tree: setup WNS -248.6 ps, TNS -90249.8 ps
   [INFO RSZ-0032] Inserted 2155 hold buffers.
   cts: setup WNS -0.2 ps, TNS -0.3 ps

The clock tree's estimated core_clk arrivals at the top's registers are
432.3 to 515.2 ps at SS and 242.9 to 297.2 ps at FF. The spread is wider
than R43's by 9.6 ps at SS; the limit of 100 ps applies to the routed
hierarchy, where R41 measured 93.8 ps.

2 Global route
==============

The shift-mode repair after the tree added 1,021 cells and left +575.6 ps
of setup in shift. Global routing took 779 s and ended with no overflow and
no congested edge. That first route stage stopped in its setup repair when
its session ended, and the stage ran again from the clock tree's database
on commit ``0ee274a`` (its route stamp unchanged), with the same figures
before the repair; its global route took 570 s. The nets crossing a macro column use at most 25.8% of
its free M2, M4 and M6 tracks (``u_rx_hold3``). Before the repair the report
with both corners loaded read the figures below, where the ``tx_data``
outputs give the setup row at SS and the hold row at FF, as in R43.

.. code-block:: text

   global route: 779 s
   global route: 0 congested edges
   corner   check      WNS ps       TNS ps
   ss       setup      -269.8    -286282.7
   ss       hold        -27.8      -5789.3
   ff       setup       -27.8      -6001.0
   ff       hold       -234.4     -66729.4

3 Repair on global route
========================

The repair on global-route parasitics (``flow/murmanite_dll/route.tcl``)
took 7,875 s. ``repair_design`` found 582 slew violations and 2,231 long
wires and inserted 3,018 buffers in 2,325 nets; the setup repair started
from -148.2 ps (``u_link_control/ts_count[19]``); the hold repair found
1,105 endpoints and inserted 396 buffers. The resizer's own estimate then
read +6.2 ps. A fresh global route of the repaired netlist read -102.1 ps,
and the second repair on it (2,543 s, 35 buffers, 456 cells resized, 4 hold
buffers) ended as below. The resizer warned that it could not repair all
setup violations (RSZ-0062); the worst is -0.2 ps.

.. code-block:: text

   groute_repair_incremental: setup WNS 6.2 ps, TNS 0.0 ps
   groute_fresh: setup WNS -102.1 ps, TNS -17507.4 ps
   groute_repair: setup WNS -0.2 ps, TNS -0.2 ps
   corner   check      WNS ps       TNS ps
   ss       setup        -0.2         -0.2
   ss       hold         19.4          0.0
   ff       setup       244.6          0.0
   ff       hold          5.9          0.0

R43 on the old RTL ended the same stage at +10.1 ps and +5.0 ps.

4 Detailed route
================

The detailed-route session (``flow/murmanite_dll/route_detail.tcl``) read
+568.5 ps of setup in shift mode, repaired shift-mode hold on the paths
that only shift mode times (83 endpoints, 83 hold buffers), routed
globally again with no congested edge, and routed in detail on fourteen
threads in 4,467 s to no DRC violation and no antenna violation. Its
database ``route.odb`` was saved.

.. code-block:: text

   route_shift: setup WNS 568.5 ps, TNS 0.0 ps
   [INFO RSZ-0032] Inserted 83 hold buffers.
   route: global route left 0 congested edges
   eco: detailed route 4467 s, 0 DRC violations
   eco: antenna check 0 nets

5 ECO scripts
=============

Before this stage the ECO scripts were tried on R43's routed database
(record ``r43_top_rebuild.rst``, section 7), which found two faults in
``flow/murmanite_dll/eco.tcl``: a clock pin looked up by name stopped the
stage, and slew buffers took the report's driver pins with their loads.
Both are mended, and the stage now checks that every net of an added cell
has exactly one driver (commits ``8e567f2`` and ``d69d8e6``). The ECO's
detailed route runs on fourteen threads (commit ``0ee274a``).

6 ECO repair
============

The ECO stage (commit ``0ee274a``) read the routed and extracted database
at -18.4 ps of setup at SS and +2.5 ps of hold at FF. One round of
threshold swaps (112 cells) brought setup at SS to +13.9 ps, so no clock
pin was delayed. Four slew buffers were added, and the check found one
driver on every net of the added cells. Hold repair at FF added 419 hold
buffers in place, splitting 423 routed nets. The repaired database
``eco_repair.odb`` was saved; its figures, on the extraction for the nets
that kept their wires and the placement estimate for the split nets, are:

.. code-block:: text

   eco_extracted: setup WNS -18.4 ps, TNS -79.0 ps
   eco round 0: 17 endpoints under the margin, 112 cells swapped, SS setup 13.9 ps
   eco clock round 0: 0 clock pins delayed, SS setup 13.9 ps
   eco: 419 hold buffers, 423 routed nets split
   eco check: the nets of 4 added cells have one driver each
   eco: setup WNS 13.9 ps, TNS 0.0 ps
   corner   check      WNS ps       TNS ps
   ss       setup        13.9          0.0
   ss       hold         16.1          0.0
   ff       setup       247.8          0.0
   ff       hold          5.0          0.0

7 ECO route, ports and final stage
==================================

The routing of the split nets (``eco_route.tcl``, commit ``fea68c4``) ran
again by hand from ``eco_repair.odb``, with the stage's retry loop. Its
shift-mode hold repair added one buffer (FF hold from +3.6 ps to +5.0 ps).
The first attempt stopped on one pin without an access point, as in R39
and R43, and the second, with the wires of the 5 nets on that pin removed,
routed in detail in 2,078 s to no DRC violation and no antenna
violation.

.. code-block:: text

   eco route: 847 nets without wires
   [ERROR DRT-1231] Pin u_tx_datapath/u_tx_framer/carry_store\[0\]\[63\]$_DFFE_PP_/SE does not have access point
   eco route: wires removed from 5 nets on 1 pins without access point
   eco: detailed route 2078 s, 0 DRC violations
   eco: antenna check 0 nets

The stage ``eco_ports`` found every port register of core_clk within
18.4 ps of the mean arrival (limit 45 ps), so it swapped no cell, and the
final stage's one-corner reports read as below. The worst setup at SS of
core_clk is +12.8 ps (``u_csr/fifo_event[7]``).

.. code-block:: text

   eco_ports: 1468 port registers of core_clk, 0 beyond 45.0 ps of the mean, worst 18.4 ps
   eco_ports round 0: 0 port paths under 26.8 ps, 0 cells swapped, SS setup 12.8 ps
   slack at ss: setup 7.7 ps, hold 8.1 ps
   slack at ff: setup 6.3 ps, hold 5.0 ps

8 Whole run
===========

The top's whole run with the release bars (``signoff run --release -j 6``,
commit ``fea68c4``, on R44's build folder) was made as a trial of this
line's later stages. Its checkout had no lock folder beside it, so
``lock`` was not applicable. The checks that had ended when this record
was written are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, design, structure, equiv, bench, coverage, crossings
     - pass (2, 14, 7, 6, 24, 3 and 7 items)
   * - lvs, placement, grid, gatesim, rtl
     - pass (7, 4, 7, 24 and 6 items)
   * - parasitics, slack, corners
     - pass (3, 42 and 11 items)
   * - drc, mutants
     - pass (3 and 2 items, 7,086 s and 7,311 s into the run)
   * - electrical
     - fail, 7 of 13 items

The electrical check fails on one pin in both modes and at every corner.

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst slew_buffer_1/A 0.3231 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst slew_buffer_1/A 0.3255 ns (at most 0.32)

``slew_buffer_1`` is one of the ECO's four slew buffers. The ECO moved the
one far load of the tie-low net ``rtl_tie_lo_0`` to it and placed it at
that load, so the buffer's input took the same long wire from the weak tie
cell, and the violation moved from the load to the buffer. A far load of a
tie net needs a tie cell of its own beside it rather than a buffer. The
ECO script is not yet mended, so R45's ECO will meet the same case if its
tie nets are placed alike.

9 Not done
==========

The rest of the whole run (the timing audits of both modes at SS, which
had run for more than 50 minutes, IR drop, power, clocks and the
remaining checks) was running when this record was written, and its
verdict is not known. The own scripts were
not run on R44. R44 lacks the mends of commit ``3870b4b``, so it is
replaced by R45 (``r45_top_rebuild.rst``) and none of its figures is a
sign-off figure of the present RTL.
