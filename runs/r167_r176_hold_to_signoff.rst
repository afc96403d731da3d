==================================================
Runs r167 to r176: Hold Repaired to Sign-off
==================================================

Release 1.9 keeps the RTL and the netlist of release 1.8 (byte for byte,
checked with ``cmp`` after the constraints changed) and changes how the
flow reads and repairs hold. Release 1.8 repaired hold to guard bands:
none at the tree stage, 0.08 ns at global route, 0.09 ns in the ECO, and
port hold against minimum delays 0.10 ns below sign-off's. Its committed
draws ended with 419 (wide) and 404 (square) hold buffers, and square
draw 2 failed sign-off's register clock slew (155.8 ps). Timing is
sign-off's at ss_100C_1v60 (setup), ff_n40C_1v95 and tt_025C_1v80 (hold)
unless it is called the flow's. Release 1.8's draws are those of run
``r161``, its committed draws wide draw 1 and square draw 3 (``r162``),
and release 1.7's ``r144`` (wide) and ``r151`` (square).

1 Trace of Release 1.8 (r167)
=============================

The ECO of each of the eight ``r161`` draws was run again from its
finished block with a hold record after every step (every end under
0.15 ns at ff and tt as the session reads it, ``hold_steps.tsv``) and a
database after every step. Its routed DEFs equal ``r161``'s (sha1), so the
record changes nothing. Each step's database was extracted again, and the
routed block was timed in sessions that change one thing at a time
(``scripts/hold_session.tcl``): constraints in flow or func mode, three
corners or one, constraints read before or after the parasitics, and the
flow's SPEF or sign-off's own. ``scripts/hold_correlation.py`` joins them
per end with sign-off's slack list. Table 1.1 gives the result for the
ends that any ECO step put under 0.12 ns.

.. table:: Table 1.1 Flow's final hold reading against sign-off's, release 1.8 draws (r167, ps, ff)

   ============ ====== ================== ================== ============ ==================
   Draw         Ends   Non-port classes,  Of which the       In-ECO loss, Port paths, sign-off
                       sign-off minus     extraction         worst        minus flow
                       flow               (SPEF swapped)
   ============ ====== ================== ================== ============ ==================
   wide 1       1,314  -43.9 to +28.9     -44.0 to +29.0     -17.7        +112.6 to +223.4
   wide 2       972    -51.6 to +47.1     -51.5 to +47.1     -8.8         +89.4 to +367.7
   wide 3       1,090  -49.3 to +18.5     -49.0 to +18.5     -5.6         +87.9 to +313.3
   wide 4       1,360  -47.0 to +32.3     -46.9 to +32.3     -6.7         +87.8 to +230.5
   square 1     964    -69.9 to +36.5     -69.7 to +36.5     -24.2        +78.6 to +94.0
   square 2     754    -64.7 to +39.4     -66.1 to +39.3     -25.8        +92.7 to +258.1
   square 3     590    -50.3 to +37.5     -50.3 to +37.7     -7.5         +87.2 to +338.8
   square 4     915    -43.6 to +16.4     -43.8 to +16.5     -17.8        +16.7 to +334.2
   ============ ====== ================== ================== ============ ==================

The difference between the flow and sign-off on every class but the
ports is the extraction. With the session unchanged and only the SPEF
swapped, hold moves by the whole amount. The constraints, the number of
corners and the order of reading made no difference on these classes,
and the session on sign-off's SPEF read sign-off's own slack within
0.8 ps. The router's own extraction read each net's total capacitance 21%
above sign-off's on average (ratio 0.68 to 2.98, 10.9% of nets within 5%)
on wide draw 1, with the resistance equal, and read clock tree nets 12 to
20% low (``clknet_0_clk_pix`` 0.0982 pF against 0.1175 pF). Its options
``-exact`` and ``-cc_model 10 -context_depth 5`` wrote the same SPEF.
OpenRCX in OpenROAD, run on the flow's own DEF with the same rules and the
technology LEF's via resistances, wrote sign-off's SPEF net for net (every
total equal, coupling lines in another order) in 38 s for three corners.

