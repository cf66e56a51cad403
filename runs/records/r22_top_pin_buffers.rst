=============================================================
R22 murmanite_dll: pin buffers, open SRAM tops, wider margins
=============================================================

The top was taken again from its scan database (R18's) with the flow of
commit ``e2fc876``. Four changes went in together:

- a clock buffer beside each partition's ``core_clk`` pin, at the end of
  the partition branch,
- global route with the whole M6 and M7 capacity over the nine SRAMs,
- repair at global route with 20 ps of setup and 10 ps of hold margin,
  and drivers of pins over 180 ps upsized,
- shift-mode hold repair with 15 ps of margin before detailed route.

The run reached the ECO stage and was stopped in the final stage. It is
not taken, and the flow went back to R18's clock tree and routing
scripts, keeping only the threshold-swap ECO (R21).

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R22
   * - Partition pins at SS, clock tree stage (ps)
     - 328.4 to 330.5
     - 313.8 to 314.3
   * - Partition registers at SS, estimated (ps)
     - 496.3 (pins plus the view's 167.1)
     - 481.1
   * - Global route, time and congested edges
     - 260 s, none
     - 586 s, none
   * - Setup at SS at global route, before repair (ps)
     - -80.6
     - -152.8
   * - Setup at SS after global-route repair (ps)
     - +3.8
     - -29.7
   * - Shift-mode hold buffers before detailed route
     - 906
     - 3,508
   * - Detailed route
     - 44 min, no violation
     - 46 min, no violation, 1,461,493 um, 1,797,122 vias
   * - Setup at SS, extracted, before the ECO (ps)
     - -55.8
     - -258.3 (``u_tx_lcrc``)
   * - Setup at SS after the ECO (ps)
     - -25.7 (R21)
     - -126.0, 2,626 cells swapped
   * - Hold at FF, func, after the ECO (ps)
     - -6.4
     - +4.0

The clock buffers at the partition pins did what they were meant to do.
The pins' arrival fell by 15 ps and, once the partition's insertion is
added, the estimate came within 6 ps of the top's register mean. Hold at
FF in ``func`` then read +4.0 ps in the ECO's own report, where R18
had missed by 6.4 ps.

The open SRAM tops did harm. Global route took twice as long, and setup
before repair was 72 ps worse than R18's. After detailed route and
extraction it was 228 ps worse than the global-route estimate, against
60 ps in R18. The likely cause, not traced net by net, is that global
route planned wires over the banks on M6 that the detailed router then
laid round them. The shift-mode repair at 15 ps
margin placed hold buffers on input paths that are also functional setup
paths. The worst path after the ECO runs from ``tl_tx_data[31]`` through
two of them into ``u_tx_ingress``. Because the shift-mode session does not
time the functional paths, nothing stopped it.

The next run keeps the pin buffers, drops the SRAM-top adjustment and
returns the shift-mode margin to 5 ps. It has not been started, because
the flow from the clock tree through a whole sign-off run takes about five
hours.
