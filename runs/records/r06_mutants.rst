=====================================
R06 Mutants of both levels
=====================================

The mutant check of the sign-off command was run on the final testbench
(commit cfdf29b for the top's figures, measured on a copy of the repository
whose bench differed from the committed one in one comment; commit 5d5c6e6
for the partition). Thirty mutants are drawn over all modules and twenty
more in control logic. The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
   * - ``murmanite_dll``
     - 23 of 30 (fail)
     - 16 of 20 (pass)
   * - ``lane_pair``
     - 24 of 30 (fail)
     - 15 of 20 (pass)

Before the added checks the top stood at 21 of 30 and 13 of 20. The checks
added for survivors are exact LANE_STATUS values after bad sync headers and
after a crossing-FIFO overrun, a duplicate count after lost Acks, infinite
posted data credits on one port with its share of traffic checked, the order
of the design's first TS2 against the partner's TS sets, and a full retry
buffer with a partial Ack in x8.

The survivors left at the top fall into three groups. Reset values that no
port can show, because the input of the register is reset or flushed in the
same cycles (``lane_bus`` receive valid, ``rx_deskew`` level, the relock
marker of the descrambler, search progress of the block aligner). Cases that
no input reaches (``replay_control`` write pointer bit 1 on the rollback of a
one-chunk nullified TLP, which a gap cannot produce; ``tx_lcrc`` end flag of a
non-end chunk; a credit release in the same cycle as the port leaving
DL_Active). And two that need new partner behaviour: the TS count clear in
``link_control``, which shows only if the design leaves SDS before the
partner's SDS arrives, and bit 0 of the sequence-table index, which needs a
Nak of an acknowledged number after new writes. At the partition the
survivors are reset values and search offsets of the block aligner, the
reset value of the ordered-set inserter's block type, the scan bypass of a
reset synchronizer (``scan_mode`` is held low in every run) and the first
stage of the lane-enable synchronizer.

No design or RTL was changed to remove a mutant. The open items stand in
``signoff/pending`` under ``mutants:all`` for each level.

Survivors on commit ``1be8827``
===============================

The mutant check was run again on commit ``8fe97c2`` and on the bench of
commit ``cb48f76`` (``signoff run --only design,bench,mutants -j 4``). Both
pass their bars (2 of 2 items) with the same six survivors, listed below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Class
   * - 8, ``lane_bus`` receive valid, reset held off
     - reset value that no port can show
   * - 17, ``tx_lcrc`` end flag, ``q_eop`` stuck at 1
     - end flag of a non-end chunk, which no input reaches
   * - 20, descrambler relock marker, reset held on
     - reset value that no port can show
   * - 28, ``rx_deskew`` level, reset held off
     - reset value that no port can show
   * - 93, block aligner search progress, reset held off
     - reset value that no port can show
   * - 103, ``link_control`` TS1 compare stuck at 1
     - lane 7's copy, which no lane input reaches

Survivor 103 differs from the design only when an ordered set other than
TS1 carries the lane's expected link and lane numbers while the port is in
TS1. Only EIEOS can, with its 00h symbols, and only for lane 0 of port 0
in x1. The mutant that the command draws sits in lane 7's copy, whose
expected numbers no EIEOS, SDS or EIOS carries, so no input reaches it. The
run ``fc_init2`` now holds every x1 partner in TS1 with PAD numbers in each
eighth TS, so that a PAD TS comes before every EIEOS, and fails when a
port leaves TS1. A copy of the RTL with the compare stuck at 1 on every
lane fails that check at cycle 11067 (port 0 left TS1), and a copy with
only lane 7's compare stuck at 1 passes all twelve runs. Neither copy was
committed.