Inside the ECO, hold was lost in two steps. Routing the repair's changes
took at most 12.0 ps (square draw 4; -5.2 to -8.7 ps on the others), and
the antenna round and the routed setup and slew rounds took nothing more.
Sizing clock leaves after the repair took up to 25.8 ps (square draw 2;
17.7 ps on wide draw 1). The session's own reading after the routed repair
rounds was up to 48 ps low, but the extracted step databases show no loss
there: those rounds extract the slow corner alone, and the fast and
typical corners keep stale parasitics until the next extraction. That is
most likely the 28 ps that run ``r159`` put inside the ECO.

Port paths read 79 to 368 ps lower in the flow than at sign-off at ff.
The flow-mode offset gives 100 ps. The reference register picked before
any parasitics gives a mean of -12 to +34 ps, the pick over three corners
against one up to 151 ps either way on single ends, and on output ports
the router's timer reads the reference register's late clock arrival for
hold where sign-off reads the early one (127 ps on ``scan_out[0]`` of wide
draw 1, where both picks arrive at 1.6681 ns). Without the offset and with
the constraints read before the parasitics, sign-off read port inputs up
to 84 ps below the flow (wide draw 2), which is what the offset covered.
With the constraints read again after sign-off's parasitics, three
corners loaded, every near-critical end (sign-off under 0.25 ns) came
within -4.4 to +7.6 ps of sign-off on port paths and within 1.3 ps on
every other class.

From global route to the routed block, on the open extractor, the ends
under 0.12 ns at global route changed by -52 to -129 ps at worst, -33 to
-53 ps at the 5th percentile on seven draws and -82 ps on square draw 4,
with means of -11 to +25 ps.

The ingress paths were split into nominal clock arrival, derate,
common-path credit and data delay (``scripts/setup_split.tcl``). No
ingress register is clocked more than 0.16 ns from the mean on any draw.
The 0.7 to 0.8 ns of release 1.8's record is the gap that a path report
prints between the reference register's clock, derated late, and the
capture clock, derated early: 0.43 to 0.58 ns of derate, for which a port
path gets no common-path credit, and the flow's reference register
standing up to 0.21 ns after the routed mean. The routed floor misses are
data delay: on wide draw 3 the global-route setup repair sized three full
adders of ``u_gather.tok_cand[119]`` to ``u_refine.cross_b_high_1[55]``
down (+0.55 ns), and on square draws 1 and 4 the path into
``u_ingress.in_flight[5]`` is 0.5 to 0.8 ns longer already at the tree
stage.

2 The Square's Leaf (r168)
==========================

On square draw 2 the tree builder put
``u_egress_fifo.u_sync_read_gray.stage1[5]`` on
``clkbuf_leaf_23_clk_pix_south``, 472 um south of the register, while bits
0, 1, 2 and 4 of the same bank sit on a leaf 33 um away. The register was
placed there at placement already. The leaf's wire read 113.4 ps at the
tree stage and 121.1 ps at global route; detailed routing added 31
antenna diodes on its long met4 run (534.9 um of wire against a 534.5 um
half perimeter, so no detour) and took it to 151.8 ps, and sign-off read
155.8 ps. The ECO cannot size the leaf, which is already ``clkbuf_16``.
On the other seven draws the worst pins are ordinary FIFO entry and
gather leaves (107 to 135 ps, 150 to 230 um of wire), with every sink
within about 200 um of its leaf, so the case is particular to one draw.

The tree stage now moves a register further than the cluster diameter
(200 um) from its leaf to the nearest leaf of the same clock gate or port,
if that leaf is under half as far. In trial runs on release 1.8's flow
this moved 6, 2, 3 and 0 registers on square draws 2, 1, 4 and 3 and none
on wide draw 1, and square draw 2 read 130.4 ps. The split of a leaf net
that run ``r157`` dropped was built again on square draw 2 and forced on
wide draw 1: every new net was routed without a jumper and sign-off's
parasitics item passed, so the six nets without parasitics of ``r157``
were not reproduced and are traced to neither the flow nor sign-off. The
split also leaves the long wire and its diodes on the leaf's net.

3 Flow Changes
==============

