==================================================
R20 murmanite_dll: ECO on the extracted parasitics
==================================================

The ECO stage (``eco.tcl`` of commit ``c2fcfb2``, then ``route_detail.tcl``)
ran on the routed top of R18. It extracted the routed database, freed the
scan inputs' case analysis for slew repair, upsized the drivers still over
250 ps, and repaired setup and hold with 10 ps of margin each, both corners
loaded. The second session repaired shift-mode hold, removed every signal
and clock wire, and routed the block again on fourteen threads.

.. code-block:: text

   eco_extracted: setup WNS -55.8 ps, TNS -906.4 ps
   [INFO RSZ-0038] Inserted 108 buffers in 116 nets.
   eco: 135 drivers of pins over the slew limit, 117 swapped to a stronger cell
   [INFO RSZ-0051] Resized 62 instances: 19 up, 0 up match, 0 down, 43 VT
   [INFO RSZ-0032] Inserted 862 hold buffers.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   eco: detailed route 3863 s, 0 DRC violations

The routed result was extracted and reported one corner a session, as
before the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (before)
     - After repair, old parasitics
     - R20 (routed again)
   * - Setup at SS, func (ps)
     - -55.8
     - +10.2
     - -59.6
   * - Hold at FF, func (ps)
     - -6.4
     - +10.0
     - -20.1
   * - Top registers at SS, min, max, spread (ps)
     - 464.3, 545.8, 81.5
     - not changed
     - 464.5, 551.7, 87.1
   * - Partition clock pins at SS (ps)
     - 372.3 to 391.7
     - not changed
     - 359.7 to 411.2
   * - Router violations
     - 0
     -
     - 0

The ECO left the top worse. Repair judged the nets that it created with
no parasitics at all: the session had read the extraction and had no
parasitic estimate set, so each new buffer's net counted as a wire of no
length (EST-0027). The new worst setup path ends at the chip enable of
retry bank 3 behind a chain of repair buffers, whose nets add 36 to 96 ps
each once routed. The second cause is the new route of the clock nets: the
partition pins now spread over 51.5 ps at SS, against 19.4 ps, and the
worst hold miss at FF is the input ``u_pair1/tx_beat_data[76]`` of the
latest partition.

The final stage opens the routed database of R18 again (commit
``dd683e2``), and the ECO stays on demand. Run again from that database,
the final stage wrote a database and netlist identical to R18's, byte for
byte. It now sets the placement
estimate as the source for the nets it changes before reading the
extraction. That change has not run. A whole sign-off run of the R20
database was started and stopped after eight minutes, once the flow's own
reports showed it worse than R18. The shift simulation of the top's chains
ran on the R20 netlist, whose chains are those of R18 with the ECO's
buffers added.
