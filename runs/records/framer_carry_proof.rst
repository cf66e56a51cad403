============================================
Transmit framer carry storage: formal proof
============================================

``tx_framer`` keeps for every port a held count (``carry_count``, selected a
cycle ahead as ``held_ahead``) and up to seven carry DWs (``carry_store``,
``carry_work``), so that a chunk which does not fit behind the held DWs
wraps into the port's next beat. A SymbiYosys proof shows that under the
guarantees of the units upstream the held count of every port stays 0 in
every port mode. The held count therefore never reaches 7, no beat takes a
DW from ``carry_work``, and no slot forms a carry (``carry_next_count`` is 0
whenever a slot is sent). The carry words are written every slot but never
read into a beat. ``carry_open`` is not carry storage. It marks a packet in
progress and is set between the chunks of every packet longer than one
chunk, so nothing is claimed for it.

The proof is run with ``make formal-framer-carry`` (``mk/formal.mk``) from
``formal/tx_framer_carry.sby``. The checker ``formal/tx_framer_carry_check.sv``
is bound into ``tx_framer``, and the unit itself is read unchanged. The
pending item ``framer_carry`` is not changed by this record.

1 Assumptions
=============

The checker constrains only the framer's inputs, as listed below. Every other
input is free in every cycle: ``dl_state``, the block schedule's ``f_send``,
``f_mark_here``, ``f_room`` and ``f_stream``, all replay and retry-buffer
inputs, all DLLP inputs, and ``c_len``, ``c_sop``, ``c_eop``, ``c_nullify``
and ``c_data``. The proof therefore holds for any slot, DLLP and replay
traffic and for any order of ports within the calendar's set.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Assumption
     - Formal statement
     - Source
   * - Reset
     - ``rst_n`` is low in the first cycle. Later resets are free.
     - Every unit of the transmit datapath resets from the same ``rst_n``.
   * - Chunk size
     - ``c_valid`` implies ``c_count`` <= 8.
     - ``tx_lcrc``. A main chunk has ``main_count`` <= 8 by construction. A
       tail chunk has ``c_count`` = ``link_dw`` - 8, where ``link_dw`` is the
       end count plus 2 plus the nullify flag of the port's last chunk.
       ``tx_sequencer`` issues a tail (``ACT_TAIL``) only after
       ``emit_tail_next``, that is ``out_dw + out_null`` >= 7 with ``out_dw``
       <= 8, so a tail holds 1 to 3 DW. This holds of the RTL only, because
       the subtraction is not guarded and a tail behind a shorter end would
       wrap to 9 DW or more.
   * - Slot order
     - If ``rst_n`` was high in the previous cycle, ``c_port`` equals the
       previous ``next_port``.
     - ``tx_lcrc`` registers ``c_port`` from ``q_port``, which it gives out
       as ``r_port``, the framer's ``next_port``.
   * - Calendar ports
     - ``c_port`` and ``next_port`` are below N (1, 2, 4 or 8 ports).
     - ``tdm_calendar`` gives ``slot_port`` = ``slot & port_mask``, carried
       by ``i_port`` (``tx_ingress``), ``s_port`` (``tx_sequencer``),
       ``d_port`` and ``q_port`` (``tx_lcrc``). Interface specification,
       section 2.
   * - Ingress budget
     - A chunk that arrives for a port outside DL_INACTIVE finds fewer than
       8/N chunks of that port accepted and not yet taken (``new_take``),
       counted from the port's last DL_INACTIVE cycle.
     - ``tx_ingress`` grants a slot only while ``port_count`` + 1 fits
       ``port_budget`` = 8 >> ``port_mode``, and ``port_count`` counts a
       chunk from its grant to ``take_valid``. A chunk that was emitted is
       never released. The count starts at zero on a flush, which is exact
       only if the chunks still in the sequencer and LCRC stages (at most
       four cycles) reach the framer while the port is inactive and are
       dropped. ``link_control`` holds DL_INACTIVE while training is out of
       L0, and L0 is reached only through TS2 with 16 TS2 sets sent, which
       takes at least 17 cycles.

2 Proof
=======

Each port mode is a task of its own, proved by 1-induction with yices. The
induction rests on the invariants below besides the properties themselves.

