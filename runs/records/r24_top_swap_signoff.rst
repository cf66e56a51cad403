=======================================================
R24 murmanite_dll: whole sign-off run of R23's database
=======================================================

``signoff run signoff/murmanite_dll.toml --record -j 8`` ran from a clean
worktree of commit ``8611088`` on the top of R23 (R18's routing with the
threshold-swap ECO) and the partition of R17. It was stopped after 130
minutes, once DRC and LVS had failed for the cause given below, so the
routing, macros, IR drop, clocks, SDC, constrained, exceptions, levels,
goals and record checks did not finish and have no verdict here.

The timing items against R19's are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - R19 (R18)
     - R24 (R23)
   * - Setup, func, SS
     - -55.8 ps, 93 endpoints, TNS -0.91 ns
     - -25.7 ps, 2 endpoints, TNS -0.04 ns
   * - Hold, func, FF
     - -6.4 ps, 89 endpoints
     - -6.4 ps, 88 endpoints
   * - Hold, shift, FF
     - -17.9 ps, 93 endpoints
     - -17.9 ps, 92 endpoints
   * - Slew over 320 ps, SS
     - 71 pins, worst 527.5 ps
     - 55 pins, worst 498.2 ps
   * - DRC, LVS
     - pass
     - fail, see below

Bench, gate-level bench, coverage, mutants (both draws), equivalence,
structure, crossings, corners and power passed.

DRC and LVS failed on the same cause: 15 wires, vias or pins of the
database are missing from the GDS, and the deck found 54,388 V1 enclosure
markers by M2, 3,511 M3 and 537 M2 corner-spacing markers and a few more,
none of which R19 found on R18's GDS. The eco stage had saved its database
after an extraction in the same session, which rewrote the routed wires
(R23). The figures of this run therefore do not stand for a database that
the flow now builds, and ``runs/signoff.csv`` keeps R19's figures. The
timing items do stand for the swap itself, since the fixed stage reads the
same slack on wiring identical to R18's.

The own scripts on the same hierarchy read the following.

.. code-block:: text

   FAIL  flat timing func ss: setup WNS -25.7 ps TNS -171.0 ps, hold WNS 18.6 ps TNS 0.0 ps, limit 0 ps
   PASS  flat timing shift ss: setup WNS 7.4 ps TNS 0.0 ps, hold WNS 18.6 ps TNS 0.0 ps, limit 0 ps
   FAIL  flat timing shift ff: setup WNS 407.1 ps TNS 0.0 ps, hold WNS -19.8 ps TNS -4196.0 ps, limit 0 ps
   FAIL  core_clk insertion ss: 600.7 ps over 42545 registers, limit 600 ps
   FAIL  core_clk skew ss: 136.5 ps, limit 100 ps
   scan shift murmanite_dll: 29 passed, 0 failed
   xsim: PASS, 18 of 18 groups known and released (compile 60.1 s, run 135.7 s)

Flat timing of ``func`` at FF and the clock figures at FF were not run on
this hierarchy, since the make targets stop at the first failing corner.
