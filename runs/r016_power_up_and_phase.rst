r016: power-up at the specified minimum, all-unknown runs and the register clock's phase
=========================================================================================

This record covers three changes to the verification of the six released layouts, none of which changes a layout: the bench's power-up at the interface specification's minimum reset lengths with a check of every reset pulse, the gate-level runs from an all-unknown start among each layout's own checks, and the gate-level runs' register clock at 5.006 ns so that its phase against ``clk_core`` moves. On this machine (15 cores, 47 GB) the runs below used the six layouts of the project's build folder, whose final DEF files have the hashes of record r014 (06f02234dec9, 931e329b23aa, 2f454762d33f, e1b49e7b9a82, 043be8222191, dd921b14f950), with the bench of commit 62c5e72 and the gate-level scripts and harness of commit 4392d83.

The bench's power-up
--------------------

The interface specification (section Resets) gives ``rst_core_n`` a minimum low time of 8 ``clk_core`` and 4 ``clk_reg`` cycles and ``rst_reg_n`` one of 4 ``clk_reg`` and 4 ``clk_core`` cycles, and asks that both pins be low together at power-up for their minimum times. Release 1.5's bench powered up every run but ``reset_both`` with ``power_up(12.0 * core_period + 0.2, 4.5 * reg_period)``, that is ``rst_core_n`` for 12.699 ns at 1041.6 ps against 20 ns.

``git diff b0ca8cc 62c5e72 -- tb/`` (97 lines added, 15 removed, all in ``tb/rebun_tlp_tb.sv``):

* ``power_up`` takes no arguments and releases ``rst_core_n`` after ``core_reset_minimum()`` and ``rst_reg_n`` after ``reg_reset_minimum()``, the larger of the two cycle counts of each pin times the clocks' periods as the bench draws them (each half period rounded to 1 ps). The twelve calls, ``reset_both``'s among them, become ``power_up()``. Both pins are low from time zero, so they are low together.
* The check: two ``always`` blocks measure each clock's period between rising edges, and two more time every low time of ``rst_core_n`` and ``rst_reg_n``, the power-up's from time zero included. When a pin rises, ``check_reset_pulse`` fails the run if the low time is shorter than the pin's minimum at the longer of the periods measured as it fell and as it rose, or if either period was not yet measured. Each run prints ``N reset pulses checked against their minimum lengths``.
* ``+reg_period_ns=`` sets the register clock's starting period, beside ``+period_ns=`` for ``clk_core``, so that the gate-level runs time the power-up at their own register clock.
* ``core_reset_pulse``, the core reset of ``reset_core``, holds the pin for ``core_reset_minimum()`` and ``cycles - 8`` ``clk_core`` cycles more, in place of ``cycles`` ``clk_core`` cycles (below).

The check seen failing
~~~~~~~~~~~~~~~~~~~~~~

``make bench-rtl`` runs one test of the bench on the RTL with zero delay in the simulator, the design's registers from a random start. On a copy of the project with ``tests/faults/short_power_up.patch`` applied, which puts back release 1.5's power-up lengths, ``make bench-rtl BENCH_TEST=workload`` failed:

.. code-block:: text

   ERROR 12.699 ns workload: rst_core_n low for 12.699 ns from 0.000 ns, shorter than the specified minimum of 8 clk_core and 4 clk_reg cycles (20.000 ns at 1.042 and 5.000 ns)
   2 reset pulses checked against their minimum lengths
   BENCH FAIL

The same patch is the sign-off fault ``short_power_up`` of every configuration. Before ``core_reset_pulse`` was changed, the check also failed ``reset_core`` on both revisions: 40 errors, each ``rst_core_n low for 8.333 ns ... shorter than the specified minimum ... (20.000 ns at 1.042 and 5.000 ns)``, after which the bench stops. Those pulses, 8 ``clk_core`` cycles in each cycle of an access and 8 or 13 in mid-traffic, were shorter than the specified minimum, which the requirements ask the resets to be tested at. With them at the minimum every pulse of the twelve runs passes the check. The core reset into which ``reset_core`` raises an enable four ``clk_reg`` cycles in was left as it was, since with it unchanged and the rest of the bench as above ``reset_core`` passed at 1041.6 and 1000 ps: its request rises after the pin has been low for 20 ns.