The flow document's Table 1.2 gives every hold margin with its basis.
In short:

- detailed route, finishing and every extraction of the ECO use the open
  extractor on a DEF of the block;
- each stage reads the constraints again once its parasitics are loaded,
  and the flow-mode port offset is gone;
- the tree stage repairs no hold (section 4), global route repairs to
  0.05 ns, and the ECO to 0.02 ns, ending with up to three hold rounds on
  fresh extractions and failing on any end under 0.005 ns;
- isolated register sinks move to a nearer leaf (section 2).

4 Every Draw of the Changed Flow (r169 to r172)
===============================================

Each change was judged on both outlines' four draws, with sign-off's
timing, clock and power items at 72 fps on each
(``signoff run --only parasitics,slack,corners,clocks,power,constrained``)
and its timing at 60 fps.

- ``r169``: the open extractor, the budgets read on wires without the port
  offset, global route at 0.05 ns and the ECO's final rounds and floor,
  with the tree stage still repairing hold at no margin. Sign-off's hold
  was +0.020 to +0.023 ns at ff on all eight draws, and the register
  clock slew 108.3 to 133.9 ps. Hold buffers fell to 16, 120, 261 and 50
  (wide) and 31, 9, 55 and 91 (square), and 108 and 179 of wide draws 2
  and 3 were port buffers of the tree stage, mostly two delay cells an
  end, which sign-off read at +0.14 to +0.34 ns. Square draw 4 overflowed
  20 gcells at global route.
- ``r170``: no hold repair at the tree stage, and isolated sinks moved.
  The port buffers of wide draws 2 and 3 came from global route instead
  (172 and 194), so the need is real: the ingress registers of those
  draws sit after the reference register, and the data path from the pin
  is short. Square draw 4 stopped at the tree stage's register spread
  (0.302 ns): the stage's repair had moved a buffer of a single-fanout
  chain 5.5 um.
- ``r171``: the tree's cells locked during the stage's repairs (square
  draw 4 at 0.286 ns). Square draw 1 failed sign-off's port register
  check (``u_ingress.accept_column[5]`` 0.694 ns after the mean, against
  0.5 ns): the ECO's tree-net step, at 90% of the slew limit, had put a new
  ``clkbuf_16`` between ``clkbuf_leaf_0_clk_pix_south`` and
  ``clkbuf_4_7_0_clk_pix_south``, 0.57 ns more above the ingress
  registers. The step fired on no other draw of ``r171``.
- ``r172``: the tree-net step works to sign-off's limit, since its 10%
  guard covered the router's extraction. Square draw 1 was built again,
  and draw 4 of the wide block and draw 3 of the square ran their ECO with
  it; on the other five draws the step found no input over 90% of the
  limit in ``r171``, and the share is read by that step alone, so their
  builds stand for ``r172``.

Tables 4.1 and 4.2 give every draw of ``r172`` as ``make draw-table``
prints it (``scripts/draw_table.py``): the flow's figures, sign-off's at
72 fps, the hold buffers by class and the stage margins judged on all four
draws. The last line of each is the table's own verdict on the margins.

Table 4.1 Wide block, draws 1 to 4 (r172)

