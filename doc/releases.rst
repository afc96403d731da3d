==================================
Occlusion-Fill Unit: Release Notes
==================================

The occlusion-fill unit ``ofu`` is released in tagged versions, which are
listed here newest first. The notes of each release give its commit, the
runs that its figures come from and the sign-off verdicts of its release
run, followed by its changes and open items.

1 Release 1.10
==============

Version 1.10 corrects the egress FIFO's count of lost words: after a
``clk_pix`` reset the count of queued words waits until the synchronized
read pointer has followed the write pointer, so a ``rst_fab_n`` that falls
shortly before the release of ``rst_pix_n`` no longer reports words lost
(design specification, section 4.2; run ``r177``). Synthesis gives 24,604
cells, and both outlines are laid out again by the flow of release 1.9,
unchanged. The wide block commits draw 1 and the square draw 3 (runs
``r178`` and ``r180``); their figures are those of Table 1 of the README,
and the run record "Runs r177 to r183: Lost Count after Overlapping
Resets" gives every draw.

On the working tree of the release commit ``signoff run`` ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(run ``r180``, which recorded the figures).

Run ``r181`` ran ``make signoff`` on a clean checkout of the release
commit 50a1e4a (tag ``v1.10``) with the lock beside it, in 70.8 minutes
beside the other release runs. It rebuilt routed DEFs equal to those of
the committed draws (``696ea8f3d18fe832`` wide, ``46890d1d4cbc9b01``
square) and ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The SRAM power check passed at both grades of both outlines, and the own
checks passed but for the listed ones: the settle-compare mutant's FIFO
tasks ran out of time, per-net RC 77.6% and 78.6%, and the wide block's
slow timing view (two arcs 7.1 ps off against 5 ps), so ``make`` exited
non-zero, as it should while they stand. ``signoff run --release`` of
``signoff/ofu_72fps.toml`` and ``signoff/ofu_sq_72fps.toml`` on that
run's layout ended in 23.0 and 23.1 minutes (run ``r182``), gate
simulation 24 of 24 items each::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME, in a fresh clone of the release
commit, both outlines) passed in 18.9 minutes beside ``r181`` (run
``r183``). The release verdict covers the sign-off command's checks; the
blocks are not signed off while the project's own checks and the figures
listed below miss.

Changes since 1.9:

- Egress FIFO: after every ``clk_pix`` reset a flag rises once the
  synchronized read pointer equals the write pointer, and the wait before
  the count of queued words runs only from then. The bench's ``resets``
  test drops ``rst_fab_n`` 0 to 4 ``clk_pix`` cycles before the release of
  ``rst_pix_n`` and expects no lost word; release 1.9's RTL failed it with
  lost 1, 3, 8 and 57. The crossing waiver of the Gray pointers names the
  clear and the copies.
- Interface specification: the bound from the FIFO write to ``m_axis``
  (section 4.1), the pixels field and the long-row flag (Table 3.6), the
  counters after a dropped status word (section 6.2), the clk_fab recovery
  bound as a port event and both bounds counted from the later release
  (section 6.3, and the integration notes' Table 4.1), and the status
  word's period (section 3.6).
- Both outlines laid out again: the floorplan sizes each from the cell
  area, so the wide die is 2,432.02 x 1,498.72 um and the square
  1,851.50 x 1,963.84 um, with the pins and east feed points moved with
  their edges (integration notes, section 13); the sign-off configurations
  take the new feed points. The wide block commits draw 1; the stage
  margins are refitted.
- The scripts and patches of the zero-rule and refinement-off ECOs stand
  again under ``eco/``, outside the build and CI, and run at the commits
  that ``eco/README.rst`` names.

Open items of 1.10, each in ``signoff/pending``:

- the flow's own gates on the new netlist: wide draws 2 and 3 stop at
  global route (32 and 46 gcells) and draw 4 at the tree's bound
  (5.599 ns against 5.5 ns); with the gates lifted they pass sign-off's
  items (run ``r179``);
- global route on the committed draws, 3 (wide) and 4 (square) gcells
  against 1;
- clock power 14.86 mW (wide) and 15.54 mW (square) against 14.05 and
  11.6 mW; the tree's size and insertion against the derived tree; the
  builder's slew aims;
- hold buffers over 200 on wide draws 3 and 4 (270, 316) and square draws
  1 and 4 (259, 404);
- the routed floor on square draw 4 (+0.859 ns against +0.975 ns); the
  stage margins' range (wide placement, square synthesis and placement);
- total power over release 1.8's on wide draw 4 and square draws 1, 2
  and 4, and total less clock power over 115.6 and 115.7 mW on every wide
  draw and square draws 3 and 4;
- the ECO's hold floor basis (not traced again); two arcs of the wide
  block's slow timing view (7.1 ps against 5 ps);
- per-net layer RC (77.6% and 78.6%) and the settle-compare mutant's
  proof, as before.

Release 1.9 is rebuilt from its tag: ``git checkout v1.9`` (76fd133) in a
clean folder and ``make signoff``, with the lock of its day beside it.
Today's lock holds the bench with the case that release 1.10 fixes, so
with it sign-off's lock check fails on ``tb/ofu_tb.sv``. Releases 1.8
and earlier are rebuilt as section 2 says.

2 Release 1.9
=============

Version 1.9 keeps the RTL and the netlist of release 1.8 (24,660 cells,
byte for byte) and sets every hold margin of the flow from a traced
difference with sign-off, so that every draw of both outlines passes
sign-off's hold and clock slew. The wide block commits draw 4 and the
square draw 3 (runs ``r172`` and ``r173``); their figures are those of
Table 1 of the README, and the run record "Runs r167 to r176: Hold
Repaired to Sign-off" gives every draw.

On the working tree of the release commit ``signoff run`` ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(run ``r173``, which recorded the figures).

Run ``r174`` ran ``make signoff`` on a clean checkout of the release
commit 76fd133 (tag ``v1.9``) with the lock beside it, in 74 minutes
beside the other release runs. It rebuilt routed DEFs equal to those of
the committed draws (``9274431f78f234c0`` wide, ``b879fe9911bc4636``
square) and ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The SRAM power check passed at both grades of both outlines, and the own
checks passed (skid proof, four-state, parked port, latency 83 and 79
cycles, and on each outline scan shift, floorplan, spare reach with its
fail on a DEF without cluster 00, the ECO's hold floor with its bad
inputs, stage margins, clock report and port slack, and the square's
views) but for the listed ones: mutant 113's FIFO tasks ran out of time,
per-net RC 79.0% and 79.1%, and the wide block's slow timing view, whose
arc for ``scan_out[0]`` is 6.6 ps off against 5 ps, so ``make`` exited
non-zero, as it should while they stand. ``signoff run
signoff/ofu_72fps.toml --release`` in a second clean checkout of the
release commit, on that run's layout, ended in 25.8 minutes (run
``r175``)::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its gate simulation passed 24 of 24 items. The same command on
``signoff/ofu_sq_72fps.toml`` ended in 25.3 minutes::

   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``