On the bench of commit 62c5e72, ``make bench-rtl`` ran every test on revisions 1 and 2 with seeds 1, 2 and 3 (72 runs), and ``reset_core``, ``reset_reg``, ``reset_both``, ``regport``, ``workload`` and ``control`` at ``BENCH_PERIOD=1.0`` and ``0.9524`` on both revisions (24 runs): all 96 passed. ``reset_core`` checks 119 pulses at 1041.6 ps, 124 at 1000 ps and 128 at 952.4 ps, ``reset_reg`` 37, ``reset_both`` 22 and every other run 2. In ``workload`` the register port's first request rises at 40.3 ns after either power-up (a probe module beside the bench on the RTL), since it waits on the register clock.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``make signoff-function signoff-function-rev2`` (``signoff run ... --only lock,design,bench,mutants,coverage`` on ``signoff/rebun_tlp.toml`` and on ``signoff/rebun_tlp_compact_metal.toml``, revision 2's RTL) before the change, in a clean clone of commit 8ef03ee, and after it, on the bench of commit 62c5e72:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1, before
     - Revision 1, after
     - Revision 2, before
     - Revision 2, after
   * - lines
     - 98.909% (725 of 733)
     - 98.909% (725 of 733)
     - 98.909% (725 of 733)
     - 98.909% (725 of 733)
   * - branches
     - 97.569% (281 of 288)
     - 97.569% (281 of 288)
     - 97.569% (281 of 288)
     - 97.569% (281 of 288)
   * - mutants, all modules
     - 93.333% (28 of 30, 1 more proved equivalent)
     - 93.333% (28 of 30, 1 more proved equivalent)
     - 93.333% (28 of 30, 1 more proved equivalent)
     - 93.333% (28 of 30, 1 more proved equivalent)
   * - mutants, control logic
     - 90% (18 of 20)
     - 90% (18 of 20)
     - 90% (18 of 20)
     - 90% (18 of 20)
   * - bench cycles, all twelve runs
     - 88,165
     - 88,793
     - 88,188
     - 88,812

Every mutant has the same verdict before and after in both revisions, and the survivors are the four of earlier records (0, 22 or 24, 94 and 96), which the project's proofs cover (``make formal-survivors``). No mutant survives that was caught before. In revision 1 every mutant is named as caught by the same run as before. In revision 2, 30 caught mutants are named with another run (``backpressure`` in place of ``interleaved`` for most), since the runs go side by side and the first to fail is named. The bench's figures are unchanged: workload start 1589.05 ns, end 7589.928 ns, 1.0 patch beats a cycle and a write latency of 10 cycles. Only ``reset_core`` takes more cycles, 14,452 in both revisions against 13,824 and 13,828.

Register clock phase
--------------------

The gate-level runs now clock ``clk_reg`` at 5.006 ns (``REG_PERIOD_NS`` in ``scripts/gate_sim/run_gate_sim.py``), where release 1.5 held it at 5 ns. The harness (``tests/gate_sim/gate_sim_clocks.sv``) takes the phase of each rising edge of the bench's ``clk_reg`` against the last rising edge of ``clk_core``, in ``clk_core`` periods, adds up the steps between edges, each taken into -0.5 to 0.5, and prints the total at the end of the run. A run of the bench whose phase moved less than one ``clk_core`` period fails, and so does one whose log lacks the line. Per ``clk_reg`` cycle the phase moves by 6 ps at 1000 ps, 204 ps at 1042 ps and 246 ps at 952 ps. The scan shift keeps 10 ns on both clocks.

Seen failing: with ``tests/faults/register_clock_still.patch``, which puts ``REG_PERIOD_NS`` back at 5.0, ``make stepping2-gate-sim-built GATE_SIM_RUNS=slow:reset_reg`` failed with ``the register clock's phase moved 0.000 clk_core periods, less than 1``. That is the sign-off fault ``stepping2_gate_sim_register_clock_still``. With ``u_register_port.u_request_sync.first_stage`` taken out of the synchronizer list, the stepping's ``regport`` at SS failed with 37 counted setup and hold violations at that flop (first at 458.466 ns), the sign-off fault ``stepping2_gate_sim_synchronizer_missing``; in release 1.5 that flop took no violation on the stepping. The base's three faults of the gate-level runs were made again by hand with the new period and were caught: 22 counted violations at the request synchronizer's first flop in ``regport`` with it out of the list, 970 at ``u_register_port.u_request_sync.data_out`` with the lengthened wire, and hold violations at ``u_tile_store.bank[7].u_bank_memory.write_address_pin[2]`` with the shortest path at no delay. The base's SDF files were restored from copies afterwards.

Runs with extracted delays
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make NAME-gate-sim THREADS=4 GATE_SIM_JOBS=7`` for the six layouts one after another, from 10:14 to 10:35 UTC on 27 December, with the start state of seed 1. Every run passed, and no timing-check violation was counted outside the synchronizers' first flops and the first clock edge.

.. list-table::
   :header-rows: 1

   * - Layout
     - Runs passed
     - Violations counted
     - At the synchronizers' first flops, SS / FF
     - At the first clock edge, SS / FF
     - Phase moved, ``clk_core`` periods, in the bench's runs
     - Set time
   * - base
     - 14 of 14
     - 0
     - 58 / 31
     - 294 / 0
     - 263 to 646
     - 173 s
   * - 1.0 GHz revision
     - 14 of 14
     - 0
     - 70 / 52
     - 468 / 0
     - 7.87 to 19.81
     - 200 s
   * - 1.05 GHz revision
     - 14 of 14
     - 0
     - 70 / 55
     - 390 / 0
     - 332 to 852
     - 203 s
   * - compact derivative
     - 14 of 14
     - 0
     - 57 / 33
     - 402 / 0
     - 263 to 646
     - 197 s
   * - metal revision
     - 14 of 14
     - 0
     - 52 / 31
     - 396 / 0
     - 262 to 646
     - 219 s
   * - second stepping
     - 14 of 14
     - 0
     - 79 / 35
     - 2,988 / 0
     - 7.88 to 19.81
     - 182 s

