=======================================================
R41: port register clocks and port paths, by ECO on R39
=======================================================

R41 is the routed top of R39 (record ``r39_top_rebuild.rst``) taken from
its ECO database through a new stage, ``eco_ports``, and the final stage
again. The stage swaps threshold flavours only, so no wire moved. This
record gives R39's final stage and whole run, the two misses they showed,
the stage that mends them, and R41's final stage, whole run and own
scripts.

1 R39: final stage and whole run
================================

The final stage of R39 ran on commit ``f9d8159`` (the flow of ``0c6db3c``).
Its one-corner reports read setup +7.7 ps and hold +8.1 ps at SS, and
setup +6.3 ps and hold +5.0 ps at FF. The whole run (``signoff run
signoff/murmanite_dll.toml --record``, 6 jobs, commit ``34e99a2``, with the
partition of R37) took 5,300 s. It passed 27 checks, ``rtl`` among them
(6 of 6 items, 1,470 s), and failed two:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 5299 s
           fail port_skew/func/SS/core_clk: 0.053591 ns (at most 0.05),
           u_tx_datapath/u_tx_ingress/i_credits_reach[14]$_DFF_P_/CLK at 0.526,
           mean 0.4724; 3 of 1466 port registers over
   FAIL  levels       0 of 1 items passed, 0 s
           fail lane_pair: .../pair_release3/report.json says FAIL

``levels`` read the partition's release run of the same hour, which had
failed ``record`` alone: the workload run's Nak purge phase (commit
``0ab7f6e``) lengthened the bench from 13,155 to 20,090 cycles, outside
2% of ``runs/signoff.csv``. The partition's bench rows were renewed with
``--record --only bench`` (commit ``9640f85``), and its release run from a
clean clone of that commit ended in SIGNOFF PASS with 28 checks.

The own scripts passed on R39 but for flat timing of ``func`` at SS:

.. code-block:: text

   FAIL  flat timing func ss: setup WNS -0.5 ps TNS -0.5 ps, hold WNS 20.8 ps
   PASS  flat timing func ff: setup WNS 15.5 ps TNS 0.0 ps, hold WNS 5.0 ps

The floorplan check passed 35 of 35 items, its start utilization 53.7%.

2 Causes
========

Port skew. The three port registers (``i_credits_reach[13]``,
``i_credits_reach[14]`` and ``i_data[85]`` of ``u_tx_ingress``) and some
60 more within a few ps of the limit sit behind the late branch of the
register tree, whose stages ``clkbuf_3_2_1`` and ``clkbuf_5_8_0`` take 49
and 60 ps at SS on long nets. The check measures every port register from
the mean arrival of the tree's registers (472.4 ps in its measure). The
port registers lie from 452.7 to 526.0 ps, so only the late side misses.

Flat timing. The failing path runs from ``tl_tx_data[26]`` to
``u_tx_ingress/i_credits[3]``. Its input delay counts from the mean clock
arrival at the registers that the timer sees (``at_mean_arrival``). In the
top's sessions those are the top's 26,309 registers; in flat timing the
partitions' registers count too, clocked later through the partition's
tree, and the reference moved from 506.2 ps to 519.0 ps at SS. Every
core_clk input therefore launches about 13 ps later in flat timing than
the top's repair assumed, and the top's own paths read the same in both
(``u_tx_lcrc/d_term[19]`` +11.4 ps in each).

3 The eco_ports stage
=====================

``flow/murmanite_dll/eco_ports.tcl`` opens the ECO database in a session
with both corners and the partition views, reads its own extraction, and
makes two kinds of swap, each to the SLVT twin of the same footprint:

* Port register clocks. The registers that a port reaches through
  combinational cells are walked on the database (1,468 of core_clk). Each
  one more than 45 ps from the mean register arrival at SS takes the
  nearest clock buffer above it that is not SLVT, below the trunk. Every
  round takes the candidates of all late registers before any swap, so
  that the registers of one leaf swap that leaf and not its parents too. A
  buffer whose registers then miss hold at FF by more than 4 ps or setup
  at SS by more than 3 ps goes back. The session reads port registers
  about 3 ps further from the mean than the check (56.5 against 53.6 ps on
  ``i_credits_reach[14]``), so 45 ps here is about 42 ps in the check.
