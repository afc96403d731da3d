============================================================
Occlusion-Fill Unit: Metal-Only ECO of Refinement Off
============================================================

.. note::

   This document describes the change as release 1.6 made it, in metal on
   the spare-cell base. Release 1.7 folded the change into the RTL, model,
   testbench and interface specification. The files named below as
   ``eco/refine_off``, its sign-off configurations, ``scripts/base_masks.py``
   and ``tests/run_base_masks.sh`` stand in ``eco/refine_off``, outside the
   build and CI, and run with their make targets at the release 1.6 commit
   eb72415 (tag ``v1.6``), where ``eco/README.rst`` gives each file's path.

1 Change
========

The SoC's degraded mode needs holes filled with the selector's
background-biased candidate alone, without the plane refiner's
interpolation. Bit 32 of the configuration beat, reserved up to release
1.5, becomes "refinement off". The interface specification, section 5.5,
gives the function, and Table 1.1 lists what it changes at the ports.

.. list-table:: Table 1.1 Visible changes
   :header-rows: 1

   * - Item
     - Release 1.5
     - Changed block
   * - configuration bit 32
     - reserved, ignored
     - refinement off for the pass of the configuration
   * - filled hole of a pass with bit 32 set
     - average of the pairs in the chosen segment
     - the chosen candidate's disparity, pairs 0
   * - reserved configuration bits
     - 127:32
     - 127:33
   * - status word, side words, latency
     - as specified
     - unchanged

Where no accepted configuration sets bit 32, every word equals release
1.5's word for the same beats.

The change is made in metal only, on the signed-off spare-cell base of
release 1.6 (design specification, section 5.3). The base's RTL,
testbench, model, constraints and flow stay as they are, so that ``make``
rebuilds the base exactly, and the change's files carry the name
``refine_off``. The base's own last timing-repair stage, which the flow
calls ECO (``flow/eco.tcl``, ``build/ofu/eco``), is not this change.

2 RTL Change
============

The RTL change is written so that it maps onto a few spare cells. Table 2.1
gives it by unit.

.. list-table:: Table 2.1 RTL change by unit
   :header-rows: 1

   * - Unit
     - Change
   * - ingress
     - new configuration register ``refine_off``, loaded with
       ``config_ok`` and bit 32 when a configuration applies, cleared by
       reset
   * - refiner
     - the pair count that stage 8 reads (``pairs_7``) is forced to 0
       while ``refine_off`` is set, so the average falls back to the chosen
       disparity and the word reports no pairs
   * - all other units
     - unchanged

The refiner reads the ingress register directly. A configuration is
applied only once every word of the pass before has been written to the
FIFO (the parser waits for ``in_flight`` to reach 0 before it issues the
status token and applies), so no token of the earlier pass is in the
refiner when the bit changes. The tests of the change, which frame each
pass with holes whose refined and plain values differ, kill a copy that
loads the bit while the parser still waits.

3 Mapping onto Spares
=====================

The script maps the change onto spares by a rule that it states, with no
synthesis of the difference. Table 3.1 gives the mapping. Each spare is the
free one of its kind nearest the design cell that it serves, a signal of
the design is taken by a tap buffer where the spare that needs it lies
beyond the tap reach of 88 um from its driver, and a signal is carried
through ``buf_8`` spares, each within 400 um of the last driver, where its
loads lie farther.

.. list-table:: Table 3.1 Mapping of the change
   :header-rows: 1

   * - Function
     - Spares
     - Connections
   * - refinement-off register
     - ``sdfrtp_4``
     - in the cluster nearest the refiner's ``pairs_7`` that still holds a
       free register and multiplexer after the gates have taken theirs; D
       from the hold multiplexer, reset from the refiner's reset net (the
       same synchronized ``clk_pix`` reset as the ingress's); clock, scan
       enable and chain as placed in the base
   * - register hold
     - ``mux2_2``
     - in the register's cluster: S on the configuration clock gate's
       enable (apply), A0 the register's output, A1 the load gate's output
   * - load gate
     - ``and2_2``
     - in the cluster nearest ``config_ok`` in the ingress: ``config_ok``
       and bit 32 of the head register
   * - apply, bit 32, the load gate's output
     - tap ``buf_4``, ``buf_8``
     - each taken at its driver by a tap and carried to its load
   * - antenna
     - ``diode_2``
     - the nearest free diode on each changed net that breaks a rule
   * - pair count gates
     - ``mux2_2``, or ``and2_2`` or ``a21o_2`` with an ``inv_2``
     - one on each of ``pairs_7[2:0]``: A0 (or A, A1) the pair bit through
       its tap, S the bit (or the inverted bit on the and2 and a21o), A1
       (or B1) on the cluster's tie low; the bit's functional loads move to
       the output, its scan hop stays on the register

The register is not placed on the configuration registers' gated clock:
its clock pin stays on the ungated leaf that the base gives it, and the
multiplexer holds its value between configurations, so the clock tree is
unchanged. It stands by the refiner and not by the ingress, because its
output reaches stage 8 in the cycle in which it is read, while its inputs
have a configuration's time. Beside ``config_ok`` in the ingress its path
into stage 8 kept 0.29 ns at ss_100C_1v60 (run ``r129``, the flow's
extraction), and by the refiner it keeps 1.080 ns (run ``r139``). The
gates take their spares first: taken after the register's, the third gate
went 233 um away and its output read 0.477 ns at sign-off (run ``r130``).
The load gate stands in the ingress, so that bit 32 and ``config_ok``
meet there and one net comes down the spine. With the gate beside the
register both carried nets broke the side-area antenna rule at its pins,
and a cluster has one diode (run ``r138``).

