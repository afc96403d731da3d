==========================
Occlusion-Fill Unit: Runs
==========================

1 Run Table
===========

Every layout run that decided something is listed in Table 1.1, failed ones
included. Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) with
the project's SDC, derates and uncertainty. WNS and TNS are for clk_pix,
with clk_fab's WNS beside them. Overflow counts the gcells over the reduced
capacity at global route. Area is the cell area at the floorplan.

.. list-table:: Table 1.1 Runs
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - clk_pix WNS / TNS (ns)
     - clk_fab WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``r01``
     - first placement, compact 3 x 3 macro grid
     - placement
     - -0.394 / -1.255
     - +1.391
     -
     - 0 (placement estimate)
     -
     - 344,612
   * - ``r02``
     - clock tree and global route of ``r01``
     - global route
     - +1.009 / 0
     - +1.725
     - +0.072
     - 3,874
     -
     - 344,612
   * - ``r03``
     - refiner split into stages, synthesis aims at 85%
     - placement
     - -0.080 / -0.080
     - +1.009
     -
     -
     -
     - 378,303
   * - ``r04``
     - clock tree and global route of ``r03``
     - global route
     - +1.365 / 0
     - +2.022 (tree)
     - +0.100 (tree)
     - 2,901
     -
     - 378,303
   * - ``r05``
     - row and south channels 90 um
     - floorplan
     -
     -
     -
     -
     -
     - refused at 41.9%
   * - ``r06``
     - ``r05`` with the keep-out channel at 60 um
     - global route
     - +0.542 / 0
     -
     -
     - 4,489
     -
     - 378,303
   * - ``r07``
     - placement density 0.80 on ``r04``'s floorplan
     - global route
     - +1.386 / 0
     -
     -
     - 2,061
     -
     - 378,303
   * - ``r08``
     - ``r07`` with 90 um channels and a 60 um keep-out channel
     - global route
     - +0.921 / 0
     -
     -
     - 5,370
     -
     - 378,303
   * - ``r09``
     - ``r07`` with a 90 um south channel
     - global route
     - +1.589 / 0
     -
     -
     - 2,096
     -
     - 378,303
   * - ``r10``
     - ``r07`` with met1 and met2 adjustments of 0.30 and 0.20
     - global route
     - +1.383 / 0
     -
     -
     - 780
     -
     - 378,303
   * - ``r11``
     - ``r07`` with a flat reserve of 0.20 on met1 to met4
     - global route
     - +1.415 / 0
     -
     -
     - 926
     -
     - 378,303
   * - ``r12``
     - ``r07`` with a 120 um south channel and a reserve of 0.30, 0.20, 0.10, 0.10
     - global route
     - +1.413 / 0
     -
     -
     - 485
     -
     - 378,303
   * - ``r13``
     - ``r12`` with an aspect target of 1.65
     - global route
     - +1.413 / 0
     -
     -
     - 485
     -
     - 378,303
   * - ``r14``
     - ``r12`` with met1 and met2 reserves of 0.25 and 0.15
     - global route
     - +1.256 / 0
     -
     -
     - 184
     -
     - 378,303
   * - ``r15``
     - ``r14`` with 60 um row channels
     - global route
     - +1.651 / 0
     -
     -
     - 215
     -
     - 378,303
   * - ``r16``
     - ``r14`` with met1 and met2 reserves of 0.20 and 0.10, then a trial detailed route
     - detailed route
     - +1.624 / 0 (extracted)
     - +1.134
     - +0.065
     - 177
     - 0
     - 378,303
   * - ``r17``
     - ``r16`` with a 160 um keep-out channel
     - global route
     - +1.927 / 0
     -
     -
     - 15
     -
     - 378,303 at 43.6%
   * - ``r18``
     - ``r16`` with 150 congestion iterations
     - global route
     - +1.378 / 0
     -
     -
     - 177
     -
     - 378,303
   * - ``r19``
     - ``r17`` with a 100 um south channel
     - global route
     - +0.967 / 0
     -
     -
     - 987
     -
     - 378,303
   * - ``r20``
     - ``r17`` with a 40 um north band, back at 45%
     - global route
     - +1.856 / 0
     -
     - +0.101 (route)
     - 40
     -
     - 378,303
   * - ``r21``
     - ``r17`` with a 110 um south channel
     - global route
     - +1.627 / 0
     -
     -
     - 180
     -
     - 378,303 at 44.5%
   * - ``r22``
     - ``r20`` with met1 0.15 and met3 0.05
     - global route
     - +1.410 / 0
     -
     -
     - 25
     -
     - 378,303
   * - ``r23``
     - ``r20`` with met1 0.15, committed settings, full flow
     - GDS
     - +1.442 / 0 (extracted)
     - +1.273
     - +0.023
     - 23
     - 0
     - 378,303
   * - ``r24``
     - sign-off of ``r23``
     - sign-off
     - +1.577 (sign-off)
     -
     - +0.005 (sign-off)
     -
     - 75 (hvtp.1, hvtp.2, npc.2)
     - 483,470 placed
   * - ``r25``
     - capture flops at the pins, port buffers, 500 um wire limit, no and2_0 or decap_12, fitted RC, 44 um north band, 180 um keep-out channel
     - sign-off
     - +1.395 (extracted)
     - +1.298
     - +0.064
     - 45
     - 0
     - 381,167
   * - ``r26``
     - ``r25`` with test_mode diodes, 400 um wire limit and an ECO slew round
     - sign-off
     - +1.395 (extracted)
     - +0.623
     - +0.077
     - 11
     - 0 (router)
     - 381,167
   * - ``r27``
     - ``r26`` with test_mode dont-touch and a second ECO slew round
     - ECO
     - +1.494 (extracted)
     - -0.555
     - +0.066
     - 11
     - 0 (router)
     - 381,167
   * - ``r28``
     - ``r27`` without the second slew round
     - sign-off
     - +1.491 (extracted)
     - +0.599
     - +0.066
     - 11
     - 0 (router)
     - 381,167
   * - ``r29``
     - ``r28`` with the reset synchronizer's bypass as a kit mux, test_mode buffered again
     - sign-off
     - +1.442 (extracted)
     - +1.300
     - +0.102
     - 12
     - 0 (router)
     - 381,113
   * - ``r30``
     - ``r29`` with the ECO's slew round on case-analysis ports too, 30% margin
     - sign-off, crossings, electrical and antenna only
     - +1.574 (extracted)
     - +1.288
     - +0.099
     - 12
     - 0 (router)
     - 381,113
   * - ``r31``
     - ``r30`` from a clean build of the committed flow, functional-mode placement report
     - sign-off
     - +1.574 (extracted)
     - +1.288
     - +0.099
     - 12
     - see sign-off
     - 381,113
   * - ``r32``
     - capture rows in a 26 um north strip (20 um first), pins and outline as ``r31``
     - global route
     - +0.948 / 0
     - +1.116
     - +0.069
     - 30
     -
     - 381,113 at 44.2%
   * - ``r33``
     - ``r32`` with the egress pins under two macro columns
     - global route
     - +1.573 / 0
     - +1.313
     - +0.091
     - 6
     -
     - 381,113 at 44.2%
   * - ``r34``
     - ``r33`` with the side-data macros' bottom edges on the gcell grid
     - global route
     - +1.471 / 0
     - +0.980
     -
     - 2
     -
     - 381,113 at 44.2%
   * - ``r35``
     - ``r34`` with a 165 um keep-out corridor and a density of 0.70 to 0.80, six draws
     - global route
     - +0.92 to +1.54 / 0
     -
     -
     - 1 to 50
     -
     - 381,113 at 45.0%
   * - ``r36``
     - scan chains in 40 um columns, netlist without the skid entry, corridor 180 and 165 um
     - global route
     - +1.367 / 0 (180 um)
     - +1.203
     - +0.094
     - 2 (180 um), 23 (165 um)
     -
     - 375,630 at 43.5% and 44.6%
   * - ``r37``
     - ``r36`` with a 103 um south channel, nine draws
     - detailed route
     - +0.54 to +1.52 / 0
     -
     -
     - 5 to 76
     - 13 (two draws)
     - 375,630 at 45.0%
   * - ``r38``
     - final floorplan, draw 3, whole flow and sign-off
     - sign-off
     - +1.281 (extracted)
     - +0.644
     - +0.120
     - 1
     - 0 (router)
     - 375,630 at 43.5%
   * - ``r39``
     - ``r38`` with antenna repair to 25% of each limit, at global route and on the routed ECO
     - sign-off, antenna only
     -
     -
     -
     - 1
     - 0 (router)
     - 375,630 at 43.5%
   * - ``r40``
     - ``r38``'s route with the ECO's repair round on extracted wires and the antenna repair
     - sign-off
     - +1.265 (extracted)
     - +0.634
     - +0.119
     - 1
     - 0
     - 375,630 at 43.5%
   * - ``r41``
     - ``make signoff`` of the committed flow from an empty build folder
     - sign-off
     - +1.416 (extracted)
     - +0.759
     - +0.113
     - 1
     - 0
     - 375,630 at 43.5%
   * - ``r42``
     - ``make signoff`` from a clean checkout of commit d923157
     - sign-off and release
     - +1.416 (extracted)
     - +0.759
     - +0.113
     - 1
     - 0
     - 375,630 at 43.5%
   * - ``r43``
     - ``make signoff`` from a clean checkout of commit 649f291 (release 1.0)
     - sign-off
     - +1.416 (extracted)
     - +0.759
     - +0.113
     - 1
     - 0
     - 375,630 at 43.5%
   * - ``r44``
     - SRAM macro grids with a halo, so that the core's met4 straps stop short of the faces (south channel 103 um)
     - floorplan
     -
     -
     -
     -
     -
     - 375,630 at 45.0%
   * - ``r45``
     - outlines over three draws: corridor 172 with south channel 113 um, south channel 103 um, corridor 165 with the west faces off the gcell corners
     - global route
     - +1.04 to +1.38 (draws that passed the tree)
     - +0.21 to +1.35
     -
     - 27 to 29; 9 to 20; 6 to 16
     -
     - 375,630 at 44.8 to 45.0%
   * - ``r46``
     - 200 um sink clusters, row channels 45 and 59 um, soft blockages at the west mouths, over three draws each
     - global route
     - +0.53 to +1.37
     - +0.50 to +1.49
     -
     - 0 to 34
     -
     - 375,630 at 44.9%
   * - ``r47``
     - first routes of the 45 um lower channel, setup repair before legalization (draws 1 and 2)
     - ECO
     - +1.378, +0.974
     - +1.056, +0.109
     - +0.117
     - 17, 2
     - 0
     - 375,630 at 44.9%
   * - ``r48``
     - setup repair on the legal placement, builder's default tree (draws 1 to 3)
     - ECO
     - -32.31 / -1,006.9, +1.902, -5.791 / -131.6
     - +1.258, +0.491, +1.189
     - +0.097
     - 4, 2, 5
     - 0
     - 375,630 at 44.9%
   * - ``r49``
     - lower row channel 52 um and south channel 106 um; mouth blockages of 50% density and none
     - placement, ECO
     - -0.043 (draw 1 without blockages)
     - +0.098
     -
     - 3, 6, 15 without blockages
     - 0
     - 375,630 at 45.0%
   * - ``r50``
     - final outline with the west faces 0.8 um short of a gcell line, draw 1, gate lifted
     - ECO
     - +1.857
     - +1.322
     - +0.109
     - 20
     - 0
     - 375,630 at 45.0%
   * - ``r51``
     - as ``r50``, draw 2
     - ECO
     - +1.548
     - +1.030
     - +0.106
     - 2
     - 0
     - 375,630 at 45.0%
   * - ``r52``
     - as ``r50``, draw 3 (``make``); sign-off failed IR (feed points at the old die edge) and record
     - sign-off
     - +1.812 (extracted)
     - +0.577
     - +0.117
     - 5
     - 0
     - 375,630 at 45.0%
   * - ``r53``
     - committed flow, draw 1, tree spread bound and gate lifted
     - ECO
     - -2.906 / -48.152
     - +1.363
     - +0.095
     - 1
     - 0
     - 375,630 at 44.9%
   * - ``r54``
     - committed flow, draw 2
     - ECO
     - +1.797
     - +0.661
     - +0.113
     - 2
     - 0
     - 375,630 at 44.9%
   * - ``r55``
     - committed flow, draw 3 (``make``)
     - sign-off
     - +1.640 (extracted)
     - +1.272
     - +0.122
     - 19
     - 0
     - 375,630 at 44.9%
   * - ``r56``
     - ``r55`` with nets spanning 400 um or more held to met3 and met4 (layer RC attempt)
     - ECO
     - +1.406
     - +1.259
     -
     - 19
     - 0
     - 375,630 at 44.9%
   * - ``r57``
     - ``r55`` with the ECO's antenna repair to 15% of each limit
     - sign-off
     - +1.627 (extracted)
     - +1.262
     - +0.122
     - 19
     - 0
     - 375,630 at 44.9%
   * - ``r58``
     - region buffers ahead of the clock tree, draw 1
     - ECO
     - -4.682 / -83.846
     - +1.276
     - +0.126
     - 6
     - 0
     - 375,630 at 44.9%
   * - ``r59``
     - region buffers ahead of the clock tree, draw 2
     - ECO
     - +1.518
     - +1.204
     - +0.112
     - 0
     - 0
     - 375,630 at 44.9%
   * - ``r60``
     - region buffers ahead of the clock tree, draw 3
     - ECO
     - +1.702
     - +0.665
     - +0.113
     - 13
     - 0
     - 375,630 at 44.9%
   * - ``r61``
     - committed flow, draw 3 (``make``), as ``r60``
     - sign-off
     - +1.702 (extracted)
     - +0.665
     - +0.113
     - 13
     - 0
     - 375,630 at 44.9%
   * - ``r62``
     - ``r61`` with the ECO's antenna repair to 10% of each limit
     - sign-off
     - +1.685 (extracted)
     - +0.663
     - +0.114
     - 13
     - 0
     - 375,630 at 44.9%
   * - ``r63``
     - ``make signoff`` from a clean checkout of commit e47d528 (release 1.1)
     - sign-off
     - +1.685 (extracted)
     - +0.663
     - +0.114
     - 13
     - 0
     - 375,630 at 44.9%
   * - ``r64``
     - tree stage of draw 3: a clock gate per 14-bit slice of each FIFO entry
       (RTL), gates copied by the tree builder or by location (300 um),
       egress pins under one macro column; not kept
     - clock tree
     - 4.46 to 5.28 ns of insertion (Table 4.1 of the record)
     - -
     - -
     - -
     - -
     - 375,630 at 44.9%
   * - ``r65``
     - tree stage of draws 1 to 3 with the slices and location copies, region
       buffers on or off, 200 or 300 um clusters, clock pin moved; not kept
     - clock tree
     - 3.80 to 6.15 ns of insertion (Table 4.2 of the record)
     - -
     - -
     - -
     - -
     - 375,630 at 44.9%
   * - ``r66``
     - location copies, hold repaired only where it misses (tree 0, global
       route 0.05, ECO 0.02 ns), ECO slew margin 30%
     - ECO
     - draws 2, 3: +1.934, +1.777
     - +0.232, -2.354
     - +0.043, +0.019
     - 71, 11, 2 (draw 1 stopped)
     - 0
     - 375,630 at 44.9%
   * - ``r67``
     - ``r66`` with chains grouped by clock net, global route 0.08 and ECO
       0.03 ns of hold margin, ECO slew margin 10%
     - ECO
     - draws 2, 3: +1.729, +1.412
     - +0.228, +1.310
     - +0.029, +0.039
     - 259, 13, 18 (draw 1 stopped)
     - 0
     - 375,630 at 44.9%
   * - ``r68``
     - committed flow of release 1.2 (``r62`` with the hold repair and ECO
       settings of ``r67``), draws 1 to 3
     - ECO
     - +0.120, +1.543, +1.933
     - +1.770, +1.471, +1.383
     - +0.040, +0.046, +0.037
     - 10, 0, 6
     - 0
     - 375,630 at 44.9%
   * - ``r69``
     - as ``r68``, draws 4 to 6
     - ECO
     - +2.048, +1.599, +1.472
     - +1.816, +1.303, +1.528
     - +0.056, +0.032, +0.039
     - 1, 1, 2
     - 0
     - 375,630 at 44.9%
   * - ``r70``
     - committed flow, draw 3 (``make``), as draw 3 of ``r68``
     - sign-off
     - +1.933 (extracted)
     - +1.383
     - +0.037
     - 6
     - 0
     - 375,630 at 44.9%
   * - ``r71`` to ``r85``
     - ECO trials on draws 1 to 3: ``test_mode``'s nets repaired with the
       case lifted, antennas on the detailed routes, hold at tt_025C_1v80,
       port hold margin, ECO margins and last passes (Table 3.2 of the
       record)
     - sign-off slew and slack
     - Table 3.2
     - Table 3.2
     - Table 3.2
     - 6 to 16 on draw 3
     - 0
     - 375,630 at 44.9%
   * - ``r86``
     - committed flow of release 1.2 before the last pass's hold repair,
       draws 1 to 3
     - sign-off slew and slack
     - -1.823 / -6.367, +1.666, +1.540
     - +1.233, +1.510, +1.324
     - +0.057, +0.060, +0.061
     - 8, 4, 9
     - 0
     - 375,630 at 44.9%
   * - ``r87``
     - own clk_pix trunk and gate sections, draws 1 to 3; not kept
     - ECO
     - -0.872, +1.791, +2.120
     - +1.406, +1.250, +1.685
     - +0.031 to +0.044
     - 7, 1, 2
     - 0
     - 375,630 at 44.9%
   * - ``r88``
     - as ``r86``, draws 4 and 5
     - ECO
     - +1.820, +1.607
     - +1.785, +1.544
     - +0.060, -0.066
     - 0, 1
     - 0
     - 375,630 at 44.9%
   * - ``r89``
     - committed flow, draw 3 (``make gds views``), as draw 3 of ``r86``
     - sign-off
     - +1.540 (extracted)
     - +1.324
     - +0.061
     - 9
     - 0
     - 375,630 at 44.9%
   * - ``r90``
     - committed flow with the last pass's hold repair, draws 1 to 5
     - ECO
     - -1.823 / -6.367, +1.666, +1.540, +1.820, +1.607
     - +1.233, +1.510, +1.324, +1.785, +1.544
     - +0.057 to +0.062
     - 8, 4, 9, 0, 1
     - 0
     - 375,630 at 44.9%
   * - ``r91``
     - ``make signoff`` from a clean checkout of commit c67f261 (release 1.2)
     - sign-off
     - +1.540 (extracted)
     - +1.324
     - +0.061
     - 9
     - 0
     - 375,630 at 44.9%
   * - ``r92``
     - zero-rule ECO, first script: repair on the changed nets resized start cells and moved them to legalize its buffers
     - ECO layout, placement check failed
     -
     -
     -
     - 6
     -
     -
   * - ``r93``
     - start cells dont_touch for the repair; the legalizer still moved 8
     - ECO layout, placement check failed
     -
     -
     -
     - 6
     -
     -
   * - ``r94``
     - start cells put back after the repair, repair buffers placed in filler
     - ECO layout; sign-off stopped: a gate and its net shared a name
     - +1.544 (flow)
     - +1.324 (flow)
     - +0.061 (flow)
     - 6
     - 0
     -
   * - ``r95``
     - gates named u_*, nets plainly; partial sign-off without the bench
     - ECO, sign-off without the bench
     - +1.654 / 0
     - +1.338
     - +0.035
     - 6
     - 0
     - 494,365 (routed)
   * - ``r96``
     - test patch, full sign-off of the changed block with --record
     - ECO, SIGNOFF PASS (30 checks)
     - +1.654 / 0
     - +1.338
     - +0.035
     - 6
     - 0
     - 494,365 (routed)
   * - ``r97``
     - clean checkout of 090cd7d with the lock beside it, ``make signoff``
     - both blocks, SIGNOFF PASS (30 and 31 checks)
     - +1.654 / 0
     - +1.338
     - +0.035
     - 6
     - 0
     - 494,365 (routed)
   * - ``r98``
     - 72 fps: zero rule in the RTL, synthesis and flow at 10.716 ns
     - sign-off, 27 passed, antenna (2 SRAM nets) and record failed
     - +0.799 / 0
     - +1.057
     - +0.033
     - 11
     - 0
     - 376,858
   * - ``r99``
     - diode pins without gate area in the technology set-up
     - sign-off antenna, slack, electrical, clocks: pass
     - +1.093 / 0
     - +1.093
     - +0.034
     - 6
     - 0
     - 376,858
   * - ``r100``
     - row slot probes on copies: credit reserve, slower clk_fab
     - bench
     -
     -
     -
     -
     -
     -
   * - ``r101``
     - ingress held at 5.8 ns at 72 fps; late SRAM clock chain sized
     - global route, 28 gcells over the gate; stopped
     - +0.641 / 0 (global route, flow)
     -
     -
     - 28
     -
     - 376,858
   * - ``r102``
     - committed 72 fps flow, draw 3, signed off at both grades
     - sign-off, SIGNOFF PASS at 72 fps (29) and 60 fps (29)
     - +1.172 / 0 (+2.408 at 60 fps)
     - +1.093
     - +0.034
     - 6
     - 0
     - 376,858
   * - ``r103``
     - committed flow on draws 1, 2 and 4
     - timing-repair stage; draw 1 past the gate in a copy
     - +1.152, +1.292, +0.879 (flow, functional)
     - +1.199, +1.342, +1.232
     - +0.061, +0.061, +0.060
     - 25, 2, 14
     - 0
     - 376,858
   * - ``r104``
     - clean checkout of 9a46cb7 with the lock beside it, ``make signoff``
     - both grades, SIGNOFF PASS (30 and 30 checks), ``--release`` PASS
     - +1.172 / 0 (+2.408 at 60 fps)
     - +1.093
     - +0.034
     - 6
     - 0
     - 376,858
   * - ``r105``
     - RTL with SRAM port gates (05ceba4), release 1.4 flow, draws 1 to 4
     - global route; three draws over the gate
     - +0.717, 0.239 (draws 1, 3; global route, flow)
     -
     -
     - 7, 132, 39, 253
     -
     - 320,955 (synthesis)
   * - ``r106``
     - port gates fixed at their pins, late gated pins mended after repair
     - global route on draws 1 to 4
     - +0.614, +0.767, +0.516, -0.190 (global route, flow)
     -
     -
     - 2, 10, 35, 13
     -
     - 320,955 (synthesis)
   * - ``r107``
     - committed flow, draw 1, sign-off at 72 fps
     - sign-off, SIGNOFF FAIL on clock slew (7 pins at 165.77 ps)
     - worst of both clocks +0.993 / 0
     - +0.993
     - +0.070
     - 2
     - 0
     - 498,225
   * - ``r108``
     - clock leaves sized in the ECO, signed off at both grades
     - sign-off, SIGNOFF PASS at 72 fps (29) and 60 fps (29)
     - +1.208 / 0 (+2.375 at 60 fps)
     - +0.993
     - +0.064
     - 2
     - 0
     - 498,294
   * - ``r109``
     - committed flow on draws 2, 3 and 4
     - timing-repair stage; draw 3 past the gate in a copy
     - +1.191, -5.863, +0.193 (flow, functional)
     - +0.942, +1.005, +0.955
     - +0.061, +0.062, +0.061
     - 10, 35, 13
     - 0
     -
   * - ``r110``
     - clean checkout of 34dc8cc with the lock beside it, ``make signoff``
     - both grades, SIGNOFF PASS (30 and 30 checks), ``--release`` PASS
     - +1.208 / 0 (+2.375 at 60 fps)
     - +0.993
     - +0.064
     - 2
     - 0
     - 498,294
   * - ``r111``
     - spare clusters of ``sdfrtp_2`` on 200 um tiles (61), draw 1
     - global route
     - -0.135 (placement)
     - +1.314
     -
     - 25
     -
     -
   * - ``r112``
     - parts under 3,000 um2 left out (56 clusters)
     - tree stage
     - reach 213.8 um over 210
     -
     -
     -
     -
     -
   * - ``r113``
     - neighbouring parts merged (58 clusters)
     - tree stage
     - register spread 1.477 ns
     -
     -
     -
     -
     -
   * - ``r114``
     - ``sdfrtp_4``, D = 370 um, 340 um tiles (30 clusters), draw 1
     - global route
     - +1.011
     -
     -
     - 26
     -
     -
   * - ``r115``
     - draws 2 to 4; draw 1 with 70 um mouths
     - global route, tree stage
     - draw 2 +0.448; draw 3 spread 0.56 ns
     -
     -
     - 18, -, 36, 89
     -
     -
   * - ``r116``
     - draw 2 routed and signed off
     - sign-off, FAIL on clock slew (0.547 ns at ss)
     -
     -
     -
     - 18
     - 0
     -
   * - ``r117``
     - clock parents sized in the ECO stage
     - timing-repair stage
     - no parent to size
     -
     -
     -
     -
     -
   * - ``r118``
     - every tree wire within 400 um
     - global route
     - tree spread 0.136 ns
     -
     -
     - 47
     -
     -
   * - ``r119``
     - far tree loads behind a new buffer at 0.40 ns
     - timing-repair stage
     - hold -0.163 at ff (19 nets split)
     -
     -
     -
     -
     -
   * - ``r120``
     - split at the limit, hold repaired
     - sign-off, FAIL on clock slew (0.5069 ns)
     -
     -
     -
     - 18
     - 0
     -
   * - ``r121``
     - gated nets split at the tree stage
     - tree stage
     - register spread 0.977 ns (66 nets)
     -
     -
     -
     -
     -
   * - ``r122``
     - tree slew aim 0.35 ns
     - global route
     -
     -
     -
     - 48
     -
     -
   * - ``r123``
     - tap buffers (207 taps)
     - global route
     - +0.543
     -
     -
     - 30
     -
     -
   * - ``r124``
     - aspect target 1.65, north strip 28.2 um
     - global route; ECO finds no free tap
     - +0.401
     -
     -
     - 3
     -
     -
   * - ``r125``
     - two ``buf_4`` a tap
     - global route
     - +0.937
     -
     -
     - 46
     -
     -
   * - ``r126``
     - spares kept out of the placement blockages
     - sign-off, FAIL on mcon spacing at two ``xor2_2``
     - +0.764 (worst)
     -
     - +0.058
     - 8
     - 2
     -
   * - ``r127``
     - first ECO on ``r126``
     - change stage
     - 36 nets rerouted, 8 of them neighbours
     -
     -
     -
     - 0
     -
   * - ``r128``
     - ties low and high in turn; the base
     - sign-off, all but record pass
     - +1.089 / 0 (+2.597 at 60 fps)
     - +1.123
     - +0.070
     - 1
     - 0
     - 507,748
   * - ``r129``
     - ECO, register beside ``config_ok``
     - change stage
     - change path +0.293 (flow)
     -
     -
     -
     - 0
     -
   * - ``r130``
     - ECO, register by the refiner
     - sign-off, all but record pass; pair gate 0.477 ns
     - +0.697
     - +1.123
     - +0.068
     -
     - 0
     - 507,748
   * - ``r131``
     - ``r128`` with ``--record``
     - sign-off, SIGNOFF PASS at 72 fps (29) and 60 fps (29)
     - +1.089 / 0 (+2.597 at 60 fps)
     - +1.123
     - +0.070
     - 1
     - 0
     - 507,748
   * - ``r132``
     - base on draws 1, 3 and 4
     - global route, routed timing
     - draw 1 +1.406 (flow)
     -
     -
     - 15, 154, 284
     -
     -
   * - ``r133``
     - base rebuilt from the floorplan
     - routed DEF equal to ``r128``
     -
     -
     -
     - 1
     - 0
     -
   * - ``r134``
     - ECO, gates' spares taken first
     - change stage
     - load gate output 0.52 ns
     -
     -
     -
     - 0
     -
   * - ``r135``
     - ECO, register and multiplexer in one cluster
     - sign-off, FAIL on [frozen] (router's ``buf_1``)
     -
     -
     -
     -
     - 0
     -
   * - ``r136``
     - ECO, router's antenna cure left out
     - change stage
     - 3 antenna nets
     -
     -
     -
     - 0
     -
   * - ``r137``
     - ECO, bridges only
     - change stage
     - bridges in 11 base nets, 3 antenna nets
     -
     -
     -
     - 0
     -
   * - ``r138``
     - ECO, spare diodes
     - change stage
     - 1 antenna net
     -
     -
     -
     - 0
     -
   * - ``r139``
     - ECO, load gate in the ingress; the changed block
     - change stage
     - change path +1.080 (flow)
     -
     -
     -
     - 0
     -
   * - ``r140``
     - ``r139`` with ``--record``
     - sign-off, SIGNOFF PASS at 72 fps (30) and 60 fps (30)
     - +1.087 / 0 (+2.593 at 60 fps)
     - +1.123
     - +0.070
     -
     - 0
     - 507,748
   * - ``r141``
     - clean checkout of eb72415 with the lock beside it, ``make signoff``
     - four configurations, SIGNOFF PASS (30, 30, 31, 31), ``--release`` PASS (31)
     - +1.089 / 0, changed block +1.087 / 0
     - +1.123
     - +0.070
     - 1
     - 0
     - 507,748
   * - ``r142``
     - refinement off folded into the RTL, synthesis
     - synthesis, 24,660 cells
     - -
     - -
     - -
     - -
     - -
     - 320,110
   * - ``r143``
     - wide block, folded netlist, draws 1 to 4
     - global route; draw 2 stops at the tree's register spread
     - +0.730, +0.259 (d2), +0.730, +0.772 (flow)
     - -
     - -
     - 8, 11 (d2, gate lifted), 12, 16
     - -
     - 388,702
   * - ``r144``
     - wide block, draw 1, committed
     - GDS and views
     - +0.677 (flow, routed)
     - -
     - -
     - 8
     - 0
     - 388,702
   * - ``r145``
     - ``r144`` after the outline split
     - GDS; routed DEF unchanged
     - +0.677 (flow)
     - -
     - -
     - 8
     - 0
     - 388,702
   * - ``r146``
     - sign-off of ``r144``, both grades
     - SIGNOFF FAIL: ir (feed points of the old die), record
     - +0.702 / 0
     - +1.065
     - +0.027
     - 8
     - 0
     - 388,702
   * - ``r147``
     - square outline, west spine and side-data row north, draw 1
     - GDS and views
     - +0.738 (flow)
     - +0.873 (flow)
     - +0.037 (flow)
     - 3
     - 0
     - 388,785
   * - ``r148``
     - square outline, draws 2 to 4
     - global route
     - +0.475, +0.871, +0.359 (flow)
     - -
     - -
     - 1, 12, 4
     - -
     - 388,785
   * - ``r149``
     - square, draw 2, committed; sign-off of both grades
     - SIGNOFF FAIL: electrical (``rst_fab_n`` without a port buffer), record
     - +1.127 / 0
     - +0.936
     - +0.019
     - 1
     - 0
     - 388,785
   * - ``r150``
     - routed draws for the stage margins: wide 3 and 4, square 1, 3 and 4
     - routed timing
     - wide +1.171, +1.440; square +0.877, +1.132, +0.580 (flow)
     - -
     - -
     - 12, 16; 3, 12, 4
     - 0
     - -
   * - ``r151``
     - square, draw 2, with the ECO's port buffer
     - GDS and views
     - +1.075 (flow, routed)
     - +0.624 (flow)
     - +0.064 (flow)
     - 1
     - 0
     - 388,785
   * - ``r152``
     - recording sign-off of ``r144`` and ``r151``, both grades
     - SIGNOFF PASS 29, 29 (wide), 29, 29 (square)
     - wide +0.702 / 0, square +1.127 / 0
     - +1.065, +0.946
     - +0.027, +0.019
     - 8, 1
     - 0
     - 388,702, 388,785
   * - ``r153``
     - clean checkout of 4fa2a1a with the lock beside it, ``make signoff``
     - four configurations, SIGNOFF PASS (30 each), ``--release`` of ``ofu_sq_72fps`` PASS (30)
     - wide +0.702 / 0, square +1.127 / 0
     - +1.065, +0.946
     - +0.027, +0.019
     - 8, 1
     - 0
     - 388,702, 388,785
   * - ``r154``
     - CI, ``.ci/run`` with an empty HOME in a fresh clone of 4fa2a1a, both outlines
     - passed in 18.6 minutes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r155``
     - release 1.7 rebuilt on draws 1 to 4 of each outline (wide draw 2 with the spread bound lifted), sign-off timing, clock and power items on each
     - routed, sign-off items
     - wide +0.677 to +1.440, square +0.580 to +1.133 (flow)
     - +0.951 to +1.199, +0.011 to +1.639 (flow)
     - -0.004 (wide draw 2) to +0.028
     - 8, 11, 12, 16; 3, 1, 12, 4
     - 0
     - 388,702, 388,785
   * - ``r156``
     - placement holds before the port 0 pin faces and in the square's corridor, on release 1.7's draws
     - global route, four draws routed
     - -
     - -
     - -
     - wide 2, 2, 0, 1; square 4, 5, 8, 0 (kept form)
     - -
     - 388,702, 388,785
   * - ``r157``
     - tree-stage trials (slew aims, skew, clusters, region buffers, leaf cells, tree held in setup repair)
     - tree stage, four routed
     - +0.689 to +1.349 (flow, held tree)
     - -
     - +0.042 to +0.066 (flow)
     - 3 to 12
     - -
     - 388,702, 388,785
   * - ``r158``
     - reset trials: planned trees, trunk, shift path timed in placement, then in every layout stage
     - routed, sign-off slack
     - wide draw 1 +1.423 (flow)
     - +1.090
     - +0.036
     - 18 (wide draw 1), 33 (square draw 1)
     - -
     - 388,702, 388,785
   * - ``r159``
     - integrated flow, first form, draws 1 to 4
     - routed, sign-off items
     - wide +0.633 to +1.279, square +0.946 to +1.195 (flow)
     - -
     - -0.001 (wide draw 2)
     - 4, 0, 4, 2; 13, 2, 14, 14
     - 0
     - 388,702, 388,785
   * - ``r160``
     - square placement trials with the integrated flow
     - global route
     - -
     - -
     - -
     - 3, 3, 5, 17 (kept form)
     - -
     - 388,702, 388,785
   * - ``r161``
     - flow of release 1.8 on draws 1 to 4 of each outline
     - routed, sign-off items at both grades
     - wide +0.563 to +1.090, square +0.682 to +1.257 (flow)
     - +1.032 to +1.444, +1.129 to +1.403 (flow)
     - +0.048 to +0.069
     - 1, 1, 4, 1; 4, 10, 9, 5
     - 0
     - 388,702, 388,785
   * - ``r162``
     - recording sign-off of wide draw 1 and square draw 3, both grades
     - SIGNOFF PASS 29, 29 (wide), 29, 29 (square)
     - wide +1.183 / 0, square +1.323 / 0
     - +1.612, +1.208
     - +0.062, +0.069
     - 1, 9
     - 0
     - 388,702, 388,785
   * - ``r163``
     - clean checkout of 52975fd with the lock beside it, ``make signoff``
     - four configurations SIGNOFF PASS (30 each); square placement margin missed on the committed draw
     - wide +1.183 / 0, square +1.323 / 0
     - +1.612, +1.208
     - +0.062, +0.069
     - 1, 9
     - 0
     - 388,702, 388,785
   * - ``r164``
     - ``signoff run signoff/ofu_72fps.toml --release`` in the checkout of ``r163``
     - SIGNOFF PASS (30), 12.6 minutes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r165``
     - CI, ``.ci/run`` with an empty HOME in a fresh clone of 52975fd, both outlines
     - passed in 18.9 minutes
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r166``
     - clean checkout of the release commit e80383f, ``make signoff``
     - four configurations SIGNOFF PASS (30 each); own checks pass but for mutant 113 and per-net RC
     - wide +1.183 / 0, square +1.323 / 0
     - +1.612, +1.208
     - +0.062, +0.069
     - 1, 9
     - 0
     - 388,702, 388,785
   * - ``r167``
     - trace of release 1.8's eight draws: the ECO rerun with a hold record and a database per step, timing sessions with one thing changed, the global route rerun
     - routed (release 1.8's)
     - -
     - -
     - flow against sign-off -70 to +47 ps at ff (extraction)
     - -
     - -
     - -
   * - ``r168``
     - isolated clock sinks moved to a nearer leaf, trials on square draws 1 to 4 and wide draw 1; the ECO's leaf split rebuilt
     - sign-off items
     - square draw 2 +1.186
     - -
     - +0.027 (square draw 2)
     - -
     - 0
     - -
   * - ``r169``
     - open extractor, budgets read on wires, no port offset, global route 0.05 ns, ECO 0.02 ns with final rounds and floor; eight draws
     - sign-off items
     - +0.745 to +1.360
     - -
     - +0.020 to +0.023
     - 2, 1, 7, 0 and 0, 3, 6, 20
     - 0
     - -
   * - ``r170``
     - no hold repair at the tree stage; eight draws
     - sign-off items; square draw 4 stops at the tree stage
     - +0.894 to +1.418
     - -
     - +0.023 to +0.030
     - 2, 0, 3 and 0, 7, 7
     - 0
     - -
   * - ``r171``
     - the tree's cells locked during the tree stage's repairs; eight draws
     - sign-off items; square draw 1 fails the port register check
     - +0.687 to +1.456
     - -
     - +0.013 to +0.028
     - 4, 1, 1 and 0, 4, 10
     - 0
     - -
   * - ``r172``
     - the ECO's tree-net step at sign-off's slew limit; square draw 1 and the ECO of wide draw 4 and square draw 3 again
     - sign-off items, every draw passing
     - wide +0.764 to +1.132, square +0.687 to +1.456
     - +0.315 to +1.502
     - +0.013 to +0.028
     - 4, 1, 1, 0 and 0, 4, 0, 10
     - 0
     - 388,702, 388,785
   * - ``r173``
     - committed draws (wide 4, square 3) rebuilt and recorded
     - four configurations SIGNOFF PASS (29 each)
     - wide +1.101 / 0, square +1.340 / 0
     - +1.178, +1.126
     - +0.025, +0.025
     - 0, 0
     - 0
     - 388,702, 388,785
   * - ``r177``
     - lost-count fix in the egress FIFO; bench before and after, sign-off's design items
     - bench: release 1.9's RTL fails ``resets`` (lost 1, 3, 8, 57), the fix passes at both grades
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r178``
     - release 1.9's flow on the fixed netlist; eight draws
     - sign-off items; wide draws 2 and 3 stop at the global-route gate, draw 4 at the tree's bound
     - wide +1.300, square +1.231 to +1.464
     - +1.236 to +1.487
     - +0.017 to +0.023
     - 3, 32, 46, - and 4, 4, 4, 6
     - 0
     - -
   * - ``r179``
     - wide draws 2 to 4 with the two gates lifted in a scratch copy, for diagnosis
     - sign-off items, every draw passing
     - +0.867 to +1.348
     - +0.997 to +1.268
     - +0.022 to +0.034
     - 32, 46, 1
     - 0
     - -
   * - ``r180``
     - committed draws (wide 1, square 3) rebuilt and recorded, feed points renewed
     - four configurations SIGNOFF PASS (29 each)
     - wide +1.333 / 0, square +1.414 / 0
     - +1.482, +1.466
     - +0.022, +0.022
     - 3, 4
     - 0
     - 511,586, 518,784

``make signoff`` also ran twice from a clean checkout, each in a folder of
its own. At commit ed7c70c (the flow of ``r28``) it rebuilt the layout to
GDS, and sign-off gave SIGNOFF FAIL on crossings, antenna, electrical and
record; its checks target then stopped at the RC correlation, and it now
runs every check before it fails. At commit 42a8830 (the flow of ``r31``)
sign-off gave SIGNOFF OPEN with 28 checks passed, record included, and
antenna and electrical open as listed. The project's checks passed the
four-state, latency, scan shift, floorplan and stage-margin checks and
missed the per-net RC correlation, so the target ended with a failure as
it should. Its checks rebuilt the back end once more, because the back-end
stamps had read the SRAM views through a wildcard that was empty when make
started; they now name the files.

Runs ``r32`` to ``r37`` were placed from one synthesized netlist at a time
with the committed flow and one setting changed, each judged at global
route. Runs ``r38`` to ``r41`` went through sign-off. Records of the runs
from ``r26`` on are in ``r26_r31_slew_and_resets.rst``,
``r32_r37_floorplan.rst``, ``r38_r40_antenna_and_slew.rst`` and
``r41_signoff.rst``, and the layer RC record is ``rc_correlation.rst``.
Run ``r42`` repeated ``r41`` from a clean checkout with the same figures,
and both ``signoff run`` and ``signoff run --release`` on it ended SIGNOFF
PASS with 29 checks passed. Run ``r43`` rebuilt the release commit (tag
``v1.0``) from a clean checkout, ended SIGNOFF PASS with 29 checks passed
and gave the same figures; its own checks missed the per-net RC
correlation and the placement stage margin, as listed.

Runs ``r44`` to ``r62`` took the outline to 45% and measured the spread of
the flow over placement draws. Draws 1 to 3 are the global placer's seeds
1 to 3, and the committed flow pins draw 3. Runs that list three figures
give them by draw. Their record is ``r44_r62_outline_45.rst``. Run ``r63`` rebuilt the
release commit (tag ``v1.1``) from a clean checkout, gave a routed DEF
equal to that of ``r62``, and ended SIGNOFF PASS with 30 checks passed,
the lock included; its own checks missed only the per-net RC correlation,
as listed.

Runs ``r64`` to ``r90`` took the hold buffers out of the block, brought the
ECO to a small last step on four of five draws, closed the gaps between the
flow and sign-off that the draws showed, and tried to shorten the clk_pix
tree. Their record is ``r64_r90_hold_tree.rst``. Run ``r91`` rebuilt the
release commit c67f261 (tag ``v1.2``) from a clean checkout with the lock
beside it, gave a routed DEF equal to that of ``r89`` and the same
figures, and ended SIGNOFF PASS with 30 checks passed, the lock and the
record included; ``signoff run --release`` on it passed with 30 checks. Its
own checks missed only the per-net RC correlation, as listed.

Runs ``r92`` to ``r96`` made the zero-rule ECO on the routed block of
release 1.2, which ``make`` rebuilds from the frozen flow, and signed the
changed block off. Their record is ``r92_r97_zero_rule_eco.rst``. In these
rows the overflow is that of the ECO's incremental global route, and the
area is the routed cell area that sign-off gives. Run ``r97`` rebuilt the
release commit 090cd7d (tag ``v1.3``) from a clean checkout with the lock
beside it: both routed DEFs equalled those of ``r89`` and ``r96``, the
frozen configuration ended SIGNOFF PASS with 30 checks and the ECO's with
31, and ``signoff run --release`` of the ECO's configuration passed with
31. The own checks missed only the listed per-net RC correlation and the
incremental global route.

Runs ``r98`` to ``r103`` took the block with the zero rule in its RTL to
the 72 fps grade (clk_pix at 10.716 ns), signed the same layout off at
both grades, measured the slack of the FIFO's pointer loop and the flow
on four draws. In these rows the overflow counts the gcells of the
global-route gate, sign-off's figures stand for ``r98``, ``r99`` and
``r102``, and the flow's for the others. Run ``r104`` rebuilt the release
commit 9a46cb7 (tag ``v1.4``) from a clean checkout with the lock beside
it: its routed DEF equalled that of ``r102``, both configurations ended
SIGNOFF PASS with 30 checks, and ``signoff run --release`` of the 72 fps
configuration passed with 30. Their record is ``r98_r104_72fps.rst``.

Runs ``r105`` to ``r109`` gated each SRAM port's clock with its use,
fixed the gates at their pins, closed the committed draw 1 and signed it
off at both grades. In these rows the overflow counts the gcells of the
global-route gate. Run ``r110`` rebuilt the release commit 34dc8cc (tag
``v1.5``) from a clean checkout with the lock beside it: its routed DEF
equalled that of ``r108``, both configurations ended SIGNOFF PASS with 30
checks, and ``signoff run --release`` of the 72 fps configuration passed
with 30. Their record is ``r105_r110_sram_gating.rst``.

Runs ``r111`` to ``r140`` added the spare-cell base and made the
refinement-off change on it in metal only. ``r128`` is the base and
``r139`` the changed block; ``r131`` and ``r140`` are their recording
sign-offs. Run ``r141`` rebuilt the release commit eb72415 (tag ``v1.6``)
from a clean checkout with the lock beside it: both routed DEFs equalled
those of ``r128`` and ``r139``, the four configurations ended SIGNOFF
PASS, and ``signoff run --release`` of the changed block's 72 fps
configuration passed with 31. In these rows the overflow counts the gcells of the
global-route gate, and the change stage's figures are the flow's. Their
record is ``r111_r140_spare_cells.rst``.

Runs ``r142`` to ``r152`` folded refinement off into the RTL, rebuilt the
wide block on the draw with the least overflow, and laid out the square
derivative; ``r152`` recorded the sign-off figures of both. Run ``r153``
rebuilt the release commit 4fa2a1a (tag ``v1.7``) from a clean checkout
with the lock beside it: both routed DEFs equalled those of ``r144`` and
``r151``, the four configurations ended SIGNOFF PASS, and ``signoff run
--release`` of the square's 72 fps configuration passed with 30. In these rows
the overflow counts the gcells of the global-route gate, area is the cell
area at the floorplan with the spares, and the flow's figures are marked.
Their record is ``r142_r154_fold_and_square.rst``.

Runs ``r155`` to ``r162`` traced release 1.7 on draws 1 to 4 of each
outline, tried placement holds, tree-stage settings and reset
distributions, and took the flow of release 1.8 through every draw;
``r162`` recorded the committed draws' figures (wide draw 1, square draw
3). In these rows the overflow lists the gcells of each draw at global
route. Run ``r163`` rebuilt commit 52975fd from a clean checkout and found
the square's placement margin off on its committed draw; ``r166`` rebuilt
the release commit e80383f (tag ``v1.8``) with the same DEFs and four
SIGNOFF PASS verdicts, ``r164`` passed ``--release`` and ``r165`` CI.
Their record is ``r155_r166_every_draw.rst``.

Runs ``r167`` to ``r173`` traced the hold of release 1.8's draws through
the ECO against sign-off, changed the flow's extraction, port budgets and
hold margins, and took each change through all eight draws with
sign-off's timing, clock and power items; ``r173`` recorded the committed
draws' figures (wide draw 4, square draw 3). In these rows the overflow
lists the gcells of each draw at global route. Their record, with the
release runs ``r174`` to ``r176``, is ``r167_r176_hold_to_signoff.rst``.

Runs ``r177`` to ``r180`` checked the egress FIFO's lost-count fix on the
bench before and after it, took the fixed netlist through draws 1 to 4 of
both outlines with the flow of release 1.9 (``r178``; the three wide
draws that stop at the flow's gates went on with the gates lifted in a
scratch copy, ``r179``), and recorded the committed draws' figures (wide
draw 1, square draw 3, ``r180``). In these rows the overflow lists the
gcells of each draw at global route, and area is sign-off's cell area.
Their record, with the release runs ``r181`` to ``r183``, is
``r177_r183_lost_count.rst``.