with an empty HOME, in a fresh clone of the release commit, both
outlines) passed in 21.3 minutes beside ``r174`` (run ``r176``); release
1.8's ran 18.9 minutes alone. The release verdict covers the sign-off
command's checks; the blocks are not signed off while the project's own
checks and the figures listed below miss.

Changes since 1.8:

- The trace of release 1.8's eight draws (run ``r167``) found the router's
  own extraction behind the flow-to-sign-off difference of hold (-70 to
  +47 ps at ff_n40C_1v95), clock leaf sizing after the ECO's hold repair
  (up to 26 ps), a stale reading after the routed repair rounds (the 28 ps
  of ``r159``), and port budgets counted from a reference register picked
  before any wires, which the -0.10 ns port offset had covered.
- Detailed route, finishing, the ECO and the views take their parasitics
  from the open extractor on a DEF of the block, equal to sign-off's.
- Each stage reads the constraints again once its parasitics are loaded;
  the flow's port offset is removed (synthesis unchanged byte for byte).
- Hold margins set from the trace (Flow Set-up, Table 1.2): no repair at
  the tree stage, 0.05 ns at global route, 0.02 ns in the ECO, which ends
  with up to three hold rounds on fresh extractions and fails on any end
  under 0.005 ns; ``make hold-floor`` checks the floor and its bad inputs.
- The tree stage moves isolated register sinks to a nearer leaf (the
  cause of square draw 2's 155.8 ps) and locks the tree's cells while it
  repairs; the ECO's tree-net step works to sign-off's slew limit.
- The wide block commits draw 4, the square draw 3 (run ``r172``).

Open items of 1.9, each in ``signoff/pending``:

- clock power 16.15 mW (wide) and 15.63 mW (square) on the committed
  draws, 14.2 to 17.0 mW over draws, against 14.05 and 11.6 mW; the tree's
  size and insertion against the derived tree; the builder's slew aims;
- hold buffers over 200 on wide draw 3 (277) and square draw 4 (208),
  mostly on the ingress port paths;
- the square's global route on draw 4 (10 gcells; the committed draw has
  none); the routed floor on square draw 1 (+0.687 ns);
- total power over release 1.8's on wide draws 2 and 4 (by 0.2 and 0.1 mW)
  and total less clock power over 115.6 and 115.7 mW on three wide draws
  and the committed square draw (by up to 0.18 mW);
- the stage margins' range over draws (the wide tree by 5 ps, the square
  at every stage);
- the ECO's hold floor of 0.005 ns against a port input difference of
  6.4 ps on wide draw 3; one arc of the wide block's slow timing view
  (6.6 ps against 5 ps);
- per-net layer RC (79.0% and 79.1%) and mutant 113's proof, as in 1.8.

Release 1.8 is rebuilt from its tag: ``git checkout v1.8`` (e80383f) in a
clean folder with today's lock beside it (unchanged since 1.7) and ``make
signoff``. Releases 1.7 and earlier are rebuilt as section 3 says.

3 Release 1.8
=============

Version 1.8 keeps the RTL and the netlist of release 1.7 (24,660 cells,
byte for byte) and changes the flow, so that each outline's figures hold
on every placement draw: the reset, the tree stage's bounds, hold and
setup on every draw of both outlines, global route and the routed floor
on the wide block. The wide block commits draw 1 and the square draw 3
(runs ``r161`` and ``r162``); their figures are those of Table 1 of the
README, and the run record "Runs r155 to r166: A Tree, Reset and
Placement on Every Draw" gives every draw.

On the working tree of that commit ``signoff run`` ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(run ``r162``, which recorded the figures).

