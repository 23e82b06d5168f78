r013: the second stepping at 1.0 GHz in the compact outline
============================================================

The second stepping is revision 2 of the register file, synthesized for 1000 ps and laid out in the compact derivative's outline, with a goal of 57.4 mW of workload power at TT, the derivative's figure at 960 MHz (implementation plan, section Second stepping). This record covers the measurement, the power estimate, three implementation attempts judged on global routes, the review of the plan, the closing stage and the stepping's sign-off.

Measurement
-----------

``make stepping2-measure`` ran the derivative's settings unchanged on revision 2's netlist at 1000 ps to global routes. Setup at SS read about +22 ps on global routes, with the format registers into the lanes and ``operand_ready`` into the operand buffer's gates binding. Hold repair placed 2,713 buffers, all delay cells but 130, and the tree 1,247 clock buffers. A second run of the target after its placement had been overwritten by a make call without the settings gave a global-route database byte-identical to the first.

Power estimate
--------------

Sign-off gives power only for a routed layout. ``make power-estimate`` (``mk/power.mk``) runs the bench's workload on any stage's netlist in the simulator, dumps the block's nets, counts every net's toggles and high time in the bench's workload window (``scripts/power/vcd_activity.cpp``) and has the timer compute power at TT from them (``scripts/power/estimate.tcl``). On the derivative's routed layout with its extraction it read 55.37 mW against sign-off's 55.01 mW for the same instances, and on the derivative's global routes 55.39 mW. The SRAM power setting (2.4 mW) is added by sign-off only.

The simulator keeps the gated clocks of revision 2's netlist unknown after reset in the workload run when it starts from X, and the bench fails with ``s_axis_tready or operand_valid unknown``, while the derivative's netlist runs clean. The project's own four-state check on the same netlists passes, with its own reset sequence. The estimate therefore starts the block's registers from random values (``power_sim`` in ``tools/tools.mk``), as sign-off's two-state simulation does, which takes about five minutes a run against a few seconds.

Attempts
--------

Each attempt was judged on global routes with the workload's activity before it was routed.

.. list-table:: Estimate on global routes without the SRAM setting (mW)
   :header-rows: 1

   * - Group
     - Derivative, 960 MHz
     - Measurement, 1.0 GHz
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - SRAMs
     - 20.76
     - 21.63
     - 21.62
     - 21.63
     - 21.63
   * - clock tree buffers
     - 6.25
     - 6.17
     - 6.29
     - 5.89
     - 5.39
   * - clock gates
     - 1.62
     - 1.74
     - 1.65
     - 1.66
     - 1.69
   * - register clock pins
     - 1.53
     - 1.59
     - 1.56
     - 1.56
     - 1.56
   * - registers
     - 13.45
     - 13.87
     - 13.52
     - 13.54
     - 13.59
   * - other logic
     - 10.14
     - 9.69
     - 9.28
     - 9.19
     - 9.20
   * - hold buffers
     - 0.53
     - 0.53
     - 0.92
     - 0.41
     - 0.44
   * - leakage
     - 1.12
     - 1.12
     - 1.07
     - 1.07
     - 1.07
   * - total
     - 55.39
     - 56.34
     - 55.90
     - 54.95
     - 54.56
   * - sign-off, with the setting
     - 57.41
     -
     -
     - 56.96
     - 56.56

Attempt 1 moved clock gates more than 10 um from their loads to the loads' centre, hung the west half on one tap, allowed RVT cells with power recovery after the tree, and set the repair margins to 30 ps and 20 ps. RVT cells took 34,194 of the logic cells and 9,826 of the flops. The tree still had 1,252 buffers, and hold repair took 1,211 BUFx4_R and 1,647 BUFx2_R as slow buffers in place of delay cells, whose internal power tripled the hold group. It stayed 0.5 mW above the line and was not routed.

Attempt 2 kept hold repair to the kit's delay cells, LVT and RVT, recovered power after the repair on global routes too, and raised the tree's slew aim from 45 ps to 65 ps at SS. The causes were read before the run. In attempt 1's tree 1,013 of the 1,252 buffers were BUFx12f. Trials of the clock step alone on attempt 1's placement found:

.. list-table::
   :header-rows: 1

   * - Trial on the placement
     - Clock buffers
     - Register spread at SS, no derate
   * - as attempt 1
     - 1,247
     - 25.5 ps
   * - skew bound 65 ps in place of 40 ps
     - 1,247
     - 25.5 ps
   * - gated trees built without the insertion delay
     - 1,247
     - 25.5 ps
   * - tap trees built without the insertion delay
     - 1,001
     - 99.2 ps
   * - slew aim 65 ps
     - 1,068
     - 26.2 ps
   * - slew aim 65 ps, no BUFx12f in the list
     - 1,031
     - 25.9 ps
   * - slew aim 65 ps, BUFx6f or BUFx4f at the gates' roots
     - 1,331 or 1,802
     - 24.9 or 24.4 ps

The tree builder ignores the skew bound here, and drops the gated branches' balance only together with the whole tree's, which broke the 80 ps skew limit. It still took BUFx12f at the leaves with the cell out of its list, and smaller roots only added buffers. The slew aim alone cut the buffers by 14%, so attempt 2 took it. Building each gated net's tree on its own was started and stopped, because the builder took about 13 s a net for 488 nets. Attempt 2 met the line with 0.43 mW to spare and went to sign-off: SIGNOFF FAIL with only ``record`` open (no row yet), 56.96 mW, setup +34.7 ps at SS, hold +5.3 ps at FF at an SRAM write pin of bank 4.

