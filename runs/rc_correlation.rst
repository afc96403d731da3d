========================================
r31 and rc4: Layer RC Correlation
========================================

1 Figures of r31
================

The flow estimates a net's capacitance from its length on each routing
layer and its via cuts, with the per-layer and per-via values that
``flow/tech/make_tech.tcl`` writes from ``flow/tech/layers.txt``.
``make rc-correlation`` applies these values to the routed lengths of the
ECO database and compares the result with OpenRCX at the max corner. On
``r31`` the total holds and the per-net figure misses:

::

    total C      flow 461.96 pF, OpenRCX 466.95 pF, error -1.1 % (limit 5 %)
    nets > 10 fF  81.2 % within 15 % (limit 90 %), median error -2.0 %

Of the 11,246 nets above 10 fF, 2,112 miss: 1,105 read high and 1,007 read
low. The three earlier attempts changed only the per-layer values:
rule-derived values (4.5%), a least-squares fit (70.9%) and a fit weighted
by each net's capacitance (81.2 to 83.6%).

2 Error by Net Class
====================

``scripts/rc_classes.py`` reads the same DEF, layer RC and OpenRCX SPEF as
the check, forms the estimate in the same way and sorts the nets above
10 fF into classes. The neighbour share of a net is the part of its wire
length that has a wire of another net within 1.25 pitches on either side.
The router places met3 and met4 off the track grid (under 5% of their
length lies on a track), so neighbours are found by distance. Table 1 gives
the classes that separate the nets most.

.. list-table:: Table 1 Error of r31 by net class (nets above 10 fF)
   :header-rows: 1

   * - Class
     - Nets
     - Within 15%
     - Mean error
     - Spread (sd)
     - Misses (of 2,112)
   * - neighbour share under 20%
     - 3,889
     - 72.9%
     - +10.5%
     - 13.9%
     - 1,053 (49.9%)
   * - neighbour share 20 to 40%
     - 3,549
     - 96.7%
     - -0.9%
     - 6.8%
     - 117 (5.5%)
   * - neighbour share 40 to 60%
     - 2,279
     - 89.6%
     - -8.3%
     - 5.4%
     - 237 (11.2%)
   * - neighbour share 60 to 80%
     - 1,289
     - 59.4%
     - -14.2%
     - 4.2%
     - 523 (24.8%)
   * - neighbour share 80% and more
     - 240
     - 24.2%
     - -18.1%
     - 4.1%
     - 182 (8.6%)
   * - spine
     - 6,501
     - 83.7%
     - -0.8%
     - 10.7%
     - 1,059 (50.1%)
   * - beside macro (within 16 um)
     - 1,641
     - 63.9%
     - +2.0%
     - 19.7%
     - 592 (28.0%)
   * - column channel
     - 91
     - 16.5%
     - +30.9%
     - 17.8%
     - 76 (3.6%)
   * - over macro
     - 25
     - 32.0%
     - +22.7%
     - 15.4%
     - 17 (0.8%)
   * - row channel
     - 1,144
     - 86.5%
     - -4.0%
     - 11.0%
     - 155 (7.3%)
   * - south band
     - 1,656
     - 90.3%
     - -1.1%
     - 10.9%
     - 161 (7.6%)
   * - north band
     - 188
     - 72.3%
     - +7.8%
     - 14.5%
     - 52 (2.5%)
   * - fanout 1
     - 3,618
     - 68.8%
     - -1.4%
     - 17.6%
     - 1,128 (53.4%)
   * - fanout 2
     - 2,596
     - 84.9%
     - -2.8%
     - 11.1%
     - 391 (18.5%)
   * - fanout 5 to 8
     - 1,478
     - 92.5%
     - +0.4%
     - 9.0%
     - 111 (5.3%)
   * - main layer met1
     - 2,997
     - 87.7%
     - +0.7%
     - 11.8%
     - 369 (17.5%)
   * - main layer met4
     - 2,420
     - 75.2%
     - -1.5%
     - 12.7%
     - 601 (28.5%)

The error follows the neighbours. Nets with a neighbour share of 20 to 60%
are 94% within, and the two tails hold 83% of the misses. Lone wires read
high, up to twice the extracted value, and crowded wires read low, down to
-29%. OpenRCX gives a lone met3 wire about 0.11 fF/um (``net14268``, 57.6
fF on 540 um) against the 0.196 fF/um of the estimate for met3, while a net
that runs between two neighbours in the spine's met4 bundles reads 0.26
fF/um against 0.185. The other classes follow from this. Column channels,
the routing over and beside the macros and the north band carry lone wires,
and single-fanout nets are long straight runs that keep one surrounding
over their whole length. Length, main layer and nearness to the power
stripes leave every class between 63% and 90%. Via count does the same,
except for the 438 nets with fewer than five cuts (45% within), which are
long lone runs.