Run ``r163`` ran ``make signoff`` on a clean checkout of commit 52975fd
with the lock beside it, in 54 minutes. It rebuilt routed DEFs equal to
those of the committed draws (``11810d68d1e4ab43`` wide,
``bfcf76638767e083`` square) and ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The SRAM power check passed at both grades of both outlines, and the own
checks passed (skid proof, four-state, parked port, latency 83 and 79
cycles, and on each outline scan shift, floorplan, spare reach with its
fail on a DEF without cluster 00, stage margins of the wide block, views,
clock report and port slack) but for the listed ones (mutant 113's FIFO
tasks ran out of time; per-net RC 79.7% and 77.7%) and the square's
placement margin, fitted to draws 1 and 2 before draw 3 was committed,
0.779 ns off on the committed draw. Commit e80383f refits that margin
(0.86 ns, draws 3 and 4), and is the release commit, tagged ``v1.8``.
Run ``r166`` repeated ``make signoff`` on a clean checkout of e80383f
with the lock beside it, in 52 minutes, with the same routed DEFs and
verdicts (four times SIGNOFF PASS with 30 checks) and the same own checks,
now with the stage margins passing on both outlines; the listed misses,
mutant 113's proof and the per-net RC correlation, remain, so ``make``
exited non-zero, as it should while they stand.
``signoff run signoff/ofu_72fps.toml --release`` in the checkout of
``r163``, whose sign-off inputs equal the release commit's (the two
commits differ in the margin file and documents), ended in 12.6 minutes
(run ``r164``)::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its gate simulation ran the design file's twelve tests on the synthesized
and the final netlist, 24 of 24 items passed. CI (``.ci/run`` with an
empty HOME, in a fresh clone of 52975fd, both outlines) passed in 18.9
minutes (run ``r165``). The release verdict covers the sign-off command's
checks; the blocks are not signed off while the project's own checks and
the figures listed below miss.

Changes since 1.7:

- The trace of release 1.7's eight draws (run ``r155``) found the causes:
  no stage timed the reset's shift path, so placement rebuilt the reset
  tree for area; the tree stage's setup repair resized tree cells above a
  SRAM's capture registers (wide draw 2's spread); the tree stage's
  reading was ``scan_en`` at the functional period; every overflowed gcell
  lay at a port 0 pin face filled to the density target; the FIFO entry
  subtrees set the tree's target latency and its padding.
- ``constraints/ofu_layout.sdc``: the layout stages free the reset bypass
  and time both reset pins 3.0 ns inside the bound (design specification,
  section 4.2). The shift path rose from +0.51 to +1.92 ns to +3.48 to
  +4.78 ns on every draw.
- The tree stage holds the clock networks' buffers during its setup
  repair and reads its stage margin with ``scan_en`` at 0.
- Placement holds the rows before the port 0 pin faces (50% wide, 60%
  square) and the square's corridor (60%) during global placement.
- The ECO repairs hold to 0.09 ns; the bypass select pins get the
  ``test_mode`` diodes.
- The design specification derives each outline's tree (section 4.5) and
  reset path (section 4.2); the 3.8 ns and 4.79 ns aims are withdrawn.
- ``OFU_DRAW``, ``make draws``, ``draw-signoff`` and ``draw-table`` build
  and judge draws 1 to 4; ``make traces``, ``tree-plan`` and
  ``reset-plan`` give the traces and derivations.
- The square commits draw 3, since draw 2 fails sign-off's clock slew on
  the new flow; stage margins are refitted to all four draws.

Open items of 1.8, each in ``signoff/pending``:

- clock power 15.93 mW (wide) and 15.68 mW (square) on the committed
  draws, 14.3 to 17.0 mW over draws, against 14.05 and 11.6 mW; the tree's
  size and insertion against the derived tree; the builder's slew aims;
- the square's global route, 9 gcells on the committed draw (4, 10, 9 and
  5 over draws), against 5 and 1;
- square draw 2's clock slew of 155.8 ps; the routed floor on wide draw 3
  and square draws 1 and 4;
- total power over release 1.7's on wide draw 3 and on square draws 1, 3
  and 4 (131.4 mW committed against 130.3); hold buffers 419 and 404 on
  the committed draws against 159 and 164;
- the placement stage margin fits three and two draws, and the synthesis
  residual ranges over 0.53 and 0.58 ns;
- per-net layer RC and mutant 113's proof, as in 1.7.

Release 1.7 is rebuilt from its tag: ``git checkout v1.7`` (4fa2a1a) in a
clean folder with today's lock beside it (unchanged since 1.7) and ``make
signoff``. Releases 1.6 and earlier are rebuilt as section 4 says.

4 Release 1.7
=============

Version 1.7 folds refinement off (configuration bit 32), which release 1.6
made in metal only, into the RTL, and hands off the same design in two
outlines: the wide 3:2 block (run ``r144``, placement draw 1), rebuilt from
the folded RTL as the spare-cell base for the next metal-only fix, and a
square derivative for the second SoC slot (run ``r151``, draw 2). Their
figures are those of Table 1 of the README. The release commit is the one
that adds these notes, tagged ``v1.7``.

On the working tree of that commit ``signoff run`` ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_sq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(run ``r152``, which recorded the figures). The own checks passed but for
the listed ones.

