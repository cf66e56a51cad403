===========================================
R13 murmanite_dll: first whole sign-off run
===========================================

``signoff run signoff/murmanite_dll.toml`` ran whole on R11's routed top
(RTL of commit ``82f827e``, flow of commit ``7da4280``) with the partition's
routed views of R09, in both modes at SS, TT and FF, in 99 minutes at
``-j 6``. The items that passed outright were lock, design, bench, coverage
and goals. Fourteen more (equiv, structure, crossings, placement, macros,
grid, routing, antenna, drc, lvs, corners, sdc, constrained, exceptions)
found nothing and failed only because ``signoff/pending`` still listed them
as not run. The open items follow.

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed
         fail synth/test=short: ... CHECK FAILED port 0: TLP seq 0 with a bad LCRC from the design
   OPEN  rtl          3 of 6 items passed
         fail registers: 1158 of 17308 registers' next states differ from the RTL
   OPEN  slack        32 of 42 items passed
         fail setup/func/SS: -0.15422 ns, u_tx_datapath/u_tx_lcrc/_20591_/QN to u_tx_datapath/u_tx_framer/_38541_/D; 2338 of 52704 endpoints miss, by 127.3 ns in all
         fail output_setup/func/SS: -0.6796 ns, u_pair1/tx_data_1[0] to tx_data_3[0]; 256 of 609 endpoints miss
         fail hold/func/FF: -0.061359 ns, u_tx_datapath/u_tx_lcrc/_20062_/QN to u_tx_datapath/u_tx_lcrc/_20061_/SI; 1302 of 52702 endpoints miss
         fail hold/shift/SS: -0.048039 ns, scan_in[8] to u_pair0/scan_in[3]
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.064558 ns (at most 0.05); 115 of 1466 port registers over
   OPEN  electrical   3 of 13 items passed
         fail slew/func/SS: 573 pins over; worst scan_out_gate_3/B 1.592 ns (at most 0.32)
         fail port_buffers: 525 ports meet logic with no buffer or pad between: rx_data_0[0], ...
   OPEN  parasitics   0 of 3 items passed
         fail SS: 528 of 154095 loaded nets have no or partial parasitics: rx_data_0[0], ...
   OPEN  power, ir    the workload fails on the final netlist (as gatesim)
   OPEN  mutants      25 of 30 caught (bar 26)
   OPEN  size         1.3149e+05 cells (at most 60000)

The run's figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 143,070
   * - Die, core and cell area (um2)
     - 95,998, 95,035, 22,152
   * - Signal wire
     - 1.387 m
   * - Setup slack, func SS, own paths (ps)
     - -154.2 (TNS -127.3 ns)
   * - Hold slack, func FF (ps)
     - -61.4 (1,302 endpoints)
   * - DRC
     - passes (195 of 972 windows drawn; 75,438 markers in 18 rules that stock blocks also break, not judged)
   * - LVS
     - passes (metal traced to cell pins, no device extraction for ASAP7)

Causes:

* Gate-level simulation. Every bench run failed on the synthesized and the
  final netlist from the first TLP. The transmit framer rotated its beat with
  ``3'(i - int'(held))``, a size cast that keeps the signed type, so the
  index was negative for offsets 4 to 7. Synthesis read zero there and the
  RTL simulator wrapped the index. Commit ``3dc5b94`` masks the index. Power
  and IR drop could not run, since they take the workload on the final
  netlist.
* RTL comparison. 1,158 register next-states and the AHB ``hreadyout`` and
  ``hresp`` differ from the RTL over random cycles. The check found no
  partner for 9,179 RTL registers: synthesis turned 73 arrays into memories
  and re-encoded the AHB state machine one-hot, and the differing points
  all sit on those registers. Each module of the synthesized top was then
  compared with its RTL over 100,000 random cycles in Verilator, outside the
  flow, with no difference. A search for the framer's construct found one
  more size-cast index, in the transmit block scheduler, which synthesis
  had happened to resolve as the RTL simulator does (commit ``3481585``).
  Synthesis without FSM re-encoding and implicit memories is the fix for
  the register pairing, at the next synthesis of both levels.
* Setup and hold. The top had no repair between its clock tree and detailed
  route. The worst setup path has a 215 ps stage behind a 67-load buffer,
  and the extracted clock tree reaches one level-3 branch (2,229 registers
  beside the west retry banks) up to 90 ps after the rest, because its nets
  detour round the SRAMs on M4 and M5 (routed up to 2.5 times their Steiner
  length). The hold misses are scan paths in that branch. The flow now
  repairs at global route and routes the tree's own nets on M6 and M7.
* Forwarded clocks. The partition view's txclk pins carried a falling-edge
  arc with a rising output 500 ps early, so ``tx_data`` read -680 ps of
  setup. The views now carry one combinational arc (commit ``1c48f0e``).
* Slew. ``scan_mode`` reaches its gates with 1.6 ns of slew, and about 570
  other pins are over 320 ps at SS, since no repair ran after the tree.
* Port buffers and parasitics. The 528 lane nets join a top port to a
  partition pin by abutment. They carry no wire, so extraction writes no
  parasitics for them, and the top cannot see the partition's own port
  buffers, which the partition's run checks.

Not closed by this run: the whole run of the top built from the fixed RTL
(R18).
