=====================================
Runs r32 to r37: Floorplan at 45%
=====================================

1 Starting Point
================

Run ``r31`` had a 44 um north band, a 180 um keep-out corridor and the
egress pins under the first macro column. Its die of 2,416.84 x 1,523.20 um
(3,681,331 um2) missed the die-area goal of 3,660,000 um2, the free area
was 43.4% used, and 12 gcells overflowed at global route. Each run below
changed one thing from the committed flow and was judged at global route.

2 Runs
======

``r32`` put the V row's read-capture flops in rows 2 um above the macros.
The 20 um strip that was tried first lost its rows, because tap insertion
drops rows in a strip under 14 um between a macro and the core edge, so the
strip is 26 um. The die shrank to 3,635,314 um2, and 30 gcells overflowed,
all in the corridor beside the keep-out::

   violation type: Vertical congestion
       bbox = (248.4000, 193.2000) - (255.3000, 200.1000) on Layer -
   ... 23 more at y 179 to 200 um, x 248 to 421 um

``r33`` spread the egress pins east under the first two macro columns, so
that the FIFO lies along the south channel. The FIFO entries in the corridor
fell from 386 to 111, and the overflow from 30 to 6. Three of the six lay
at the south-west corners of the side-data macros, in gcells that the macros'
bottom edges covered by half. ``r34`` snapped those edges 0.8 um above a
gcell line, as the tracker macros' top edges are, and 2 gcells overflowed.

At 43.5 to 44.2% the least outline is set by the corridor (180 um) and the
south channel (120 um). ``r35`` narrowed the corridor to 165 um, which gives
45.0%. Over six placement draws the overflow ranged from 1 to 50. Of the
nets that crossed the corridor, 166 of 355 were scan hops: the chain whose
band spanned the corridor crossed it 192 times, because a half band was
ordered by x alone. ``r36`` stitched each half band in 40 um columns. The
crossings fell to 9 and the chains to half their length (chain 7 from 56 to
23 mm), and at 180 um the overflow was 2. At 165 um it was still 23, now
where the spine's wires turn into the row channels beside the side-data
macros.

``r37`` lowered the south channel to 103 um instead, which gives 45.0% at
the 180 um corridor. Over nine draws 5 to 76 gcells overflowed, and the two
draws routed in detail (5 and 7 gcells) kept 13 router markers each. They
lay on met4 at the tracker macros' south faces, where the grid's met4 straps
now end 0.6 um from the macro edge (13 um at a 120 um channel)::

   violation type: Short   srcs: net:net2918 inst:u_vtrack_dl.u_sram_lo.u_macro
   violation type: Metal Spacing   srcs: net:VGND net:net3241

3 Outcome
=========

Table 3.1 compares the outlines.

.. list-table:: Table 3.1 Outlines
   :header-rows: 1

   * - Run
     - Die (um)
     - Die area (um2)
     - Utilization
     - Overflow
     - Detailed route
   * - ``r31``
     - 2,416.84 x 1,523.20
     - 3,681,331
     - 43.4%
     - 12
     - clean
   * - ``r36``, committed
     - 2,416.84 x 1,504.16
     - 3,635,314
     - 43.5%
     - 1 to 2
     - clean
   * - ``r35``
     - 2,405.34 x 1,504.16
     - 3,617,871
     - 45.0%
     - 1 to 50
     - not run
   * - ``r37``
     - 2,416.84 x 1,490.56
     - 3,602,450
     - 45.0%
     - 5 to 76
     - 13 markers

The committed floorplan is that of ``r36`` with the 180 um corridor and the
120 um south channel, and the die meets its goal. Utilization stays at
43.5%, below the 45% target, and the miss is listed as pending. Three
outlines reach 45% (``r35``, ``r37`` and the 165 um corridor of ``r36``),
and each fails at routing. A grid of macro halos around the core straps,
which could have cleared ``r37``'s markers, stopped the floorplan
(PDN-0008, a halo over rows) and was not pursued. The residual overflowed
gcell of the committed floorplan lies at the mouth of the row channel
between the V and DL rows (434.7, 1000.5 um).