Run ``r153`` ran ``make signoff`` on a clean checkout of commit 4fa2a1a
with the lock beside it, in 56 minutes. It rebuilt routed DEFs equal to
those of ``r144`` (``50933e70eaa59a65``) and ``r151``
(``e6fee4a28730d2f3``) and ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The SRAM power check passed at both grades of both outlines, and the own
checks passed (skid proof, four-state, parked port, latency 83 and 79
cycles, and on each outline scan shift, floorplan, spare reach with its
fail on a DEF without cluster 00, stage margins, views, clock report and
port slack) but for the listed ones: the FIFO tasks of mutant 113's proof
ran out of time, and the per-net RC correlation missed on both outlines
(79.1% and 76.4%), so ``make`` exited non-zero, as it should while they
stand. ``signoff run signoff/ofu_sq_72fps.toml --release`` in the same
checkout ended, in 11 minutes::

   SIGNOFF PASS ofu_sq_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its gate simulation at 10.716 ns ran zero_clear, refine_on,
refine_switch, refine_reject, refine_resets and refine_zero on the
synthesized and the final netlist, 24 of 24 items passed. CI (``.ci/run``
with an empty HOME, in a fresh clone of 4fa2a1a, both outlines) passed in
18.6 minutes, beside the release run (run ``r154``). The release verdict
covers the sign-off command's checks; the blocks are not signed off while
the project's own checks listed below miss.

Changes since 1.6:

- Refinement off is in the RTL, model, testbench and interface
  specification; the four patches applied as written (41 hunks), and the
  bench equals the locked bench. Synthesis gives 24,660 cells, the
  reference netlist of release 1.6's change byte for byte; the 89 cells
  fewer than release 1.6's RTL come from a new draw of technology
  mapping, not from the change, which costs 7 cells.
- Both grades' design files hold the same twelve bench runs, five of them
  the bit's tests with refine_zero, so gate simulation and a release run
  see bits 31 and 32 together; the rest are extra benches.
- ``eco/refine_off``, its targets, its sign-off configurations and the
  base-mask check leave the project; the release 1.6 commit keeps them as
  the worked example of the metal-only ECO flow (Flow Set-up, section 7).
- The outline is a setting (``OFU_OUTLINE``), with each outline's sizing,
  macro rows, pin regions, draw and stage margins in its own folder; one
  synthesis serves both. The wide block's routed DEF kept its checksum
  when the square's files landed.
- The wide block takes draw 1 (8, 12 and 16 gcells on draws 1, 3 and 4;
  draw 2 stops at the tree's register spread), with stage margins
  refitted to draws 1 and 3.
- The square outline (design specification, section 5.4): west spine,
  side-data row along the north edge, tracker rows east of the spine,
  1,853.80 x 1,958.40 um, aspect 0.947, 44.79%, sized among four
  arrangements before any run. Draw 2 is committed (3, 1, 12 and 4 gcells
  on draws 1 to 4), with its own stage margins.
- The timing-repair stage gives an input that reaches logic directly a
  port buffer (found on the square, run ``r149``); the floorplan check
  holds the aspect window and the macro orientation.
- ``make spare-power`` splits the spares' power out of the block's
  (0.29%), and ``make hold-trace`` traces hold buffers to their stage and
  clock branches: release 1.6's 134 functional hold buffers came from the
  refiner's stages straddling two spine branches of the tree on that
  draw, with the spares raising the skew.
- CI places both outlines with their floorplan checks, early sign-off and
  equivalence, and drops the changed block's bench.

Open items of 1.7, each in ``signoff/pending`` where the specification
binds them:

- per-net layer RC: 79.1% (wide) and 76.4% (square) of nets above 10 fF
  within 15%, against 90%;
- global route: 8 gcells (wide) and 1 (square) over the reduced capacity,
  against none; detailed routes are clean;
- mutant 113's FIFO proof runs out of time;
- weaknesses: hold at ff_n40C_1v95 is +0.027 ns (wide) and +0.019 ns
  (square); the wide block's reset bound path fell to +0.507 ns and its
  clock slew to 145.5 ps against 150; its tree grew by 342 buffers on this
  draw and the routed slack spreads by 0.76 ns over its draws, neither
  traced to its cause; the stage margins of each outline fit two draws and
  hold out draw 4; the square's placement margin is 0.38 ns below the wide
  block's, not traced; the spare gates' own reach is not derived.

Releases 1.6 and earlier are rebuilt from their commits with the lock of
their time, since the lock now holds the folded bench: check out eb72415
(1.6), 34dc8cc (1.5), 9a46cb7 (1.4), 090cd7d (1.3), c67f261 (1.2),
e47d528 (1.1) or 649f291 (1.0) in a clean folder, put beside it a lock
made of that commit's own ``tb/ofu_tb.sv`` and ``signoff/*.limits.toml``,
which are the locked files of that release, with today's ``tb/pending``
(unchanged), and run ``make signoff``.

5 Release 1.6
=============

Version 1.6 adds spare cells to the block, so that a fix after tape-out
changes only the metal and via masks, and makes one such fix: configuration
bit 32, refinement off, wired from spares of the signed-off base. The base
is run ``r128`` (placement draw 2) and the changed block run ``r139``;
their figures are those of Table 1 of the README. The release commit is
the one that adds these notes, tagged ``v1.6``.

On the working tree of that commit ``signoff run`` ended::

   SIGNOFF PASS ofu_72fps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ofu_72fps_refine_off: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ofu_refine_off: 30 passed; not applicable: rebuilt, levels, faults, record

(runs ``r131`` and ``r140``, which recorded the figures). The own checks
passed but for the listed ones.

Run ``r141`` ran ``make signoff`` on a clean checkout of commit eb72415
with the lock beside it, in 52 minutes. It rebuilt routed DEFs equal to
those of ``r128`` and ``r139`` and ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu_72fps_refine_off: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ofu_refine_off: 31 passed; not applicable: rebuilt, levels, faults

The SRAM power check passed at both grades, and the own checks of both
blocks passed (spare reach, base masks, parked port, latency, scan shift,
four-state, floorplan, stage margins, views) but for the listed ones: the
FIFO tasks of mutant 113's proof ran out of time, and the per-net RC
correlation missed on both blocks, so ``make`` exited non-zero, as it
should while they stand. ``signoff run
signoff/ofu_72fps_refine_off.toml --release`` in the same checkout
ended, in 16 minutes::

   SIGNOFF PASS ofu_72fps_refine_off: 31 passed; not applicable: rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME, in a fresh clone of eb72415) passed in
