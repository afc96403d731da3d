.. README.rst                 metal-only ECOs that the current layout no longer needs

==================================
Occlusion-Fill Unit: Earlier ECOs
==================================

Each folder holds the scripts and patches of a metal-only ECO that an
earlier release made on its routed block, as they stood at that release's
commit, byte for byte. A later release folded the change into the RTL and
laid the block out again, so the current layout needs none of them. The
project's ``Makefile`` includes none of them, CI runs none of them, and
nothing in the build reads them. They run at the commit named in Table 1,
where each file stands at the path given in Table 2: check out that commit
(with the lock of that release beside it) and follow its ``README.rst``.

.. list-table:: Table 1 Earlier ECOs
   :header-rows: 1

   * - Folder
     - Change
     - Runs at
     - Folded into the RTL by
     - Record
   * - ``zero_rule``
     - zero-disparity rule (configuration bit 31)
     - release 1.3, tag ``v1.3``, commit 090cd7d
     - commit f8b122d (release 1.4)
     - ``runs/r92_r97_zero_rule_eco.rst``
   * - ``refine_off``
     - refinement off (configuration bit 32) on the spare cells
     - release 1.6, tag ``v1.6``, commit eb72415
     - commit d94427f (release 1.7)
     - ``runs/r111_r140_spare_cells.rst``, ``doc/eco_refine_off.rst``

.. list-table:: Table 2 Files kept outside their folder at the release commit
   :header-rows: 1

   * - Here
     - At the release commit
   * - ``zero_rule/signoff/ofu_zero_rule.toml``
     - ``signoff/ofu_zero_rule.toml``
   * - ``refine_off/signoff/ofu_refine_off.toml``
     - ``signoff/ofu_refine_off.toml``
   * - ``refine_off/signoff/ofu_72fps_refine_off.toml``
     - ``signoff/ofu_72fps_refine_off.toml``
   * - ``refine_off/scripts/base_masks.py``
     - ``scripts/base_masks.py``
   * - ``refine_off/tests/run_base_masks.sh``
     - ``tests/run_base_masks.sh``

Every other file stands at the same path at its release commit.