::

   Draws of the wide outline
                                                ofu_draw1     ofu_draw2     ofu_draw3     ofu_draw4
   global route, gcells over capacity                   4             1             1             0
   global route, setup (ns)                        +0.675        +0.407        +0.132        +0.311
   clk_pix insertion, tree stage, ss (ns)           4.281         5.447         5.482         5.320
   register spread, tree stage, ss (ns)             0.154         0.169         0.149         0.137
   largest SRAM pin offset, ss (ns)                 0.099         0.105         0.136         0.127
   tree buffers                                      1578          1539          1692          1606
   routed clk_pix, flow (ns)                       +0.998        +1.132        +0.764        +1.100
   routed clk_fab, flow (ns)                       +1.355        +1.341        +0.315        +1.177
   synthesis minus routed (ns)                     -0.932        -1.066        -0.698        -1.034
   placement minus routed (ns)                     +0.066        +0.445        +0.371        +0.125
   tree stage minus routed (ns)                    +0.130        -0.291        +0.004        -0.375
   sign-off setup, func, ss (ns)                   +0.998        +1.131        +0.320        +1.101
   sign-off setup, shift, ss (ns)                  +3.974        +3.602        +3.700        +4.297
   reset bound path, shift, ss (ns)                +4.175        +4.148        +3.952        +4.183
   recovery, func, ss (ns)                         +3.357        +3.103        +3.077        +3.561
   removal, func, ff (ns)                          +0.156        +0.120        +0.132        +0.140
   removal, func, tt (ns)                          +0.254        +0.199        +0.225        +0.206
   hold, func, ff (ns)                             +0.028        +0.025        +0.027        +0.025
   hold, func, tt (ns)                             +0.096        +0.070        +0.077        +0.067
   register clock slew, tt (ps)                     109.3         131.2         108.5         122.7
   clock power, tt (mW)                             15.85         16.35         16.97         16.15
   total power, tt (mW)                             131.4         132.1         132.8         131.8
   total less clock power, tt (mW)                 115.52        115.75        115.78        115.62
   hold buffers, scan hop                               2            11             8            38
   hold buffers, FIFO entry                             0             0             0             0
   hold buffers, synchronizer                           0             0             0             0
   hold buffers, port path                             12           135           189            47
   hold buffers, SRAM pin                               0             0             0             0
   hold buffers, functional                             9            13            80             0
   hold buffers, all                                   23           159           277            85

   stage        margin    least     most   range  result
   synthesis     -0.88   -1.066   -0.698   0.368  ok
   placement      0.26   +0.066   +0.445   0.379  ok
   cts           -0.12   -0.375   +0.130   0.505  miss
   draw_table: FAIL

Table 4.2 Square, draws 1 to 4 (r172)

::

   Draws of the square outline
                                             ofu_sq_draw1  ofu_sq_draw2  ofu_sq_draw3  ofu_sq_draw4
   global route, gcells over capacity                   0             4             0            10
   global route, setup (ns)                        +0.291        +0.928        +0.126        +0.589
   clk_pix insertion, tree stage, ss (ns)           4.772         4.671         5.148         5.112
   register spread, tree stage, ss (ns)             0.244         0.180         0.246         0.286
   largest SRAM pin offset, ss (ns)                 0.148         0.119         0.183         0.123
   tree buffers                                      1371          1181          1416          1406
   routed clk_pix, flow (ns)                       +0.687        +1.364        +1.338        +1.456
   routed clk_fab, flow (ns)                       +1.502        +1.498        +1.112        +1.150
   synthesis minus routed (ns)                     -0.621        -1.298        -1.273        -1.390
   placement minus routed (ns)                     +0.328        +0.042        +0.935        +0.397
   tree stage minus routed (ns)                    +0.434        -0.328        -0.660        -0.493
   sign-off setup, func, ss (ns)                   +0.687        +1.365        +1.126        +1.155
   sign-off setup, shift, ss (ns)                  +4.503        +4.597        +4.220        +4.183
   reset bound path, shift, ss (ns)                +3.896        +4.481        +4.753        +4.524
   recovery, func, ss (ns)                         +3.564        +4.022        +4.028        +3.833
   removal, func, ff (ns)                          +0.263        +0.132        +0.068        +0.056
   removal, func, tt (ns)                          +0.415        +0.221        +0.122        +0.105
   hold, func, ff (ns)                             +0.020        +0.025        +0.025        +0.013
   hold, func, tt (ns)                             +0.032        +0.069        +0.082        +0.061
   register clock slew, tt (ps)                     124.6         134.3         110.7         106.7
   clock power, tt (mW)                             15.21         14.21         15.63         15.80
   total power, tt (mW)                             130.8         129.8         131.4         131.4
   total less clock power, tt (mW)                 115.61        115.62        115.74        115.62
   hold buffers, scan hop                              11             5             6            15
   hold buffers, FIFO entry                             0             0             1             5
   hold buffers, synchronizer                           1             0             0             0
   hold buffers, port path                            168            13           115           187
   hold buffers, SRAM pin                               0             0             0             0
   hold buffers, functional                             0             0             1             1
   hold buffers, all                                  180            18           123           208

   stage        margin    least     most   range  result
   synthesis     -1.20   -1.390   -0.621   0.769  miss
   placement      0.64   +0.042   +0.935   0.893  miss
   cts           -0.45   -0.660   +0.434   1.094  miss
   draw_table: FAIL

