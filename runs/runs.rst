=========================
Murmanite-DLL run records
=========================

1 Table of runs
===============

Each row is one run of the flow that decided something. Slack is at SS in
``func`` with 5% OCV and 30 ps of setup uncertainty, with placement
parasitics up to the clock tree and extracted parasitics after routing.
Hold is at FF and is not timed before the clock tree. Area is the standard-cell
area reported by the flow (macros excluded). Commits are those of the
repository when the run was made.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - lane_pair
     - detailed placement
     - -0.9 (core_clk); -37.2 (tx pins, ideal clocks)
     - -2.32
     - not timed
     - not routed
     - not run
     - 4,363
     - ``records/r01_lane_pair_first_place.rst``
   * - R02
     - murmanite_dll
     - detailed placement
     - -509.5; a second run -405.2
     - -2,073; -2,474
     - not timed
     - density 0.10 at the end of global placement
     - not run
     - 20,429
     - ``records/r02_top_first_place.rst``
   * - R03
     - top units
     - unit synthesis and timing
     - worst unit path 1,090 -> 870 ps arrival
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``records/r03_rtl_paths.rst``
   * - R04
     - murmanite_dll
     - detailed placement
     - -74.6
     - -68.9
     - not timed
     - density 0.10 at the end of global placement
     - not run
     - 21,195
     - ``records/r04_top_place.rst``
   * - R05
     - murmanite_dll
     - detailed placement, second repair
     - -35.2 (core_clk); -37.1 (tx pins, ideal clocks)
     - -10.5
     - not timed
     - not routed
     - not run
     - 21,200
     - ``records/r05_top_second_repair.rst``
   * - R06
     - both
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``records/r06_mutants.rst``
   * - R07
     - both
     - own checks on bad inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``records/r07_own_checks.rst``
   * - R08
     - both
     - placement and scan, frozen RTL
     - -37.2 / -37.0 (tx pins, ideal clocks)
     - -2.3 / -9.3
     - not timed
     - not routed
     - not run
     - 4,372 / 21,236
     - ``records/r08_frozen_place.rst``
   * - R09
     - lane_pair
     - GDS
     - -1.6
     - -0.002
     - +8.5
     - 0
     - 0 markers
     - 4,504
     - ``records/r09_lane_pair_route.rst``
   * - R10
     - lane_pair
     - whole sign-off run
     - -1.6
     - -0.002
     - +5.7 (shift); +8.5 (func)
     - 0
     - 0
     - 4,504
     - ``records/r10_lane_pair_signoff.rst``
   * - R11
     - murmanite_dll
     - detailed route
     - -16.7 (after the tree); -143 (global route, no repair)
     - -0.03 (after the tree)
     - +10.0 (after the tree); -227 (global route)
     - 0
     - 0 router violations
     - see record
     - ``records/r11_top_route.rst``
   * - R12
     - both, flat
     - clock figures and lane table
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``records/r12_flat_clocks.rst``
   * - R13
     - murmanite_dll
     - whole sign-off run of R11
     - -154.2 (own paths, extracted)
     - -127.3
     - -61.4 (FF)
     - 0
     - DRC passes (195 of 972 windows)
     - 22,152
     - ``records/r13_top_signoff.rst``
   * - R14
     - lane_pair
     - ECO and whole sign-off run
     - +5.0
     - 0
     - +5.9
     - 0
     - 0 router violations, DRC passes
     - 4,509
     - ``records/r14_lane_pair_eco.rst``
   * - R15
     - lane_pair
     - second ECO (35% slew margin), stopped after timing
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations
     - n/a
     - ``records/r15_lane_pair_signoff.rst``
   * - R16
     - lane_pair
     - third ECO and whole run with ``--record``
     - +7.4 (shift SS); +13.3 (func SS)
     - 0
     - +5.8
     - 0
     - 0 router violations, DRC passes
     - 4,518
     - ``records/r15_lane_pair_signoff.rst``
   * - R17
     - lane_pair
     - whole sign-off run: SIGNOFF PASS
     - +7.4
     - 0
     - +5.8
     - 0
     - 0 router violations, DRC passes
     - 4,518
     - ``records/r15_lane_pair_signoff.rst``
   * - R18
     - murmanite_dll
     - detailed route, fill and GDS
     - -55.8 (extracted; +3.8 at global route)
     - -0.91
     - -6.4
     - 0
     - 0 router violations
     - 23,512
     - ``records/r18_top_rebuild.rst``
   * - R19
     - murmanite_dll
     - whole sign-off run of R18 with ``--record``
     - -55.8
     - -0.91
     - -6.4 (func FF); -17.9 (shift FF)
     - 0
     - 0 router violations, DRC passes
     - 23,512
     - ``records/r19_top_signoff.rst``
   * - R20
     - murmanite_dll
     - ECO on extracted parasitics, detailed route, fill and GDS
     - -59.6
     - not taken
     - -20.1
     - 0
     - 0 router violations
     - not taken
     - ``records/r20_top_eco.rst``
   * - R21
     - murmanite_dll
     - threshold-swap ECO on R18's routed database, trial without fill
     - -25.7
     - -0.04
     - -6.4
     - 0
     - wiring unchanged
     - 23,512
     - ``records/r21_top_swap_trial.rst``
   * - R22
     - murmanite_dll
     - clock tree, global and detailed route, ECO; stopped in the final stage
     - -258.3 extracted; -126.0 after the ECO
     - -2.15 after the ECO
     - +4.0 (func FF)
     - 0
     - 0 router violations
     - not taken
     - ``records/r22_top_pin_buffers.rst``
   * - R23
     - murmanite_dll
     - threshold-swap ECO of R18 in the flow, fill and GDS
     - -25.7
     - -0.04
     - -6.4
     - 0
     - wiring of R18
     - 23,512
     - ``records/r23_top_swap_eco.rst``
   * - R24
     - murmanite_dll
     - whole sign-off run of R23
     - -25.7
     - -0.04
     - -6.4 (func FF); -17.9 (shift FF)
     - 0
     - DRC and LVS fail (wires lost in R23)
     - 23,512
     - ``records/r24_top_swap_signoff.rst``
   * - R27
     - murmanite_dll
     - synthesis with register names kept, RTL comparison of the unplaced netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``records/r27_register_names.rst``
   * - R29
     - murmanite_dll
     - parasitic correlation on R18's routed database
     - -88.0 on a fresh global route; +3.8 in the resizer's estimate
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - ``records/r29_parasitic_correlation.rst``
   * - R30
     - lane_pair
     - rebuilt from synthesis, whole run with the new limits: SIGNOFF PASS
     - +7.4
     - 0
     - +5.8
     - 0
     - 0 router violations, DRC passes
     - 4,518
     - ``records/r30_lane_pair_rebuild.rst``
   * - R31
     - murmanite_dll
     - rebuild from synthesis with the lane-port strip, named registers, retry-bank registers, new tree and margins; through detailed route
     - -15.7 after the tree; +1.5 after repair on a fresh global route
     - -0.06 after the tree; 0 at global route
     - +5.0 (FF, fresh global route, after 561 hold buffers)
     - 0
     - 0 router violations, 0 antenna faults
     - 24,168 after the tree
     - ``records/r31_top_rebuild.rst``
   * - R32
     - murmanite_dll
     - sign-off of R31, ECO stage (taps, SLVT tx_data buffers, clock delay, load and hold buffers), ECO route, final and whole sign-off run
     - -11.5 in R31's sign-off run; every slack item passes after the ECO
     - 0
     - every hold item passes; +5.3 (FF, one-corner report)
     - 0
     - 0 router violations, 0 antenna faults; DRC and LVS pass
     - 25,159.1 after the ECO
     - ``records/r32_top_eco_signoff.rst``
   * - R33
     - murmanite_dll
     - R32's ECO database with the strip feed added before the ECO route; final and whole sign-off run
     - every setup item passes; +7.7 (SS, one-corner report)
     - 0
     - every hold item passes; +5.3 (FF, one-corner report)
     - 0
     - 0 router violations, 0 antenna faults; DRC and LVS pass; static IR drop 1.08%
     - 25,159.1
     - ``records/r33_top_strip_feed.rst``
   * - R36
     - both
     - ``make -j2 signoff`` from a clean checkout of ``9c40744``: partition to its routed views and whole run; top through global route
     - partition +7.4 (whole run, SIGNOFF PASS); top -276.1 at global route before repair
     - partition 0; top -135.07 at global route before repair
     - partition +5.8 (whole run)
     - 0 (top global route)
     - partition: 0 router violations, 0 antenna faults
     - partition 32,371 cells
     - ``records/r36_clean_rebuild.rst``
   * - R37
     - both
     - clean clone of ``e8c2455`` (credit and SKP fixes): partition to its routed views and whole run; top from synthesis through detailed route, the ECO stage, the final stage and the whole run with ``--record``
     - partition +7.4 (whole run, SIGNOFF PASS); top +6.3 (whole run, every slack item passes; ``rtl`` fails on the final netlist, ``tool:`` row)
     - partition 0; top 0
     - partition +5.8; top +5.1 (FF, whole run)
     - 0 (top global route)
     - top: 0 router violations, 0 antenna faults; DRC and LVS pass; static IR drop 1.22%
     - top 25,054.9 (161,015 cells at synthesis)
     - ``records/r37_top_rebuild.rst``
   * - R38
     - murmanite_dll
     - trial floorplan and placement of R37's netlist on a larger die (commits ``fa06873``, then ``dd26b2d``)
     - -80.3 at placement (362.448 um die), as R37
     - -20.5 at placement, against -72.0 in R37
     - not timed
     - not routed
     - floorplan check 35 of 35 on the 362.448 um die; 53.7% at the floorplan on the 362.016 x 271.512 um die
     - die 98,291.7 um2
     - ``records/r37_top_rebuild.rst``, section 5
   * - R40
     - murmanite_dll
     - synthesis only, RTL of ``e8c2455``, with the array and merged-register names of commit ``7a9e913``; RTL comparison of the unplaced netlist (recipe of ``make rtl-murmanite_dll``)
     - not timed
     - not timed
     - not timed
     - not routed
     - ``rtl`` 6 of 6 items, 26,449 of 26,449 registers, nothing unproved (336 s)
     - 26,378 flip-flops (26,323 before)
     - ``records/top_array_names.rst``
   * - R39
     - murmanite_dll
     - clean clone of ``b8d0b51`` (framer take rule, die of 362.016 x 271.512 um, RTL names at synthesis), tree stage again on ``d4f031a``; partition of R37; route and ECO on ``d4f031a``, ECO route again on ``0c6db3c``
     - -80.3 at placement, -0.2 after the tree, +6.8 after repair at global route, -36.0 routed and extracted, +11.2 after the ECO's repair
     - -21.2 at placement, 0 after repair at global route
     - +5.1 at FF after repair at global route, -11.0 routed, +5.0 after the ECO's repair
     - 0 (global route)
     - 0 after detailed route; the ECO route stopped on DRT-1231, its retry in one session left 176, and the route in a new session with 5 nets cleared left 0; final stage on ``f9d8159``: +7.7 setup and +8.1 hold at SS, +6.3 setup and +5.0 hold at FF; whole run on ``34e99a2``: 27 checks pass, ``rtl`` among them, ``clocks`` fails on port skew (53.6 ps on 3 of 1,545 port registers) and ``levels`` on a failed partition run; own flat timing -0.5 at SS in ``func``
     - 160,658 cells at synthesis; 25,346.4 um2 routed
     - ``records/r39_top_rebuild.rst``, ``records/r41_port_eco.rst``
   * - R41
     - murmanite_dll
     - R39's ECO database through the stage ``eco_ports`` (commit ``51806d6``, merged as ``68dd8b7``) and the final stage; partition of R37
     - +11.4 after ``eco_ports`` on its own extraction; final stage +7.7 at SS
     - 0
     - +5.0 at FF, before and after ``eco_ports``
     - 0 (no wire changed)
     - 0 (no wire changed)
     - 15 clock buffers and 34 cells to their SLVT twins
     - ``records/r41_port_eco.rst``
   * - R42
     - lane_pair
     - ``make lane_pair-gds lane_pair-routed-views`` on a new build machine, commit ``bf7fd22`` (largest TLP of 71 DW in the shared package, no partition source changed), then ``signoff run signoff/lane_pair.toml --release -j 4`` on ``2845a14``
     - +7.4 (whole run)
     - 0
     - +5.8 (whole run)
     - 0
     - 0 router violations
     - 31,995 cells at synthesis, 4,517.9 um2; whole run again on ``64b1e19`` (mended RTL and testbench): SIGNOFF PASS, 28 checks
     - ``records/r42_partition_rebuild.rst``
   * - R43
     - murmanite_dll
     - ``make murmanite_dll-final`` from synthesis on the mended RTL of ``524519e`` (later commits change no RTL); partition of R42
     - -80.3 at placement (``tx_data`` outputs), -0.2 after the tree, -275.1 at global route before its repair (-170.5 on core_clk)
     - -20.6 at placement
     - +4.9 at the tree
     - 0 (global route, 0 congested edges)
     - repair on global route +10.1 setup at SS and +5.0 hold at FF (second pass); detailed route 0 violations and 0 antenna nets (3,908 s); routed and extracted before the ECO's repair -119.7 setup at SS (``u_tx_ingress/i_shape_err``) and -4.3 hold at FF; ECO trials on commits ``8e567f2`` and ``d69d8e6`` found two faults in the ECO script and ended the repair at -22.3 setup at SS and +5.0 hold at FF
     - 163,665 cells at synthesis
     - ``records/r43_top_rebuild.rst``
   * - R44
     - murmanite_dll
     - ``make murmanite_dll-final`` from synthesis on the RTL of ``ae5a0ca`` (InitFC2 order mend); partition of R42
     - -80.3 at placement (``tx_data`` outputs), -0.2 after the tree
     - -20.4 at placement
     - +1.0 at the tree
     - 0 (global route, 0 congested edges)
     - repair on global route -0.2 setup at SS and +5.9 hold at FF (second pass); detailed route 0 violations and 0 antenna nets (4,467 s); ECO repair from -18.4 to +13.9 setup at SS and +5.0 hold at FF (419 hold buffers); ECO route 0 violations and 0 antenna nets on its second attempt (2,078 s); ``eco_ports`` swapped nothing (port registers within 18.4 ps); final stage +7.7 setup and +8.1 hold at SS, +6.3 setup and +5.0 hold at FF
     - 163,722 cells at synthesis
     - ``records/r44_top_rebuild.rst``
   * - R45
     - murmanite_dll
     - ``make murmanite_dll-final`` from synthesis on the RTL of ``3870b4b`` (SKP and replay order mends); partition of R42
     - -80.3 at placement (``tx_data`` outputs), -0.3 after the tree
     - -22.0 at placement
     - +1.2 at the tree
     - 0 (global route, 0 congested edges)
     - repair on global route running when the build machine was replaced; no database of it was left
     - 163,884 cells at synthesis
     - ``records/r45_top_rebuild.rst``
   * - R46
     - lane_pair
     - ``make lane_pair-gds lane_pair-routed-views`` on a new build machine, commit ``887c730`` (partition RTL of R42); whole run with the release bars on commits ``d66878d`` and ``5beb622``
     - +7.4 (shift, whole run)
     - 0.0
     - +5.8 (whole run)
     - 0
     - 0 (``drc`` passes)
     - 31,995 cells at synthesis
     - ``records/r46_rebuild.rst``
   * - R46
     - murmanite_dll
     - ``make murmanite_dll-final`` from synthesis on the RTL of ``41a67b8`` (framing error before L0), stopped after the clock tree; partition of R46
     - -80.3 at placement (``tx_data`` outputs), +0.1 after the tree
     - -20.7 at placement
     - -4.5 in the tree stage's report
     - not routed
     - not routed
     - 163,637 cells at synthesis; floorplan check fails utilization/start (54.3%, 52% within 2 points)
     - ``records/r46_rebuild.rst``
