==============================================
R21 murmanite_dll: threshold-swap trial on R18
==============================================

The routed database of R18 was taken through the new ``eco.tcl`` (commit
``e2fc876``, with the hold pass of the commit that follows it) in a
scratch build, without fill or GDS. The stage extracts the routed block
with the kit's rule file, swaps the cells of every setup path within 10 ps
of failing at SS to their SLVT twins, swaps the drivers of pins over
300 ps of slew, and then swaps cells on FF hold paths to RVT where their
setup slack allows. Neither kind of swap changes a footprint or a pin, so
the routed wiring stands.

Its own extraction and timer read exactly the figures of the whole
sign-off run of R18 (R19), which makes the stage's estimate a fair
forecast of sign-off.

.. code-block:: text

   eco_extracted: setup WNS -55.8 ps, TNS -906.4 ps
   eco round 0: 200 endpoints under the margin, 675 cells swapped, SS setup -25.7 ps
   eco round 1: 2 endpoints under the margin, 0 cells swapped, SS setup -25.7 ps
   eco: 45 slew drivers swapped
   eco hold round 0: 277 endpoints under the margin, 17 cells slowed, FF hold -6.4 ps
   eco: setup WNS -25.7 ps, TNS -40.6 ps

The figures before and after the swap are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (R19's run)
     - After the swap
   * - Setup at SS, func (ps)
     - -55.8 (93 endpoints)
     - -25.7 (2 endpoints)
   * - Hold at FF, func (ps)
     - -6.4
     - -6.4

The path left at -25.7 ps ends on ``ce_in`` of retry bank 2 and is SLVT
throughout. Its last net reaches the SRAM pin with 237 ps of slew and
105 ps of wire delay, while the SRAM is clocked 100 ps ahead of the
launching register, so only placement or routing can mend it. The hold
misses at FF end on partition pins behind short paths whose cells are
registers or already RVT, so a swap cannot slow them.

A run of signoff 1.6d on R18's database (``signoff run --only
parasitics,electrical``, 32 minutes) confirmed that the two rows marked
``tool:`` still fail as before: 528 lane nets without parasitics and 525
lane ports without a buffer of their own.
