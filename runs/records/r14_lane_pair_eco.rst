=======================================
R14 lane_pair: ECO and second whole run
=======================================

The partition's first whole run (R10) missed on slew at 76 pins, on the
scan outputs' port buffers and on 1.6 ps of setup. The new eco stage
(``flow/lane_pair/eco.tcl``, commit ``543199f``) read R09's routed
database, extracted it, added a ``BUFx4f`` after each ``scan_out`` AND gate,
repaired slew and load with 20% margin, setup with 10 ps and hold with
10 ps from the extracted parasitics, and routed the block again.

.. code-block:: text

   eco_extracted: setup WNS -1.6 ps, TNS -1.8 ps
   eco: 6 scan-out port buffers added
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   eco: wiring removed from 32640 nets
   eco: detailed route 1071 s, 0 DRC violations

A first version routed only the nets whose pins had changed, over the
kept wiring of the rest. The router reported about a million violations in
its first pass and stopped on broken nets throughout the block, so the
stage now removes every signal wire and routes the whole block again.

``signoff run signoff/lane_pair.toml`` then ran whole, at ``-j 4`` in 29
minutes. 24 items passed, ``slack`` failed only because its pending row was
stale, and two stayed open.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 18 pins over; worst u_tx_lane0/u_unpack/_5693_/B1 0.327 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row lane_pair:slack: remove the row
   OPEN  record       runs/signoff.csv has no row for lane_pair

The figures against R10 are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R14
   * - Setup slack, worst mode and corner (ps)
     - -1.6
     - +5.0
   * - Hold slack, worst mode and corner (ps)
     - +5.7
     - +5.9
   * - Slew over 320 ps at SS (pins, worst)
     - 76, 338.9 ps
     - 18, 327 ps
   * - Port buffers
     - 6 scan outputs without
     - passes
   * - Cell area (um2)
     - 4,504 (R09)
     - 4,509
   * - Workload power (mW)
     - 15.6
     - 15.6
   * - Mutants, all and control
     - 29 of 30, 16 of 20
     - passes

The slew misses sit on the same nets of about 100 loads in the lane
unpacker and packer. Repair aimed at 256 ps on the old wiring, but the
buffers it added were estimated, not extracted, and the new route came out
28% slower. The next round (R15) raises the slew margin to 35%.
