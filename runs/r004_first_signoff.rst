r004: first whole sign-off run
==============================

``make signoff`` ran the whole sign-off on the routed layout of r003 (``signoff run signoff/rebun_tlp.toml``, both modes, SS, TT and FF) and then the project's own checks. It took about 14 minutes for the sign-off command.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.2651 % (at most 3), 29.9 mV at u_tile_store.bank[5].u_bank_memory.u_macro (131.934, 106.464)
           fail drop/VSS: 4.049 % (at most 3), 28.3 mV at u_tile_store.bank[1].u_bank_memory.u_macro (131.934, 18.72)
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL rebun_tlp (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Failing items by class: timing none (setup and hold met in both modes at every corner), electrical none, routing, antenna (the kit has none), drc and lvs none, structure, crossings and equivalence none, gatesim, coverage and mutants none, power and ir two (the drop on each rail), project one (``record``: ``runs/signoff.csv`` did not exist yet).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ns)
     - 0.056 / 0.218 / 0.282
   * - hold slack, func, SS / TT / FF (ns)
     - 0.026 / 0.013 / 0.008
   * - lines, branches covered
     - 98.9%, 97.6%
   * - mutants caught, all / control
     - 86.7% (26 of 30), 80% (16 of 20)
   * - placed cells, utilization
     - 66,504, 54.3%
   * - power in the workload, of which macros
     - 71.3 mW, 37.7 mW
   * - drop, VDD / VSS
     - 4.27% / 4.05%

The project's own checks all passed: clock tree (insertion 293.0 ps and skew 34.2 ps at SS), SLVT share 0%, every SRAM at 4.70 mW or more, the scan shift through all twelve chains of the routed netlist (3,860 bits, no mismatch) and the four-state run of the routed netlist (no unknown control output).

The drop had two causes. First, ``power.macro_mw`` was set to 2.0 mW before the workload's SRAM power was known, and the Liberty already charges each bank 2.70 mW in the workload, so each bank was taken at 4.7 mW instead of the specification's 3 mW. With 0.3 mW added, every bank totals 3.00 to 3.03 mW, and a power and drop rerun gave 3.59% on VDD and 3.16% on VSS (57.7 mW in all), the worst point now a clock buffer in the pin channel between banks 2 and 3 (146.2, 31.1). Second, the grid itself: the M1 and M2 rails are 18 nm wide and met an M5 strap only every 10.8 um, and the bank channels lay up to 13 um from the nearest M7 strap, with M7 at a 21.6 um pitch. The floorplan now halves both pitches (M5 5.4 um, M7 10.8 um); record r005 has the result.

Three more mutants survive with the whole bench: a lane's local scale copy whose gate loads while enabled instead of while disabled (the table cannot change while enabled, so no test can see it), the threshold of the tiny-product test moved from 240 to 242 (such products only reach the sticky bit, which the sum keeps either way), and the ``rest`` bit of lane 7 at the 32 to 64 range, which the directed case meant for it missed because lane 7 drew a negative sample. The directed cases were reordered after this run so that every lane gets the positive case and the planar E4M3 frame keeps its random zero points.
