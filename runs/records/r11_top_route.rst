==========================================================
R11 murmanite_dll: clock tree, global and detailed routing
==========================================================

The top was taken from R08's stitched database by ``make murmanite_dll-final``
at 8 threads, with the routed partition of R09 as its views. The clock tree
stage placed the ``core_clk`` trunk from the west entry to a tap above the
keep-out, built the register tree below the tap nets, a matched branch to
the four partition pins and one branch for the nine SRAMs, and padded each
branch to its target in four rounds.

.. code-block:: text

   partition view ss: 167.6 ps of insertion in its clock tree arcs
   core_clk: 24769 registers, 13 macro pins, 4 partition pins
   group                                   min     mean      max   spread
   ss core_clk registers                 461.4    487.2    526.9     65.4
   ss SRAM lead on registers              21.0     45.7     57.8     36.8
   ss partition core_clk pins            329.8    330.1    330.3      0.4
   ff SRAM lead on registers              10.9     25.8     32.0     21.1
   cts_tree: setup WNS -838.3 ps, TNS -223754.6 ps
   hold repair: 2023 buffers
   cts: setup WNS -16.7 ps, TNS -26.5 ps
   shift repair: 1189 cells added
   shift: setup WNS 537.2 ps, TNS 0.0 ps
   global route: 366 s
   global route: 0 congested edges

The tree stage's first slack (-838 ps) is read before the SDC is applied
again with the built tree, so the port budgets still count from ideal
clocks there. After hold repair at FF (2,023 buffers) and setup repair at
SS the top's own paths read -16.7 ps with placement parasitics. The shift
session then added 1,189 cells, nearly all hold buffers on the chains'
scan inputs, which the functional session does not time.

Global route ended with no congested edge. The nets that cross the retry
bank columns use 2.6% to 20.4% of their 6,749 free tracks (review case
DR-9). With global-route parasitics and no repair at this stage, the top's
own paths read -143 ps of setup at SS (the transmit framer) and hold reads
-29 ps at SS and -227 ps at FF. The worst setup figure of the stage,
-853 ps, is on the ``tx_data`` pins against the forwarded clocks, which the
top times through the partition's Liberty view, where the data's launch and
the forwarded clock are two unrelated arcs. The flat clock script of R12
reads those pins within 16 ps of their clocks.

Detailed route ran on 14 threads, in 2,380 s with about 23.7 GB at its
peak. A trial of the same stage at 8 threads had needed 28 minutes for the
first pass alone. The router's passes went as listed, and the antenna check
found no net.

.. code-block:: text

   Completing 100% with 28961 violations.
   Completing 100% with 4590 violations.
   Completing 100% with 2748 violations.
   Completing 100% with 82 violations.
   Completing 100% with 3 violations.
   Completing 100% with 2 violations.
   Completing 100% with 0 violations.
   Total wire length = 1386768 um.
   Total number of vias = 1643359.
   detailed route: 2380 s
   detailed route: 0 DRC violations

The final stage then filled the rows, extracted the parasitics (154,258
nets) and wrote the database, netlist, SPEF, both modes' SDC and a GDS
merged with the partition's (about 300 MB), in about 27 minutes. Not
measured in this run: timing with the extracted parasitics (the stage's
corner reports were still running when this record was written), the flat hierarchy on
routed inputs, DRC and LVS of the top's GDS, and the top's whole sign-off
run. Hold at FF was -227 ps at
global route with no repair there, so the routed top is not expected to
meet hold before a repair step after global route is added.