In release 1.5 the 1.0 GHz revision and the stepping counted 0 / 0 at the synchronizers; now both show them. Every counted synchronizer violation is at ``u_register_port.u_request_sync.first_stage``, but for one at ``u_core_reset.u_sync.first_stage`` in the 1.05 GHz revision's ``reset_core`` at each corner. The acknowledge synchronizer's and the register reset synchronizer's first flops took none in any run, so those two crossings are still not exercised with real delays (section Weaknesses).

Each run's result line (``build/gate_sim/NAME/runs/summary.txt``, shortened: time, synchronizer violations, phase moved, operand beats checked, blocks, beats accepted and ``clk_core`` cycles, or the scan shift's result):

.. code-block:: text

   base      SS reset_core pass   70 s  sync  11  phase 589.49  228 beats, 2 blocks, 672 accepted, 14469 cycles
   base      SS reset_reg  pass   11 s  sync  10  phase 285.05  128 beats, 2 blocks, 148 accepted, 6999 cycles
   base      SS reset_both pass   25 s  sync   4  phase 323.82  306 beats, 2 blocks, 408 accepted, 7950 cycles
   base      SS regport    pass   11 s  sync  22  phase 646.46  20 beats, 4 blocks, 37 accepted, 15868 cycles
   base      SS control    pass   37 s  sync   7  phase 263.12  1266 beats, 13 blocks, 1225 accepted, 6461 cycles
   base      SS workload   pass  138 s  sync   4  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   base      SS scan       pass  100 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   base      FF reset_core pass   67 s  sync  13  phase 589.49  228 beats, 2 blocks, 672 accepted, 14469 cycles
   base      FF reset_reg  pass   10 s  sync   4  phase 285.05  128 beats, 2 blocks, 148 accepted, 6999 cycles
   base      FF reset_both pass   19 s  sync   0  phase 323.82  306 beats, 2 blocks, 408 accepted, 7950 cycles
   base      FF regport    pass    9 s  sync  10  phase 646.46  20 beats, 4 blocks, 37 accepted, 15868 cycles
   base      FF control    pass   34 s  sync   2  phase 263.12  1266 beats, 13 blocks, 1225 accepted, 6461 cycles
   base      FF workload   pass  136 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   base      FF scan       pass   92 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   eco       SS reset_core pass   77 s  sync  19  phase  18.50  237 beats, 2 blocks, 672 accepted, 15442 cycles
   eco       SS reset_reg  pass   12 s  sync   6  phase   8.73  128 beats, 2 blocks, 148 accepted, 7288 cycles
   eco       SS reset_both pass   27 s  sync   3  phase   9.86  310 beats, 3 blocks, 408 accepted, 8234 cycles
   eco       SS regport    pass   11 s  sync  30  phase  19.81  20 beats, 4 blocks, 37 accepted, 16534 cycles
   eco       SS control    pass   42 s  sync   4  phase   7.87  1268 beats, 13 blocks, 1235 accepted, 6567 cycles
   eco       SS workload   pass  164 s  sync   8  phase  14.23  6688 beats, 70 blocks, 6688 accepted, 11873 cycles
   eco       SS scan       pass  112 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   eco       FF reset_core pass   77 s  sync   8  phase  18.50  237 beats, 2 blocks, 672 accepted, 15442 cycles
   eco       FF reset_reg  pass   11 s  sync  12  phase   8.73  128 beats, 2 blocks, 148 accepted, 7288 cycles
   eco       FF reset_both pass   24 s  sync   8  phase   9.86  310 beats, 3 blocks, 408 accepted, 8234 cycles
   eco       FF regport    pass   11 s  sync  18  phase  19.81  20 beats, 4 blocks, 37 accepted, 16534 cycles
   eco       FF control    pass   41 s  sync   2  phase   7.87  1268 beats, 13 blocks, 1235 accepted, 6567 cycles
   eco       FF workload   pass  157 s  sync   4  phase  14.23  6688 beats, 70 blocks, 6688 accepted, 11873 cycles
   eco       FF scan       pass   95 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   fast      SS reset_core pass   75 s  sync  20  phase 802.60  216 beats, 2 blocks, 672 accepted, 16336 cycles
   fast      SS reset_reg  pass   10 s  sync  15  phase 373.91  128 beats, 2 blocks, 148 accepted, 7612 cycles
   fast      SS reset_both pass   23 s  sync   7  phase 421.20  298 beats, 3 blocks, 408 accepted, 8575 cycles
   fast      SS regport    pass   12 s  sync  26  phase 851.70  20 beats, 4 blocks, 37 accepted, 17335 cycles
   fast      SS control    pass   35 s  sync   0  phase 332.31  1268 beats, 13 blocks, 1230 accepted, 6766 cycles
   fast      SS workload   pass  172 s  sync   2  phase 594.85  6688 beats, 70 blocks, 6688 accepted, 12108 cycles
   fast      SS scan       pass   93 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   fast      FF reset_core pass   66 s  sync  11  phase 802.60  216 beats, 2 blocks, 672 accepted, 16336 cycles
   fast      FF reset_reg  pass   10 s  sync  10  phase 373.91  128 beats, 2 blocks, 148 accepted, 7612 cycles
   fast      FF reset_both pass   18 s  sync   4  phase 421.20  298 beats, 3 blocks, 408 accepted, 8575 cycles
   fast      FF regport    pass    8 s  sync  20  phase 851.70  20 beats, 4 blocks, 37 accepted, 17335 cycles
   fast      FF control    pass   29 s  sync   4  phase 332.31  1268 beats, 13 blocks, 1230 accepted, 6766 cycles
   fast      FF workload   pass  168 s  sync   6  phase 594.85  6688 beats, 70 blocks, 6688 accepted, 12108 cycles
   fast      FF scan       pass   95 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   compact   SS reset_core pass   73 s  sync  11  phase 589.49  228 beats, 2 blocks, 672 accepted, 14469 cycles
   compact   SS reset_reg  pass   10 s  sync   9  phase 285.05  128 beats, 2 blocks, 148 accepted, 6999 cycles
   compact   SS reset_both pass   25 s  sync   4  phase 323.82  306 beats, 2 blocks, 408 accepted, 7950 cycles
   compact   SS regport    pass   12 s  sync  23  phase 646.46  20 beats, 4 blocks, 37 accepted, 15868 cycles
   compact   SS control    pass   39 s  sync   8  phase 263.12  1266 beats, 13 blocks, 1225 accepted, 6461 cycles
   compact   SS workload   pass  160 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   compact   SS scan       pass  106 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   compact   FF reset_core pass   71 s  sync  12  phase 589.49  228 beats, 2 blocks, 672 accepted, 14469 cycles
   compact   FF reset_reg  pass   10 s  sync   7  phase 285.05  128 beats, 2 blocks, 148 accepted, 6999 cycles
   compact   FF reset_both pass   20 s  sync   1  phase 323.82  306 beats, 2 blocks, 408 accepted, 7950 cycles
   compact   FF regport    pass   10 s  sync   9  phase 646.46  20 beats, 4 blocks, 37 accepted, 15868 cycles
   compact   FF control    pass   40 s  sync   2  phase 263.12  1266 beats, 13 blocks, 1225 accepted, 6461 cycles
   compact   FF workload   pass  158 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   compact   FF scan       pass   80 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   metal     SS reset_core pass   66 s  sync   8  phase 589.29  227 beats, 2 blocks, 648 accepted, 14465 cycles
   metal     SS reset_reg  pass   10 s  sync   9  phase 285.05  128 beats, 2 blocks, 128 accepted, 6999 cycles
   metal     SS reset_both pass   22 s  sync   4  phase 323.82  306 beats, 2 blocks, 384 accepted, 7950 cycles
   metal     SS regport    pass   12 s  sync  23  phase 646.46  20 beats, 4 blocks, 25 accepted, 15868 cycles
   metal     SS control    pass   39 s  sync   6  phase 262.15  1266 beats, 13 blocks, 1220 accepted, 6437 cycles
   metal     SS workload   pass  159 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   metal     SS scan       pass  103 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   metal     FF reset_core pass   77 s  sync  12  phase 589.29  227 beats, 2 blocks, 648 accepted, 14465 cycles
   metal     FF reset_reg  pass    9 s  sync   7  phase 285.05  128 beats, 2 blocks, 128 accepted, 6999 cycles
   metal     FF reset_both pass   19 s  sync   1  phase 323.82  306 beats, 2 blocks, 384 accepted, 7950 cycles
   metal     FF regport    pass   11 s  sync   9  phase 646.46  20 beats, 4 blocks, 25 accepted, 15868 cycles
   metal     FF control    pass   41 s  sync   0  phase 262.15  1266 beats, 13 blocks, 1220 accepted, 6437 cycles
   metal     FF workload   pass  180 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   metal     FF scan       pass   90 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   stepping2 SS reset_core pass   81 s  sync  18  phase  18.51  212 beats, 2 blocks, 648 accepted, 15447 cycles
   stepping2 SS reset_reg  pass   12 s  sync  10  phase   8.73  128 beats, 2 blocks, 128 accepted, 7288 cycles
   stepping2 SS reset_both pass   27 s  sync   1  phase   9.86  310 beats, 3 blocks, 384 accepted, 8234 cycles
   stepping2 SS regport    pass   13 s  sync  37  phase  19.81  20 beats, 4 blocks, 25 accepted, 16534 cycles
   stepping2 SS control    pass   45 s  sync   3  phase   7.88  1266 beats, 13 blocks, 1219 accepted, 6577 cycles
   stepping2 SS workload   pass  166 s  sync  10  phase  14.23  6688 beats, 70 blocks, 6688 accepted, 11873 cycles
   stepping2 SS scan       pass  102 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   stepping2 FF reset_core pass   71 s  sync  13  phase  18.51  212 beats, 2 blocks, 648 accepted, 15447 cycles
   stepping2 FF reset_reg  pass   11 s  sync   4  phase   8.73  128 beats, 2 blocks, 128 accepted, 7288 cycles
   stepping2 FF reset_both pass   24 s  sync   2  phase   9.86  310 beats, 3 blocks, 384 accepted, 8234 cycles
   stepping2 FF regport    pass   10 s  sync  14  phase  19.81  20 beats, 4 blocks, 25 accepted, 16534 cycles
   stepping2 FF control    pass   32 s  sync   2  phase   7.88  1266 beats, 13 blocks, 1219 accepted, 6577 cycles
   stepping2 FF workload   pass  137 s  sync   0  phase  14.23  6688 beats, 70 blocks, 6688 accepted, 11873 cycles
   stepping2 FF scan       pass   82 s  sync   0  phase   0.00  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles

