r005: denser supply straps and a passing sign-off
=================================================

Record r004 failed only the static drop. The SRAM power setting was lowered from 2.0 to 0.3 mW, so that each bank totals 3.00 to 3.03 mW in the workload as the specification takes it, and the floorplan halved the M5 strap pitch to 5.4 um and the M7 strap pitch to 10.8 um. The whole flow was rebuilt from the floorplan (``make final gds``), the power sources were regenerated from the new M7 straps (``scripts/power_sources.py``), and the whole sign-off was run again with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r004
     - r005
   * - M5 / M7 strap pitch (um)
     - 10.8 / 21.6
     - 5.4 / 10.8
   * - SRAM power in the drop analysis (each)
     - 4.70 to 4.73 mW
     - 3.00 to 3.03 mW
   * - power in the workload
     - 71.3 mW
     - 57.7 mW
   * - drop, worst rail
     - 4.27% (29.9 mV)
     - 1.61% (11.3 mV)
   * - setup slack, func SS (ns)
     - 0.056
     - 0.050
   * - hold slack, func FF (ns)
     - 0.008
     - 0.008
   * - utilization
     - 54.3%
     - 54.2%
   * - mutants caught, all / control
     - 86.7% / 80%
     - 93.3% / 80%

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 615 s
   PASS  power        4 of 4 items passed, 706 s
   PASS  rtl          7 of 7 items passed, 776 s
   PASS  ir           2 of 2 items passed, 811 s
   PASS  clocks       16 of 16 items passed, 975 s
   PASS  constrained  19 of 19 items passed, 975 s
   PASS  sdc          23 of 23 items passed, 975 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rebun_tlp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout all passed:

.. code-block:: text

   clock check: func passes (insertion 350 ps, skew 80 ps, port registers 50 ps)
   func   slow      12058      258.8      293.0      276.3     34.2         14.4   1313
   clock check: shift passes (insertion 350 ps, skew 80 ps, port registers 50 ps)
   slvt_share_pct 0.00
   sram_power_min_mw 3.001
   scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown
   four-state netlist PASS: 0 of 1439 samples with an unknown output (none), 5 register accesses

The 960 MHz base passes sign-off on this layout. ``make signoff`` was then run in a fresh clone of the repository with an empty build folder: it rebuilt a byte-identical final DEF and netlist, gave ``SIGNOFF PASS rebun_tlp: 28 passed`` with ``record`` passing 19 of 19 figures against ``runs/signoff.csv``, and every own check passed (``6 passed, 0 failed``). The figures rest on the register file's typical-only timing view and on an SRAM power that only Liberty and the power setting give, so the SRAM read and write paths and the drop are estimates, as sign-off notes. The 1.0 GHz timing-ECO revision has not been built. As a first look, the same layout was timed by sign-off's slack check alone at 1000 ps (a scratch configuration, not committed, that set ``CORE_PERIOD`` to 1000 in the functional mode): setup slack +9.5 ps and hold slack +8.2 ps, both modes and all corners passing, so the revision starts from a layout that already meets the faster clock with little margin.

.. image:: ../doc/images/final.png
   :width: 600