Sign-off's hold was +0.020 to +0.028 ns at ff and +0.032 to +0.096 ns at
tt on all eight draws, and its register clock slew at tt 106.7 to
134.3 ps, every clocks item passing; the 60 fps timing items passed on
every draw. The flow's final reading equalled sign-off's within 1.0 ps on
every class but the port inputs, which differed by -6.4 to +5.2 ps (wide
draw 3 reads 6.4 ps lower at sign-off, above the 4.4 ps of ``r167`` that
the floor was set from; its ends there sit at +0.10 ns), and the output
ports, which sign-off reads 0.15 ns higher. The square's draw 4 ended its
ECO at +0.013 ns, under the 0.0125 ns at which the final rounds start
only by its rounding, and sign-off read +0.013 ns.

The port class is most of the hold buffers: 12, 135, 189 and 47 (wide)
and 168, 13, 115 and 187 (square). On each draw with many, the ingress
registers are clocked after the reference register at the mean, and the
path from the pin to their data pin is a port buffer and a wire, so each
bit needs a delay cell, and the repair's cells (``dlygate4sd3_1`` with a
``clkbuf_1``, 1.7 cells an end on wide draw 3) overshoot to a mean of
+0.24 ns. Wide draw 3 (277) and square draw 4 (208) miss the aim of 200.

The committed draws are wide draw 4 (no overflow, 85 hold buffers,
routed clk_pix +1.100 ns, 122.7 ps) and square draw 3 (no overflow, 123
hold buffers, +1.338 ns, 110.7 ps). Wide draw 1 overflows 4 gcells, draw
2 reads 132.1 mW against its release 1.8 figure of 131.9 mW, and draw 3
misses the buffer aim. Square draw 2, with 18 buffers, overflows 4
gcells, where the committed draw must have 1 at most.

5 Committed Draws against Release 1.8 and 1.7 (r173)
====================================================

Run ``r173`` built the committed draws again in ``build/ofu`` and
``build/ofu_sq`` (routed DEFs equal to ``r172``'s draws,
``9274431f78f234c0`` wide and ``b879fe9911bc4636`` square) and ran the
four configurations with ``--record``. Each ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 5.1 sets the committed draws beside release 1.8's (``r162``) and
release 1.7's (``r144`` wide, ``r151`` square). Slack per clock is read
from sign-off's slack lists (an end belongs to the clock of its
register), 60 fps in brackets.

