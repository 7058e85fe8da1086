=======================================================
r18: release 1.3 rebuilt from its commit, and its power
=======================================================

Release 1.4 moves the core clock to 130 MHz, and its power is judged against
release 1.3, so 1.3 must stay buildable from committed files while the working
tree changes. ``make release-1.3`` takes the tree of commit ada0e95
(``ada0e958bd8fdbae281f73cbd5f57d6c0436817c``, the layout of the 1.3 release
build) with ``git archive`` into ``build/release_1_3`` and runs its own
``make final`` there with ``FLOW_THREADS=8``, as the release was built. The
thread count is part of every stage stamp. The target clears the working
tree's flow variables (all but ``FLOW_HOME``) before it calls the 1.3 make, so
the 1.4 constraints and RTL cannot reach the 1.3 flow. The GDS is then held
to the 1.3 sha256, which now has a file of its own
(``runs/layout_digest_1_3.txt``) beside those of 1.1 and 1.2::

    stream: build/flow/final.gds, 354 cells, 0 errors
    build/release_1_3/build/flow/final.gds: 6611436 records, sha256 27593929e8832018127036ec32e4f988e0b14d739685bb05a4936661e5e85f2a
    GDS SAME

The digest equals the release record. The final stage of the rebuild timed
the layout as the release did::

    eco: 0 router violations
    final slow: setup WNS 0.309 TNS 0.000, hold WNS 0.161 TNS 0.000 ns
    final fast: setup WNS 2.899 TNS 0.000, hold WNS 0.078 TNS 0.000 ns

The run took 2,019 s (34 minutes), 2,012 s of them in the flow's stages. Other
runs shared the 15-core machine, with a load average of 8 to 11 at the samples
taken, and the build was not pinned to any cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - 1_synth
     - 60.0
   * - 2_1_floorplan
     - 3.2
   * - 2_2_pins
     - 0.7
   * - 2_3_scan_swap
     - 1.6
   * - 2_4_pdn
     - 4.8
   * - 3_1_global_place
     - 106.1
   * - 3_2_spares
     - 1.2
   * - 3_3_resize
     - 37.4
   * - 3_place
     - 29.5
   * - 4_cts
     - 296.4
   * - 5_1_grt
     - 377.3
   * - 5_2_route
     - 407.1
   * - 5_3_eco
     - 543.1
   * - final
     - 136.0
   * - final.gds
     - 8.3

Power
=====

Sign-off's power check then ran in the rebuilt tree with four cores, over the
whole workload run as 1.3 was signed off (``make release-1.3-power``, 132 s)
and over the operating window (``make release-1.3-operating``, 146 s). The
window is the commit's own, 157,902.930 to 269,172.246 ns of the run's
277,150 ns. We do not copy the working tree's window as the 1.2 rebuild does,
because that file will be written again for the 1.4 workload. Both checks
passed, and ``scripts/power_table.py`` found every group equal to sign-off's
to the uW.

.. list-table::
   :header-rows: 1

   * - Group
     - Workload (mW)
     - Operating (mW)
   * - clock
     - 3.895
     - 6.993
   * - sequential
     - 5.351
     - 11.629
   * - combinational
     - 3.301
     - 7.840
   * - macro
     - 9.700
     - 25.880
   * - total
     - 22.247
     - 52.342

Leakage is counted within the groups and comes to 0.010 mW in both runs.
Every figure equals the 1.3 column of the release 1.3 run record (Release
build and Operating power). Sign-off notes that the activity comes from a run without cell delays,
so glitch power is left out, as it was at the release.

Not run
=======

* The rebuild stops at ``make final``. The views, their check and every other
  sign-off check were not run on it, since the sha256 ties it to the signed-off
  layout. The trial global route stage is not part of ``make final``.
* ``make power-compare`` and ``make operating-compare`` against this rebuild
  were not run, because no 1.4 power run existed yet.
* ``make release-1.2`` was not run, so ``power-compare-1.2`` and
  ``operating-compare-1.2`` have no 1.2 side in the build folder.
  ``make release-1.2-operating`` still copies the working tree's window into
  the 1.2 tree, because 1.2 has no window of its own. Once that window is
  written for the 1.4 workload, 1.2 would be measured over the wrong range.
