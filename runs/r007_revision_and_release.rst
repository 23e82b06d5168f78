r007: the 1.0 GHz revision, both revisions signed off, release 1.0
==================================================================

The base of record r006 was frozen, and the 1.0 GHz timing-ECO revision was built from its routed database by round 1 of ``eco/`` (``make eco-round1 eco-final eco-gds``). The round swapped six LVT cells on the worst quantizer paths to the SLVT cells of the same size, so no cell moved and no net was routed again, and took all nine functional endpoints that lay within 20 ps of failing at 1000 ps to 20.9 ps or more (see the note of round 1 in ``eco/``).

Each configuration was then run whole with ``--record``, and the project's own checks were run on each layout. Both runs passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 228 s
   PASS  mutants      2 of 2 items passed, 584 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  faults       6 of 6 items passed, 22 s
   SIGNOFF PASS rebun_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  slack        36 of 36 items passed, 230 s
   PASS  frozen       6 of 6 items passed, 261 s
   PASS  faults       10 of 10 items passed, 20 s
   SIGNOFF PASS rebun_tlp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - period of ``clk_core``
     - 1041.6 ps
     - 1000 ps
   * - setup slack, func SS
     - +61.1 ps
     - +26.6 ps
   * - hold slack, func FF
     - +1.1 ps
     - +1.1 ps
   * - setup slack, shift SS
     - +216.4 ps
     - +216.4 ps
   * - cells added, removed, resized, moved against the base
     - 
     - 0, 0, 6, 0
   * - SLVT share
     - 0%
     - 0.01%
   * - clock insertion and skew at SS (own check)
     - 290.9 ps, 36.4 ps
     - 290.9 ps, 36.4 ps
   * - power in the workload
     - 56.3 mW
     - 58.0 mW
   * - drop, worst rail
     - 1.60% (11.2 mV)
     - 1.66% (11.6 mV)
   * - each SRAM in the workload
     - 3.00 to 3.03 mW
     - 3.11 to 3.14 mW
   * - mutants caught, all and control
     - 93.3% (28 of 30), 90% (18 of 20)
     - 93.3% (28 of 30), 90% (18 of 20)
   * - lines and branches covered
     - 98.9%, 97.6%
     - 98.9%, 97.6%

The revision's bench and power run at its own clock, so its workload ends at 7,348 ns instead of 7,590 ns, and the same work in less time draws 58.0 mW against 56.3 mW. The two configurations draw their own mutants. Both draws leave the same four survivors, which the verification plan proves equal where the ports are defined.

Own checks
----------

.. code-block:: text

   base      clock check: func slow 12058 sinks, latest 290.9 ps, skew 36.4 ps, port registers 14.0 ps
             slvt_share_pct 0.00
             sram_power_min_mw 3.001
             scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown
             four-state netlist PASS: 0 of 1439 samples with an unknown output (none), 5 register accesses
   revision  eco-touch PASS: 6 of 59956 cells touched, 0.01%, limit 4%
             eco-fixed PASS: 8 macros and the VDD and VSS grid as in the base
             eco-equiv PASS: the revision's netlist equals the base's, scan included
             clock check: func slow 12058 sinks, latest 290.9 ps, skew 36.4 ps, port registers 14.0 ps
             slvt_share_pct 0.01
             sram_power_min_mw 3.109
             scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown
             four-state revision PASS: 0 of 1439 samples with an unknown output (none), 5 register accesses

Each own check is also a fault of the sign-off configurations (``signoff/own_checks.toml`` and ``signoff/eco_checks.toml``): sign-off planted each bad input in a copy of the project and saw the check fail on it, six faults in the base's run and ten in the revision's.

Hand-off
--------

``make handoff`` wrote both hand-off folders, and ``make parent-check`` read each revision's LEF and Liberty views in a one-instance parent and compared the port-path slacks with flat timing of the block. Both passed: inputs agree within 0.4 ps, and outputs read lower in the parent by the clock reconvergence credit that flat timing takes between the launching register and the block's reference register (up to 28.1 ps at SS setup in the revision), and within 5 ps without it. The integration notes hold the tables.

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--release`` was then run in a fresh clone of commit 15f262e with an empty build folder and an empty HOME. It rebuilt the base and the revision to GDS (final DEF and netlist of each byte-identical to the ones above), ran both whole sign-offs with the release bars, which compare every recorded figure with ``runs/signoff.csv`` and allow nothing open, and every own check of both revisions. It took 42 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rebun_tlp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   === signoff-run passed in 991 s
   PASS  faults       10 of 10 items passed, 51 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rebun_tlp_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   === signoff-run-eco passed in 927 s
   === eco-own-checks passed in 19 s
   === parent-check passed in 37 s
   === formal-survivors passed in 365 s
   10 passed, 0 failed

The lock check has nothing to compare in a clone that stands apart from the locked limits' source, and reads N/A there. It passed in the two runs with ``--record`` above. The mutant figures in the table come from this run: both draws catch 28 of 30 mutants and 18 of 20 in control logic, after the quantizer run was given infinite scales on every lane for a survivor of the revision's first draw.

Not checked here
----------------

The SRAM timing and power rest on the register file's typical-only views, so the SRAM paths, the power and the drop are estimates. Hold at FF is closed with 1.1 ps in hand in both revisions (``scan_in[7]`` to a Benes middle-stage SI pin). The views cover the functional mode only.

.. image:: ../doc/images/eco_final.png
   :width: 600