* ``last_now`` and every ``replay_last`` are at most 8, so a replayed chunk
  holds at most 8 DW.
* An entry of the pool that has been written since power-up holds a count of
  at most 8, every held entry has been written, and a valid candidate holds
  a count of at most 8.
* A shadow of the queues gives every held entry a rank in its owner's queue
  and every queue its entries by rank. It must agree with ``queue_head``,
  ``queue_tail``, ``entry_next``, ``entry_free``, ``entry_owner`` and
  ``queue_count`` until every entry has been written. The queues can break
  only by an allocation from a full pool, and a full pool means that every
  entry holds a chunk, so the candidate never reads a power-up value.
* ``head_ahead`` and ``cand_valid`` match the port announced a cycle ahead,
  and each port's accepted chunk count equals its ``queue_count``.

A first version counted the held entries of every owner against the queue
counts. The solver could not settle those sums (no induction step finished
within 15 minutes), and the shadow compares indices instead. The reach tasks
show that the assumptions leave the intended traffic in: a chunk of 8 DW is
taken, a port's queue reaches its budget, every entry is written, and
outside x1x8 a pop loads the second queued chunk as candidate.

The table below gives the tasks of ``make formal-framer-carry`` at commit
``7c98f48``, run with 4 processes and ``nice -n 10`` (wall time of each task,
the tasks overlapping). The whole target took 18 s.

.. list-table::
   :header-rows: 1

   * - Task
     - Mode
     - Kind
     - Result
     - Time (s)
   * - ``x8``
     - 1 port, 8 chunks
     - prove
     - PASS
     - 15
   * - ``x4x4``
     - 2 ports, 4 chunks each
     - prove
     - PASS
     - 14
   * - ``x2x4``
     - 4 ports, 2 chunks each
     - prove
     - PASS
     - 15
   * - ``x1x8``
     - 8 ports, 1 chunk each
     - prove
     - PASS
     - 16
   * - ``x8_reach`` to ``x1x8_reach``
     - each mode
     - cover, 14 steps
     - PASS
     - 15 to 17
   * - ``wide_chunk``
     - x8, chunks up to 9 DW
     - BMC, 8 steps
     - FAIL (expected)
     - 17

3 Negative run
==============

``wide_chunk`` weakens the chunk size assumption to 9 DW. Its counterexample
reaches a carry in the first cycle after reset, as shown below (port 0 in
DL_FC_INIT2, the pool empty).

.. code-block:: text

   step 0  rst_n 0
   step 1  rst_n 1  c_valid 1  c_port 0  c_count 9  c_len 0  f_send 1  f_stream 1  f_room 0
           new_take 1  take_chunk 1  held 0  total 9  carry_next_count 1
   failed  tx_framer_carry_check.sv:126  carry_next_count == 0  step 1

``carry_count[0]`` would hold 1 from step 2. Three further runs outside the
make target dropped the slot order, the calendar ports and the ingress budget
in turn, in x8 and x4x4. Each made the induction step fail on a queue
invariant. This shows that the proof uses them, but none of these runs was
taken to a counterexample of the carry itself.

4 Not checked
=============

* The assumptions are read from the upstream RTL, not proved. No formal run
  covers ``tx_sequencer``, ``tx_lcrc``, ``tx_ingress`` or ``link_control``.
* A change of ``PORT_MODE`` is not covered. Each task holds one mode from
  reset, and the mode changes only while every link is disabled, when every
  port of the framer is flushed.
* Once every pool entry has been written the queue shadow is no longer
  checked, so the proof says nothing about queue order from then on. The
  carry result does not depend on it.
* The proof does not decide whether the carry logic may be removed.

5 After x1 pairing
==================

The framer now pairs TLPs in x1, so the held count leaves 0 there by design
(record ``tx_x1_pace.rst``). ``make formal-framer-carry`` no longer
elaborates: the checker binds the pool of 8 entries with 3-bit indices,
which is now 32 entries with 5-bit indices, and its x1 budget of one chunk
is now 4. A scratch run outside the repository bound a small checker with
the new budget and the held-count assertion alone into the new RTL, and
bounded model checking in x1 failed it at step 17, as expected. In the
other modes the held count still stays 0, and the room check of a port
with consecutive slots (x8) relies on it, but no proof covers the new pool.
