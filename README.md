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

The routed top of run R31, with its routing layers M2 to M7 (the red
columns are the M7 straps). The four partitions stand on the strip of lane
buffers along the south edge and are left blank, with the PLL keep-out
between the inner pair. The placed top is in `runs/murmanite_dll_placed.png`
and the routed partition in `runs/lane_pair_routed.png`.

## 1 Status

This is the third pass at the top, and nothing at the top is signed off.
The partition is signed off: it was rebuilt from synthesis and its whole
run with the locked limits ends in SIGNOFF PASS (R30), with the same
figures as R17.

The top was rebuilt from synthesis (R31) with the changes that follow
from its last whole run (R19): a buffer for every lane port on a strip of
the top's rows below the partitions, with the die at the outline derived
at RTL freeze; a synthesis script that keeps register names for the RTL
comparison (R27); the retry banks' enable and address registers copied to
each bank; a clock tree whose partition branches are balanced to the
partition's flat insertion with a buffer beside each partition pin; and
repair margins taken from a correlation of the global-route estimate with
extraction (R29). R31 was run through detailed routing in this pass,
where setup reached +1.5 ps at SS on a fresh global route and the router
ended with no violation (1,454,710 um of wire). Its final stage extracted it once,
but its ECO and whole sign-off run are still to come, so most extracted
figures below are still those of R18 and R19.

The receive path's packed stream and its hold buffer with rows freed in
any order (specification, section 12.1) are specified, but the RTL on this
line is still the frozen one, so review cases R2-2 and PF-1 to PF-4 stay
open. A rewrite of `rx_hold_buffer` and `rx_egress` has not been merged.
With egress rings of 16 DWs a port and an order queue of 16 entries it
passes every run of its testbench but `workload`, with no hold-buffer
discard, NAK or replay and a receive figure of 982. `workload` fails on its
check that the eight partners start each sweep TLP within 8 cycles of one
another (17 cycles in the 7-DW train), which the partners' own start rule
rather than the receive path appears to cause, and which is not settled.
The rewrite also misses timing (-150.7 ps in `rx_egress`, -234.1 ps across
the receive datapath, module STA at SS with ideal clocks) and needs about
99,600 cells against a goal of 45,000.

The figures below come from the runs that each row names (records in
`runs/`). R31 was made with the flow and RTL of commit `846a16e`, R30 with
those of commit `4920878` (the partition's flow and RTL are unchanged since
`687897d`), R18 and R19 with flow `687897d` and RTL `3481585`, and R23 and
R24 with flow `8611088`.

## 2 Targets and results

