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

4 Pairing in the RTL
====================

A third attempt built pairing into the RTL, apart from the main line, at
commit ``34b484d`` (on the RTL of ``164916c``). In x1 only, when a pooled
chunk ends the open TLP short of the full beat, the port's next chunk
follows it in the same beat if it starts a TLP of more than one chunk,
taken from behind it in the pool or, when the pool holds no other, from the
slot's input, and the DWs that wrap go to the existing carry. An x1 port's
ingress budget is 4 chunks and the pool has 32 entries. The pairing terms,
the room past the held DWs and the next pool entry are formed a cycle
ahead, and the beat of every outcome is formed before the take, which only
selects. Pairing only from the pool read 962, and pairing in every mode sent
IDL inside TLPs at x4x4, so only x1 pairs.

The figures of that commit are given below beside those of the main line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main line
     - ``34b484d``
   * - ``tx_x1``, beats per kilocycle
     - 957 (seeds 1 to 3)
     - 970 (seeds 1 to 6, 2 beats above the bar)
   * - ``workload``, transmit and receive, seeds 1 to 3
     - 973 and 981
     - 975 and 980, 974 and 982, 974 and 981
   * - ``tx_framer`` alone: flip-flops, cells, worst slack at SS
     - 4,761, 28,067, +144.7 ps
     - 11,553, 81,269, +163.9 ps
   * - Top at synthesis, cells
     - 163,637
     - 207,368
   * - Top at the floorplan, utilization by the plan's definition
     - 54.3% on the 362.016 um die, 53.95% on the 362.880 um die
     - 63.2% on the 362.016 um die, 62.7% on the 362.880 um die
   * - ``make formal-framer-carry``
     - passes
     - fails to elaborate (pool of 32 entries, x1 budget of 4)

Every other bench mode passed at seeds 1 to 3 on that commit, except the
three receive runs that fail on the main line. The unit figures come from
``flow/synth/synth.tcl`` on the unit alone and OpenSTA at SS, 1,000 ps and
30 ps of uncertainty, register to register only. The top figures come from
``make murmanite_dll-floorplan`` on that commit and the floorplan check's
definition (cells and macros over the die less the partitions and the
keep-out).

The throughput bar is met, but the top no longer fits its outline. The die
may grow by at most 2% over the outline derived at RTL freeze, which the
362.880 um die already takes, and the floorplan must start at 52% within 2
points. The larger pool alone adds about 5,900 um2 of cells, 9 points of
utilization. The partner model's check of a TLP held behind a DLLP was also
changed on that commit, to count the DW that the framer keeps for the EDB
of a new TLP. That rule stands in the RTL since its first version, but the
changed check was not run against the main line's RTL. The commit is kept
in the repository's history and is not merged, and ``tx_x1`` stays a listed
miss (``signoff/pending``, row ``tx_x1``) after three attempts: the
budget trials, the pairing trials of section 2, and this one.

5 Not checked
=============

``tx_x1`` measures over 6,000 cycles, about four SKP intervals, so a design
with a deep buffer can score higher while the buffer fills. UpdateFC DLLPs
each take a beat of their own (three in a row were seen on port 0), which
none of the attempts changed. The top with the pairing framer was not
placed, so its timing in the top is not known.