All-unknown runs
----------------

``make NAME-gate-sim-unknown GATE_SIM_JOBS=4`` for the six layouts one after another, from 09:58 to 10:13 UTC on 27 December: ``reset_both`` and ``workload`` at SS and FF, with every flop and the SRAM contents unknown at the start, the same SDF, clocks and timing checks as above, and the bench's power-up at the specified minimum. All 24 runs passed, with no violation counted and none at the first clock edge, since unknown values start no timing check.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core``
     - ``reset_both``, SS and FF
     - ``workload``, SS and FF
     - At the request synchronizer's first flop, SS / FF
     - Set time
   * - base
     - 1042 ps
     - pass
     - pass
     - 8 / 2
     - 147 s
   * - 1.0 GHz revision
     - 1000 ps
     - pass
     - pass
     - 11 / 12
     - 176 s
   * - 1.05 GHz revision
     - 952 ps
     - pass
     - pass
     - 9 / 10
     - 155 s
   * - compact derivative
     - 1042 ps
     - pass
     - pass
     - 6 / 3
     - 139 s
   * - metal revision
     - 1042 ps
     - pass
     - pass
     - 6 / 3
     - 132 s
   * - second stepping
     - 1000 ps
     - pass
     - pass
     - 11 / 2
     - 131 s

