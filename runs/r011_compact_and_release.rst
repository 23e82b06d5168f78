r011: four layouts signed off from a clean checkout, release 1.2
================================================================

A clean clone of commit ceebc9e was built from an empty ``build/`` and run with ``make signoff SIGNOFF_FLAGS=--record``. The make target built the base, the 1.0 GHz and 1.05 GHz revisions and the compact derivative to GDS, ran the whole sign-off of each configuration with ``--record``, the own checks of each, the parent check of all four layouts in both modes and the proofs of the mutant survivors. All 14 steps passed, and the run took 71 minutes (4,272 s) on 15 cores, 55 of them in the four sign-off runs. The commits after ceebc9e change documents, the run table and a make target that times the derivative at 1000 ps, none of them an input of a layout or of a sign-off run.

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   PASS  faults       7 of 7 items passed, 16 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rebun_tlp_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The record check reads N/A in a run that writes the figures. The clone lay where sign-off finds no copy of the locked limits to compare, so ``lock`` read N/A in this run. It was compared in the release runs below. The three revisions' rows of ``runs/signoff.csv`` came out unchanged, and the derivative's rows are new (commit bec5d94).

The released layouts
--------------------

The base and both ECO revisions rebuilt byte for byte with the DEF, netlist, database and SPEF of record r009's clean build, and with GDS files equal to record r009's apart from their date records (``scripts/gds_same.py``: 9,425,534, 9,428,818 and 9,443,199 records). The derivative's DEF, netlist, database and SPEF were equal to those of the project tree's build of record r010, and its GDS equal apart from dates (9,528,966 records).

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 12 digits
   * - ``build/final/rebun_tlp.def``
     - 06f02234dec9
   * - ``build/eco/final/rebun_tlp.def``
     - 931e329b23aa
   * - ``build/fast/final/rebun_tlp.def``
     - 2f454762d33f
   * - ``build/compact/final/rebun_tlp.def``
     - e1b49e7b9a82
   * - ``build/compact/final/rebun_tlp.v``
     - 40109fda1362

Figures
-------

The three revisions' figures are those of record r009, to the last digit. The derivative's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Compact derivative
   * - die, core
     - 24,760 um\ :sup:`2`, 23,384 um\ :sup:`2`
     - 19,997.2 um\ :sup:`2`, 18,761.5 um\ :sup:`2`
   * - cell area (routed, without taps and macros)
     - 9,793.7 um\ :sup:`2`
     - 10,025.4 um\ :sup:`2`
   * - wire length
     - 409,865 um
     - 413,571 um
   * - setup slack, func SS
     - +61.1 ps
     - +74.1 ps
   * - setup slack at 1000 ps, func SS, for information
     - +9.5 ps (record r005, an earlier layout)
     - +32.5 ps
   * - hold slack, func FF
     - +1.1 ps
     - +11.9 ps
   * - power in the workload, TT
     - 56.3 mW (1.115 mW leakage)
     - 57.4 mW (1.117 mW leakage)
   * - static drop, worst rail
     - 1.60%
     - 1.55%
   * - clock insertion and skew at SS
     - 290.9 ps, 36.4 ps
     - 298.7 ps, 40.0 ps

The setup slack at 1000 ps comes from ``make compact-probe-1000`` on the same layout (sign-off's slack check with the 1.0 GHz revision's functional constraints, ``SIGNOFF PARTIAL rebun_tlp_compact_1000: 1 passed``), at commit 9a7889e. The base's own figure at 1000 ps was last taken on record r005's layout, which is not the frozen one.

The derivative's own checks passed in the run: the floorplan check with its target (61.3% placed, 19,997.2 um\ :sup:`2`), the spare check (702 spares in 54 clusters), the clock tree at every corner and mode, SLVT at 0%, every SRAM at 3.005 mW or more, the scan shift through the 12 chains and the four-state run on its routed netlist. All seven faults of its configuration were caught. The parent check passed for all four layouts in both modes, and the four survivors' proofs passed again, each bad task ending in a counterexample.

Release bars
------------

After the record run, the clone was moved beside the locked limits, the new rows of ``runs/signoff.csv`` (commit bec5d94) were pulled in, and ``signoff run --release`` ran on each configuration, one at a time. All four gave SIGNOFF PASS under the release bars with nothing open. Each compared the lock and 19 figures with the rows that the record run wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rebun_tlp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Two of these runs were first started side by side, and the machine ran out of memory and killed one of them (exit 137). They were run again one after the other. The list of open items, ``tb/pending``, holds none.

What was not checked
--------------------

The SRAM paths, power and drop rest on the register file's typical-only view and are estimates. Leakage was taken at TT only. Sign-off's drc ran on a drawn sample of each die's windows (44 of 216 in the derivative). The derivative's spare cells are untimed and unproven as logic; only their ties, spread and count are checked.
