Runs
====

Each row is one run of the flow. Setup and hold slack are at the SS corner, in the functional mode, against the base period of 1041.6 ps unless the record says otherwise. Before the clock tree the clocks are ideal, and hold is not repaired. Area is the standard-cell area without taps and macros. ``runs/signoff.csv`` holds the figures of the last recorded sign-off run, which sign-off's record check compares later runs with.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r001
     - detailed placement
     - 0 (+35.1)
     - 0
     - -7.3
     - not routed
     - not routed
     - 10,336 at synthesis
     - ``r001_first_placement.rst``
   * - r002
     - detailed placement
     - 0 (+39.8)
     - 0
     - -7.1
     - not routed
     - not routed
     - 10,158 at synthesis
     - ``r002_four_entries.rst``
   * - r003
     - GDS
     - 0 (+43.3)
     - 0
     - +8.2 (FF)
     - 0
     - 0 router markers
     - 10,355 placed
     - ``r003_first_route.rst``
   * - r004
     - whole sign-off
     - 0 (+56.0)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,351 placed
     - ``r004_first_signoff.rst``
   * - r005
     - whole sign-off, PASS
     - 0 (+49.9)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 10,328 placed
     - ``r005_grid_and_signoff.rst``
   * - r006
     - whole sign-off (record figures moved)
     - 0 (+61.1)
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 9,794 placed
     - ``r006_hold_at_cause.rst``
   * - r007
     - whole sign-off of base and revision, release bars, PASS
     - 0 (+61.1 base, +26.6 revision)
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 9,794 placed
     - ``r007_revision_and_release.rst``
   * - r008
     - timing of the 1.0 GHz layout at 952.4 ps
     - -26.7 at 952.4 ps, 302 endpoints under 20 ps
     - not taken
     - +1.1 (FF)
     - as r007
     - as r007
     - 9,794 placed
     - ``r008_fast_budget.rst``
   * - r009
     - whole sign-off of three revisions from a clean checkout, PASS
     - 0 (+61.1 base, +26.6 at 1.0 GHz, +22.1 at 1.05 GHz)
     - 0
     - +1.1 (FF), +5.8 at 1.05 GHz
     - 0
     - 0
     - 9,794 placed
     - ``r009_fast_and_release.rst``
   * - r010
     - the compact derivative: floorplan trials to global or detailed route, then GDS and a whole sign-off (failing only record)
     - 0 (+74.1 sign-off)
     - 0
     - +11.9 (FF)
     - 0 after repair
     - 0
     - 10,025 routed
     - ``r010_compact_floorplan.rst``
   * - r011
     - whole sign-off of three revisions and the compact derivative from a clean checkout, PASS
     - 0 (+61.1 base, +26.6 at 1.0 GHz, +22.1 at 1.05 GHz, +74.1 compact)
     - 0
     - +1.1 (FF), +5.8 at 1.05 GHz, +11.9 compact
     - 0
     - 0
     - 9,794 base, 10,025 compact (sign-off cell area)
     - ``r011_compact_and_release.rst``
   * - r012
     - metal revision by spare cells, signed off; release 1.3 from a clean checkout
     - 0 (+74.0)
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 10,025 (the derivative's cells, 22 spares connected)
     - ``r012_metal_revision_and_release.rst``
   * - r013
     - second stepping at 1.0 GHz from synthesis, three attempts judged on global routes, 56.56 mW; whole sign-off of the six layouts from a clean checkout with ``--record``, PASS
     - 0 (+37.8)
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 9,908 (sign-off cell area)
     - ``r013_second_stepping.rst``
   * - r014
     - release 1.4: the six layouts from a clean checkout of commit 0c6ba3c with ``--record`` and then under ``--release``, PASS, DEF files and sign-off rows unchanged
     - 0 (+37.8, stepping)
     - 0
     - +9.4 (FF, stepping)
     - 0
     - 0
     - the six layouts of records r012 and r013
     - ``r014_release_1_4.rst``
   * - r015
     - gate-level runs of the six layouts with their extracted delays at SS and FF, 84 of 84 pass; the unknown enable of revision 2 traced to its flop's cone; release 1.5: the six from a clean checkout of commit b0ca8cc with ``--record`` and the gate-level runs and then under ``--release``, PASS, DEF files and sign-off rows unchanged; gate-level runs from two more random starts, 168 of 168 pass
     - 0 (+37.8, stepping)
     - 0
     - +9.4 (FF, stepping)
     - 0
     - 0
     - the six layouts of records r012 and r013
     - ``r015_gate_level_runs.rst``
   * - r016
     - gate-level runs of the six layouts with the bench's power-up at the specified minimum and ``clk_reg`` at 5.006 ns, 84 of 84 pass, and from an all-unknown start, 24 of 24 pass; a check of every reset pulse in the bench; clean-checkout run of commit ab0c29a with ``--record``, 19 of 20 steps (the stepping's two new faults found its start state not yet written), and the six release runs of that commit in a second clean clone, PASS, DEF files unchanged; the workload window that sign-off's simulator moves at 1.0 ns traced to the bench; release 1.6: the six from a clean checkout of commit f1e1db0 with ``--record``, 20 of 20 steps, and then under ``--release``, PASS, DEF files and sign-off rows unchanged
     - 0 (+37.8, stepping)
     - 0
     - +9.4 (FF, stepping)
     - 0
     - 0
     - the six layouts of records r012 and r013
     - ``r016_power_up_and_phase.rst``