13.4 minutes, beside the release run. The release verdict covers the
sign-off command's checks; the blocks are not signed off while the
project's own checks listed below miss.

Changes since 1.5:

- The base carries 31 clusters of 20 spare cells on 340 um tiles and 208
  taps of two ``buf_4`` on 80 um tiles, 1,244 cells and 10,575 um2, placed
  and fixed before global placement (design specification, section 5.3).
  Spare registers are ``sdfrtp_4`` on the tree of the domain around them
  and in the chains; inputs are tied to each group's own tie cell, low and
  high in turn. The reach D, 370 um, comes from the 0.5 ns transition
  limit at ss_100C_1v60, and ``make spare-reach`` checks it (362.9 um) and
  the taps' 88 um (77.9 um), and fails on a DEF without one cluster.
- The outline counts the spares as cells and widens the spine up to an
  aspect of 1.65 (1.6 before), because a taller north strip overflowed
  global route above the S macro (runs ``r123``, ``r124``). The die is
  2,432.48 x 1,498.72 um (3,645,606 um2). Spares keep out of the placement
  blockages.
- Draw 2 is the committed draw; draws 1, 3 and 4 leave 15, 154 and 284
  gcells at global route (runs ``r128``, ``r132``). The stage margins are
  refitted to draws 1 and 2.
- The timing-repair stage sizes a clock buffer whose input reads over 90%
  of the slew limit at the slow corner, or splits its net where it is the
  largest, after a FIFO entry's gated tree failed sign-off's slew at
  0.547 ns (run ``r116``).
- Refinement off (interface specification, section 5.5) stands as patches
  under ``eco/refine_off``, applied by make to copies. ``make refine-off``
  wires 18 spares on the base's routed database, routes the 37 changed
  nets with every other net held, and cures antennas with spare diodes.
  Its sign-off configurations freeze the base (0 cells added, removed,
  moved or resized, at most 47 nets rerouted), and ``make base-masks``
  finds the base masks of both GDS files identical and fails on a moved
  cell. The ECO flow is described in section 7 of the Flow Set-up.
- CI adds the changed block's bench.

Open items of 1.6, each in ``signoff/pending``:

- per-net layer RC: 78.4% on the base and 78.7% on the changed block of
  nets above 10 fF within 15%, against 90%;
- global route of the base: 1 gcell over the reduced capacity, against
  none; draws 3 and 4 fail the flow's gate;
- mutant 113's FIFO proof runs out of time;
- weaknesses: the spare gates' own reach is not derived, so a later
  change can pick a gate beyond it; the change's mapping is written for
  this change; the spares' leakage and clock power were not split out of
  the block's power; the stage-margin shift and the 89-cell difference of
  the patched RTL's synthesis were not traced.

Release 1.5 and earlier are rebuilt from their commits, since tags may be
absent in a fresh clone: check out 34dc8cc (1.5), 9a46cb7 (1.4), 090cd7d
(1.3), c67f261 (1.2), e47d528 (1.1) or 649f291 (1.0) in a clean folder
with that release's lock beside it and run ``make signoff``.

6 Release 1.5
=============

Version 1.5 gates each SRAM port's clock with its use, which takes the
SRAMs' typical-view power on the 72 fps workload from 41.9 to 18.1 mW and
the block's from 154.9 to 129.5 mW. Its figures are those of Table 1 of
the README, from run ``r108`` (placement draw 1), and it is tagged
``v1.5`` on commit 34dc8cc.

Run ``r110`` ran ``make signoff`` on a clean checkout of commit 34dc8cc
with the lock beside it, in 37 minutes. It rebuilt a routed DEF equal to
that of ``r108``, every figure of Table 1 of the README came out the same,
and both configurations ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The SRAM power check passed at both grades, and the own checks passed but
for the listed ones (the FIFO tasks of mutant 113's proof ran out of time,
and the per-net RC correlation missed at 78.4%), so ``make`` exited
non-zero, as it should while they stand. ``signoff run
signoff/ofu_72fps.toml --release`` in the same checkout ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME, in a fresh clone of 34dc8cc) passed in
9.5 minutes. The release verdict covers the sign-off command's checks,
and the block is not signed off while three of the project's own checks
miss: the per-net RC correlation, the global route and the proof of
mutant 113.

Changes since 1.4:

- Each SRAM wrapper passes ``clk0`` and ``clk1`` through a clock gate,
  enabled in every cycle that selects the port and in the cycle after,
  with hold registers that are set in reset and ``scan_en`` on the test
  enable (design specification, section 3.8). The RTL is frozen at commit
  05ceba4. The reason is the ``r102`` power report, in which the views
  priced every clock edge alike, selected or not.