In release 1.5 ``workload`` failed from this start on the 1.0 GHz revision, the 1.05 GHz revision and the stepping at 16 to 17 ns, after the core left reset while the request synchronizer still carried its start state (record r015). With the core held in reset until the register port has cleared its request, no access starts from the start state and every layout passes, so no failure was left to trace and nothing goes into ``tb/pending``. The runs are now among each layout's own checks (``base-gate-sim-unknown`` in ``make signoff``, ``NAME-gate-sim-unknown`` in each revision's own checks).

Result lines (``build/gate_sim/NAME/runs_unknown/summary.txt``, shortened as above):

.. code-block:: text

   base      SS reset_both pass   17 s  sync   4  phase 323.82  306 beats, 2 blocks, 408 accepted, 7950 cycles
   base      FF reset_both pass   15 s  sync   0  phase 323.82  306 beats, 2 blocks, 408 accepted, 7950 cycles
   base      SS workload   pass  147 s  sync   4  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   base      FF workload   pass  134 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   eco       SS reset_both pass   28 s  sync   3  phase   9.86  310 beats, 3 blocks, 408 accepted, 8234 cycles
   eco       FF reset_both pass   26 s  sync   8  phase   9.86  310 beats, 3 blocks, 408 accepted, 8234 cycles
   eco       SS workload   pass  176 s  sync   8  phase  14.23  6688 beats, 70 blocks, 6688 accepted, 11873 cycles
   eco       FF workload   pass  161 s  sync   4  phase  14.23  6688 beats, 70 blocks, 6688 accepted, 11873 cycles
   fast      SS reset_both pass   24 s  sync   7  phase 421.20  298 beats, 3 blocks, 408 accepted, 8575 cycles
   fast      FF reset_both pass   21 s  sync   4  phase 421.20  298 beats, 3 blocks, 408 accepted, 8575 cycles
   fast      SS workload   pass  155 s  sync   2  phase 594.85  6688 beats, 70 blocks, 6688 accepted, 12108 cycles
   fast      FF workload   pass  151 s  sync   6  phase 594.85  6688 beats, 70 blocks, 6688 accepted, 12108 cycles
   compact   SS reset_both pass   20 s  sync   4  phase 323.82  306 beats, 2 blocks, 408 accepted, 7950 cycles
   compact   FF reset_both pass   20 s  sync   1  phase 323.82  306 beats, 2 blocks, 408 accepted, 7950 cycles
   compact   SS workload   pass  139 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   compact   FF workload   pass  131 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   metal     SS reset_both pass   18 s  sync   4  phase 323.82  306 beats, 2 blocks, 384 accepted, 7950 cycles
   metal     FF reset_both pass   19 s  sync   1  phase 323.82  306 beats, 2 blocks, 384 accepted, 7950 cycles
   metal     SS workload   pass  132 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   metal     FF workload   pass  130 s  sync   2  phase 476.13  6688 beats, 70 blocks, 6688 accepted, 11688 cycles
   stepping2 SS reset_both pass   16 s  sync   1  phase   9.86  310 beats, 3 blocks, 384 accepted, 8234 cycles
   stepping2 FF reset_both pass   14 s  sync   2  phase   9.86  310 beats, 3 blocks, 384 accepted, 8234 cycles
   stepping2 SS workload   pass  131 s  sync  10  phase  14.23  6688 beats, 70 blocks, 6688 accepted, 11873 cycles
   stepping2 FF workload   pass  120 s  sync   0  phase  14.23  6688 beats, 70 blocks, 6688 accepted, 11873 cycles