The review of the plan (design review R59 to R71) found that the gate move had taken each load's lower left corner, which put the 16 SRAM read and write gates on the macros' corners, 33 to 42 um from their clock pins. Attempt 3 takes the centre of the loads' clock pins, leaves gates that clock an SRAM in place, and fails if a moved gate ends farther from its loads than it started:

.. code-block:: text

   clock gates moved beside their registers: 174
   clock gates moved: 174, at most 7.0 um from their loads' centre after legalization, 0 farther than before

Its tree has 979 buffers, and sign-off's worst hold at FF rose from +5.3 ps to +9.4 ps. Attempt 3 is the stepping.

Closing stage
-------------

``eco/close.tcl`` runs on the routed database after a session of its own has extracted it (``eco/close_extract.tcl``). On attempt 3 it found nothing under its aims:

.. code-block:: text

   close: 0 cells back to LVT, 0 delay cells; setup 34.3 ps at SS, hold 9.8 ps at FF and 32.2 ps at SS

To see it act, it ran on a copy of attempt 3's routed database with the setup aim raised to 45 ps and the SRAM hold aim to 12 ps (``build/trials/close_demo``). It swapped 49 cells back to LVT in three passes and put an HB1xp67_ASAP7_75t_R ahead of ``bank[1]`` ``wdata_in[12]`` (hold 11.2 to 33.4 ps), routed with no marker, and read setup +45.3 ps. That copy is not part of any layout.

Sign-off
--------

The whole sign-off of attempt 3 at commit 0d21ccb's scripts (``build/signoff_stepping2``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rebun_tlp_stepping2: run once with --record, and commit it
   figures: ... power_mw=56.562 period_ns=1 setup_slack_ns=0.037776 hold_slack_ns=0.009422 ...
   SIGNOFF FAIL rebun_tlp_stepping2 (not signed off): 29 passed; failed: record

Sign-off's equivalence and RTL checks passed, the latter with 352 of 37,883 compare points (``q1_product`` bits of the lanes) resting on 20,000 random cycles. The project's own equivalence runs proved both steps in full: the routed netlist against the stepping's synthesis register by register, and that synthesis against revision 2's RTL. ``make stepping2-own-checks`` passed all ten steps. The parent check passed in both modes, every port group within 5 ps of flat timing or within the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative, 960 MHz (r011)
     - Second stepping, 1.0 GHz
   * - power in the workload, TT
     - 57.41 mW
     - 56.56 mW
   * - clock network power
     - 9.22 mW
     - 8.45 mW
   * - setup slack, func SS
     - +74.1 ps
     - +37.8 ps
   * - hold slack, func FF, SS
     - +11.9 ps, +31.5 ps
     - +9.4 ps, +30.1 ps
   * - insertion, skew at SS (own check)
     - 298.7 ps, 40.0 ps
     - 286.6 ps, 27.8 ps
   * - static drop
     - 1.55%
     - 1.58%
   * - cell leakage at SS, TT, FF
     - 779.1, 79.8, 43.2 uW
     - 345.8, 33.2, 18.9 uW
   * - RVT cells
     - 0
     - 39,751 of 53,020
   * - clock buffers, hold buffers (estimate's groups)
     - 1,264, 3,041
     - 979, 1,898

Clean-checkout run
------------------

A clean clone of commit 0d21ccb in the project's parent folder, beside the locked limits, with ``build/`` empty, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: 18 of 18 steps passed in 165 minutes, 33 of them with the base's run under ``--release`` beside it.

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_stepping2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   18 passed, 0 failed

Every run compared the lock. The own checks of all six layouts, the parent check of every layout in both modes and the survivors' proofs passed. The run's rows are the stepping's 17 rows of ``runs/signoff.csv``, and the five released layouts' rows came out unchanged. The five released layouts rebuilt with the DEF, netlist, SPEF and database of the main build, which are release 1.3's (DEF hashes 06f02234dec9, 931e329b23aa, 2f454762d33f and e1b49e7b9a82 as in record r012), and the stepping with those of attempt 3 in the main build (DEF dd921b14f950). The layout scripts shared with the released layouts changed in commits f070190, 22545a3 and 41fcf2a, each new setting defaulting to the released behaviour, so this run is their rebuild check.

In the same clone ``signoff run signoff/rebun_tlp.toml --release`` gave SIGNOFF PASS with 30 checks passed, lock and record compared (19 of 19). Then ``signoff run signoff/rebun_tlp_stepping2.toml --release`` gave SIGNOFF PASS with 30 checks passed and nothing open, lock and record compared (19 of 19), the goal on power met:

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rebun_tlp_stepping2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Left open
---------

* The runs under ``--release`` of the 1.0 GHz, 1.05 GHz, compact and metal configurations did not fit in the session beside the record run, so release 1.4 is not declared. It waits for a clean-checkout record run early in a session and the six release runs one at a time. Record r014 made those runs.
* The workload run in four states on revision 2's netlists was traced, on the measurement's global routes, to the register file's ``enable`` flop: 40 ns into the run it is still unknown, and with it the enables of the 32 lanes' local clock gates (34 of 542 gated clocks unknown). Its next state reads itself and the unreset ``u_register_port.request_wdata[0]``, and the simulator keeps the unknown through the gates that the reset should mask. The equivalence runs prove the netlist's reset behaviour equal to the RTL's, and the project's four-state check, with its own reset sequence, finds no control output unknown, so the fault is taken as the simulator's pessimism. It was not traced further, and the workload bench in four states on the stepping fails.
* The gated branches are still padded by the tree builder, and the stepping's remaining margin to the power goal, 0.84 mW, rests on one calibration of the estimate and on sign-off's own figure.
* RVT clock gates (12 to 13% less energy a transition) and RVT tree buffers were not tried, to hold the insertion delay.
