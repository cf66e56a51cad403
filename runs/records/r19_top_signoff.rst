===============================================
R19 murmanite_dll: whole run on the rebuilt top
===============================================

``signoff run signoff/murmanite_dll.toml --record`` ran whole on the top of
R18 (RTL of commit ``3481585``, flow of commit ``687897d``), detailed-routed
with no router violation and finished by ``final.tcl``, with the routed
views of the signed-off partition (R17). The run was made from a clean
checkout of commit ``7babc32`` in both modes at SS, TT and FF and took 100
minutes at ``-j 8``. It wrote the top's row of ``runs/signoff.csv``.

Nineteen checks passed, among them bench, gatesim (all 24 items), coverage,
equiv, crossings, power, IR drop, DRC, LVS, routing, corners and the
constraint checks. Gatesim, power and IR drop failed only on the stale
pending rows of R13, which are removed. The open items follow.

.. code-block:: text

   OPEN  slack        38 of 42 items passed
         fail setup/func/SS: -0.055779 ns, u_tx_datapath/u_tx_lcrc/_20608_/QN to u_tx_datapath/u_tx_lcrc/_20573_/D; 93 of 55008 endpoints miss, by 0.9064 ns in all
         fail hold/func/FF: -0.006405 ns, g_row[1].u_lane_bus/_2418_/QN to u_pair1/tx_beat_data[193]; 89 of 55006 endpoints miss
         fail hold/shift/TT: -0.009076 ns, scan_in[8] to u_pair0/scan_in[3]; 3 of 55034 endpoints miss
         fail hold/shift/FF: -0.017926 ns, scan_in[5] to u_pair0/scan_in[0]; 93 of 55034 endpoints miss
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.05236 ns (at most 0.05), u_tx_datapath/u_tx_ingress/_2152_/CLK at 0.5062, mean 0.4538; 45 of 1466 port registers over
   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 71 pins over; worst g_row[3].u_lane_bus/_2306_/D 0.5275 ns (at most 0.32)
         fail port_buffers: 525 ports meet logic with no buffer or pad between
   OPEN  parasitics   0 of 3 items passed
         fail SS: 528 of 164676 loaded nets have no or partial parasitics (unrouted or open?)
   OPEN  rtl          3 of 6 items passed
         fail registers: 1167 of 17283 registers' next states differ from the RTL
   OPEN  mutants      25 of 30 caught (bar 26), with the bench of commit 7babc32
   OPEN  size         1.3826e+05 cells (at most 60000)

The run's figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis, logic cells, registers
     - 150,661, 138,260, 25,990
   * - Die, core and cell area (um2)
     - 95,998, 95,035, 23,512
   * - Signal wire, vias
     - 1.377 m, 1,745,998
   * - Setup slack, func SS (ps)
     - -55.8 (TNS -0.91 ns, 93 endpoints)
   * - Hold slack, func FF and shift FF (ps)
     - -6.4 (89 endpoints), -17.9 (93 endpoints)
   * - Workload power
     - 198.0 mW, of which 117.9 mW in the SRAM macros (estimate)
   * - Static IR drop
     - 1.54% (10.8 mV)
   * - DRC
     - passes (195 of 972 windows drawn; 77,906 markers in 16 rules that stock blocks also break, not judged)
   * - LVS
     - passes (metal traced to cell pins, no device extraction for ASAP7)

Causes:

* Setup. Repair at global route left +3.8 ps at SS; the extracted database
  reads -55.8 ps. The worst path runs through a 4-load buffer whose long
  net costs 191 ps in the next OA222 stage, and its capture register sits
  on the late tail of the clock tree (launch 481.5 ps, capture 416.8 ps).
* Clock tree. The transmit datapath's branch ``clkbuf_3_2_0`` reaches 708
  registers at 520 ps or later, because three of its nets (``clknet_3_2_0``,
  ``clknet_6_17_0``, ``clknet_6_22_0``) are routed round the south edge of
  retry bank 1, at 114 to 128 um against a pin spread of 48 to 75 um. That
  branch holds the port registers over the 50 ps limit.
* Hold. The misses at FF are partition inputs that the repair's multi-corner
  session saw with a few ps to spare, and the shift-mode misses are the
  scan inputs to the partitions' scan pins.