A further probe, not a check: the zero-delay four-state run of ``workload`` on the stepping's final netlist at 1.0 ns, every flop and the SRAM contents unknown, with the kit's cell models (``-nospecify``), which in record r015 failed at 17 ns with ``s_axis_tready or operand_valid unknown``, now ends with ``BENCH PASS``. The stepping's power estimate still starts from a random two-state state and was not made again from an unknown start.

Weaknesses
----------

* The bench drives ``rst_reg_n`` at a fixed phase of ``clk_reg`` and ``rst_core_n`` mostly at a fixed phase of ``clk_core``, and the acknowledge level changes a few ``clk_core`` cycles after a ``clk_reg`` edge, so the acknowledge synchronizer and the register reset synchronizer took no timing-check violation in any run, and the core reset synchronizer one at each corner of one layout. Those crossings rest on the crossing check of sign-off and on the zero-delay runs at other clock ratios.
* One register clock period, 5.006 ns, and one start state, seed 1, are among the own checks. The register clock at exactly 200 MHz is covered by the zero-delay runs and static timing only.
* The core resets of ``reset_core`` are now 20 ns long, so that run no longer exercises core resets shorter than the minimum, which the specification does not define.
* At a ``clk_core`` period of 1.0 ns the power-up releases both pins at 20.000 ns, the instant of a falling ``clk_core`` edge, and the bench's wait that follows counts that edge or not by the simulator's order of events (section Workload window at 1.0 ns). The design's inputs are the same either way up to a shift of 5 ns, but the bench draws its idle stream data and its test data from one random stream, so the shift changes the workload's scales and samples and with them the power estimate of the 1.0 GHz revision and the stepping.

Workload window at 1.0 ns
-------------------------

With the power-up at the specified minimum, sign-off's bench runs at 1.0 ns place the workload window at 1,584 to 7,343 ns and the project's simulator at 1,589 to 7,348 ns. A probe traced the difference on a scratch copy of the bench at commit f1e1db0 with three ``$display`` lines in ``power_up()``, after the release, after ``wait_core(6)`` and after the two ``clk_reg`` falling edges that follow, and one in ``write_register`` for the scale table. The copy was built with the command line of sign-off's bench build (from its ``build.log.cmd``) and run with ``+test=workload +period_ns=1.0``, and run with the project's simulator as ``make bench-rtl`` runs it:

.. code-block:: text

   sign-off's simulator                          project's simulator
   released at 20.000 ns                         released at 20.000 ns
   wait_core(6) ends at 25.000 ns                wait_core(6) ends at 26.000 ns
   power_up reads ID from 30.300 ns              power_up reads ID from 35.300 ns
   FIGURE workload_start_ns 1584.000             FIGURE workload_start_ns 1589.000

At 1.0 ns ``clk_core`` falls at every whole nanosecond, so the release at 20.000 ns and a falling edge are scheduled for the same instant. Sign-off's simulator resumes the bench's ``@(negedge clk_core)`` before the clock toggles and counts the edge at 20 ns, and the project's simulator toggles the clock first and counts from 21 ns. The two register clock falling edges after the sixth core edge are then 25.3 and 30.3 ns or 30.3 and 35.3 ns, so every later event of the run moves by one register clock period, which is five ``clk_core`` periods. At 1041.6 and 952.4 ps no clock edge falls at 20 ns, and both simulators end the wait at 26.050 ns (1041.6 ps, also probed). The design sees the release 0.5 ns before a rising edge in both, so its reset is the same.

The power figures moved with the window (1.0 GHz revision 58.0096 to 57.4635 mW, stepping 56.5617 to 56.2671 mW) because the bench draws the garbage data of every idle ``clk_core`` cycle from the same random stream as the scales and samples of its tests. Five idle cycles fewer before ``load_scales`` change every value that follows: in the probe the first scale write is ``00da3ead`` in sign-off's order of events and ``005d40a8`` with ``#0.001`` inserted after the release, which gives the project's order. On the 1.0 GHz revision's final netlist, sign-off's activity bench of the release run (its ``flat.sv``, built with its command line) counted 59,893,178 toggles in the window 1,584 to 7,343 ns with the bench as released, and 61,686,992 in 1,589 to 7,348 ns with that ``#0.001``: the same workload with other data takes 3% more toggles. The power estimate therefore carries about 1% of data dependence, and the bench's timing at 1.0 ns depends on the simulator's order of events at the release. Neither was changed: the bench stays as released with this job.

Clean-checkout run of commit ab0c29a
------------------------------------

