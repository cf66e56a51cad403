=========================================================
R27 murmanite_dll: register names kept at top synthesis
=========================================================

The top is synthesized by a script of its own, which reads the RTL
without implicit memories, splits the nets before flip-flop mapping and
names every flip-flop after the register bit that it drives. The RTL is
that of R18 (commit ``3481585``, unchanged since), and the flow is that of
commit ``fec93a6``. The partition's synthesis script is unchanged, and the
partition's synthesis stamp reads ``9592fec4...bcfc`` before and after the
change, computed from the Makefile's recipe and confirmed by running the
stamp target, which left the stamp untouched.

The RTL comparison reads the final database, not the synthesis netlist.
``make rtl-murmanite_dll`` therefore links ``synth.v`` unplaced into
``build/rtl_synth`` and runs ``signoff run signoff/murmanite_dll.toml
--only rtl -j 4`` on it with ``-D build=build/rtl_synth``.

1 Entries of one-bit arrays
===========================

The trial synthesis that kept register names left nine registers
different: ``u_tx_lcrc.end_null[0]`` to ``[7]`` and ``end_null_now``.
``end_null`` is declared ``logic end_null [8]``. read_slang packs such an
array with entry 0 in bit 7, and its driver cells still name the entry
(``$driver$end_null[0]`` drives bit 7). splitnets then names the nets by
bit, so the flip-flop named ``end_null[0]`` held entry 7. The comparison
names the entries of an RTL array by index, as its list of unproved points
shows for ``u_tx_lcrc.residue[1][...]``. It therefore paired each entry
with its mirror, whose write enable decodes the other port, and
``end_null_now``, which reads ``end_null[d_port]``, took its next state
from the wrong entries. The cause lies in the synthesis names, not in the
RTL or in the comparison.

Multi-bit arrays are named by flat bit index (``end_shift[15]``) and do
not collide with the comparison's names (``end_shift[7][1]``), so they are
paired by function. Only one-bit arrays carry a flat name that is also an
entry name. The script reads the entry of each one-bit driver cell before
synthesis and, after splitnets, renames each bit to its entry. The
renames are written to ``reports/synth_entries.txt``, as listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Array
     - Bits renamed
   * - ``u_tx_lcrc``
     - ``end_null [8]``
     - all 8 (bit 7 to entry 0 and so on)
   * - ``u_tx_sequencer``
     - ``ahead_free_hdr [3]``, ``ahead_free_data [3]``
     - bits 0 and 2 of each

The script stops if the renamed bits of a unit do not map onto
themselves, since a rename would then take the name of a register that
keeps its own. ``make synth-names-selftest`` runs it on
``tests/cases/synth_mixed_entries.sv``, whose entry 0 is not a register,
and expects that stop.

2 Results
=========

The figures of this synthesis against R19's are listed below. Cells are
the sign-off size check's count, run with ``--only size``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (R18 synthesis)
     - R27
   * - Cells at synthesis
     - 150,661
     - 160,868
   * - Logic cells, buffers and ties aside
     - 138,260
     - 146,103
   * - Flip-flops
     - 25,990
     - 26,282
   * - Flip-flops without a register name
     - 25,990 (all)
     - none
   * - Yosys time and peak memory, from ``synth.log``
     - 208 s, 463 MB
     - 227 s and 254 s, 479 MB

Yosys's own statistics count 13 cells more in both netlists (150,674
and 160,881). ``make murmanite_dll-synth`` took 229 s and 256 s of wall
time in two runs, which wrote identical netlists. The partition's script,
run on the same RTL beside the second run, wrote R18's netlist byte for
byte in 273 s. The growth is therefore the script's alone, and the times
mostly follow the load of the shared machine.

The 7,843 added logic cells come from arrays built as registers with
their own write decoding, mostly in the transmit framer, the hold buffer,
the replay control and the sequencer. The 292 added flip-flops are in the
transmit framer (218), the transmit LCRC (64) and the block scheduler
(10). The size check passes with 146,103 cells against 420,000.

The RTL comparison on the unplaced netlist gave the following.

.. list-table::
   :header-rows: 1

   * - Item
     - R19 (final netlist of R18)
     - R27 (unplaced synthesis netlist)
   * - ports
     - pass
     - pass
   * - outputs
     - 2 of 593 differ
     - 593 of 593 equal
   * - registers
     - 1,167 of 17,283 differ, 9,336 RTL registers unpaired
     - 26,458 of 26,458 equal, none unpaired
   * - clocks, resets
     - 16,911 of 16,911
     - 26,291 of 26,291
   * - macros
     - 32 of 3,123 inputs differ
     - 3,123 of 3,123 equal
   * - points not proved
     - not read
     - none
   * - time
     - 4,470 s
     - 1,139 s

The run ended with ``SIGNOFF FAIL`` on its seventh item alone, which
asks for the pending row ``murmanite_dll:rtl`` to be removed because
nothing fails under it. ``--only design,bench -j 4`` passed both checks
(24 of 24 bench items, 971 and 978 beats per 1000 cycles).

3 Not covered
=============

The back end has not been run on this netlist, so placement, scan
insertion, clock tree and repair have not been seen to keep the names,
and the whole run's comparison on a final database is still to come. The
gate-level bench needs a final netlist and was not run.

In the trial netlist, ``ahead_free_hdr`` and ``ahead_free_data`` also held
entries 0 and 2 under each other's names, yet the comparison did not
report them different. Its pairing of renamed registers may have found the
right partners there. The cause was not examined further, and the renames
above make the names right in either case.