- The project's SRAM simulation models stop a run when a port whose last
  edge sampled its select low sees no edge for 1.5 clock periods, and
  ``tests/run_parked_port.sh`` shows the check pass on the RTL and fail on
  a copy gated to its selected cycles only.
- The design specification derives each port's duty and the clock power
  that the gates leave, over a frame and on the workload at both grades
  (section 6.1). ``make sram-power`` checks sign-off's power against it
  (17.86 mW of clock pins against 17.7 mW at 72 fps, 15.06 against
  15.0 mW at 60 fps) and the saving against release 1.4 (23.8 mW).
- Placement fixes each port's gate next to its macro's clock pin, and the
  tree stage mends a late gated pin by sizing the gate and then moving its
  clock pin up one level, after the tree and again after its repair. With
  the gates left to the placer, global route overflowed 132 and 253 gcells
  on two draws (run ``r105``).
- Draw 1 is the committed draw, because draw 3, committed up to release
  1.4, overflows 35 gcells at global route with the gates (run ``r106``).
- The ECO sizes a clock leaf whose registers read over 135 ps at
  tt_025C_1v80, after the first sign-off of draw 1 failed sign-off's
  150 ps clock slew on seven FIFO registers (run ``r107``).
- The synthesis stage margin is refitted from -1.31 to -0.54 ns, because
  synthesis maps its worst clk_pix path 0.71 ns faster with the gated RTL.
- ``make sram-paths`` reports the gate enables (+2.055 ns), the read
  capture (+3.735 ns) and the SRAM input hold (+0.153 ns at ff_n40C_1v95,
  +0.225 ns at tt_025C_1v80).
- The README is shorter, and the notes of every release are in this
  document.

Open items, each in ``signoff/pending`` with its figure and attempts:

- per-net layer RC correlation, 78.4% of nets within 15% against 90%;
- global route, 2 gcells over the reduced capacity on draw 1, and 10, 35
  and 13 on draws 2, 3 and 4, so draw 3 fails the flow's gate;
- mutant 113's FIFO proof, which runs out of its time limit.

Weaknesses that are not limits of the specification: the clk_pix tree is
4.708 ns against the 3.8 ns asked; draw 3 with its gate lifted ends its
routed repair at -5.863 ns clk_pix and draw 4 misses the placement and tree
margins (run ``r109``); the saving is the views' price of a deselected edge
and was not checked in silicon; sign-off ran on draw 1 only.

Release 1.4 is rebuilt from its tag: ``git checkout v1.4`` and ``make
signoff`` with the lock beside the checkout.

7 Release 1.4
=============

Version 1.4 is the 72 fps grade. Its figures are those of Table 1 of the
README at that tag, from run ``r102``, and it is tagged ``v1.4`` on commit
9a46cb7.

Run ``r104`` ran ``make signoff`` on a clean checkout of commit 9a46cb7
with the lock beside it, in 35 minutes. It rebuilt a routed DEF equal to
that of ``r102``, every figure of Table 1 of the README came out the same,
and both configurations ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed but for the listed ones (the FIFO tasks of mutant
113's proof ran out of time, and the per-net RC correlation missed), so
``make`` exited non-zero, as it should while they stand. ``signoff run
signoff/ofu_72fps.toml --release`` in the same checkout ended::

   SIGNOFF PASS ofu_72fps: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME, in a fresh clone of 9a46cb7) passed in
12.8 minutes. The release verdict covers the sign-off command's checks,
and the block is not signed off while three of the project's own checks
miss: the per-net RC correlation, the global route and the proof of
mutant 113.

Changes since 1.3:

- ``clk_pix`` closes at 10.716 ns (93.312 MHz), and ``clk_fab`` stays at
  90 MHz. The constraints choose the grade by ``OFU_GRADE``, with the
  ingress at the grade's 45% share (4.823 ns at 72 fps, 5.8 ns at 60 fps)
  and the crossing and reset bound at 10.3 ns (11.1 ns at 60 fps),
- the zero rule is part of the RTL, the specifications, the testbench and
  the model, and the ECO's files are gone from the project,
- the technology set-up removes the gate area of the diode pins, so the
  router's antenna check reads the SRAM inputs as sign-off does (run
  ``r98``),
- the tree stage sizes up single-fanout chains to late SRAM clock pins,
- the stage margins are refitted (-1.31, +0.49 and -0.31 ns) against the
  functional-mode route that ``make routed-timing`` reads,
- the latency test takes the clk_pix period as a parameter and runs at
  both grades, and the mutant proofs run in ``make checks``,
- synthesis gives 24,312 cells, the die grows one row to
  2,406.72 x 1,501.44 um, workload power is 154.9 mW at 72 fps and the
  drop 0.49%.

Open items (``signoff/pending`` and the run record "The 72 fps Grade"):

- per-net layer RC correlation 79.1% against 90% (run ``r102``; total
  capacitance +3.5% holds),
- 6 gcells over the reduced capacity at global route on the committed draw
  (run ``r102``); draws 1, 2 and 4 left 25, 2 and 14, so draw 1 stops at
  the flow's gate of 20 (run ``r103``),
- mutant 113's proof is undecided (the FIFO tasks ran out of time), and
  the mutant changes the lost-word count, so it can be shown safe at best,
- the clk_pix tree at 5.233 ns and 12 to 15 cells against the 3.8 ns asked
  for and about 3.4 ns derived; the trunk of run ``r87`` is what was tried,