A clean clone of commit ab0c29a in the project's parent folder, beside the locked limits, with ``build/`` empty, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 10:37 to 14:19 UTC on 27 December (13,323 s): 19 of 20 steps passed, and the second stepping's sign-off failed. Every sign-off run compared the lock.

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   ERROR faults       11 of 13 items passed, 80 s
   SIGNOFF FAIL rebun_tlp_stepping2 (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
   gate-sim base PASS: 14 runs (207 s)
   gate-sim base PASS: 4 runs (160 s)
   gate-sim eco PASS: 14 runs (293 s)
   gate-sim eco PASS: 4 runs (175 s)
   gate-sim fast PASS: 14 runs (199 s)
   gate-sim fast PASS: 4 runs (164 s)
   gate-sim compact PASS: 14 runs (239 s)
   gate-sim compact PASS: 4 runs (178 s)
   gate-sim metal PASS: 14 runs (240 s)
   gate-sim metal PASS: 4 runs (163 s)
   gate-sim stepping2 PASS: 14 runs (172 s)
   gate-sim stepping2 PASS: 4 runs (131 s)
   failed steps: signoff-run-stepping2
   19 passed, 1 failed

The two faults that did not run are the stepping's new ones, ``stepping2_gate_sim_synchronizer_missing`` and ``stepping2_gate_sim_register_clock_still``. Sign-off runs a fault's command without the fault first, and there it failed with ``stepping2-gate-sim-built FAIL: build/gate_sim/stepping2/start.v is missing``: ``make signoff`` wrote the base's SDF files and start state before the sign-off runs, but the stepping's only in its own checks, which come after its sign-off run. Commit 06c1598 makes ``make signoff`` write the stepping's too. The stepping's other 28 checks passed, and so did all its own checks, its gate-level runs and its all-unknown runs among them. Every other configuration caught every fault: 10 of 10 for the base, 14 of 14 for each ECO revision, 11 of 11 for the compact derivative and 12 of 12 for the metal revision, the bench's ``short_power_up`` among them. The parent check of every layout in both modes took 269 s and the survivors' proofs 465 s, and both passed.

After the run the six final DEF files had the hashes of record r014, and ``git status`` showed ``runs/signoff.csv`` changed: the rows that ``--record`` writes moved for the 1.0 GHz revision (``bench_workload_start_ns`` 1589 to 1584, ``bench_workload_end_ns`` 7348 to 7343, ``power_mw`` 58.0096 to 57.4635), for the stepping (the same window, ``power_mw`` 56.5617 to 56.2671) and, in its last digit, for the 1.05 GHz revision (``power_mw`` 61.203 to 61.2029). Those rows are committed with commit cf1ac36. In sign-off's bench runs at 1.0 ns the workload window now starts and ends 5 ns earlier; the project's simulator, with the same bench at 1.0 ns on the RTL, keeps 1,589 to 7,348 ns with either power-up (section Workload window at 1.0 ns traces the difference). The stepping's 56.27 mW stays under its goal of 57.4 mW.

Release runs at commit ab0c29a
------------------------------

Beside the record run, a second clean clone of commit ab0c29a with an empty ``build/`` of its own built the six layouts (``make`` of the six final DEF and GDS files, ``THREADS=4``, 11:11 to 11:28 UTC), wrote every layout's gate-level SDF files and start state (``make NAME-gate-sim-files``), and found the six final DEF hashes equal to record r014's. ``signoff run --release`` then ran on each configuration, one at a time, each with its own ``--out``, while the record run went on in the other clone. After the last one ``git status`` in the clone was clean and the hashes unchanged.

.. list-table:: Release runs at commit ab0c29a
   :header-rows: 1

   * - Configuration
     - Time (UTC)
     - Result
   * - ``signoff/rebun_tlp.toml``
     - 11:29 to 11:51
     - SIGNOFF PASS, 30 passed (record 19 of 19 compared, faults 10 of 10), nothing open
   * - ``signoff/rebun_tlp_eco.toml``
     - 11:51 to 12:12
     - SIGNOFF PASS, 31 passed (record 19 of 19, faults 14 of 14), nothing open
   * - ``signoff/rebun_tlp_fast.toml``
     - 12:12 to 12:38
     - SIGNOFF PASS, 31 passed (record 19 of 19, faults 14 of 14), nothing open
   * - ``signoff/rebun_tlp_compact.toml``
     - 12:38 to 12:58
     - SIGNOFF PASS, 30 passed (record 19 of 19, faults 11 of 11), nothing open
   * - ``signoff/rebun_tlp_compact_metal.toml``
     - 12:58 to 13:35
     - SIGNOFF PASS, 31 passed (record 19 of 19, faults 12 of 12), nothing open
   * - ``signoff/rebun_tlp_stepping2.toml``
     - 13:35 to 13:59
     - SIGNOFF PASS, 30 passed (record 19 of 19, faults 13 of 13), nothing open

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_compact_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_stepping2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release runs compared the figures with the rows of ``runs/signoff.csv`` as committed at ab0c29a, within sign-off's 2%. The two runs overlapped, so the machine ran two sign-offs at once for most of the time (load average up to 27 on 15 cores); no check timed out.

Release 1.6 is not declared on these runs, because the clean-checkout run did not pass as a whole: the stepping's sign-off in that run failed on a file that ``make signoff`` did not yet write. It waits for a clean-checkout run of a commit with the fix of commit 06c1598, followed by the six release runs.

Clean-checkout run of commit f1e1db0
------------------------------------

A clean clone of commit f1e1db0, which holds the fix of commit 06c1598 and the sign-off rows of commit cf1ac36, in the project's parent folder beside the locked limits, with ``build/`` empty, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 14:43 to 17:18 UTC on 27 December (9,263 s). All 20 steps passed, and every sign-off run compared the lock.

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_stepping2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   gate-sim base PASS: 14 runs (147 s)
   gate-sim base PASS: 4 runs (110 s)
   gate-sim eco PASS: 14 runs (160 s)
   gate-sim eco PASS: 4 runs (128 s)
   gate-sim fast PASS: 14 runs (168 s)
   gate-sim fast PASS: 4 runs (108 s)
   gate-sim compact PASS: 14 runs (126 s)
   gate-sim compact PASS: 4 runs (96 s)
   gate-sim metal PASS: 14 runs (124 s)
   gate-sim metal PASS: 4 runs (91 s)
   gate-sim stepping2 PASS: 14 runs (129 s)
   gate-sim stepping2 PASS: 4 runs (97 s)
   === parent-check passed in 178 s
   === formal-survivors passed in 332 s
   20 passed, 0 failed

Every configuration caught every fault: 10 of 10 for the base, 14 of 14 for each ECO revision, 11 of 11 for the compact derivative, 12 of 12 for the metal revision and 13 of 13 for the stepping, whose two gate-level faults now ran on the files that ``make signoff`` writes first. The sign-off runs took 1,002 s (base), 1,142 s (1.0 GHz), 1,111 s (1.05 GHz), 919 s (compact), 1,537 s (metal) and 751 s (stepping). In the gate-level runs with extracted delays no violation was counted outside the listed synchronizer flops and the first edge, and the synchronizer counts at SS and FF were those of the runs above: base 58 and 31, 1.0 GHz 70 and 52, 1.05 GHz 70 and 55, compact 57 and 33, metal 52 and 31, stepping 79 and 35. The four all-unknown runs of every layout passed.

After the run ``git status`` in the clone was clean, so the rows that ``--record`` writes in ``runs/signoff.csv`` came out as committed with commit cf1ac36 (the 1.0 GHz revision 57.4635 mW, the stepping 56.2671 mW in the workload), and the six final DEF files had the hashes of record r014.

Release runs at commit f1e1db0
------------------------------

A second clean clone of commit f1e1db0 with an empty ``build/`` of its own built the six layouts (``THREADS=4``, 14:44 to 14:54 UTC), wrote every layout's gate-level SDF files and start state, and found the six final DEF hashes equal to record r014's. ``signoff run --release`` then ran on each configuration, one at a time, each with its own ``--out`` (``build/release_NAME``), beside the record run in the other clone, which ended after the last of them. After the last one ``git status`` in the clone was clean and the hashes unchanged.

.. list-table:: Release runs at commit f1e1db0
   :header-rows: 1

   * - Configuration
     - Time (UTC)
     - Result
   * - ``signoff/rebun_tlp.toml``
     - 14:55 to 15:14
     - SIGNOFF PASS, 30 passed (record 19 of 19 compared, faults 10 of 10), nothing open
   * - ``signoff/rebun_tlp_eco.toml``
     - 15:14 to 15:32
     - SIGNOFF PASS, 31 passed (record 19 of 19, faults 14 of 14), nothing open
   * - ``signoff/rebun_tlp_fast.toml``
     - 15:32 to 15:51
     - SIGNOFF PASS, 31 passed (record 19 of 19, faults 14 of 14), nothing open
   * - ``signoff/rebun_tlp_compact.toml``
     - 15:51 to 16:04
     - SIGNOFF PASS, 30 passed (record 19 of 19, faults 11 of 11), nothing open
   * - ``signoff/rebun_tlp_compact_metal.toml``
     - 16:04 to 16:32
     - SIGNOFF PASS, 31 passed (record 19 of 19, faults 12 of 12), nothing open
   * - ``signoff/rebun_tlp_stepping2.toml``
     - 16:32 to 16:45
     - SIGNOFF PASS, 30 passed (record 19 of 19, faults 13 of 13), nothing open

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_compact_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_stepping2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release runs compared the figures with the rows of ``runs/signoff.csv`` as committed at f1e1db0. The two clones' runs overlapped from 14:55 to 16:45 (load average up to 31 on 15 cores); no check timed out.

Release 1.6
-----------

Release 1.6 is declared on the runs of commit f1e1db0: the clean-checkout run with ``--record`` passed all 20 steps with the gate-level runs from the random and the all-unknown start among every layout's own checks, the six release runs gave SIGNOFF PASS with nothing open, the six layouts have the DEF files of record r014, and ``tb/pending`` lists nothing. Its figures are those of the targets table in the README, from these runs.
