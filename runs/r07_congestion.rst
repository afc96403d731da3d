=======================================
r05 to r23: Global-Route Congestion
=======================================

The congestion map of ``r04`` (overflow in 200 um tiles) showed the V/DL
row channel from x = 400 to 2,000 um and the south strip next to the
keep-out. A count of cells by unit showed why: with a placement density of
0.60 the placer spread the egress FIFO (3,366 cells) along the whole south
strip and the refiner and selector through every row channel, so their
wires ran back to the spine along channels that also carry the macros'
data pins.

Wider row channels (``r05``, ``r06``, ``r08``) made it worse, because their
extra rows drew more logic into them. A placement density of 0.80 (``r07``)
kept the logic in the spine and improved timing as well (clk_pix +1.042 ns
at placement against -0.080). The rest came from the south corner and the
global-route reserve:

- a 120 um south channel (``r12``) let the FIFO sit under the side-data
  macro instead of squeezing into the 132 um gap beside the keep-out,
- a 160 um keep-out channel with a 40 um north band (``r20``) widened that
  gap to 164 um at 45.0% utilization,
- a reserve of 0.15 on met1 and 0.10 on met2 to met4 (``r22``, ``r23``)
  replaced 0.45, 0.35, 0.10 and 0.10.

Table 1 gives the main steps.

.. list-table:: Table 1 Overflowed gcells at global route
   :header-rows: 1

   * - Run
     - Change
     - Overflow
   * - ``r04``
     - first floorplan, density 0.60
     - 2,901
   * - ``r07``
     - density 0.80
     - 2,061
   * - ``r10``
     - reserve 0.30 and 0.20 on met1 and met2
     - 780
   * - ``r12``
     - 120 um south channel
     - 485
   * - ``r16``
     - reserve 0.20 and 0.10
     - 177
   * - ``r20``
     - 160 um keep-out channel, 40 um north band
     - 40
   * - ``r23``
     - met1 reserve 0.15
     - 23

The 23 gcells left in ``r23`` exceed the reduced capacity by one track each
and all have free tracks. No setting tried removed them without leaving 45%
utilization (``r17`` reached 15 at 43.6%). The global-route gate therefore
allows 30 such gcells and relies on the detailed route ending with no
marker, which it did in ``r16`` and ``r23``. This departs from starting
detailed routing only with no overflow, and it is listed as open.