- at 72 fps the row slot keeps 10 cycles and needs clk_fab at 89.1 MHz or
  more, and the ingress budget that the DMA must meet is 4.822 ns,
- the stage margins, fitted on draws 1 to 3, miss by 0.47 ns at placement
  and 0.48 ns at the tree on draw 4.

Release 1.3 stays buildable from commit 090cd7d (tag ``v1.3``): check it
out in a clean folder with the lock of that release beside it and run
``make signoff``, which rebuilds release 1.2's block and its zero-rule ECO
as run ``r97`` did.

8 Release 1.3
=============

Version 1.3 is tagged ``v1.3`` on commit 090cd7d. Its figures are those of
Table 1 of the README at that tag: run ``r96`` for the changed block, built
by ``make zero-rule`` on the frozen block that ``make`` rebuilds, and run
``r89`` for the frozen block. ``signoff run signoff/ofu_zero_rule.toml
--record`` on ``r96`` gave SIGNOFF PASS with 30 checks passed.

Run ``r97`` ran ``make signoff`` on a clean checkout of commit 090cd7d with
the lock beside it, in 25 minutes. It rebuilt the frozen block with a
routed DEF equal to that of ``r89`` and the changed block with a routed DEF
equal to that of ``r96``, and every figure of that table came out the
same. The frozen configuration ended SIGNOFF PASS ofu: 30 passed (not
applicable: frozen, rebuilt, levels, faults), and the ECO's configuration
SIGNOFF PASS ofu_zero_rule: 31 passed (not applicable: rebuilt, levels,
faults). The own checks of both blocks passed but the listed ones: the
per-net RC correlation on both, and the ECO's incremental global route, so
``make`` exited non-zero, as it should while they stand. ``signoff run
signoff/ofu_zero_rule.toml --release`` on ``r97`` ended SIGNOFF PASS
ofu_zero_rule: 31 passed.

The change is configuration bit 31, reserved and ignored up to release
1.2, which is now the zero-disparity rule of the pass (interface
specification, section 5.4). Under it a valid pixel of disparity 0 is a
hole in every respect. It is counted among the holes, is never a
candidate, and is filled in pass two. Status bit 94 reports the rule of
the period, and status bit 93 also flags a pass two whose rule differs
from the period before it. A source written for release 1.2 that set bit
31 now gets the rule and must clear it, because reserved bits are to be
written as 0. With no accepted configuration setting bit 31, every word
equals release 1.2's.

The ECO's figures come from run ``r96``. It added 14 cells of the change
and 19 slew repair buffers in filler and decap beside the ingress, gather,
selector and egress. No start cell was moved, removed or resized, 73 nets
were rerouted, and 54 filler and decap cells were removed and 41 placed.
Setup and hold per clock moved by at most 1.4 ps (Table 3.1 of the run
record "Functional ECO of the Zero Rule"), and every end that the change
feeds has at least 5.806 ns of setup and 0.278 ns of hold slack. The ECO's
bench runs the released bench's tests and four new ones on the patched
copies. The released bench, run unchanged on the patched RTL, fails its
``config`` and ``edges`` runs on status words only, because they set bit
31 at random.

Open items (``signoff/pending``):

- per-net layer RC correlation 79.5% on the changed block and 79.1% on the
  frozen block, against 90% (total capacitance +3.6% holds),
- 6 gcells over capacity after the ECO's incremental global route and 9 at
  the frozen block's full route, against none; no changed net is in them,
  and every detailed route is clean,
- from release 1.2: the clk_pix tree at 5.24 ns against 3.8 ns, the
  timing-repair stage's miss on placement draw 1, and the view writer's
  late clock-to-output arcs of up to about 8 ps.

Release 1.2 stays buildable from commit c67f261 (tag ``v1.2``): check it
out and run ``make signoff``. The frozen block of release 1.3 is the same
layout, since ``make`` rebuilds it from unchanged flow files.

9 Release 1.2
=============

Version 1.2 is tagged ``v1.2`` on commit c67f261. Its figures are those of
Table 1 of the README at that tag, from run ``r89``, built from the flow of
commit 673f262. ``signoff run signoff/ofu.toml --record`` on it gave
SIGNOFF PASS with 29 checks passed. ``make signoff`` from a clean checkout
of commit c67f261 with the lock beside it (run ``r91``) rebuilt a routed
DEF equal to that of ``r89``, gave the same figures and ended::

   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``signoff run signoff/ofu.toml --release`` in the same checkout ended::

   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks passed but for the per-net RC correlation, so ``make``
ended with a failure, as it should while that miss stands. CI (``.ci/run``
with an empty HOME, in a fresh clone of c67f261) passed. The release
verdict covers the sign-off command's checks, and the block is not signed
off while the two own checks that the README of that release names in its
status miss (the per-net RC correlation and the global route).

Changes since 1.1, with the figures of ``r62`` (1.1) and ``r89`` (1.2):

- hold is repaired only at the ends under a stage's margin (0 at the
  tree, 0.08 ns at global route, 0.06 ns in the ECO), and at
  tt_025C_1v80 as well as ff_n40C_1v95: 242 hold buffers against 4,517,
- the routed netlist holds 37,272 cells against 41,521 (23,479 at
  synthesis), and 494,134 um2 of cell area against 509,299,
- the ECO counts its whole stage, repairs slew to 20% inside each limit,
  runs its routed repair after its antenna round and ends with one pass on
  extracted wires; it changed 216 cells on the final draw, rounds and
  resized cells included (the 2,588 of ``r62`` counted its first round
  alone),
