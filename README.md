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

The routed top of run R41, with its routing layers M2 to M7 (the red
columns are the M7 straps). The four partitions stand on the strip of lane
buffers along the south edge and are left blank, with the PLL keep-out
between the inner pair. The placed top of R47, on the larger die, is in
`runs/murmanite_dll_placed.png` and the routed partition in
`runs/lane_pair_routed.png`.

Release 1.0 (the RTL of commit `68dd8b7`, laid out as R41) ended in SIGNOFF
PASS at both levels under the release bars. The RTL of this commit carries
the mends of defects found in release 1.0 (section 2). Its partition is
laid out again (R46) and passes its whole run, but the top's rebuild on
this RTL and a larger die (R47) had not finished when this commit was
made (section 2). The last finished layout of the top is R41, of commit
`68dd8b7`, so the layout figures below are those of R41 and of its RTL,
and this commit is not signed off (section 3).

## 1 Targets and results

The targets and what was measured are listed below. R41 is the routed
hierarchy that is handed off: the partition of R37 (built by `make signoff`
from a clean checkout of commit `8fe97c2`) and the top of R39, rebuilt from
synthesis on this line's RTL and die, taken from its ECO database through
the stage `eco_ports` and the final stage on commit `68dd8b7` (records
`runs/records/r39_top_rebuild.rst` and `runs/records/r41_port_eco.rst`).
The release runs were made from clean clones: the partition's of commit
`9640f85`, the top's of commit `68dd8b7`. Later commits change the RTL,
which is not laid out (section 2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, `signoff run --release` from a clean clone of commit `9640f85` | R37 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `signoff run --release` from a clean clone of commit `68dd8b7` | R41 |
| Setup, partition, every mode and corner | >= 0 ps | +7.4 ps (shift, SS); func +13.3 ps at SS | R37 |
| Hold, partition, every mode and corner | >= 0 ps | +5.8 ps (shift, FF) | R37 |
| Setup and hold, top, every mode and corner | >= 0 ps | 42 of 42 slack items pass; worst setup +6.3 ps, hold +5.0 ps | R41 |
| Top, final stage's one-corner reports | >= 0 ps | setup +7.7 ps and hold +8.1 ps at SS, setup +6.3 ps and hold +5.0 ps at FF | R41 |
| Slew, capacitance, fanout, port buffers, top | Liberty and 320 ps | `electrical` 13 of 13 items | R41 |
| Port registers from their mean clock, top | 50 ps | 42.8 ps at SS (`u_tx_ingress/i_data[85]`), 40.5 ps at FF; 53.6 ps in R39 before `eco_ports` | R41 |
| Die area, partition | 7,387 to 7,689 um2 | 7,600.3 um2 | R37 |
| Die area, top | 94,886 to 98,758 um2 | 98,291.7 um2 (362.016 x 271.512 um) | R41 |
| Top cells | 280,000 | 160,658 at synthesis | R39 |
| Routing, DRC and LVS, top | clean | no router violation or antenna fault; `routing`, `drc` and `lvs` pass | R41 |
| Static IR drop, top | 2% (3% shared with the partition) | 1.61% on VSS and 1.52% on VDD, at the `u_rx_hold1` macro | R41 |
| Static IR drop, partition | 1% | 0.37% on VDD, 0.30% on VSS | R37 |
| Gate-level bench, top | all pass | 24 of 24 on the final netlist | R41 |
| RTL comparison, top | all items | 6 of 6 items on the final netlist | R41 |
| Flat timing, routed hierarchy, `func` | >= 0 ps | setup +11.4 ps at SS, hold +5.0 ps at FF; -0.5 ps at SS in R39 before `eco_ports` | R41 (own script) |
| Flat timing, routed hierarchy, `shift` | >= 0 ps | setup +7.4 ps at SS, hold +5.0 ps at FF | R41 (own script) |
| core_clk insertion across the hierarchy | 600 ps | 562.9 ps at SS, 374.6 ps at FF | R41 (own script) |
| core_clk skew across the hierarchy | 100 ps | 93.8 ps at SS, 69.3 ps at FF | R41 (own script) |
| tx_data to txclk, every pin | 60 ps at SS and FF | at most 30.4 ps at SS, 14.5 ps at FF | R41 (own script) |
| rxclk insertion from the die port | 200 ps | 145.3 ps at SS, 85.2 ps at FF | R41 (own script) |
| Receive window margin, worst lane | >= 0 ps | 205.6 ps at SS, 232.1 ps at FF | R41 (own script) |
| Capture spread per lane | 20 ps | 3.9 ps at SS, 4.0 ps at FF | R41 (own script) |
| Workload power, top with partitions | | 200.61 mW (the macros estimated) | R41 |
| Workload power, partition | | 15.51 mW | R37 partition, bench of `9640f85` |
| Transmit throughput, eight x1 ports | >= 970 beats/kcycle | workload run: 80% posted writes (three quarters 256-byte, the rest 1 to 64 DW), 10% reads, 10% completions of 0 to 64 DW on every port; 972 at seed 1; 970 to 976 over seeds 1 to 10 and 971 to 975 over seeds 11 to 30 on commit `d336a4f` | R41 sign-off bench |
| Receive throughput, eight x1 ports | >= 970 beats/kcycle, no discard | workload run: 70% 256-byte writes, 10% writes of 1 to 63 DW, 10% completions of 1 to 64 DW, 10% reads on every port; 980, with hold-buffer discards that the partner replays (section 3) | R41 sign-off bench |
| Partition utilization | 58% | 59.4% of the outline, routed | R37 (own script) |
| Top utilization (plan's definition) | 52% | 53.7% at the floorplan (within 2 points), 57.2% routed | R41 (own script) |
| SLVT share | <= 32% | 5.7% partition, 4.7% top | R41 (own script) |
| Bench runs | all pass | 24 of 24 bench items in the top's release run, 17 of 17 in the partition's | R41, R37 |
| Coverage, lines and branches | 90% | `coverage` 3 of 3 items at both levels | R41, R37 |
| Mutants, top | the command's bars (2 items) | 26 of 30 caught (86.7%, bar 85%) and 18 of 20 in control (90%, bar 70%) | R41 |
| Scan chains | 6 per partition, 5 at the top, 29 at the ports | shift simulation passes 6 of 6 on the partition's routed netlist and 29 of 29 on the top's | R41 (own script) |
| Four-state reset simulation | no unknown control output | passes on the routed netlists | R41 (own script) |
| Per-lane table, 8 lanes at SS and FF | every limit | 96 rows, none failing (`runs/lane_table.csv`) | R41 (own script) |
| Hand-off views | each opened once | 22 files, none failed to open (`make handoff`) | R41 |
| `make model` | no error | both models: no error found | Murphi, about 60 s |

## 2 Status

The figures of section 1 are those of release 1.0, where both levels passed
the sign-off command with the release bars, from clean clones as stated
above, and every own script passed on R41 (floorplan checks 35 of 35, flat
timing of both modes at SS and FF, clock figures, utilization, scan shift,
four-state simulation).

The partition's RTL has not changed since R42
(`runs/records/r42_partition_rebuild.rst`). On a new build machine it was
rebuilt once more from commit `887c730` (R46, `runs/records/r46_rebuild.rst`,
47 minutes at 8 threads). It repeats R37 and R42 (setup +7.4 ps at SS, hold
+5.8 ps at FF, 31,995 cells), and its whole run with the release bars ends
in SIGNOFF PASS with 28 checks on commit `5beb622`, whose RTL is this
commit's, with its bench of 17 items on the top's RTL.

R43 and R44 rebuilt the top from synthesis on the RTL of commits `524519e`
and `ae5a0ca`, with the partition of R42 (`runs/records/r43_top_rebuild.rst`,
`runs/records/r44_top_rebuild.rst`). Two more mends, the SKP that waits
for a held-back TLP and the new TLPs that wait behind a replay (commit
`3870b4b`), came while R44 was in its ECO, so R45 rebuilt the top from
synthesis on that RTL (`runs/records/r45_top_rebuild.rst`). R44 went on
through its ECO and final stage as a trial of the later stages. R45 was in
its repair on global route when its build machine was replaced, and no
database of it was left. R46 rebuilt the top on the RTL of commit
`41a67b8`, which mends the framing error before L0, and reached its clock
tree, but the floorplan check then failed one item: the top stood at 54.3%
at the floorplan, where the plan asks for 52% within 2 points. R43 to R45
stood at the same figure, and the check had not been run on them. The die
is now 362.880 x 272.130 um (98,750.5 um2), 2.0% above the outline derived
at RTL freeze and the most that its goal allows, and R47 rebuilds the top
from its floorplan on it (`runs/records/r46_rebuild.rst`,
`runs/records/r47_top_rebuild.rst`). The first global route and its repair
of the top's route stage, which took over two hours in R44, are now a
stage of their own (`route_global`), so that a stopped run restarts after
them. The stages reached are listed below beside R39 and R44.

| Stage | R39 | R44 | R47 |
|---|---|---|---|
| Synthesis, standard cells | 160,658 (26,378 flip-flops) | 163,722 (26,558 flip-flops) | 163,637 (R46's netlist) |
| Floorplan, utilization by the plan's definition | 53.7% | 54.3% | 54.0% (53.95%), floorplan check 35 of 35 |
| Placement, setup WNS and TNS at SS | -80.3 ps, -21.2 ns | -80.3 ps, -20.4 ns | -80.3 ps, -20.6 ns |
| Scan flops on a chain | 26,374 | 26,554 | 26,578 |
| Clock tree: hold buffers, setup WNS at SS after its repair | 2,174, -0.2 ps | 2,155, -0.2 ps | 2,006, -0.1 ps |
| Global route | no overflow | no overflow, 0 congested edges | no overflow, 0 congested edges (359 s) |
| Repair on global-route parasitics, setup at SS and hold at FF | +6.8 ps, +5.1 ps (5,401 s and a second pass of 2,629 s) | -0.2 ps, +5.9 ps (7,875 s and a second pass of 2,543 s) | running |
| Detailed route | no violation (1,715 s) | no violation, no antenna fault (4,467 s) | not reached |
| ECO repair, setup at SS and hold at FF | +11.2 ps, +5.0 ps | +13.9 ps, +5.0 ps (112 swaps, 419 hold buffers) | not reached |
| ECO route | 0 violations after three attempts | no violation, no antenna fault (2,078 s, second attempt) | not reached |
| Final stage, setup and hold at SS, setup and hold at FF | +7.7, +8.1, +6.3, +5.0 ps | +7.7, +8.1, +6.3, +5.0 ps | not reached |

R44's stage `eco_ports` found every port register within 18.4 ps of the
mean clock arrival and swapped nothing. The top's whole run on R44 was
made as a trial of the sign-off of this line's later stages. It failed
`electrical` alone: the ECO moved the one far load of a tie-low net to a
slew buffer placed at that load, and the buffer's input read 323 to 326 ps
against 320 ps (`runs/records/r44_top_rebuild.rst`, section 8). The ECO
now gives such a load a tie cell of the same master beside it instead. That
branch of `flow/murmanite_dll/eco.tcl` was run on a copy of R46's first
global-route database, where it moved one load of a tie-high net to a new
tie cell and the driver check passed, but it has not met a real case in a
layout.
The ECO scripts were tried first on R43's routed database, which
found two faults in `flow/murmanite_dll/eco.tcl`: a clock pin looked up by
name stopped the stage, and slew buffers took the report's driver pins with
their loads, which left 9 buffers undriven and 9 nets with two drivers.
Both are mended, and the stage now stops when a net of a cell that it adds
has no driver or several (`flow/murmanite_dll/eco_checks.tcl`, seen to fail
on that faulty database). On R43 the mended ECO ended its repair at
-22.3 ps of setup at SS, on an input-port path to the transmit ingress's
`i_shape_err` whose cells are all SLVT, and +5.0 ps of hold at FF
(`runs/records/r43_top_rebuild.rst`, section 7). The placed top of R43 is
in `runs/r43_murmanite_dll_placed.png`.

The RTL mends since release 1.0 are listed below with the bench mode that
shows each. Every mode below fails on the RTL of release 1.0 or of commit
`bf7fd22` (`fc_init2_order` on that of commit `c836810`, `skp_x1_tlp` and
`replay_order` on that of commit `fea68c4`, `framing_pre_l0` on that of
commit `887c730`, and its TS2 round also on that of `164916c`) and passes
at seeds 1 to 10 on this commit's RTL. The twelve sign-off runs pass on it
(the test command on commit `4e1cb9f`: 24 of 24 bench items, workload 973
transmit and 981 receive beats per kilocycle, 20,090 cycles), and the top's
mutant check catches 26 of 30 (86.7%, bar 85%) and 18 of 20 in control
(90%, bar 70%). One of the two survivors in control is link
control's TS1 compare stuck at 1. The bench mode `eieos_count` catches
that mutation, made by hand in port 0's lane of a copy of the RTL, at seeds
1 to 3, but it stands outside the sign-off runs, because the sign-off
command takes at most twelve, and a mutant check with it as a thirteenth
run still reported the mutant as surviving. Which lane the command's
mutant changes was not found, and for a lane other than port 0's first no
ordered set but a TS carries matching link and lane numbers.

| Mend | Bench mode |
|---|---|
| The data link stays DL_Active through a return to training (TS1 or EIOS in L0, framing error, lost lock, REPLAY_NUM rollover), and a port with unacknowledged TLPs replays them from the oldest once it is back in L0; only a cleared LINK_ENABLE bit or core reset returns it to DL_Inactive | `recovery` |
| The TS2 count holds once eight TS2 have been received, so an early partner SDS no longer stops training | `sds_race` |
| FC_INIT2 ends only after a whole InitFC2 set has gone out, and InitFC sets start on entry to FC_INIT1 and FC_INIT2 | `fc_init2_exit` |
| No InitFC is picked in the cycle of a data link state change, so an InitFC2 set opens with InitFC2-P and goes out whole before DL_Active | `fc_init2_order` |
| Infinite credit fields stay 0 in InitFC and UpdateFC, and a finite field cut to 0 holds InitFC back | `fc_infinite` |
| UpdateFC types are served in turn at every FC_UPDATE, and a release in the pick cycle is not lost | `fc_update_short` |
| A stream exit at SKP_INTERVAL 28 or less holds the SKP | `skp_exit` |
| A disable, a port mode change or a return to TS1 starts the transmit block state afresh, and every return to TS1 opens with an EIEOS | `reenable`, `ppm` |
| The core reset reaches the AHB slave through one more hclk stage, and the slave clears its request under it | `ahb_cut` (it cannot fail in a zero-delay simulation) |
| The receive egress reads each hold-buffer macro at its own row, so one-beat TLPs leave one a cycle | `rx_burst` |
| A port whose TLP in sequence found no room keeps rows for its replay and Naks a refused replay again | `rx_refused` |
| An Ack request that arrives while the previous Ack is picked is served | `ack_burst` |
| Ack lookups in each port's own slots, so no port starves under TLP starts | `ack_fairness` |
| Exactly 256/N unacknowledged TLPs a port | `seq_limit` |
| Every event of a receive beat is counted (two TLP verdicts, four DLLPs) | `rx_counts` |
| DWs past `tl_rx_last_dw` are 0 | `rx_tail` |
| The largest TLP is 71 DW (a 256-byte payload with a digest) | `rx_digest` |
| At SKP_INTERVAL 28 or less a SKP waits while a port holds back a TLP longer than the room before the EDS, so an x1 port sends every TLP at every interval | `skp_x1_tlp` |
| New TLPs that reach the framer while a replay is pending go out in the replay, so no new TLP goes ahead of it, also after a return to L0 | `replay_order` |
| A framing error in a receive stream that starts before L0 returns the port to TS1 from TS2 and from the SDS state, and every return to TS1 starts the TS counts afresh | `framing_pre_l0` |

The partner model checks in every mode that the port's first InitFC2 of each
link is InitFC2-P and that it sends InitFC2-P, InitFC2-NP and InitFC2-Cpl in
that order before an UpdateFC or TLP, that InitFC is 0 exactly in the fields with
nothing released and UpdateFC 0 after an infinite InitFC, that each
UpdateFC type repeats within FC_UPDATE + 300 cycles and each release is
advertised within that time on the first link, that every TLP is
acknowledged within ACK_LATENCY + 550 cycles in L0, that no TLP of the
port arrives ahead of the partner's NEXT_RCV_SEQ unless the partner lost
one since its last TLP in order, that the first TLP after each return to
L0 is not ahead of it, and that the transaction layer never takes more
than it released. The Ack bound holds
150 cycles more than the interface specification's 400, because the bench
cannot see when a TLP reaches the block, and the release bound at
FC_UPDATE 0 is the bench's choice, since the interface specification gives
none.

R39 rebuilt the top from synthesis with the register names that the RTL
comparison needs, the transmit framer of commit `d336a4f` and the die of
commit `dd26b2d`. Its whole run passed 27 checks, the RTL comparison
among them, but failed port skew: 3 of 1,545 port registers of the
transmit ingress lay 53.6 ps from the mean clock arrival, behind a slow
branch of the register tree. Its flat timing also missed by 0.5 ps at SS
on a path from `tl_tx_data`, because flat timing counts the partitions'
later registers in the mean arrival to which the port budgets refer. The
stage `eco_ports` (R41) swaps 15 clock buffers above the late port
registers and 34 cells on input-port paths to their SLVT twins, with no
wire moved, and both misses closed.

`make signoff` from a clean checkout has not run to its end in one piece.
The partition of R37 was built that way. The top's stages of R39 and R41
ran by `make` on one build folder in several runs, each restarted at
the stage whose inputs had changed, and the whole runs were made by their
commands on that folder.

## 3 Closed and open

Closed: the specification, interface and review table, with the review of
the changes after RTL freeze (PF-5 by the lane table); the reference model
and both Murphi models; the RTL of both levels; the self-checking
testbench (12 runs, both throughput figures, coverage at both levels);
constraints of both modes; scan chains with their shift simulation; the
sign-off of both levels with the release bars; the own scripts on R41; the
per-lane table from R41's routed hierarchy; the integration datasheet and
the hand-off target (`make handoff`), run on R41 (22 views, each opened
once, none failed).

Open, each also in `signoff/pending` (these rows name no check of the
sign-off command, so they do not stop it):

- The top's rebuild on this RTL and die (R47) had passed its clock tree
  and global route and was in its first repair when this commit was made.
  Its route stages, ECO, final stage, whole sign-off run and own scripts
  are not done (row `rebuild`), so the mends of
  section 2 are not laid out at the top, and the last finished layout of
  the top is R41, of commit `68dd8b7`. The partition (R46) passes its whole
  run on this RTL. The die grows to 2.0% above the derived outline, the
  edge of its goal, and the top then reads 53.95% at the floorplan, 0.05
  points inside the floorplan check's tolerance (R47, 35 of 35 items), so
  the top has no room left for more cells.
- Eight x1 ports with back-to-back 256-byte writes carry 957 `tl_tx` beats
  per kilocycle against 970 (`tx_x1`, row `tx_x1`). Each such TLP takes 9
  link beats, its last one 5 or 6 DW and IDL, so an x1 SKP interval holds
  20 of them a port, and a port's ingress budget of 8/N chunks stops
  `tl_tx` while a TLP waits for room before the SKP. Three attempts missed
  (`runs/records/tx_x1_pace.rst`). The third, a framer that starts the next
  TLP in the beat where the previous one ends, with a budget of 4 chunks at
  x1 and a pool of 32 entries (commit `34b484d`, kept in the history and
  not merged), reads 970 but takes the top from 163,637 to 207,368 cells
  and to 62.7% at the floorplan on the largest die that the goal allows,
  against 52% within 2 points. The workload run, with mixed sizes, reads
  973.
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
  pick loop, and drops the transmit figure of `workload` to 969. On this
  commit, where a port keeps rows for the replay of a refused TLP, `rx_pack`,
  `rx_mixed` and `x1_stall` discard 60, 56 and 63, 26, 26 and 25, and 128,
  139 and 130 TLPs at seeds 1 to 3, about twice as many as before, since
  the kept rows narrow the room of the other ports. The receive target of
  970 beats per kilocycle with no discard is therefore not met under such
  traffic, although the workload figure (981) reaches 970, since it counts
  link beats. The `tl_rx` beat rate of these runs is not measured. A mend needs the packed receive stream
  and the free-list rows of the design specification (section 12.1) inside
  the top's outline, which none of the three rewrites reached.
- The stall bound of `tl_rx_ready` (32 low cycles in any 700) is derived at
  x8 only. With eight x1 ports receiving back-to-back 256-byte writes under
  random stalls within the bound, the hold buffer of this commit discards
  128 to 139 TLPs in 6,000 cycles, which replays recover (bench run
  `x1_stall`, which fails).
- The transmit framer's held count stays zero. A probe build outside the
  repository saw it at zero at every one of the 10,078 packet boundaries
  of `workload` at seed 1, and `make formal-framer-carry` proves by
  induction in all four port modes that it never leaves zero, under five
  assumptions read from the upstream RTL and not proved (record
  `runs/records/framer_carry_proof.rst`). The carry storage and the take
  rule's compare for a held count of 7 therefore serve no function, and
  the mutant that keeps the carry count through DL_Inactive cannot be
  caught. The logic is not removed, since that changes the frozen RTL.

Four mutants of the top survive the sign-off runs, which the mutant check
allows (26 of 30 caught): the lane bus and lane resets, and the LCRC
stage's end flag without its packet end. Reading the RTL gave, for each, a
reason why no port behaviour can change: the end flag differs only on a
beat of 6 DW or fewer that does not end a packet, which the sequencer never
sends, and each reset mutant affects state that is flushed or rewritten
before it is read. The memory rows that the lane bus mutant could write in
its one cycle were not all traced. The other survivor in control, a
reset held off from a lane's block-alignment progress count, was not
analysed and has no test of its own.

## 4 Building and testing

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through
placement and scan with `signoff run --early` on it, the top's synthesis
with `--early` on it, the floorplan and scan check with its self-tests, the
partition's scan shift simulation, the four-state simulation of the RTL and
the self-tests of the own scripts. It prints `N passed, N failed` and fails
on any failure.

Twenty-six bench modes stand outside the twelve that sign-off makes. Each
of `recovery`, `sds_race`, `fc_init2_exit`, `fc_init2_order`, `fc_infinite`,
`fc_update_short`, `skp_exit`, `reenable`, `ahb_cut`, `rx_burst`,
`rx_refused`, `ack_burst`, `ack_fairness`, `seq_limit`, `rx_counts`,
`rx_tail`, `rx_digest`, `tx_x1`, `skp_x1_tlp`, `replay_order` and
`framing_pre_l0` shows one defect of release 1.0 (section 2). `eieos_count` trains eight x1 ports against partners that send an EIEOS after every TS1 (section 2). `fc_limits` repeats the cut phase of `resets` with the AHB and
core resets in traffic. Three receive runs fail on this line's receive path
(section 3): `x1_stall` (eight x1 ports, back-to-back 256-byte writes,
random stalls within the bound), `rx_pack` (back-to-back TLPs of 3 to 20
and 68 DW at x8, then eight x1 ports in step, under one 32-cycle stall in
every 700 cycles) and `rx_mixed` (x4x4, long writes on port 0 and 3-DW
reads on port 1), which discard TLPs for a full hold buffer. At seeds 1 to
10 of this commit every mode passes except these three and `tx_x1`. They
run on the bench that sign-off builds, from the repository's root, for example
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
