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
to be replaced. None of this is in the RTL, and ``tx_x1`` stays a listed
miss (``signoff/pending``, row ``tx_x1``).

4 Not checked
=============

``tx_x1`` measures over 6,000 cycles, about four SKP intervals, so a design
with a deep buffer can score higher while the buffer fills. UpdateFC DLLPs
each take a beat of their own (three in a row were seen on port 0), which
the trials did not change.