.. table:: Table 5.1 Committed draws (r173) against releases 1.8 and 1.7

   =============================================== ===================== ===================== ===================== =====================
   Figure                                          Wide r173 (draw 4)    Wide r162 (draw 1)    Square r173 (draw 3)  Square r162 (draw 3)
   =============================================== ===================== ===================== ===================== =====================
   setup func ss, clk_pix (ns)                     +1.101 (+2.353)       +1.183 (+2.537)       +1.340 (+2.552)       +1.323 (+2.490)
   setup func ss, clk_fab (ns)                     +1.178                +1.612                +1.126                +1.208
   setup shift ss (ns)                             +4.183 (+4.983)       -                     +4.220 (+5.019)       -
   hold ff, clk_pix / clk_fab (ns)                 +0.025 / +0.136       +0.062 / +0.142       +0.025 / +0.126       +0.069 / +0.126
   hold tt, clk_pix / clk_fab (ns)                 +0.067 / +0.257       +0.141 / +0.262       +0.082 / +0.238       +0.146 / +0.237
   reset bound path, shift (ns)                    +4.183 (+4.983)       +4.776 (+5.576)       +4.753 (+5.553)       +4.202 (+5.002)
   recovery ss / removal ff, tt (ns)               +3.561 / +0.140,      +4.091 / +0.133,      +4.028 / +0.068,      +3.510 / +0.153,
                                                   +0.206                +0.219                +0.122                +0.264
   tree: insertion ss (ns), buffers                5.320, 1,606          4.282, 1,578          5.148, 1,416          5.149, 1,416
   register clock slew tt (ps)                     122.7                 126.6                 110.7                 129.5
   hold buffers (scan, port, functional, other)    85 (38, 47, 0, 0)     419 (140, 47, 230, 2) 123 (6, 115, 1, 1)    404 (100, 158, 139, 7)
   global route, gcells                            0                     1                     0                     9
   wire length (um)                                2,219,372             2,240,200             2,256,728             -
   power tt, total (mW)                            131.8 (110.8)         131.5 (110.6)         131.4 (110.5)         131.4 (110.5)
   clock / less clock (mW)                         16.15 / 115.62        15.93 / 115.57        15.63 / 115.74        15.68 / 115.72
   internal / switching / leakage (mW)             43.32 / 12.71 / 0.135 -                     -                     -
   static IR drop                                  0.40% (0.33%)         0.40% (0.33%)         0.28% (0.23%)         0.28%
   cells routed, spares apart                      38,233 + 1,244        38,826 + 1,244        39,114 + 1,243        40,367 + 1,243
   of which setup repair / hold / clock tree       9,738 / 85 / 1,624    -                     10,412 / 123 / 1,423  -
   die, utilization of the free area               unchanged, 44.84%     44.84%                unchanged, 44.79%     44.79%
   =============================================== ===================== ===================== ===================== =====================

Release 1.7 (``r144`` wide, ``r151`` square) read hold at ff of +0.027 and
+0.019 ns with 159 and 164 hold buffers, clk_pix setup of +0.702 and
+1.127 ns, clock power of 16.26 and 14.69 mW, total power of 132.0 and
130.3 mW and 8 and 1 gcells at global route; release 1.9 reads +0.025 ns
on both with 85 and 123 buffers.

Hold now ends near the ECO's repair target on every draw (+0.020 to
+0.028 ns at ff), as intended: the flow's reading equals sign-off's, so
no guard band is left above it. The hold buffers fell by 79% and 70% on
the committed draws; what remains is mostly the port class, which the
ingress registers' clock arrival sets. Setup moved with the new
extraction and the changed repairs, within the routed floors on both
committed draws. Clock power stayed within release 1.8's spread over
draws, since the tree builder and its settings are unchanged.

6 Release Runs (r174 to r176)
=============================

Run ``r174`` ran ``make signoff`` on a clean checkout of the release
commit 76fd133 with the lock beside it (74.3 minutes, beside ``r175`` and
``r176``). Its routed DEFs equal ``r173``'s (``9274431f78f234c0``,
``b879fe9911bc4636``), the four configurations ended SIGNOFF PASS with 30
checks each (record included), the SRAM power check passed at both grades
of both outlines, and the own checks passed but for the listed ones
(mutant 113's FIFO tasks at their 120 s limit, per-net RC 79.0% and 79.1%
with totals +4.6% and +3.4%, and the wide block's slow view, 6.6 ps on
``scan_out[0]``), so ``make`` exited with status 2. ``signoff run
signoff/ofu_72fps.toml --release`` in a second clean checkout of the same
commit, on ``r174``'s layout, ended SIGNOFF PASS with 30 checks in 25.8
minutes, gate simulation 24 of 24, and ``signoff/ofu_sq_72fps.toml`` in
25.3 minutes, also SIGNOFF PASS with 30 (run ``r175``). CI
(``.ci/run``, empty HOME, fresh clone, both outlines) passed in 1,278 s
beside ``r174`` (run ``r176``).

7 Not Checked
=============

- The metal-only method of the flow document was not exercised on the new
  base; its hold headroom is stated from the ECO's figures.
- No third attempt on the hold buffer aim (delay cells as the ingress
  port buffers) and no attempt on the routed floor of square draw 1.
- The per-end trace sessions (``scripts/hold_session.tcl``) ran on release
  1.8's draws only; release 1.9's draws are compared by the ECO's final
  record against sign-off's slack list (``--final-only``).