The targets and what was measured are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | R30 |
| Setup, partition, every mode and corner | >= 0 ps | +7.4 ps (shift, SS); func +13.3 ps at SS | R30 |
| Hold, partition, every mode and corner | >= 0 ps | +5.8 ps (shift, FF) | R30 |
| Die area, partition | 7,387 to 7,689 um2 | 7,600.3 um2 | R30 |
| Die area, top | 94,886 to 98,758 um2 | 96,889.2 um2 (359.424 x 269.568 um) at the floorplan | R31 |
| Top cells | 280,000 | 161,944 at synthesis | R31 |
| Setup at SS, top, placement parasitics | >= 0 ps | -15.7 ps after the clock tree and its repair | R31 |
| Setup at SS, top, global-route estimate | >= 0 ps | +1.5 ps after repair on a fresh global route (-77.2 ps before it); hold at FF +5.0 ps after 561 hold buffers | R31 |
| Setup at SS, top own paths, extracted | >= 0 ps | -12.2 ps on `core_clk` (`u_tx_ingress`, from `tl_tx_data`), in the final stage's session with both corners loaded; -55.8 ps on 93 endpoints in R19's sign-off run | R31; R19 |
| Setup at SS after the threshold-swap ECO | >= 0 ps | -25.7 ps on 2 endpoints; that database failed DRC | R24 |
| Hold at FF, top, extracted | >= 0 ps | -6.4 ps on 89 endpoints (func); -17.9 ps on 93 endpoints (shift) | R19 |
| Port registers from their mean clock, top | 50 ps | 52.4 ps at SS on 45 of 1,466 | R19 |
| Slew, top, extracted | 320 ps | 71 pins over at SS, worst 527.5 ps | R19 |
| Routing, DRC and LVS, top | clean | no router violation, DRC and LVS pass; no router violation or antenna fault after detailed routing | R19; R31 |
| Gate-level bench, top | all pass | 24 of 24 on the synthesized and final netlists | R19 |
| core_clk insertion across the hierarchy | 600 ps | 509.6 ps at SS, 285.5 ps at FF, estimated after the tree; 600.7 ps at SS routed | R31; R19 |
| core_clk skew across the hierarchy | 100 ps | 46.1 ps at SS, 29.6 ps at FF, estimated after the tree; 136.5 ps at SS routed | R31; R19 |
| tx_data to txclk, every pin | 60 ps at SS and FF | partition alone -3.7 to +11.5 ps; flat, routed top: at most 16.8 ps | R09, R19 |
| rxclk insertion from the die port | 200 ps | 98.8 to 101.8 ps at SS, 59.7 to 62.0 ps at FF, before the lane buffers | R19 |
| Capture spread per lane | 20 ps | 3.9 ps at SS, 4.0 ps at FF, flat, routed top | R19 |
| Static IR drop, partition | 1% | 0.37% | R30 |
| Static IR drop, top | 2% (3% shared with the partition) | 1.54% | R19 |
| Workload power, partition | | 15.56 mW | R30 |
| Workload power, top with partitions | | 198.0 mW, 117.9 mW of it in the SRAM macros (estimate) | R19 |
| Transmit throughput, eight x1 ports | >= 970 beats/kcycle | 971 | bench `workload` |
| Receive throughput, eight x1 ports | >= 970 beats/kcycle, no discard | 978 on the frozen RTL, with hold-buffer discards that the partner replays | bench `workload` |
| Partition utilization | 58% | 57.5% at placement | R08 |
| Top utilization (plan's definition) | 52% | 55.3% at placement | R31 |
| SLVT share | <= 32% | 5.7% partition, 3.0% top after the clock tree | R09, R31 |
| Bench runs | all pass | 12 of 12 on the RTL; 17 of 17 bench items in the partition's whole run | R19, R30 |
| Coverage, lines and branches | 90% | partition 100% and 99.0%, top 99.0% and 97.3% | R10, R19 |
| Scan chains | 6 per partition, 5 at the top, 29 at the ports | shift simulation passes 6 of 6 on the partition's routed netlist and 29 of 29 on the top's routed netlist | R16, R18 |
| Flat timing, routed hierarchy | >= 0 ps | setup -55.8 ps at SS, +13.2 ps at FF; hold +17.8 ps at SS, -19.8 ps at FF | R18 (own script) |
| Four-state reset simulation | no unknown control output | 18 of 18 groups known and released on the RTL, the synthesized and the routed netlists | R18 (own script) |
| `make model` | no error | both models: no error found | Murphi, about 60 s |

## 3 Closed and open

Closed: the specification, interface and review table, with the review of
the changes after RTL freeze (PF-1 to PF-5); the reference model and both
Murphi models; the RTL of both levels as frozen, with the retry banks' own
enable registers; the self-checking testbench (12 runs, both throughput
figures, coverage at both levels); constraints of both modes; scan chains
with their shift simulation; the partition, signed off again with the
locked limits (R30); the integration datasheet and
the hand-off target (`make handoff`), tried on the partition; the lane-port
strip and the clock tree of the top through detailed routing
(R31).

Open, each also in `signoff/pending` where the command judges it:

- The top of R31 is routed in detail but not extracted or signed off.
  The figures at SS and FF for setup, hold, slew, port skew, flat timing,
  core_clk insertion and skew, rxclk insertion from the die port, capture
  spread and transmit skew are to be measured on its routed database.
- The receive path misses review cases R2-2 and PF-1 to PF-4 on this line:
  its egress is TLP-aligned and its hold buffer frees rows in write order,
  so TLPs are discarded and replayed under legal traffic, which the
  workload figure does not show. The rewrite described in section 1 has to
  pass its testbench and meet timing and size first.
- The stall bound of `tl_rx_ready` (32 low cycles in any 700) rests on the
  drain of one stall's backlog in about 660 cycles at x8. The directed
  runs put one stall in each 700-cycle train and do not test a long series
  of windows.
- The retry banks' own enable registers moved the long wire to the stage
  before them, whose logic is now the worst path at placement (-67 ps into
  `bank_ce` at placement, R31).
- The two `tool:` rows for the lane ports (`electrical:port_buffers`,
  `parasitics`) are to be tried again on the first routed top with the
  lane buffers.
- The RTL comparison passes on the unplaced netlist of the synthesis that
  keeps register names (R27); the routed top of R31 has not been compared.

## 4 Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through
placement and scan with `signoff run --early` on it, the top's synthesis
with `--early` on it, the floorplan and scan check with its self-tests, the
partition's scan shift simulation, the four-state simulation of the RTL and
the self-tests of the own scripts. It prints `N passed, N failed` and fails
on any failure.

The make targets are listed below.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid and placement of both levels, into `build/` |
| `make gds` | Both levels through scan, clock tree, routing (with repair at global route), the partition's ECO on its extracted parasitics, fill and GDS, with the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes) |
| `make signoff` | `make gds`, then the sign-off command on each level, the floorplan checks, the scan shift simulations, the four-state simulation of the routed netlists, flat timing, clock figures and utilization |
| `make scan-shift-lane_pair`, `make scan-shift-murmanite_dll` | Shift simulation through every chain |
| `make xsim-rtl`, `make xsim-netlist` | Four-state reset simulation in Icarus |
| `make own-flat-timing`, `make own-clocks`, `make own-lane-table`, `make own-util` | Flat timing of the hierarchy, insertion, skew, capture spread and transmit skew, the per-lane table, utilization and SLVT share |
| `make images` | The placed layout pictures in `runs/` |
| `make model` | Both Murphi models (Debian package `rumur`) |
| `make model-test`, `make vectors` | Self-test of the Python reference model, and the vectors in `tests/cases/` |
| `make fifo-test` | Crossing-FIFO unit bench at depths 8, 16 and 24 |
| `make early-lane_pair`, `make early-murmanite_dll` | `signoff run --early` on each level |
| `make murmanite_dll-eco` | On demand: the top's repair on its extracted parasitics and a new route, into `eco.odb` (its final stage takes `route.odb`; the partition's final stage takes its `eco.odb`) |
| `make handoff` | Hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of both modes) in `build/handoff`, each opened once, with a manifest; it stops on a level without a final database |
| `make bench-launch-selftest` | The testbench's launch-edge check, shown to fail on launch flops moved to the falling edge |

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, OpenSTA (`sta`),
Python 3 and, for `make model`, Debian's `rumur`.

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
