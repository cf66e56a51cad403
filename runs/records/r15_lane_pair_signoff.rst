===============================================
R15 to R17 lane_pair: slew closure and sign-off
===============================================

R14 left 18 pins at 327 ps against the 320 ps slew limit at SS. A second
ECO with the slew margin raised from 20% to 35% (R15) left the same 18 pins
at 338.6 ps, and its whole run was stopped after the timing checks. The
pins are the loads of one net in ``u_tx_lane0/u_unpack``, driven by an
``OR3x1`` with an input tied to 1 that hierarchical synthesis kept. The net
is constant, so ``repair_design`` passes it by, while sign-off still
judges its slew.

.. code-block:: text

   u_tx_lane0/u_unpack/_5693_/B1         320.00  338.63  -18.63 (VIOLATED)
   sim value: 1
   after unset: sim value: 1     (input C is 1 without the case analysis too)

The third ECO (commit ``687897d``) frees the scan inputs' case analysis
while ``repair_design`` runs, then swaps every driver of a pin still over
250 ps to the next stronger cell of its family. It swapped 2 drivers and
routed the block again with no router violation in 16 minutes.

The whole run R16 (``--record``, ``-j 4``, 26 minutes) passed every check.
It failed only on the pending rows for slack, electrical and record, which
no longer matched a miss, and wrote the partition's row of
``runs/signoff.csv``. R17 is the same run with those rows removed.

The figures of R16 are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF (ps)
     - +13.3 / +13.6 / +13.2
   * - Setup slack, shift SS (ps)
     - +7.4
   * - Hold slack, worst (ps)
     - +5.8 (shift, FF)
   * - core_clk arrival at SS, rxclk arrival at SS (ps)
     - 203.2, 96.4 and 98.5
   * - Static IR drop
     - 0.37% (2.6 mV)
   * - Workload power (mW)
     - 15.56 (clock 3.28, leakage 0.04)
   * - Cell area (um2), utilization of the core
     - 4,517.9, 63.0%
   * - Signal wire (um), vias
     - 168,134, 354,623
   * - Router and DRC violations
     - 0, 0 (36 of 80 windows drawn)
   * - Lines and branches covered
     - 100%, 99.0%
   * - Mutants, all and control
     - 29 of 30, 16 of 20

R17, the same whole run after the three stale rows were removed from
``signoff/pending``, signed the partition off (``-j 4``, 26 minutes, RTL
and flow of commit ``99fc2ea``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS lane_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
