===================================================================
Transmit pace of eight x1 ports: where the 957 comes from
===================================================================

Bench mode ``tx_x1`` gives every one of eight x1 ports back-to-back
256-byte writes in every slot, with infinite credits and Acks within 20
cycles. On the RTL of commit ``524519e`` it reads 957 ``tl_tx`` beats per
kilocycle at seeds 1, 2 and 3, against the 970 of the README's target.

1 Cause
=======

A probe build of that RTL (outside the repository) traced port 0 at seed 1
from cycle 3,500 to 8,000. The framer's held count was 0 at every send, and
every TLP of 69 or 70 DW took exactly 9 link beats, its last beat carrying 5
or 6 DW and then IDL. Of 552 sends, 538 were chunks, 6 DLLP beats and 8 IDL
beats at SKPs, so the link was about 97.5% busy.

An x1 SKP interval of 370 blocks (1,503.1 cycles) holds 369 data blocks,
1,476 DW or 184.5 beats. Twenty TLPs take 180 beats and a 21st would need
189, so each port carries 20 TLPs per interval. Eight ports at 20 TLPs of 9
beats per 1,503.1 cycles give 958, the figure of every run. The transmit
budget between grant and framer (``port_budget``, one chunk at x1) is not
the limit by itself: at 9 beats a TLP the link has no spare capacity for a
backlog to drain into.

2 Trials
========

The trials below were made on simulation copies of the RTL and were not
committed. "Pairing" lets the framer start the next TLP's first chunk in the
beat where the previous TLP ends and carry the rest to the next beat.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``tx_x1``, seed 1
   * - RTL of ``524519e`` (seeds 1, 2, 3)
     - 957, 957, 957
   * - budget of 8 chunks at x1 and a 64-entry pool, no pairing
     - 958 (also seeds 2 and 3)
   * - pairing, budget 1, 2, 3 chunks at x1
     - 957, 958, 962
   * - pairing, budget 4 (32 pool entries at peak)
     - 970 (also seeds 2 and 3)
   * - pairing, budget 5 (40 entries at peak)
     - 977 (975 at seeds 2 and 3)
   * - pairing, budget 6, 8, 15
     - 979, 980, 989
   * - pairing, budget 5, all ports capped at 8, 12, 16 chunks
     - 722, 922, 942

An earlier trial (pairs of chunks taken together and a 16-entry pool)
reached 958, because with one chunk of budget the next TLP's first chunk is
never in the framer when the previous TLP ends.

3 What a mend needs
===================

Pairing needs a rotation of the second chunk by a variable amount in the
same slot, a new 8:1 multiplexer on each 32-bit word of the 256-bit path at
the framer's candidate and carry registers, which are already the top's
worst timing endpoints. All eight ports stall at the same SKP, so the pool
fills to eight times the budget: 32 to 40 entries of 270 bits, or 6,500 to
8,600 flip-flops. Reading lagging chunks from the retry buffer instead would
need a second read per slot. Pairing also makes the framer's carry live,
so the proof of ``make formal-framer-carry`` (held count always 0) would have
to be replaced.

4 Mend
======

The framer now pairs in x1 (plan, section 4.3). When a pooled chunk ends the
open TLP short of the full beat, the port's next chunk follows it in the same
beat if it starts a TLP of more than one chunk, taken from behind it in the
pool or, when the pool holds no other, from the slot's input. The DWs that
wrap go to the existing carry. The ingress budget of an x1 port is 4 chunks
(``X1_CHUNK_BUDGET``) and the pool has 32 entries. Pairing only from the pool
leaves one chunk of backlog that can never pair, and read 962 at budget 4, the
figure of the trials' budget 3. Only x1 pairs, because a port's slots there
are 8 cycles apart, longer than the pipeline from grant to framer, so the
chunks of the paired TLP still arrive in time. In x4x4 a first build that
paired in every mode sent IDL inside TLPs.

The pairing terms (position, room, flags and the entry behind the head) are
formed a cycle ahead with the candidate, and the room past the held DWs is
formed a cycle ahead from the block schedule's room one slot earlier, so the
fit checks are compares without an adder. The beat of every outcome is
formed before the take decision, which only selects. The pool entry for
the next chunk is chosen a cycle ahead. A port with consecutive slots (x8)
never pairs and holds no DWs, so its room is taken unreduced.

A DLLP that is due keeps the slot after the first TLP unless the second
fits before the EDS only in this beat. The workload run then showed a
difference between the bench and the framer, which the deeper budget
exposes: the framer keeps one DW for the EDB of a new TLP that may still be
nullified (``c_len`` is the STP length plus 1 since the first RTL), while
the partner model judged a new TLP that waited behind an early Ack by its
length alone. At seed 3 a 23-DW TLP met exactly 23 DW of room. The partner
model now adds the DW for a new TLP.

The table below gives the figures of the RTL of this change. On it every
bench mode passes at seeds 1 to 3 but ``rx_pack``, ``rx_mixed`` and
``x1_stall`` (receive path, run at seed 1), and ``tx_x1`` passes at seeds 1
to 6.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - ``tx_x1``, beats per kilocycle, seeds 1 to 6
     - 957
     - 970 (5,822 beats in 6,000 cycles at each seed)
   * - ``workload`` transmit and receive, seeds 1, 2, 3
     - 973 and 981 (seed 1)
     - 975 and 980, 974 and 982, 974 and 981
   * - ``tx_framer`` alone, flops and cells
     - 4,761 and 28,067
     - 11,553 and 81,269
   * - ``tx_framer`` worst slack at SS, 1,000 ps, 30 ps uncertainty
     - 144.7 ps
     - 163.9 ps
   * - ``tx_ingress`` alone, cells and worst slack
     - 1,380 and 383.9 ps
     - 1,398 and 493.2 ps
   * - ``replay_control`` alone, cells and worst slack
     - 9,617 and 117.5 ps
     - 9,758 and 63.9 ps

Each unit was synthesized alone with ``flow/synth/synth.tcl`` (ASAP7 SS
Liberty of the LVT, RVT and SLVT flavours, ABC at 1,000 ps) and timed with
OpenSTA with no input or output delays, so only register to register paths
count. ABC meets 1,000 ps with area recovery, and small changes of the RTL
moved the framer's worst slack between 1 and 164 ps during this work. The
same units with their registers named (``splitnets`` and ``rename -wire``
before mapping) read 111.0 and 126.4 ps for the framer and 122.3 and 148.9
ps for ``replay_control``, whose worst path lies in its replay timer in
both.

5 Not checked
=============

``tx_x1`` measures over 6,000 cycles, about four SKP intervals, so a design
with a deep buffer can score higher while the buffer fills. Its figure sits
on the bar, with 2 beats to spare. UpdateFC DLLPs still take a beat of
their own. The top was not synthesized or placed with the larger pool, so
its area, the framer's timing in the top and the paths from ``tx_lcrc``
into the pairing (``c_len``, ``c_data``, unconstrained in the unit runs)
are not known. ``make formal-framer-carry`` fails to elaborate, and no
proof covers the new pool or the rule that a port with consecutive slots
holds no DWs. The bench change of section 4 was not run against the RTL
before this change.
