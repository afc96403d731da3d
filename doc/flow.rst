=====================================
Occlusion-Fill Unit: Flow Set-up
=====================================

1 Flow
======

The occlusion-fill unit is built by ``make`` from its RTL to a routed block
and its sign-off: technology set-up, synthesis at the slow corner,
floorplan with scan swap, grid and pins, placement with scan stitching,
clock tree, global and detailed routing, finishing, an ECO on the routed
block, and the hand-off views. The tools' README gives the tool of each
step. The settings are arranged by stage in ``flow/settings.tcl``
(floorplan and placement) and ``flow/settings_back.tcl`` (clock tree,
routing, ECO and views), with the settings that follow the outline, and
the stage margins, in the outline's own folder (section 8). The technology set-up, the
per-layer RC and the stage margins below can serve further blocks on the
kit, but each margin and RC value was fitted on this block and must be
checked again on a new one.

Setup is repaired and judged at ss_100C_1v60. Hold is repaired at
ff_n40C_1v95 and tt_025C_1v80, because the SRAMs have typical views only
and a late SRAM clock pin costs hold most at the typical corner. Hold is
repaired only at the ends under a stage's margin, and each margin covers
a traced difference between that stage's reading and the next one's. The
routed stages take their parasitics from the open extractor on a DEF of
the block (section 4), the same extraction as sign-off's, and each stage
reads the constraints again once its parasitics are loaded, so that the
port budgets count from a reference register picked on wires. Table 1.2
gives the margins with their basis, from the trace of release 1.8's eight
draws (run ``r167``).