4 Layout Change
===============

The ECO script (``eco/refine_off/change.tcl``, ``make refine-off``) works
on the base's routed database (``build/ofu/eco/ofu.odb``) with its
extracted parasitics and writes its own under ``build/refine_off/layout``.
Its steps are:

1. Find the design's objects by name: the registers ``config_ok``,
   ``head_data[32]`` and ``pairs_7[2:0]``, the configuration clock gate's
   enable, and the reset net.
2. Choose the spares by the rules of section 3, from those whose inputs
   are all still on their cluster's or tap's tie nets.
3. Lift the spares' and ties' dont_touch for each edit, move each pin from
   its tie net to its new net, and set it again.
4. Route only the changed nets: their wires are removed, the global route
   runs incrementally, and the detailed route runs with every other
   routed net held as special, so that the router treats their wires as
   obstacles and moves none of them. A check of the whole block follows.
5. Check antennas. Each changed net that breaks a rule gets the free
   spare diode nearest the gate at which it breaks it, and is routed
   again with the others held. The router's own cure is left out, because
   it adds cells (a ``buf_1`` in a decap's place on run ``r135``) and its
   bridges, asked for alone, went into 11 nets of the base (run ``r137``).
   No repair that adds or sizes a cell runs, and filler and decap are not
   touched. A violation on a net that the change did not touch stops the
   script.
6. Extract, report the timing of every corner and the change's paths, and
   write the database, DEF and netlist. The make targets then write the
   GDS and the hand-off views, one corner a session.

5 Sign-off of the ECO
=====================

The ECO has its own sign-off configurations at both grades,
``signoff/ofu_72fps_refine_off.toml`` and ``signoff/ofu_refine_off.toml``.
They include the locked limits of the grade, name the patched RTL,
testbench and model in design files of their own
(``eco/refine_off/design_72fps.json``, ``eco/refine_off/design.json``),
and compare the changed layout with the base's routed DEF in a [frozen]
table that keeps the ports, pins, pin order, outline, placement, base
layers and clock tree. Table 5.1 gives the goals.

.. list-table:: Table 5.1 Goals of the ECO
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - a metal-only change
   * - ``nets_rerouted``
     - at most 47
     - one new net at the output of each of the 18 spares used, less the
       register's, whose output net already exists (17); the 8 nets of the
       design that gain or lose a pin (apply, ``config_ok``, bit 32, the
       reset, ``pairs_7[2:0]`` and the register's output, which keeps its
       scan hop); and the low and high tie nets of each of the 11 clusters
       and taps whose spares are used (22). The router holds every other
       net, so no neighbour is rerouted

The bench of a sign-off holds twelve runs at most. The change's design
files hold the workload, stalls, edges, config, resets and testmode runs
of the released bench, ``zero_clear`` with its amended release
comparison, and five tests of the change (``refine_on``,
``refine_switch``, ``refine_reject``, ``refine_resets``,
``refine_stalls``). The released bench's other main runs (config 2,
resets 2, ``zero_edges``, ``zero_switch``, ``zero_resets``),
``refine_clear`` and ``refine_zero``, the released extra seeds and the
change's second seeds run as extra benches. Sign-off runs those for
coverage and mutants, where each must pass with no mutant on, but not in
its bench check, its gate simulation or a release run, so these seven
runs are weaker on the changed block than on the base.

6 Base Masks
============

A metal-only change keeps every mask below the metal 1 contact. The
project's check (``make base-masks``, ``scripts/base_masks.py``) compares
the base's GDS and the changed GDS by XOR on the layers of Table 6.1, named
as in the kit's layer properties, and fails on any difference. It must also
fail on a copy of the changed GDS in which one cell is moved by one site,
and the make target shows that each time.

.. list-table:: Table 6.1 Base masks
   :header-rows: 1

   * - Layers
     - Reason
   * - ``nwell``, ``pwell``, ``dnwell``
     - wells
   * - ``diff``, ``tap``
     - diffusion and well taps
   * - ``nsdm``, ``psdm``, ``npc``, ``lvtn``, ``hvtp``, ``hvi``
     - implants, thresholds and the nitride cut
   * - ``poly``
     - gates
   * - ``licon1``, ``li1`` (drawing and pin)
     - local contacts and local interconnect, which the flow never routes
       on (signals use met1 to met4)

The metal 1 contact (``mcon``) and the metal and via layers above may
change, because the router joins a spare's li1 pin through an ``mcon``.

7 Limits
========

- The mapping is stated by the script for this change. A next change
  needs its own mapping, or a synthesis of the difference onto the spare
  masters, which the project does not have.
- A design signal is tapped within 88 um of its driver. A driver that is
  already near its own slew limit can still break it with a tap's load.
- Hold on the changed paths is closed by the choice of spares and routes
  alone, since no hold buffer can be added.