* Port paths. The flat reference is estimated from the partition's routed
  netlist: its registers (every sequential cell, 5,296 a partition, which
  errs on the strict side), clocked at the partition pin's arrival plus the
  partition's flat insertion. Cells on input-port paths whose slack at SS is
  under the shift plus 5 ps take their twin, and a swapped cell whose
  outputs miss hold at FF by more than 5 ps goes back.

A first version walked up the tree within one round, so the registers of
one leaf swapped the leaf, its parents and finally the register tree's
root. That moved the mean register arrival from 506.2 to 494.6 ps and left
FF hold at 2.5 ps. It was not taken further. The version of commit
``51806d6`` gave:

.. code-block:: text

   eco_ports: 1468 port registers of core_clk, 68 beyond 45.0 ps of the mean, worst 56.5 ps
   eco_ports clock round 0: 11 buffers swapped, 50 port registers beyond 45.0 ps, worst 51.9 ps
   eco_ports clock round 1: 3 buffers swapped, 2 port registers beyond 45.0 ps, worst 47.5 ps
   eco_ports clock round 2: 1 buffers swapped, 0 port registers beyond 45.0 ps, worst 44.7 ps
   eco_ports: 15 clock buffers on SLVT, 0 restored, 0 port registers beyond 45.0 ps, worst 44.7 ps
   eco_ports: top registers 26309 at 506.2 ps, partition registers 21184 at 544.9 ps, flat reference 523.4 ps, 17.3 ps later
   eco_ports round 0: 12 port paths under 22.3 ps, 34 cells swapped, SS setup -1301.6 ps
   eco_ports: 34 cells on SLVT, 0 restored for hold
   eco_ports: 0 port paths left under 22.3 ps
   eco_ports: setup WNS 11.4 ps, TNS 0.0 ps

The swapped buffers are 11 leaves (``clkbuf_leaf_626`` and
``clkbuf_leaf_994`` to ``1005``), three of the level above
(``clkbuf_8_64__f``, ``8_77__f``, ``8_79__f``) and ``clkbuf_7_32_0``. The
round lines print the worst slack that the timer gives right after the
swaps, before its update; the stage's summary (+11.4 ps at SS, +5.0 ps hold
at FF, as before the stage) is read after it. The -1301.6 ps figure was not
traced further.

4 R41: final stage, release run and own scripts
===============================================

The final stage on commit ``51806d6`` read setup +7.7 ps and hold +8.1 ps
at SS, and setup +6.3 ps and hold +5.0 ps at FF, as in R39, since the
stage's swaps lie off the worst paths. The release run (``signoff run
signoff/murmanite_dll.toml --release``, 8 jobs, from a clean clone of
commit ``68dd8b7`` with R41's build folder and the partition of R37) took
6,740 s:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 5726 s
   PASS  routing      6 of 6 items passed, 6738 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS murmanite_dll: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` check compared R41's figures with those that R39's whole run
wrote to ``runs/signoff.csv``, and all lie within 2%. The partition's
release run from a clean clone of commit ``9640f85`` ended in SIGNOFF PASS
with 28 checks. The figures before and after the stage are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R39
     - R41
   * - port skew at SS, sign-off clock check (limit 50 ps)
     - 53.6 ps, 3 of 1,466 over
     - 42.8 ps, 0 over
   * - flat timing, ``func``, setup at SS (own script)
     - -0.5 ps
     - +11.4 ps
   * - flat timing, ``func``, hold at FF (own script)
     - +5.0 ps
     - +5.0 ps
   * - core_clk skew across the hierarchy at SS (limit 100 ps)
     - 93.8 ps
     - 93.8 ps
   * - SLVT share of the top
     - 4.6%
     - 4.7%
   * - workload power
     - 200.58 mW
     - 200.61 mW

Every own script passed on R41: the floorplan checks (35 of 35 at the
top), flat timing of both modes at SS and FF, the clock figures and the
per-lane table (96 rows, none failing), utilization, four-state simulation
of the routed netlists and the shift simulations of all chains. ``make
handoff`` wrote 22 views and opened each once, none failing.

5 Not done
==========

The flat reference of the stage is an estimate (523.4 ps against the 519.0
ps that flat timing read in R39), and the stage's port register limit of
45 ps rests on the 3 ps by which its measure differs from the check's on
R39. No full ``make signoff`` from a clean checkout was run through R41:
its stages ran by ``make`` on one build folder.
