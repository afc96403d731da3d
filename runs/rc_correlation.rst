====================
Layer RC Correlation
====================

1 Figures of r41
================

The flow estimates a net's capacitance from its length on each routing
layer and its via cuts, with the per-layer and per-via values that
``flow/tech/make_tech.tcl`` writes from ``flow/tech/layers.txt``.
``make rc-correlation`` applies these values to the routed lengths of the
ECO database and compares the result with OpenRCX at the max corner. The
values are the same in every run of this record. On the final run ``r41``
the total holds and the per-net figure misses:

::

    total C      flow 434.40 pF, OpenRCX 425.10 pF, error +2.2 % (limit 5 %)
    nets > 10 fF  81.2 % within 15 % (limit 90 %), median error +1.0 %

Of the 9,625 nets above 10 fF on ``r41``, 1,808 miss. Of these, 1,438 read
high and 370 read low.

2 Error by Net Class
====================

``make rc-classes`` (``scripts/rc_classes.py``) reads the same DEF, layer
RC and OpenRCX SPEF as the check, forms the estimate in the same way and
sorts the nets above 10 fF into classes. The neighbour share of a net is
the part of its wire length that has a wire of another net within 1.25
pitches on either side. The router places met3 and met4 off the track
grid, so neighbours are found by distance. Table 1 gives the classes of
``r41`` that separate the nets most, with the share within 15% of the same
class on ``r31`` beside them.

.. list-table:: Table 1 Error by net class on r41 (nets above 10 fF)
   :header-rows: 1

   * - Class
     - Nets
     - Within 15%
     - Mean error
     - Spread (sd)
     - Misses (of 1,808)
     - ``r31`` within 15%
   * - neighbour share under 20%
     - 3,308
     - 60.7%
     - +14.1%
     - 13.2%
     - 1,301 (72.0%)
     - 72.9%
   * - neighbour share 20 to 40%
     - 3,258
     - 95.2%
     - +1.7%
     - 7.2%
     - 157 (8.7%)
     - 96.7%
   * - neighbour share 40 to 60%
     - 1,947
     - 96.2%
     - -5.6%
     - 5.4%
     - 74 (4.1%)
     - 89.6%
   * - neighbour share 60 to 80%
     - 957
     - 79.2%
     - -11.6%
     - 4.2%
     - 199 (11.0%)
     - 59.4%
   * - neighbour share 80% and more
     - 155
     - 50.3%
     - -15.6%
     - 3.3%
     - 77 (4.3%)
     - 24.2%
   * - spine
     - 4,509
     - 80.7%
     - +4.6%
     - 11.0%
     - 872 (48.2%)
     - 83.7%
   * - beside macro (within 16 um)
     - 1,839
     - 68.2%
     - +3.0%
     - 17.9%
     - 585 (32.4%)
     - 63.9%
   * - column channel
     - 99
     - 17.2%
     - +30.7%
     - 17.7%
     - 82 (4.5%)
     - 16.5%
   * - over macro
     - 30
     - 46.7%
     - +19.2%
     - 17.2%
     - 16 (0.9%)
     - 32.0%
   * - row channel
     - 1,123
     - 89.8%
     - -2.4%
     - 10.3%
     - 114 (6.3%)
     - 86.5%
   * - south band
     - 1,982
     - 93.9%
     - +0.0%
     - 9.6%
     - 120 (6.6%)
     - 90.3%
   * - north band
     - 41
     - 58.5%
     - +15.7%
     - 16.4%
     - 17 (0.9%)
     - 72.3%
   * - fanout 1
     - 3,087
     - 73.8%
     - +1.9%
     - 17.0%
     - 808 (44.7%)
     - 68.8%
   * - via cuts 0 to 4
     - 338
     - 55.3%
     - +11.9%
     - 23.6%
     - 151 (8.4%)
     - 45%

The error follows the neighbours on ``r41`` as it did on ``r31``. Nets
with a neighbour share of 20 to 60% are 95.6% within (94.0% on ``r31``),
and the two tails (under 20%, and 60% and more) hold 1,577 of the 1,808
misses (87%, against 83% on ``r31``). Lone wires read high, up to +95%,
and crowded wires read low, down to -25%. The layout of ``r41`` has fewer
crowded nets than that of ``r31`` (1,112 nets at 60% and more, against
1,529), and its low misses fell from 1,007 to 370. Its lone wires read
higher (+14.1% on average, against +10.5%) and now give 72% of the misses.
The whole spread moved up with them, and the total reads +2.2% where
``r31`` read -1.1%.

The other classes follow from the neighbours. Column channels, the routing
over and beside the macros and the north band carry lone wires, and
single-fanout nets and nets with fewer than five cuts are long straight
runs that keep one surrounding over their whole length. Length, main
layer and nearness to the power stripes leave every class of ``r41``
between 63% and 90%.

On ``r31`` a lone met3 wire extracted at about 0.11 fF/um (``net14268``,
57.6 fF on 540 um) against the 0.196 fF/um of the estimate, while a net
between two neighbours in the spine's met4 bundles extracted at 0.26 fF/um
against 0.185. No choice of per-layer and per-via values follows this
spread, because one constant per layer cannot read a lone wire and a
crowded one alike.

