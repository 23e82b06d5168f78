r009: the 1.05 GHz revision, three revisions signed off, release 1.1
====================================================================

The 1.05 GHz revision was built from the 1.0 GHz revision's final database in two rounds (``make fast-round1 fast-round2 fast-final fast-gds``). Round 1 swapped 282 LVT cells on the quantizer's and two statistics counters' paths to their SLVT twins and took all 302 endpoints that lay under 20 ps at 952.4 ps to 20.1 ps or more on the round's own timing. Round 2 put nine delay cells ahead of SRAM write pins and one scan input, so that every SRAM pin holds 8 ps or more and every endpoint 5 ps or more. The plan of the rounds is in record r008, and each round's note is in ``eco/``.

A clean clone of commit 67d296f was built from an empty ``build/`` and run with ``make signoff SIGNOFF_FLAGS=--record``. The make target built the three layouts, ran the whole sign-off of each configuration with ``--record``, the own checks of each, the parent check of all three revisions in both modes and the proofs of the mutant survivors. Every step passed, and the run took 75 minutes (4,472 s) on 15 cores. The commits after 67d296f change documents, the run table, the budget script and the GDS comparison, none of them an input of a layout or of a sign-off run.

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  slack        36 of 36 items passed, 285 s
   PASS  frozen       6 of 6 items passed, 339 s
   PASS  mutants      2 of 2 items passed, 400 s
   PASS  ir           2 of 2 items passed, 945 s
   PASS  faults       10 of 10 items passed, 93 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rebun_tlp_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check reads N/A in a run that writes the figures. The base's and the 1.0 GHz revision's rows of ``runs/signoff.csv`` came out unchanged, and the 1.05 GHz revision's rows are new.

The frozen layouts
------------------

The clean build gave the base and the 1.0 GHz revision byte for byte the DEF, netlist, database and SPEF of the clean build of record r007 (commit 15f262e), and GDS files that are equal to record r007's apart from their date records (``scripts/gds_same.py``, 9,425,534 and 9,428,818 records). The 1.05 GHz revision's files were equal to those of the project tree's build.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - ``build/final/rebun_tlp.def``
     - 06f02234dec9a734
   * - ``build/final/rebun_tlp.v``
     - 0de968c04eb8fc52
   * - ``build/eco/final/rebun_tlp.def``
     - 931e329b23aa724b
   * - ``build/eco/final/rebun_tlp.v``
     - 3bbc5ec6eec61ad8
   * - ``build/fast/final/rebun_tlp.def``
     - 2f454762d33f4d84
   * - ``build/fast/final/rebun_tlp.v``
     - f2070ea2c1e895af

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 1.0 GHz
     - 1.05 GHz
   * - period of ``clk_core``
     - 1041.6 ps
     - 1000 ps
     - 952.4 ps
   * - setup slack, func SS
     - +61.1 ps
     - +26.6 ps
     - +22.1 ps (lane 8 ``q1_product[14]``)
   * - hold slack, func FF
     - +1.1 ps
     - +1.1 ps
     - +5.8 ps
   * - hold slack, func SS
     - +3.7 ps
     - +3.7 ps
     - +21.1 ps
   * - hold slack of the SRAM pins, func FF
     - +1.6 ps
     - +1.6 ps
     - +6.7 ps (bank 5 ``waddr_in[0]``)
   * - setup slack, shift SS
     - +216.4 ps
     - +216.4 ps
     - +216.4 ps
   * - cells added, removed, resized, moved against the base
     - 
     - 0, 0, 6, 0
     - 9, 0, 288, 0
   * - nets routed again
     - 
     - 0
     - 19
   * - instances touched (own check)
     - 
     - 6 (0.01%)
     - 297 (0.50%)
   * - SLVT share
     - 0%
     - 0.01%
     - 0.48%
   * - power in the workload (TT)
     - 56.3 mW
     - 58.0 mW
     - 61.2 mW
   * - of which leakage
     - 1.115 mW
     - 1.115 mW
     - 1.117 mW
   * - of which the eight SRAMs
     - 24.1 mW
     - 25.0 mW
     - 26.1 mW
   * - energy in the workload
     - 337.8 nJ
     - 334.1 nJ
     - 335.5 nJ
   * - static drop, worst rail
     - 1.60% (11.2 mV)
     - 1.66% (11.6 mV)
     - 1.73% (12.1 mV)
   * - static drop, worst standard-cell pin
     - 1.29% (9.0 mV)
     - 1.34% (9.4 mV)
     - 1.41% (9.9 mV)
   * - each SRAM's power (own check)
     - 3.00 mW or more
     - 3.11 mW or more
     - 3.24 mW or more
   * - clock insertion and skew at SS (own check)
     - 290.9 ps, 36.4 ps
     - 290.9 ps, 36.4 ps
     - 290.9 ps, 36.4 ps
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The power figures are at TT, where sign-off takes power, with each revision's clock over the same bench workload, so the faster grades spend the same work in less time. Leakage grew by 2 uW with the 282 SLVT cells. The drop rises with the power, and its worst point is still the supply pin of SRAM bank 5 on both rails. Drop figures by pin come from ``scripts/drop_regions.py`` on each run's drop reports.

