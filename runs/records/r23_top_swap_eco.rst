============================================
R23 murmanite_dll: threshold-swap ECO on R18
============================================

The flow of commit ``8611088`` takes R18's routed top through the eco
stage (``eco.tcl``) and the final stage, which now opens ``eco``. The
clock tree, global route, repair and detailed route are R18's, byte for
byte. The eco stage repeated the trial of R21 exactly.

.. code-block:: text

   eco_extracted: setup WNS -55.8 ps, TNS -906.4 ps
   eco round 0: 200 endpoints under the margin, 675 cells swapped, SS setup -25.7 ps
   eco: 45 slew drivers swapped
   eco: 720 cells on SLVT, 0 restored for hold
   eco: 17 cells on RVT for hold, 0 restored for setup
   slack at ss: setup -25.7 ps, hold 18.6 ps
   slack at ff: setup 4.0 ps, hold -6.4 ps
   gds: 38 s, 292301678 bytes

The last two slack lines come from the final stage's reports, one corner
a session. The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18
     - R23
   * - Setup at SS, func (ps)
     - -55.8, TNS -906.4
     - -25.7, TNS -40.6
   * - Hold at FF, func (ps)
     - -6.4
     - -6.4
   * - Cells swapped
     - none
     - 720 to SLVT, 17 to RVT
   * - Cell area before fill (um2)
     - 23,512.3
     - 23,512.3
   * - SLVT share in the final stage's cell mix
     - 3.9%
     - 4.4%

The swaps change no wire, but the stage extracted the block in its own
session and saved the database after it, and extraction had rewritten the
routed wires in place: the DEF of ``eco.odb`` held 425,575 wire segments
against the 3,397,714 of R18's routed database. The whole sign-off run of
this database (R24) found the damage in DRC.

Commit ``e40240d`` moves the extraction into a session of its own
(``extract.tcl``). The stage run again on R18 then read the same slack
(-25.7 ps, TNS -40.6 ps), and the DEF written from its database has a NETS
section byte-identical to that of R18's routed database, with 737
components on another threshold flavour (``write_def`` of both databases,
compared by checksum). That database has had no sign-off run, so the final
stage opens the routed database again.