- ``test_mode``'s nets are repaired with the case value lifted, at global
  route and at the end of the ECO, and the antenna repair to 10% of each
  limit runs on the detailed routes,
- the flow times port hold against minimum delays 0.10 ns below
  sign-off's, and the stage margins are refitted (-1.13, -0.19 and
  +0.21 ns),
- the clk_pix tree is unchanged (5.24 ns, 13 to 15 cells a path, against
  5.22 ns), and its insertion bound is 5.5 ns against 6.0,
- workload power 129.57 mW against 129.59 mW, of it the clock network
  13.15 mW (13.16) and the combinational logic 3.61 mW (3.63),
- ``make census`` and ``make hold-classes`` report the cells by function
  and the hold buffers by class.

Open items (``signoff/pending`` and the run record "Hold Buffers, ECO and
the Clock Tree"):

- per-net layer RC correlation 79.1% against 90% (run ``r89``), limited by
  the lone wires,
- 9 gcells over the reduced capacity at global route (run ``r89``; 8, 4,
  9, 0 and 1 on draws 1 to 5 of ``r90``),
- the clk_pix tree at 5.24 ns and 13 to 15 cells against the 3.8 ns asked
  for and about 3.4 ns derived; the trunk of run ``r87`` reached 3.5 ns but
  broke the clock slew at the typical corner and draw 1's setup,
- on draw 1 the ECO changes 731 cells and ends clk_pix at -1.823 ns
  (-1.710 ns at sign-off, with 26 pins over the slew limit, run ``r86``),
- the view writer's late clock-to-output arcs lie up to about 8 ps above
  the routed path, so a later run can fail the 5 ps view check.

Release 1.1 stays buildable from commit e47d528 (tag ``v1.1``): check it
out in a clean folder with the lock beside it and run ``make signoff``, as
run ``r63`` did.

10 Release 1.1
==============

Version 1.1 is tagged ``v1.1`` on commit e47d528. Its figures are those of
Table 1 of the README at that tag, from run ``r62``, built from the flow of
commit d79837c. ``signoff run signoff/ofu.toml`` on it gave SIGNOFF PASS
with 29 checks passed, and ``signoff run signoff/ofu.toml --release``
ended::

   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` from a clean checkout of commit e47d528 with the lock
beside it (run ``r63``) rebuilt a routed block equal to that of ``r62``,
gave the same figures and ended::

   SIGNOFF PASS ofu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks passed but for the per-net RC correlation, so ``make``
ended with a failure, as it should while that miss stands. CI (``.ci/run``
with an empty HOME, in a fresh clone of e47d528) passed.

The record check compares the run with ``runs/signoff.csv``, which the
plain run had written, hence 30 checks there. The release bars cover the
sign-off command's checks, so the release verdict passes while the
project's own checks below still miss, and the block is not signed off.

Changes since 1.0:

- outline at 45% of the free area (2,406.72 x 1,498.72 um, 3,606,999 um2),
  with the area taken from the keep-out corridor (170 um) and the south
  channel, an upper row channel one gcell step wider, and the first
  macro column's west faces off the gcell corners,
- the core grid's met4 straps stop 13.28 um short of the SRAM faces, so
  that the router can reach the met4 pins of port 0,
- soft placement blockages at the west mouths of the row channels and the
  south channel,
- setup repair at placement on the legal placement, and stage margins
  refitted on runs ``r50``, ``r51`` and ``r54``,
- clock tree behind one buffer per region of the spine and the channels,
  with 200 um sink clusters: 5.22 ns and 13 to 15 cells a path against
  5.81 ns and 15 to 18, and 4,517 hold buffers against 5,144,
- global-route gate at 20 gcells (30), and the ECO's antenna repair to 10%
  of each limit,
- the floorplan check holds the utilization to 45% within one row, and
  ``make clock-depth`` reports the tree level by level.

Open items (``signoff/pending`` and the run record "Outline at 45% and
Seed Spread"):

- per-net layer RC correlation 80.2% against 90% (run ``r62``), after three
  kinds of attempt, limited by the lone wires,
- 13 gcells over the reduced capacity at global route (run ``r62``; 6 and 0
  on draws 1 and 2), at the upper row channel's west mouth,
- the clk_pix tree's depth, 5.22 ns and 13 to 15 cells against about 3.4 ns
  and 9 cells, set by the subtrees of the egress FIFO's clock gates,
- draw 1 of the committed flow misses clk_pix timing after the ECO
  (-4.682 ns), and the placement stage margin holds on three of five runs.

11 Release 1.0
==============

Version 1.0 is tagged ``v1.0`` on commit 649f291. Its figures came from
runs ``r41`` to ``r43``: setup +1.013 ns, hold +0.108 ns, die 2,416.84 x
1,504.16 um at 43.5% of the free area, and SIGNOFF PASS with 29 checks
passed. ``signoff run --release`` passed on run ``r42``. It is rebuilt
with ``git checkout 649f291`` (or ``v1.0``) in a clean folder with the lock
beside it and ``make signoff``, as run ``r43`` did. Its open items were the
utilization (43.5%), the per-net layer RC correlation (81.2%), the
placement stage margin (0.636 ns off) and one gcell over the reduced
capacity at global route.

The testbench has no pending list (``tb/pending`` does not exist). The two
surviving control mutants are argued in the design specification, section
7.