The 1.05 GHz revision's own checks passed: 297 of 59,956 cells touched (0.50%, limit 4%), the eight macros and the power grid as in the base, its netlist proved equal to the frozen netlist with scan included, the clock tree within its limits at every corner and mode, SLVT at 0.48%, every SRAM at 3.24 mW or more, the scan shift through all 12 chains and the four-state run. All ten faults of its configuration were caught. The parent check passed for all three revisions in both modes. In shift the 1.05 GHz revision's views agree with flat timing as the other two do, and its scan inputs hold 9.6 ps at FF in the parent, against 1.0 ps in the released revisions. The four survivors' proofs passed again, and each bad task ended in a counterexample.

Sign-off's own timing read the 1.05 GHz revision 2.0 ps better than the rounds did (+22.1 ps against +20.1 ps), and its SRAM pins 1.4 ps worse (+6.7 ps against +8.1 ps), so the 3 ps that round 2 aimed past the margin were needed. The stall loop stands at +41.2 ps in sign-off.

Stall loop figures
~~~~~~~~~~~~~~~~~~

The stall loop's +20.5 ps of record r008 and of the round-1 note and the +41.2 ps above are one endpoint on one path, timed two ways. The endpoint is the stage X row-busy register ``u_tile_store.u_bank_address.x_row_busy$_DFF_P_/D``, launched by ``u_tile_store.u_bank_address.position[0]$_DFF_P_``, on ``clk_core`` in the functional mode at SS. The path runs from the position register through the word-address carry chain (five FAx1) and the row decode (an OR3x1 with 13 loads), then through the reader-flag select (OA332x1, OA331x1, AO21x1, AO331x1) to the OR4x1 that merges the four words' busy bits. ``scripts/endpoint_budget.tcl`` gives +20.5 ps on the 1.0 GHz final layout and on the 1.05 GHz round-1 and final layouts, since no round touched these cells. Sign-off's endpoint list for the functional mode at SS gives the same endpoint and startpoint at +41.193 ps.

Both timings propagate the clock, apply the 5% derates, take 31.25 ps of setup uncertainty and credit reconvergence pessimism, and on the same parasitics their clock latencies agree within 0.1 ps. The 20.7 ps between them has two parts, found by timing the endpoint both ways on both sets of parasitics:

* 13.2 ps from gates with two inputs on one net. The router's timer takes such inputs as switching together and adds delay for it, 8.9 ps on the OA332x1 ``_084220_`` (A2 and A3 on ``_042395_``) and 3.6 ps on the AO331x1 ``_084770_`` (A1 and B1 on ``_042976_``), 13.1 ps with the late derate. Sign-off's timer takes the worst single-input arc.
* 7.5 ps from extraction. Sign-off extracts the layout again, and over all nets its parasitics carry 9% less wire capacitance and 2% more resistance than the flow's. The data nets of this path carry 10 to 30% less capacitance, so data arrives 9.2 ps sooner, while the clock trunk carries about 10% more, so launch comes 5.7 ps later and capture 3.6 ps later.

.. list-table::
   :header-rows: 1

   * - Timer
     - Parasitics
     - Inputs on one net
     - Launch latency (ps)
     - Capture latency (ps)
     - Arrival (ps)
     - Required (ps)
     - Slack (ps)
   * - router
     - flow's
     - together
     - 295.65
     - 251.80
     - 1155.84
     - 1176.35
     - +20.51
   * - router
     - sign-off's
     - together
     - 301.31
     - 255.37
     - 1152.35
     - 1180.32
     - +27.97
   * - router
     - flow's
     - one at a time
     - 295.65
     - 251.80
     - 1142.53
     - 1176.35
     - +33.82
   * - OpenSTA with sign-off's inputs
     - sign-off's
     - worst single arc
     - 301.29
     - 255.32
     - 1139.05
     - 1180.25
     - +41.19

The rounds' worst endpoint (+20.1 ps) and sign-off's (+22.1 ps) differ by extraction alone, because the quantizer paths that set them have no gate with two inputs on one net. The same effect moves the ``word_busy`` registers of the same loop by 13 to 17 ps and the SRAM read-address gates by 10.9 ps. The ``signoff`` command itself was not rerun for this comparison. Its timing step was repeated in OpenROAD from the run's own database, parasitics, libraries and constraints, which gave +41.19 ps at the endpoint and +22.1 ps worst, as the run did.

Release bars
------------

After the record run, ``signoff run --release`` ran on each configuration in the same clone, with the new rows of ``runs/signoff.csv`` (commit ba32a69) pulled in. All three gave SIGNOFF PASS under the release bars, with nothing open, and each record check compared 19 figures with the rows that the record run wrote.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rebun_tlp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_fast: 31 passed; not applicable: antenna, rebuilt, levels

The list of open items, ``tb/pending``, holds none.

What was not checked
--------------------

The SRAM paths, power and drop rest on the register file's typical-only view and are estimates. The SRAM-power fault still reads the SRAM rows of record r005's power report, because a whole run empties its folder before the fault runs. Sign-off's drc ran on 52 of the die's 260 windows in each run.
