=========================================================
R29 murmanite_dll: global-route estimate against extraction
=========================================================

R18 lost 60 ps of setup at SS between its repair at global route and its
extracted sign-off timing, and R22 lost more with the SRAM tops opened to
the router. The gap was measured on R18's routed database with
``scripts/timing/parasitic_correlation.tcl`` (commit ``d71ebda``) before
any margin was changed. One session timed the 200 worst setup paths per
group and every pin over 320 ps at SS on the extracted parasitics
(``CORRELATION_SOURCE=extracted``), and a second session timed the same
netlist on a fresh global route made as ``route.tcl`` makes it
(``CORRELATION_SOURCE=estimated``). ``scripts/timing/parasitic_compare.py``
joined the two by net and path.

1. Findings
===========

The larger error was the resizer's own running estimate, not extraction.
After R18's repair at global route the resizer read +3.8 ps of setup at
SS, where a fresh global route of the same netlist read -88.0 ps. The
resizer updates its estimate net by net as it buffers and sizes, and the
nets that it did not touch keep the estimate of the route before repair.

The comparison of the fresh route with extraction gave the figures below,
from which the margins in ``flow/murmanite_dll/setup.tcl`` were set.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Setting that follows
   * - Extracted wire capacitance per um over the kit's figure
     - 1.05 to 1.12 by layer (M6 highest)
     - estimate capacitance scaled by layer
   * - Setup lost from estimate to extraction, 199 worst paths
     - 163 of them at most 10 ps
     - setup margin 10 ps
   * - Wire delay lost on routed nets over 100 um
     - 10 to 26 ps on average
     - wire-length limit 100 um in repair
   * - Slew from estimate to extraction
     - median 28% higher, 90th percentile 76% higher
     - slew margin 25%, drivers over 180 ps upsized
   * - Partition registers at FF, flat against the view
     - 13 ps later
     - 21 ps of hold uncertainty at partition pins in repair

2. Fix
======

Repair at global route now runs on the scaled layer RC, with the margins
above, and repairs once more on a fresh global route of the repaired
netlist, so that its last estimate is one that the router made. Shift-mode
hold repair leaves functional ports alone, since a hold buffer there
lengthens a functional setup path that the shift session does not see
(R22).

3. Not kept
===========

The machine that held R18's database and the two sessions' reports was
replaced, so the report files of this run are not kept. The figures above
are those that the run printed and that were copied into the flow's
settings. The new margins first run in R30.