3 Earlier Analysis and Attempt rc4
==================================

The analysis above was first made on ``r31``, which read -1.1% in total
and 81.2% per net (11,246 nets above 10 fF, 2,112 misses, 1,105 high and
1,007 low, median -2.0%). Three earlier attempts had changed only the
per-layer values: rule-derived values (4.5%), a least-squares fit (70.9%)
and a fit weighted by each net's capacitance (81.2 to 83.6%).

Because the crowded tail of ``r31`` is set by the routing, ``rc4`` spaced
the long nets. A non-default rule with 1.05 um spacing on met3 and 1.50 um
on met4 (the gaps that ``layers.txt`` assumes) was given to the 9,800
signal nets whose pins span at least 50 um, on the clock-tree database of
``r31`` before global routing. The rest of the back end ran as in ``r31``
with the same per-layer values, and a rerun of ``r31``'s back end from the
same database gave an identical ECO DEF. Table 2 compares the two.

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
   * - routed length met1 and met2 / met3 and met4
     - 1,454 / 898 mm
     - 1,861 / 588 mm
   * - global-route overflow
     - 12 gcells
     - 4 gcells
   * - clk_pix / clk_fab WNS, extracted at ss
     - +1.574 / +1.288 ns
     - +1.229 / +1.178 ns

The rule removed 388 of the low misses but only 3 of the high ones. The
global router answered it by moving a third of the met3 and met4 wiring to
met1 and met2, so routed length and extracted total grew by 4.2% and
clk_pix lost 0.35 ns. The estimate's bias against the routed block also
changed, and the stage margins would need a new calibration. Of the 1,721
misses left, 931 are lone wires, and 695 of those carry the rule and read
high by 18.6% on average. The rule was therefore not adopted. A met4 track pitch of
1.84 um left the figure at 81.4%, and the same rule on met1 and met2 as
well left 18,176 places where a wire touches another net after the ECO,
which OpenRCX refused (RCX-0577).

4 Attempt rc5 and Run r56: Long Nets on met3 and met4
=====================================================

The third kind of attempt changes the layers that the long nets use. On
``r41`` the nets whose wires span 400 um or more were lone in 49% of cases,
against 33% of shorter nets, and those 309 lone long nets read +25.8% with
27.5% within (224 misses). They spread their runs over all four layers, and
met4 was the least used layer at global route (19.8%), so a run there met
few wires of its own layer. Most of them are buses that travel the same
way. Attempt ``rc5`` held every signal net whose pins span 400 um or more
to met3 and met4 from global route on (485 nets on ``r41``), so that the
buses lie side by side on the upper pair. The figure that this could reach
was known before the run: with every long-net miss removed it would be
83.8%, because 846 misses (47%) are lone nets that span under 200 um,
mostly in the western 300 um of the spine and the cell-free bands.

The per-net layer range is the router's own command, so the change is a
hook and two settings. Table 3 gives the result on the clock-tree database
of ``r41`` (``rc5``) and on the final outline (``r56``, the flow of ``r55``
with the change, 530 nets).

.. list-table:: Table 3 Long nets on met3 and met4
   :header-rows: 1

   * - Figure
     - ``r41``
     - ``rc5``
     - ``r55``
     - ``r56``
   * - nets above 10 fF within 15%
     - 81.2%
     - 81.9%
     - 80.0%
     - 80.9%
   * - total capacitance error
     - +2.2%
     - +1.4%
     - +2.4%
     - +0.9%
   * - lone nets spanning 400 um or more, misses
     - 309, 224
     - 178, 110
     -
     -
   * - overflowed gcells at global route
     - 1
     - 20
     - 19
     - 19
   * - clk_pix / clk_fab WNS after the ECO (ns)
     - +1.416 / +0.759
     - +1.853 / +1.132
     - +1.640 / +1.272
     - +1.406 / +1.259

The lone long nets halved, but part of the gain came back as long nets that
now crowd (misses from 10 to 58 on ``rc5``), and the short lone nets did
not move. On the final outline the change gains 0.9 points and costs
clk_pix 0.23 ns, so it is not in the flow.

5 Status
========

The per-net figure stays open at 80.2% on the final run ``r62`` against
the 90% target, and the total holds at +2.8%. Between ``r55`` and ``r62``
the figure moved with the layout alone: 80.0% on ``r55``, 79.4% on
``r57`` (a stronger antenna repair in the ECO), 80.7% on ``r61`` (the
clock tree's region buffers) and 80.2% on ``r62`` (the ECO's antenna repair
to 10% of each limit). Three kinds of attempt have been made: fits
of the per-layer values (70.9 to 83.6%), a spacing rule on long nets
(``rc4``, 85.5%) and a layer range for long nets (``rc5`` and ``r56``,
81.9% and 80.9%). The limit is neighbour density. Lone wires read high and
crowded wires read low, the lone class holds most of the misses, and one
constant per layer cannot follow both ends.

Every figure comes from one routing of one placement per run, and only the
max corner was correlated. Sign-off, DRC, LVS, the antenna check and the
stage-margin check were not run on ``rc4``, ``rc5`` or ``r56``.
