# Murmanite-DLL

Murmanite-DLL is the non-flit PCI Express data link layer of one x8 station
of a Gen5 switch, with the logical-PHY datapath of its eight lanes, at
32 GT/s and below, in ASAP7 at a 1.0 GHz core clock. One 256-bit pipeline is
shared by up to eight bifurcated ports and changes context every cycle. The
design has two levels: the `lane_pair` partition (two lanes, placed four
times along the south edge) and the `murmanite_dll` top with nine SRAM
macros. The design specification, the interface specification and the
integration datasheet are in `doc/`.

![Routed top level](runs/murmanite_dll_routed.png)

The routed top of run R37, with its routing layers M2 to M7 (the red
columns are the M7 straps). The four partitions stand on the strip of lane
buffers along the south edge and are left blank, with the PLL keep-out
between the inner pair. The placed top is in `runs/murmanite_dll_placed.png`
and the routed partition in `runs/lane_pair_routed.png`.

## 1 Targets and results

The targets and what was measured are listed below. R37 is the routed
hierarchy of the RTL of commit `e8c2455`, built by `make signoff` from a
clean checkout of commit `8fe97c2` and judged whole from a clean clone of
commit `abf02e1`, whose flow and RTL are the same (record
`runs/records/r37_top_rebuild.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; 28 with the release bars (`signoff run --release` from a clean clone of commit `d7143bc`) | R37 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on `rtl` alone, 28 checks passed (section 2) | R37 |
| Setup, partition, every mode and corner | >= 0 ps | +7.4 ps (shift, SS); func +13.3 ps at SS | R37 |
| Hold, partition, every mode and corner | >= 0 ps | +5.8 ps (shift, FF) | R37 |
| Setup and hold, top, every mode and corner | >= 0 ps | 42 of 42 slack items pass; worst setup +6.3 ps (`tx_data_0[0]`, FF), `core_clk` setup +10.0 ps at SS, hold +5.1 ps at FF | R37 |
| Top, final stage's one-corner reports | >= 0 ps | setup +7.7 ps and hold +8.1 ps at SS, setup +6.3 ps and hold +5.1 ps at FF | R37 |
| Slew, capacitance, fanout, port buffers, top | Liberty and 320 ps | every item passes | R37 |
| Port registers from their mean clock, top | 50 ps | `clocks` passes | R37 |
| Die area, partition | 7,387 to 7,689 um2 | 7,600.3 um2 | R37 |
| Die area, top | 94,886 to 98,758 um2 | 96,889.2 um2 (359.424 x 269.568 um); 98,291.7 um2 from commit `dd26b2d` | R37, R38 |
| Top cells | 280,000 | 161,015 at synthesis | R37 |
| Routing, DRC and LVS, top | clean | no router violation or antenna fault; DRC and LVS pass | R37 |
| Static IR drop, top | 2% (3% shared with the partition) | 1.22% on VDD at a `core_clk` buffer, 1.07% on VSS at the `u_rx_hold3` macro | R37 |
| Static IR drop, partition | 1% | 0.37% on VDD, 0.30% on VSS | R37 |
| Gate-level bench, top | all pass | 24 of 24 on the final netlist | R37 |
| RTL comparison, top | all items | fails on the final netlist (2,151 registers, section 2); passes on the synthesized netlist (26,503 of 26,503 registers), which `equiv` proves equal to the final one | R37 |
| Flat timing, routed hierarchy, `func` | >= 0 ps | setup +3.7 ps at SS, hold +5.1 ps at FF | R37 (own script) |
| Flat timing, routed hierarchy, `shift` | >= 0 ps | setup +7.4 ps at SS, hold +5.1 ps at FF | R37 (own script) |
| core_clk insertion across the hierarchy | 600 ps | 529.7 ps at SS, 343.8 ps at FF | R37 (own script) |
| core_clk skew across the hierarchy | 100 ps | 68.9 ps at SS, 51.1 ps at FF | R37 (own script) |
| tx_data to txclk, every pin | 60 ps at SS and FF | at most 30.4 ps at SS, 14.5 ps at FF | R37 (own script) |
| rxclk insertion from the die port | 200 ps | 145.3 ps at SS, 85.1 ps at FF | R37 (own script) |
| Receive window margin, worst lane | >= 0 ps | 205.6 ps at SS, 232.1 ps at FF | R37 (own script) |
| Capture spread per lane | 20 ps | 3.9 ps at SS, 4.0 ps at FF | R37 (own script) |
| Workload power, top with partitions | | 201.04 mW (the macros estimated) | R37 |
| Workload power, partition | | 15.56 mW | R37 |
| Transmit throughput, eight x1 ports | >= 970 beats/kcycle | 971 at seed 1 on R37's RTL; 972 at seed 1, 970 to 976 over seeds 1 to 10 and 971 to 975 over seeds 11 to 30 with the framer of commit `d336a4f` | R37, bench `workload` on `d336a4f` |
| Receive throughput, eight x1 ports | >= 970 beats/kcycle, no discard | 978 (980 on `d336a4f`), with hold-buffer discards that the partner replays | R37, bench `workload` |
| Partition utilization | 58% | 59.4% of the outline, routed | R37 (own script) |
| Top utilization (plan's definition) | 52% | 54.9% at the floorplan (outside 2 points), 58.0% routed; 53.7% at the floorplan on the die of commit `dd26b2d` | R37, R38 (own script) |
| SLVT share | <= 32% | 5.7% partition, 4.4% top | R37 (own script) |
| Bench runs | all pass | 24 of 24 bench items in the top's whole run, 17 of 17 in the partition's | R37 |
| Coverage, lines and branches | 90% | top 99.1% and 97.9%; partition 100% and 99.0% | R37 |
| Mutants, top | the command's bars (2 items) | 2 of 2 items pass: 26 of 30 and 18 of 20 caught, six survivors, those of the earlier runs (five reset values or cases that no input reaches and lane 7's copy of the TS1 compare, `runs/records/r06_mutants.rst`); `seq_table`'s `!start_valid` stuck at 1, alive on `d336a4f`, is caught by the Nak purge phase of `workload`, and the framer's carry count kept while its port is DL_Inactive, drawn on `d336a4f`, cannot be told apart by any input | R37, commit `0ab7f6e` |
| Scan chains | 6 per partition, 5 at the top, 29 at the ports | shift simulation passes 6 of 6 on the partition's routed netlist and 29 of 29 on the top's | R37 (own script) |
| Four-state reset simulation | no unknown control output | 18 of 18 groups known and released on the routed netlists | R37 (own script) |
| `make model` | no error | both models: no error found | Murphi, about 60 s |

## 2 Status

This is not release 1.0. The partition is signed off. The top passes every
check of the sign-off command but the RTL comparison of its final netlist,
and every own script but the floorplan check's start utilization. The
receive path stays open, so review cases R2-2 and PF-1 to PF-4 are not
met. The partition's release run (`signoff run --release` from a clean
clone of commit `d7143bc` on R37's build folder) ends in SIGNOFF PASS with
28 checks. The top's release run was not made: its open `rtl` row stops
it, and the line's RTL has moved on from R37's database.

The RTL comparison of R37's final netlist reports 2,151 of 23,147
registers different, 2,150 of them unmatched. The cause is in the names of
the top's synthesis: 3,360 RTL registers had no partner of the same name
(bits of unpacked arrays with wider entries, named by their flat position,
and 39 registers that synthesis merged), and pairing them by function
succeeded on the synthesized netlist (26,503 of 26,503 registers, `make
rtl-murmanite_dll`) but not on the routed one, although `equiv` proves the
two equal. The synthesis script of commit `7a9e913` names those registers
as the comparison does and keeps equal registers apart, and its netlist
passes the comparison unplaced with nothing unproved (26,449 of 26,449
registers, record `runs/records/top_array_names.rst`). The routed top on
that synthesis is the rebuild R39.

The main line has moved on from R37's sources in three ways, so the
routed database of R37 is not what this line's `make` builds. The first is
the synthesis names above. The transmit framer of commit `d336a4f` takes a
TLP that fits before the EDS only in its slot ahead of a due DLLP, which
lifts the transmit figure to 970 or more at seeds 1 to 30. The die of
commit `dd26b2d` is 362.016 x 271.512 um, 1.5% above the outline derived
at RTL freeze and inside its 2% goal, because the top's cells grew after
freeze and R37's floorplan started at 54.9% where the plan asks for 52%
within 2 points. The rebuild of the top from synthesis with all three
(R39) was started from a clean clone of commit `b8d0b51`, with the
partition of R37. Its tree stage stopped on a name collision in the split
of tree nets at the blocks, which commit `d4f031a` mends. The tree's
estimated spread over the top's registers at SS is 74.8 ps (49.2 ps in
R37), from eight early leaf nets. After repair on a fresh global route
the top read +6.8 ps of setup at SS and +5.1 ps of hold at FF, and
detailed routing ended with no violation. On the routed database's
extraction it read -36.0 ps and -11.0 ps, and the ECO's repair brought
that to +11.2 ps and +5.0 ps. The ECO's detailed route then stopped on
DRT-1231 (a scan enable pin without access point on a net that the ECO
had not changed), and a second route in the same session stayed at 176
violations. Commit `0c6db3c` ends the session instead and routes again in
a new one with the wires of that cell's nets removed, and so the ECO
route ended with no violation. R39's final stage and whole runs were not
made yet. The RTL comparison, run alone (`signoff run --only rtl`) on
R39's detailed-routed netlist before the ECO, passed 6 of its 7 items;
the seventh asks that the pending row for `rtl` be removed, since nothing
fails under it (`runs/records/r39_top_rebuild.rst`).

## 3 Closed and open

Closed: the specification, interface and review table, with the review of
the changes after RTL freeze (PF-5 by the lane table); the reference model
and both Murphi models; the RTL of both levels; the self-checking
testbench (12 runs, both throughput figures, coverage at both levels);
constraints of both modes; scan chains with their shift simulation; the
partition's sign-off; the top's timing, slew, clocks, routing, DRC, LVS,
static IR drop, equivalence and gate-level bench (R37); the per-lane table
from R37's routed hierarchy; the integration datasheet and the hand-off
target (`make handoff`), run on R37 (22 views, each opened once, none failed).

Open, each also in `signoff/pending`:

- The receive path misses review cases R2-2 and PF-1 to PF-4: its egress
  is TLP-aligned and its hold buffer frees rows in write order, so TLPs are
  discarded and replayed under legal traffic, which the workload figure
  does not show. Three rewrites were made apart from this line, and each
  missed a bar (`runs/records/rx_attempts.rst`). The first passed every
  bench run with no discard but took about 65,600 cells more than the
  frozen units. The second took 25,401 more, still discarded 25 to 35 TLPs
  with eight x1 ports in step and missed 1.0 GHz by 485 ps at SS. The
  third, with macro reads decoupled from the egress steps, discards
  nothing in any receive run at seeds 1 to 6, but takes 74,894 cells for
  the two units (the bar is 50,026), misses 1.0 GHz by 396 ps at SS on its
  pick loop, and drops the transmit figure of `workload` to 969.
- The stall bound of `tl_rx_ready` (32 low cycles in any 700) is derived at
  x8 only. With eight x1 ports receiving back-to-back 256-byte writes under
  random stalls within the bound, the hold buffer of this line discards
  68 TLPs in 6,000 cycles, which replays recover (bench run `x1_stall`,
  which fails).
- Run `replay` failed at seed 2 on R37's RTL: port 1 delivered nothing for
  1,500 cycles after a hold-buffer discard whose replay was refused again,
  until the partner's replay timer expired. It passes at seeds 1 to 20 on
  `d336a4f` only because the transmit order moved the traffic, and the
  receive path above is unchanged.
- The transmit framer's held count stays zero. A probe build outside the
  repository saw it at zero at every one of the 10,078 packet boundaries
  of `workload` at seed 1, and `make formal-framer-carry` proves by
  induction in all four port modes that it never leaves zero, under five
  assumptions read from the upstream RTL and not proved (record
  `runs/records/framer_carry_proof.rst`). The carry storage and the take
  rule's compare for a held count of 7 therefore serve no function, and
  the mutant that keeps the carry count through DL_Inactive cannot be
  caught. The logic is not removed, since that changes the frozen RTL.
- The RTL comparison of R37's final netlist (section 2), fixed in the
  top's synthesis. On R39's routed netlist before the ECO, the comparison
  alone finds nothing under its pending row. The final netlist is not yet
  judged, so the row stays.
- The top's start utilization, 54.9% on R37's die against 52% within 2
  points. The die of commit `dd26b2d` reads 53.7% on the same netlist
  (R38), and the rebuild R39 uses it.
- The routed top of R37 predates the framer change and the new die. The
  rebuild R39 is routed through its ECO with no routing violation, but its
  final stage and whole runs were not made when this was written.
- `make signoff` from a clean checkout has not run to its end in one
  piece. R37's ran from a clean checkout of `8fe97c2` through the top's
  final stage. Its one-corner reports and the whole runs were then made
  by their commands on the same build folder (record R37).

## 4 Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through
placement and scan with `signoff run --early` on it, the top's synthesis
with `--early` on it, the floorplan and scan check with its self-tests, the
partition's scan shift simulation, the four-state simulation of the RTL and
the self-tests of the own scripts. It prints `N passed, N failed` and fails
on any failure.

Four bench runs stand outside the twelve that sign-off makes. `fc_limits`
passes at seeds 1 to 40 on commit `e8c2455` and repeats the cut phase of
`resets` with the AHB and core resets in traffic. Three receive runs fail
on this line's receive path (section 3): `x1_stall` (eight x1 ports,
back-to-back 256-byte writes, random stalls within the bound), `rx_pack`
(back-to-back TLPs of 3 to 20 and 68 DW at x8, then eight x1 ports in
step, under one 32-cycle stall in every 700 cycles) and `rx_mixed` (x4x4,
long writes on port 0 and 3-DW reads on port 1). At seeds 1 to 3 of commit
`0435cff` they discard 68, 63 and 75, 38, 43 and 30, and 10, 9 and 7 TLPs
for a full hold buffer. They run on the
bench that sign-off builds, from the repository's root, for example
`signoff run signoff/murmanite_dll.toml --only design,bench --out
build/bench`, then `build/bench/bench/obj/bench +test=fc_limits
+period_ns=1 +seed=1`, whose last line reads BENCH PASS or
BENCH FAIL (the exit status is 0 either way).

The make targets are listed below.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid and placement of both levels, into `build/` |
| `make gds` | Both levels through scan, clock tree, routing (with repair at global route), the ECO stage on the extracted parasitics, fill and GDS, with the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes) |
| `make signoff` | `make gds`, then the sign-off command on each level, the floorplan checks, the scan shift simulations, the four-state simulation of the routed netlists, flat timing, clock figures and utilization |
| `make scan-shift-lane_pair`, `make scan-shift-murmanite_dll` | Shift simulation through every chain |
| `make xsim-rtl`, `make xsim-netlist` | Four-state reset simulation in Icarus |
| `make own-flat-timing`, `make own-clocks`, `make own-lane-table`, `make own-util` | Flat timing of the hierarchy, insertion, skew, capture spread and transmit skew, the per-lane table, utilization and SLVT share |
| `make images` | The placed layout pictures in `runs/` |
| `make model` | Both Murphi models (Debian package `rumur`) |
| `make model-test`, `make vectors` | Self-test of the Python reference model, and the vectors in `tests/cases/` |
| `make fifo-test` | Crossing-FIFO unit bench at depths 8, 16 and 24 |
| `make early-lane_pair`, `make early-murmanite_dll` | `signoff run --early` on each level |
| `make murmanite_dll-eco` | The top's repair on its extracted parasitics (taps, threshold swaps, load buffers, clock delays, hold buffers), the strip feed where the grid lacks it, and the route of the nets that it split, into `eco.odb`, which the final stage takes, as the partition's does |
| `make murmanite_dll-eco_ports` | The top's threshold swaps on the ECO database, with no wire moved: clock buffers above port registers that lie more than 45 ps from the mean register arrival, then cells on input-port paths that miss the clock reference of flat timing, into `eco_ports.odb`, which the top's final stage takes |
| `make formal-framer-carry` | Induction proof in SymbiYosys that the transmit framer's held count stays zero in every port mode, with cover tasks and a negative task that must fail |
| `make handoff` | Hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of both modes) in `build/handoff`, each opened once, with a manifest; it stops on a level without a final database or without the run and commit of its final stage (`HANDOFF_RUN_lane_pair=R37 HANDOFF_COMMIT_lane_pair=8fe97c2`, and the same for `murmanite_dll`) |
| `make bench-launch-selftest` | The testbench's launch-edge check, shown to fail on launch flops moved to the falling edge |

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, OpenSTA (`sta`),
Python 3, for `make model` Debian's `rumur`, and for `make
formal-framer-carry` SymbiYosys (`sby`) with Yices 2.

## 5 Layout of the repository

The folders hold the following.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `lane/` partition, `top/` top level, `models/` SRAM simulation models |
| `tb/` | Top-level testbench and link-partner model |
| `tests/` | Crossing-FIFO unit bench, generated vectors and the own scripts' bad inputs in `tests/cases/` |
| `model/` | Python reference model, vector generator and Murphi models |
| `constraints/` | SDC of both modes at both levels |
| `flow/` | Synthesis and physical flow, by level and stage |
| `signoff/`, `designs/` | Sign-off configuration, locked limits, pending list, design descriptions |
| `scripts/` | Floorplan and scan check, scan shift and four-state simulations, flat timing, clock figures and utilization |
| `doc/` | Specification, interface, review findings, model checks |
| `runs/` | Run table, run records and layout pictures |