.. list-table:: Table 1.2 Hold margins
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Covers
   * - clock tree
     - no repair
     - placement parasitics misjudge the ingress port paths: repaired at
       no margin there, wide draws 2 and 3 took 108 and 177 port buffers,
       mostly two delay cells an end, which sign-off read at +0.14 to
       +0.34 ns (run ``r169``)
   * - global route
     - 0.05
     - the change of hold from global route to the routed block: its 5th
       percentile over the ends under 0.12 ns was -33 to -53 ps on seven
       draws and -82 ps on square draw 4, the mean within 25 ps of zero;
       the ends that lose more are left to the ECO
   * - ECO repair
     - 0.02
     - the floor plus the loss from routing the repair's own buffers, at
       most 12.0 ps (square draw 4)
   * - ECO floor
     - 0.005
     - the difference between the flow's three-corner reading and
       sign-off's on sign-off's parasitics: at most 4.4 ps on a port input
       (reference register picked over three corners against one) and
       1.3 ps on every other class; the stage fails on any end under it
   * - port minimum delays
     - 0 (sign-off's)
     - the offset of 0.10 ns below sign-off's, kept until release 1.8,
       covered a reference register picked before any wires, which read
       port hold up to 84 ps above sign-off (wide draw 2); with the pick
       on wires the difference is the floor's 4.4 ps

The trace found three causes behind release 1.8's guard bands. The
router's own extraction read each net's capacitance 21% above sign-off's
on average, and clock nets 12 to 20% below it, which moved hold at
ff_n40C_1v95 by -70 to +47 ps against sign-off. Inside the ECO, routing
its changes took at most 12 ps, and sizing clock leaves after the hold
repair took up to 26 ps, so the ECO ends with up to three hold rounds on
fresh extractions. The 28 ps that run ``r159`` put inside the ECO was
read in the session after the routed repair rounds, which extract the
slow corner alone and leave the other corners' parasitics stale until
the next extraction. Constraints, session and timer made no difference
on any class but the ports. On output ports the router's timer reads the
reference register's late clock arrival for hold, where sign-off reads
the early one, so the flow reads them 0.1 to 0.2 ns below sign-off's.
The run record "Hold Repaired to Sign-off" gives the tables.

The layout stages also read ``constraints/ofu_layout.sdc``, which
frees the reset bypass that ``ofu.sdc`` holds off in the flow and bounds
both reset pins 3.0 ns inside the crossing bound (design specification,
section 4.2). Every stage's repair then times the shift path from the pin
through the bypass and the reset tree, which no stage did before release
1.8, and ``test_mode`` is repaired as any other net.

The clock tree stage holds every SRAM clock pin within 0.25 ns of the
register mean at ss_100C_1v60. The builder reaches the farthest pins
through chains of ``clkbuf_4`` cells that each drive only the next, so a
pin later than the bound has its chain sized cell by cell to
``clkbuf_16``, from the pin upwards, until it is within half the bound
(run ``r101``: ``u_vtrack_dr.u_sram_hi``'s ``clk0`` from +0.270 to
+0.063 ns). Since release 1.5 each SRAM clock pin is driven by its port's
clock gate, which placement fixes on the free site nearest the pin before
global placement, so that the tree reaches the gate where the pin is. A
late pin behind a gate has the gate sized to ``sdlclkp_4`` and, if that is
not enough, the gate's clock pin moved to the input net of its leaf buffer.
The mending runs once after the tree is built and again after the stage's
repair, which sizes the gates up and can leave a pin late again (run
``r106``: three pins of draw 3 at +0.25 to +0.38 ns, after the mending
-0.04 to -0.01 ns). The block closes at 72 fps, and the constraints
choose the grade with ``OFU_GRADE``.

The ECO starts from the finished block with its extracted parasitics. It
repairs slew to 20% inside each limit, setup and hold, and routes the
changed cells again. Its antenna round (section 6) follows, then up to
three repair rounds on the extracted wires, each of which repairs slew,
load and setup, routes the changes and extracts again, and is taken back
when it makes timing or the design limits worse. A last pass repairs
slew, setup and hold once more where a pin, or a ``test_mode`` net, is
over its margin on the extracted wires. The stage reports every cell that
it added, resized, moved or removed. On the final run ``r89`` it changed
216 cells and added 9 diodes. Draw 1 of the placement is the exception:
there the ECO changes 731 cells and loses clk_pix timing (run ``r90``), as
the run record "Hold Buffers, ECO and the Clock Tree" gives.

Placement holds the rows in front of the SRAMs' port 0 pin faces to a
partial density during global placement (50% on the wide block, 60% on the
square, whose keep-out corridor is held to 60% as well) and frees them
before legalization. It then legalizes the placed and buffered netlist,
repairs setup on the fitted layer RC of section 4 with ``scan_en`` held at
0, and legalizes the cells that the repair changed, so that the clock tree
starts from a repaired placement.

The clock tree stage puts the clk_pix sinks behind one buffer per region
of the spine and the channels before the builder runs, and the sink
clusters span up to 200 um, so that a leaf drives 10 to 12 registers of
one clock gate. Table 1.1 gives the stage's settings with their reasons.

.. list-table:: Table 1.1 Clock tree stage settings
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - region buffers
     - one per band of the spine and per channel
     - without them the tree took 16 to 19 levels (run ``r157``)
   * - sink clusters
     - 24 registers within 200 um
     - 60 um took 15 to 18 levels (run ``r41``); 32 within 300 um left
       leaves at 200 to 240 ps at ss and a routed spread of 0.76 ns, and
       120 um more leaves (run ``r157``)
   * - skew bound
     - 0.150 ns
     - the builder spends skew on timing unless bounded; 0.30 ns or none
       was erratic over draws (run ``r157``)
   * - slew aims
     - the library's
     - 135 ps at the sinks, applied at ss, took 18 to 24 levels, and its ss
       equivalent of 213 ps 12 to 18 levels and 5.6 ns (run ``r157``); the
       register pins are judged at tt by the ECO and sign-off instead
   * - clock networks' buffers during the stage's setup repair
     - held
     - the repair delayed a SRAM's capture registers by resizing the tree
       above them, a spread of 0.382 ns on a release 1.7 draw (run
       ``r157``); only the buffers reached from the clock pins are held,
       since cells of the same masters also serve repair and the reset tree
   * - stage margin reading
     - with ``scan_en`` at 0
     - with ``scan_en`` free its paths into the scan pins at the functional
       period set the stage's figure (run ``r155``)
   * - tree cells during the stage's repairs and legalization
     - locked, unless sized or added by them
     - the repair moved a buffer of a single-fanout chain 5.5 um on square
       draw 4, and the register spread rose from 0.286 to 0.302 ns, over
       the bound (run ``r170``)
   * - isolated sinks
     - a register over 200 um from its leaf moves to the nearest leaf of
       its gate or port under half as far
     - the builder put a read-pointer synchronizer bit 472 um from its leaf,
       whose long branch took 31 diodes and read 155.8 ps at tt at sign-off
       on square draw 2 of release 1.8 (runs ``r161``, ``r168``)
   * - bounds
     - spread 0.30 ns, SRAM pin offsets 0.25 ns, insertion 5.5 ns at ss
     - the stage fails beyond them

Global routing must leave at most 20 gcells over the reduced capacity, each with free
tracks, and the detailed route and the ECO must end with no router marker.
On the final run ``r89`` global routing left 9 such gcells (13 on ``r62``
at the upper row channel's west mouth). The gate is wanted at zero, and
the miss stays listed as open.

2 Technology Set-up
===================

``make tech`` runs ``tclsh flow/tech/make_tech.tcl build/tech``. The
script reads only the installed sky130A kit under ``$PDK_ROOT`` and the
lists in ``flow/tech/``, and it runs again whenever a list or one of the
kit files that it read changes. It stops with an error when a kit file is
missing, when a list pattern matches no cell of the kit (so a renamed cell
is noticed), when a clock cell is missing or barred, when a role of the
cell table is missing, or when a layer's direction differs from the
technology LEF. Table 2.1 lists what it writes.

.. list-table:: Table 2.1 Set-up outputs in ``build/tech/``
   :header-rows: 1

   * - File
     - Contents
   * - ``tech.lef``, ``cells.lef``
     - the kit's technology LEF, and the fd cell LEF with the ef spacer and
       filler cells added
   * - ``sky130_sram_*.lef``, ``sky130_sram_*.lib``
     - the two SRAM macros' LEF and typical Liberty, edited as in
       section 2.3
   * - ``tracks.tcl``
     - routing tracks of every layer
   * - ``rc.tcl``, ``rc_min.tcl``, ``rc_nom.tcl``
     - per-layer and per-via RC of the slow, fast and typical corner, for
       use before routing
   * - ``dont_use.txt``, ``synth_dont_use.txt``, ``clock_cells.txt``
     - the cell lists expanded to cell names
   * - ``tech.tcl``, ``setup.tcl``
     - the paths, corners and cell roles, as an array for the back-end
       stages and as plain variables for synthesis, floorplan and placement
   * - ``manifest.txt``
     - every kit file read, with its SHA-256 sum

2.1 Cell lists
--------------

Table 2.2 gives each list in ``flow/tech/`` and its use.

.. list-table:: Table 2.2 Lists
   :header-rows: 1

   * - List
     - Purpose
     - Used by
   * - ``dont_use.txt``
     - cells that no step may place
     - synthesis and every layout stage
   * - ``synth_dont_use.txt``
     - cells kept from synthesis for later steps
     - synthesis, added to the list above
   * - ``clock_cells.txt``
     - clock tree root, buffers, inverters and gates
     - clock tree (root and buffers), set-up checks (all roles)
   * - ``tech_cells.txt``
     - site, tap, tie, antenna diode, port buffer, hold, decap and filler
       cells, and the tap distance
     - floorplan, placement, routing and finishing
   * - ``layers.txt``
     - layer directions and tracks, RC scales, via capacitance and the
       layers of the wire estimate
     - set-up of tracks and RC

2.2 Removals and tightenings
----------------------------

The set-up only takes cells away and tightens values, with the one
exception of section 2.3, so the kit's DRC, LVS and extraction decks still
apply unchanged. Table 2.3 gives each removal and tightening with its
reason. A cell name ending in ``*`` stands for every cell that begins so.

.. list-table:: Table 2.3 Removals and tightenings
   :header-rows: 1

   * - Cells or value
     - Change
     - Reason
   * - ``probe_p_*``, ``probec_p_*``
     - barred
     - probe points, with shapes on every metal
   * - ``lpflow_*``
     - barred
     - power-domain cells, and the block has one supply
   * - ``macro_sparecell``
     - barred
     - spare-cell cluster, which the block does not use
   * - ``ebufn_*``, ``einvn_*``, ``einvp_*``
     - barred
     - tri-state drivers, and the block has no bus
   * - ``dlx*``, ``dlr*``
     - barred
     - latches, and every store of the block is a flip-flop
   * - ``dlclkp_*``
     - barred
     - clock gate without a test enable, where every gate takes
       ``scan_en`` on its test enable
   * - ``and2_0``
     - barred
     - beside a decap or ``o21ai`` cell it breaks rule npc.2 of the kit's
       DRC deck (run ``r23``: 29 markers, each next to an ``and2_0``)
   * - ``sdf*``, ``sedf*``
     - kept from synthesis
     - scan flops, swapped in after the floorplan
   * - ``edf*``
     - kept from synthesis
     - enable flops, whose scan twin costs a multiplexer delay on every
       path
   * - ``dfbb*``
     - kept from synthesis
     - flops with both set and clear, which no register of the block
       needs (the synthesized netlist of ``r41`` has only ``dfrtp``,
       ``dfstp`` and ``dfxtp`` flops)
   * - ``clkbuf_*``, ``clkinv_*``, ``clkinvlp_*``, ``clkdlybuf4s*``
     - kept from synthesis
     - clock tree cells, left to the clock tree
   * - ``dlygate4sd*``, ``dlymetal6s*``
     - kept from synthesis
     - delay cells, left to hold repair
   * - clock tree cells
     - ``clkbuf_16`` root, ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``
       buffers, ``clkinv_4`` and ``clkinv_8`` inverters, ``sdlclkp_1``,
       ``_2`` and ``_4`` gates
     - gates need a test enable, and the tree is built of clock cells of
       drive 4 and up, whose clock slew met sign-off's 150 ps limit
       (run ``r41``: 131 ps at tt_025C_1v80)
   * - ``decap_12``
     - left out of the decap cells
     - the ef ``decap_12`` is a black box to LVS, so the n-well under it is
       not extracted and splits ``VPWR`` (run ``r23``: 42 pieces)
   * - diode pins (``diode_*``)
     - gate area removed, diffusion area kept
     - the kit's LEF gives the pin a gate area too, and the router's
       antenna check then counted each diode as a gate (run ``r98``: two
       SRAM address nets that sign-off failed read 0.2 of the limit)
   * - tap distance
     - 14 um between taps, staggered between rows
     - keeps every cell well inside 15 um of a tap (run ``r41``: 13.8 um
       at most)

Two settings of the layout stages restrict cells further, and are listed
here because they follow from the same DRC rule and the same antenna
problem. Tie cells keep one free site on each side in every legalization,
because ``conb_1`` beside some cells breaks npc.2 (``conb_padding``), and
every net longer than 400 um is buffered, because long met4 runs into a
small gate broke the side-area antenna rule at sign-off (runs ``r23`` and
``r25``, ``max_wire_length``).

2.3 SRAM views
--------------

The SRAM views are the one exception to the rule of section 2.2, and the
set-up edits its copies of them. Every input pin of the macro LEF gets an
antenna gate area of 0.06 um2, the figure of a small cell input, because
the kit's LEF has no antenna figures and the router could not protect the
macro inputs. The kit's Liberty limits the slew at the address and mask
pins to 0.04 ns, which no cell meets and which stopped repair at the slow
corner. That limit is dropped, and the constraints' design limit of 0.5 ns
(``set_max_transition``) holds these pins instead. The sign-off
configuration lists the same pins with the same reason. Only the typical
view (TT, 1.8 V, 25 C) exists, and it serves every corner with a derate of
10% on the SRAM cells in the constraints, so every figure that rests on it
is an estimate.

3 Layers
========

Table 3.1 gives each layer's direction, as the technology LEF states it,
its tracks, as ``layers.txt`` sets them from the kit's pitches, and its use.
Signals route on met1 to met4, the clock trees on met2 to met4 after
placement, and met5 carries only the grid.

.. list-table:: Table 3.1 Layers (um)
   :header-rows: 1

   * - Layer
     - Direction
     - x pitch, offset
     - y pitch, offset
     - Use
   * - li1
     - vertical
     - 0.46, 0.23
     - 0.34, 0.17
     - inside cells only
   * - met1
     - horizontal
     - 0.34, 0.17
     - 0.34, 0.17
     - signals, rails of 0.48 um
   * - met2
     - vertical
     - 0.46, 0.23
     - 0.46, 0.23
     - signals, clocks, north and south pins
   * - met3
     - horizontal
     - 0.68, 0.34
     - 0.68, 0.34
     - signals, clocks, east pins
   * - met4
     - vertical
     - 0.92, 0.46
     - 0.92, 0.46
     - signals, clocks, straps of 1.6 um at 36.8 um
   * - met5
     - horizontal
     - 3.40, 1.70
     - 3.40, 1.70
     - straps of 3.2 um at 55.2 um and the feed pins

4 Layer RC
==========

Before routing the flow times the block with a per-layer R and C from
``rc.tcl`` (ss_100C_1v60), ``rc_min.tcl`` (ff_n40C_1v95) and
``rc_nom.tcl`` (tt_025C_1v80, from the nominal rules), and from
global routing on with the routed layers. Synthesis uses the slow file for
its wire estimate. Placement and the clock tree estimate signal wires as
the mean of met2 and met3, and clock wires as the mean of met3 and met4
(``set_wire_rc``). After routing, timing uses extraction with the kit's
OpenRCX rules alone. Since release 1.9 the open extractor runs it on a DEF
of the block (``flow/extract.tcl``), with the technology LEF's via
resistances, and its SPEF equals sign-off's net for net (run ``r167``).
The router's own extraction read a net's capacitance 21% above it on
average and within 5% on 11% of the nets, so it serves only inside the
router's routed repair rounds. The per-net correlation below compares the
layer RC with that extraction.

Each layer's C is read from the OpenRCX rule table of its metal over the
layer below, in the corner's rules file: the wire's fringe capacitance plus
twice its coupling to a neighbour at the gap of ``layers.txt``, the
coupling taken linearly between the table's distances. Its R is the rule
table's resistance. Both are then multiplied by the layer's ``c_scale`` and
``r_scale``. The via resistances are the technology LEF's, one cut each,
and the via capacitances are given in ``layers.txt``. The scales and the
via capacitances are a least-squares fit of OpenRCX's net capacitance on
the routed block of run ``r23``, with each net weighted by the inverse of
its capacitance, because the rules alone read 31% low in total. li1 and
met5 carry no signal wires and keep a scale of 1.000. Table 4.1 gives the
values.

.. list-table:: Table 4.1 Layer and via RC
   :header-rows: 1

   * - Layer
     - Gap (um)
     - c_scale
     - r_scale
     - C slow (fF/um)
     - R slow (ohm/um)
     - C fast (fF/um)
     - R fast (ohm/um)
   * - li1
     - 0.51
     - 1.000
     - 1.000
     - 0.0983
     - 45.49
     - 0.0864
     - 25.57
   * - met1
     - 0.49
     - 1.327
     - 2.030
     - 0.1884
     - 1.690
     - 0.1564
     - 0.951
   * - met2
     - 0.63
     - 1.243
     - 2.014
     - 0.1604
     - 1.676
     - 0.1313
     - 0.943
   * - met3
     - 1.05
     - 1.358
     - 1.989
     - 0.1961
     - 0.2310
     - 0.1639
     - 0.1263
   * - met4
     - 1.50
     - 1.418
     - 1.994
     - 0.1847
     - 0.2315
     - 0.1489
     - 0.1266
   * - met5
     - 4.80
     - 1.000
     - 1.000
     - 0.1738
     - 0.0121
     - 0.1213
     - 0.0072

The vias have one value for both corners. Table 4.2 gives them.

.. list-table:: Table 4.2 Via RC, one cut
   :header-rows: 1

   * - Via
     - R (ohm), technology LEF
     - C (fF), fit on ``r23``
   * - mcon
     - 9.30
     - 0
   * - via
     - 4.50
     - 0.0826
   * - via2
     - 3.41
     - 0.3941
   * - via3
     - 3.41
     - 0.4219
   * - via4
     - 0.38
     - 0

On the final run ``r89`` these values give a total routed capacitance of
432.38 pF against OpenRCX's 417.41 pF at the max corner, 3.6% high and
within the 5% target. Of the nets above 10 fF, 79.1% lie within 15% of
OpenRCX (80.2% on ``r62``), which misses the 90% target. Lone wires read high and wires
between two neighbours read low, and no set of per-layer values follows
both. The run record "Layer RC Correlation" gives the figures run by run,
the analysis of the misses and the attempts to close them.

5 Stage Margins
===============

Each stage reports a clk_pix setup WNS at ss_100C_1v60 before the block
is routed, and each has a written margin, ``stage_margin`` in
the outline's ``margins.tcl`` (section 8). The margin is the stage's WNS minus the
extracted WNS after routing, so the stage's WNS minus its margin predicts
the routed figure. ``make stage-margins`` holds every stage to within
0.3 ns of the routed WNS. Table 5.1 gives the reports that are read.

.. list-table:: Table 5.1 Stage reports
   :header-rows: 1

   * - Stage
     - Report
     - Timing
   * - synthesis
     - ``synth/paths.txt``, worst path launched by clk_pix
     - ideal clocks, the synthesis wire estimate
   * - placement
     - ``place/place.log``, slack table with placement parasitics
     - functional mode, ideal clocks, after setup repair and legalization
   * - clock tree
     - ``cts/cts_timing.rpt``
     - built tree, after setup and hold repair, placement parasitics
   * - routed
     - ``routed/routed_timing.rpt`` (``make routed-timing``)
     - functional mode, the timing-repair stage's database and SPEF

The routed figure is read in a session of its own in the functional mode.
The stage reports leave ``scan_en`` free, and at 72 fps they time
``scan_en`` into the clock gates' test pins at the functional period, a
path that neither mode has, which set the timing-repair stage's own
clk_pix figure 0.58 ns under sign-off's on run ``r102``. Holding
``scan_en`` at 0 inside the stage reports changed the layout, so the
reports stay as they are.

Each margin is the middle of the range of the stage's difference from the
routed WNS over draws 1 to 3 of the 72 fps flow (runs ``r102`` and
``r103``), and draw 4, which the fit did not see, checks them. Table 5.2
gives the margins with the spread that they were fitted on and the check.

.. list-table:: Table 5.2 Stage margins (ns)
   :header-rows: 1

   * - Stage
     - Stage minus routed, draws 1 to 3
     - Margin
     - Off on draw 4
     - Off on ``r102`` (draw 3)
   * - synthesis
     - -1.440 to -1.182
     - -1.31
     - +0.283
     - +0.128
   * - placement
     - +0.329 to +0.657
     - +0.49
     - +0.475 (miss)
     - +0.155
   * - clock tree
     - -0.449 to -0.166
     - -0.31
     - +0.480 (miss)
     - +0.144

The middle of the range keeps the three fitted draws within 0.17 ns,
where their mean would leave draw 2's placement 0.32 ns off. Draw 4 routes
0.15 to 0.41 ns lower than the others and misses at placement and at the
tree, so the margins are a guide within about 0.5 ns on an unseen draw.
Release 1.2's margins (-1.13, -0.19 and +0.21 ns) were fitted at 60 fps
against the timing-repair stage's own report.

Each outline now fits its own margins, on the two of its draws with the
least overflow. Table 5.3 gives those of release 1.7 (runs ``r144``,
``r150`` and ``r151``), and the margin files give the draws behind them.

.. list-table:: Table 5.3 Stage margins of release 1.7 (ns)
   :header-rows: 1

   * - Stage
     - Wide, draws 1 and 3
     - Margin
     - Square, draws 1 and 2
     - Margin
   * - synthesis
     - -0.611, -1.105
     - -0.86
     - -0.811, -1.009
     - -0.91
   * - placement
     - +0.733, +0.814
     - 0.77
     - +0.168, +0.606
     - 0.39
   * - clock tree
     - +0.338, -0.235
     - 0.05
     - +0.050, -0.343
     - -0.15

On each outline draw 4 reads more than 0.3 ns off at one or more stages
and is held out.

Release 1.8 fits each outline's margins to all four draws (run ``r161``),
as Table 5.4 gives, and ``make draw-table`` judges them on every draw.

.. list-table:: Table 5.4 Stage margins of release 1.8 (ns)
   :header-rows: 1

   * - Stage
     - Wide, draws 1 to 4
     - Margin
     - Square, draws 1 to 4
     - Margin
   * - synthesis
     - -1.025 to -0.497
     - -0.76
     - -1.192 to -0.616
     - -0.90
   * - placement
     - -0.026 to +0.882
     - 0.27 (draw 2 off)
     - +0.149 to +1.019
     - 0.86 (draws 1, 2 off)
   * - clock tree
     - +0.094 to +0.202
     - 0.15
     - -0.207 to -0.013
     - -0.11

6 Antenna Repair
================

The router's antenna check divides a wire's area by the gate area of the
whole net, while sign-off divides it by the gate area of each pin, so the
router reads lower on a net with several gates. On the nets that sign-off
flagged in run ``r38`` the two readings were 3.7 times apart (``net15130``,
1,035.62 in the router against 3,866.97 at sign-off). The flow therefore
repairs with diodes at global route to 25% of each limit (``antenna_margin``
of 75 in ``flow/settings_back.tcl``).

The router also counted a diode's allowance higher than sign-off did. On
``r55`` two met4 nets from input buffers to hold buffers, each with a diode
already, broke sign-off's side-area limit by 2.3% and 0.1%, and at 15% a
met3 net into an SRAM's ``csb1`` pin still broke it by 4.3% on ``r61``. On
``r98`` two met4 nets into SRAM address pins broke it by 72% and 6%. The
cause is the kit's cell LEF, which gives the diode's pin a gate area of
0.4347 um2 beside its diffusion area, so that the router counted every
diode as a gate of the net. The technology set-up now removes that gate
area (section 2.2), and the router's check then reads these nets as
sign-off does. The repair on the detailed routes still works to 10% of
each limit
(``drt_antenna_margin`` of 90), with bridges first and diodes at the gates
that remain. It runs at the end of detailed routing, so that the ECO's slew
repair sees the diodes' load, and the ECO repeats it for the nets that it
changed. On ``r89`` the ECO added 9 diodes (1,373 on draw 3 of ``r72``,
when the repair ran only in the ECO), and sign-off finds no antenna fault.

7 Metal-Only ECO
================

A block made for metal-only fixes carries spare cells from its first
layout, and a late change is then made by wiring spares of the signed-off
block. The flow of release 1.6 does both, and the next blocks can take it
as it stands. The design specification, section 5.3, derives the spare
plan, and the ECO's own specification gives the first change made with it.

The worked example is release 1.6: configuration bit 32, refinement off,
made in metal on the spare-cell base. Its scripts run at the release
commit eb72415 (tag ``v1.6``): ``eco/refine_off`` (patches, design files,
``change.tcl``, ``refine_off.mk``), the change's sign-off configurations,
``scripts/base_masks.py`` and ``tests/run_base_masks.sh``. Release 1.7
folded the change into the RTL, so the make targets named below are
release 1.6's. The files stand in ``eco/refine_off`` as they were at that
commit, outside the build and CI (``eco/README.rst``), and a next change
takes them as its starting point.

7.1 Spare plan
--------------

The placement stage places the spares before global placement
(``flow/spares.tcl``, settings under "Spare cells" in
``flow/settings.tcl``). The core is cut into tiles of ``spare_tile``, and
each part of a tile with rows gets a cluster of ``spare_mix`` at its
centroid, outside the placement blockages. A finer tile of
``spare_tap_tile`` gets tap buffers (``spare_tap_mix``), so that a weak
register output has a buffer within ``spare_tap_reach``. The floorplan
counts the spares as cells when it sizes the outline. Data inputs are tied
low and high in turn to the group's own tie cell, resets high, and
outputs stay open. Registers take the clock of the registers around them
before the chains are cut, and join the chains. Combinational spares, ties
and tie nets are dont_touch, and every spare is FIRM, so no stage moves,
sizes or removes them. ``make spare-reach`` counts the spares of each kind
in the routed DEF and measures their reach, against D from every site for
the clusters and against the tap reach from every register for the taps.
It must also fail on a copy of the DEF without cluster 00, and shows that
each time.

7.2 Change
----------

A change stands beside the base as patches (RTL, specification, model,
test) that make applies to copies under ``build/NAME/src``, with a design
file and sign-off configurations of its own, so that the base's files
stay the base's. Synthesis of the patched RTL gives the reference netlist
for equivalence. The layout change is a script that starts from the
base's routed database and extracted parasitics, and:

1. finds the design's objects by name,
2. chooses spares by a mapping that it states: each the free spare of its
   kind nearest the design cell it serves, a tap buffer within the tap
   reach of a weak driver, and ``buf_8`` spares at most 400 um apart to
   carry a signal farther,
3. moves spare pins from their tie nets to their new nets, lifting and
   setting dont_touch around each edit,
4. removes the changed nets' wires, runs the global route incrementally,
   and routes the changed nets in detail with every other routed net held
   as special, so that the router moves no other wire, then checks the
   whole block,
5. extracts, reports the change's paths, and writes the database, DEF and
   netlist, from which make writes the GDS and the views.

No repair runs, and no cell is added, removed, moved or resized.

7.3 Checks
----------

The change's sign-off configurations keep the base in a [frozen] table
(ports, pins, pin order, outline, placement, base layers and clock tree),
with goals of 0 cells added, removed, moved or resized and a bound on the
nets rerouted that the change's specification derives from its mapping.
In release 1.6, ``make base-masks`` compared the base's GDS and the
changed GDS by XOR on the layers below the metal 1 contact, and was shown
to fail on a copy with one cell moved. In release 1.6, ``make refine-off-checks`` ran the base's own checks on the
changed block.

7.4 Limits
----------

- The mapping is written for each change. A synthesis of the difference
  onto the spare masters is not part of the flow.
- Without the held nets the router moved 8 neighbouring nets for 28
  changed ones (run ``r127``).
- A design net that is already near its slew limit can break it with a
  tap's load, and a change that needs more of one kind than the nearest
  clusters hold takes spares farther away, with longer wires.
- Hold cannot be repaired with buffers, only with the choice of spares and
  routes. Since release 1.9 the ECO leaves the base's ends at 0.02 ns of
  hold and more at ff_n40C_1v95 (0.09 ns in release 1.8), and routing
  changed nets took up to 13 ps of hold in the ECO (run ``r167``), so a
  change's own timing session must read hold at ff and tt on every path
  through a rerouted net, and a miss is mended by another spare or route.
- The method touches no clock tree cell and no reset buffer. A spare
  register is already a leaf sink of clk_pix, and its reset pin is tied,
  so a change that uses one does not load the tree. A change that gives a
  spare register a reset, or adds loads to a reset net, lengthens the reset
  tree that the layout's constraints time in shift (design specification,
  section 4.2), and its shift path must be read again. The change's own
  timing session reads ``ofu.sdc`` in the sign-off modes, which the new
  tree and the freed bypass of release 1.8 leave as they were. Release
  1.6's worked example stays at its commit (eb72415) and was not repeated
  on the new base.

8 Outlines
==========

The outline is a setting. ``OFU_OUTLINE`` names a folder under
``flow/outline`` (``wide``, the 3:2 block, by default, and ``square``, the
derivative of section 5.4 of the design specification), and make builds
that outline in ``build/NAME``, where ``NAME`` is the outline's design
name. One synthesis (``build/ofu/synth``) serves every outline, and every
stage but the floorplan's macro places is shared. Table 8.1 lists the
outline's files.

.. list-table:: Table 8.1 Files of an outline
   :header-rows: 1

   * - File
     - Holds
   * - ``settings.tcl``
     - utilization target and band, aspect target and window, channel
       widths and the floorplan check's channel range, macro rows, pin
       regions, placement draw
   * - ``floorplan.tcl``
     - macro places, rows for a given die, the outline's search,
       placement blockages at the channel mouths, and the pin regions
   * - ``margins.tcl``
     - stage margins against the routed block (section 5), read only by
       the stage-margin check
   * - ``outline.mk``
     - the design name, which names the build folder and the sign-off
       configurations ``signoff/NAME_72fps.toml`` and ``signoff/NAME.toml``

The floorplan stage reads the cell area, the scan growth and the spares,
sources the outline's ``floorplan.tcl`` to place the macros and size the
die, and then applies the shared checks (utilization band and aspect
window), the keep-out, taps, scan swap, grid and pins. The outline's
``floorplan.tcl`` must set the die, the rows' free area, ``grid_insts``
(the macro rows from north to south, which the grid and the pins read),
``width_min`` and ``height_min``, and ``outline_figures``, and define
``outline_blockages`` and ``pin_regions``.

A new outline is added in five steps:

1. Size candidate arrangements with ``scripts/outline_sizing.py`` (or an
   arrangement added to it) and record the fitting one in the design
   specification with its reasons.
2. Copy an outline folder, set its design name, rows, channels, aspect
   window and pin regions, and write its macro places.
3. Write the sign-off configurations: the two grades' files of the wide
   block with the new limits files, ``build`` set to the new folder, the
   shared synthesis, and the feed points from the floorplan's
   ``feed_points.txt`` (``scripts/power_sources.py``).
4. Run ``make route-global OFU_OUTLINE=NAME`` on draws 1 to 4 (the
   outline's ``place_seed``), commit the draw with the least overflow, and
   refit the outline's stage margins from its routed runs.
5. Check that the other outlines' routed DEFs keep their checksums, since
   a shared file changed for the new outline changes them too.

``make signoff`` rebuilds every outline, signs off both grades of each,
and runs the design's checks once and the layout's checks for each
outline. CI places every outline to global placement and runs its
floorplan check, ``signoff run --early`` and the equivalence of its placed
netlist.