No choice of per-layer and per-via values can follow this spread. The
values that give the highest share on ``r31`` itself, found by search with
negative via values allowed, reach 85.4%, so a layer-above term, a via or
pin-access capacitance, or any refit of the constants stays short of 90% on
this layout.

3 Attempt rc4
=============

The crowded tail is set by the routing, so ``rc4`` spaces the long nets. A
non-default rule with 1.05 um spacing on met3 and 1.50 um on met4 (the gaps
that ``layers.txt`` assumes for these layers) was given to the 9,800 signal
nets whose pins span at least 50 um (half perimeter), on the clock-tree
database of ``r31`` before global routing. Global route, detailed route,
finishing and ECO then ran as in ``r31``, with the per-layer values
unchanged. A rerun of ``r31``'s back end from the same database gave an
identical ECO DEF, so the differences in Table 2 come from the rule alone.

.. list-table:: Table 2 r31 and rc4 (ECO database, max corner)
   :header-rows: 1

   * - Figure
     - ``r31``
     - ``rc4``
   * - nets above 10 fF within 15%
     - 81.2%
     - 85.5%
   * - misses high / low
     - 1,105 / 1,007
     - 1,102 / 619
   * - total capacitance error
     - -1.1%
     - -0.8%
   * - OpenRCX total capacitance
     - 466.95 pF
     - 486.70 pF
   * - routed length met1 and met2 / met3 and met4
     - 1,454 / 898 mm
     - 1,861 / 588 mm
   * - global-route overflow
     - 12 gcells
     - 4 gcells
   * - clk_pix / clk_fab WNS, extracted at ss
     - +1.574 / +1.288 ns
     - +1.229 / +1.178 ns
   * - clk_pix hold WNS at ff
     - +0.099 ns
     - +0.089 ns
   * - detailed route / ECO run time, 4 threads
     - 43 / 27 s
     - 111 / 90 s
   * - best share that per-layer values can reach
     - 85.4%
     - 90.1%

The rule removed 388 of the low misses but only 3 of the high ones. The
global router answered the spacing by moving a third of the met3 and met4
wiring to met1 and met2, so the routed length and the extracted total both
grew by 4.2% and clk_pix lost 0.35 ns. The estimate that placement, the
clock tree and global-route repair use is not changed by the rule, but its
bias against the routed block is, so the stage margins would need a new
calibration. The rule belongs to the routing stage (``create_ndr`` and
``assign_ndr`` ahead of ``global_route``) and is not in the flow.

Two other steps were measured and dropped. A met4 track pitch of 1.84 um
in place of 0.92 um left the figure at 81.4%, because the track grid does
not place met3 and met4 wires. The same rule with 0.49 um on met1 and
0.63 um on met2 as well routed without markers, but the ECO's re-route
left 18,176 places where a wire touches another net, and its extraction
refused the layout (RCX-0577). At the
finishing stage that variant read 84.4% and +2.2%, against 81.9% and -0.5%
for ``r31`` and 86.2% and +0.1% for ``rc4``.

4 Limit
=======

After ``rc4`` the nets with a neighbour share under 20% hold 931 of the
1,721 misses (54%). Of these, 695 carry the rule. Their neighbours now lie
at the rule's gap or farther, and the per-layer values, fitted to the
closer neighbours of ``r31``, read them high by 18.6% on average. Values
derived again for the spaced layout would move this group. The best
per-layer values for the layout of ``rc4`` reach 90.1%, but only as an
optimum on that one run, and a refit weighted by each net's capacitance,
as in the earlier attempts, reaches 87.1%. The other 236 are lone wires as
in ``r31``, and of the 820 such nets only 71% are within. No routing rule
gives them neighbours, and a per-layer value that suits them lies up to 45%
below the one that suits the typical wire.

The per-net figure therefore stays open at 81.2% on ``r31``, limited by the
lone-wire class, which no per-layer value can follow together with the
crowded wires. ``rc4`` raises it to 85.5% at the cost in length and timing
given above. The total holds in every run.

Sign-off, DRC and LVS, the antenna check and the stage-margin check were
not run on ``rc4``, and every figure comes from one routing of one
placement. The min corner was not correlated.