* Slew. The slew misses are nets that the extraction makes slower than the
  global-route estimate, led by the lane bus's inputs from the partitions.
* RTL comparison. Synthesis leaves its flip-flops unnamed (``_1014_`` and
  so on) and merges arrays into memory words: the netlist's
  ``block_type[0]`` and ``block_type[1]`` each hold four 3-bit entries of
  the transmit block scheduler. The comparison found no partner for 9,336
  RTL registers and 8,798 netlist registers, and the six registers that it
  reports as different are those of the merged words. The gate-level bench
  passes every run on the same netlist. A trial synthesis outside the
  flow kept register names (``splitnets``, ``rename -wire`` before mapping)
  and read the RTL with ``--no-implicit-memories``: all 26,278 flip-flops
  carry their register's name, with 160,881 cells against 150,661. The RTL
  comparison, run on that netlist unplaced (``--only rtl``), passed 5 of 6
  items and found 9 of 26,454 registers different, ``u_tx_lcrc.end_null[0]``
  to ``[7]`` and ``end_null_now``, which are not yet explained. The flow's
  synthesis has not been changed.
* Port buffers and parasitics. Both fail on the 525 and 528 lane nets that
  join a top port to a partition pin by abutment; signoff 1.6d reports them
  as in R13.

The own scripts on the same hierarchy:

.. code-block:: text

   FAIL  flat timing func ss: setup WNS -55.8 ps TNS -1099.5 ps, hold WNS 17.8 ps TNS 0.0 ps, limit 0 ps
   FAIL  core_clk insertion ss: 600.7 ps over 42545 registers, limit 600 ps
   FAIL  core_clk skew ss: 136.5 ps, limit 100 ps
   FAIL  core_clk skew ff: 102.4 ps, limit 100 ps
   PASS  rxclk_1 insertion ss: 101.8 ps, limit 200 ps
   PASS  tx_data_0 to txclk_0 ss: data 16.7 ps after, 12.3 ps before, limit 60 ps

Every lane passes its rxclk insertion, capture spread and transmit skew at
both corners (worst 101.8 ps, 4.0 ps and 16.8 ps), with at least 290.5 ps
of receive setup and 212.4 ps of receive hold against the window. The
per-lane table is ``runs/lane_table.csv``, merged from the two corners'
tables by ``make own-lane-table``. The core_clk skew across
the hierarchy has two causes. The partitions' registers arrive at 558 to
601 ps at SS, against 464 to 546 ps for the top's, because the top balances
the partition pins to the 167.1 ps of insertion that the partition view
carries, while the partition's insertion in the flat session is 195 to 210
ps (derate and the 150 to 200 ps slew at its clock pin). The pins
themselves arrive 44 to 63 ps later than estimated at the tree, because the
trunk extracts 21 ps slower and the last nets to the partitions are routed
on M2 to M4. The second cause is
the detoured branch above. Balancing the partition pins to the flat
insertion, with the three pad buffers of the partition branch removed, and
routing the three nets across the bank on M6 and M7 give an estimated 74.6
ps of skew and 538.9 ps of insertion at SS (68.0 ps at FF). These are
estimates from the extracted arrivals; the tree has not been rebuilt.

The remaining own scripts ran later on the same final database, once the
final stage had been run again from R18's route (identical output):

.. code-block:: text

   FAIL  flat timing func ff: setup WNS 13.2 ps TNS 0.0 ps, hold WNS -19.8 ps TNS -4198.9 ps, limit 0 ps
   xsim: PASS, 18 of 18 groups known and released (compile 40.2 s, run 101.3 s)
   scan shift murmanite_dll: 29 passed, 0 failed

The flat hold misses at FF (534 endpoints) run from the top's lane bus
registers, clocked at 269 ps, into the partitions' input registers,
clocked at 379 ps. The partition view carries 109.3 ps of insertion at FF,
taken at ideal clock slew and without derate, so the top's own timing sees
those registers earlier than the flat session does and its hold repair
left these paths. The sign-off command times the partition by its view and
does not see them either.

Not closed by this run: setup and hold, which the ECO stage repairs on the
extracted parasitics (R20), the clock skew across the hierarchy, which
needs the top's tree rebuilt, and the RTL comparison, which needs a new
synthesis of the top.
