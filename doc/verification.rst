Rebun-TLP verification plan
===========================

The block is verified at its ports by one self-checking testbench, ``rebun_tlp_tb``, which is written from the Rebun-TLP interface specification alone and does not look inside the design. It drives the stream port and the register port, takes operand beats, and compares every operand beat, in order, with a reference model that runs beside the design.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/rebun_tlp_tb.sv``
     - Top module: clocks, resets, stream source, operand sink, register port driver, port monitors, frame and block model, scoreboard and the runs
   * - ``tb/tlp_model.sv``
     - Package ``tlp_model``: quantizer, permutation network, routing of a permutation onto the 144 switch settings, descriptor words, the reference patch programs, and the stall count of the write crossbar and conflict queue (the bank mapping of the interface specification)
   * - ``tb/bench_random.sv``
     - Package ``bench_random``: the testbench random source, sample values and random descriptor entries
   * - ``tb/bank_probe.sv``
     - Record of every bank write, used for the write latency figure
   * - ``tb/pending``
     - the open items of sign-off, one a row with its reason (none at present)

The testbench was locked with the sign-off limits while the speed grades were built, and was opened once more for revision 2 of the register file (section Revisions). That change adds checks and keeps every check of release 1.2. Only the expected ``ID`` word follows the revision. It was opened a third time for the power-up at the specified minimum and the check of every reset pulse (section Reset lengths). An open item goes into ``tb/pending`` with its reason, as the locked list allows.

The model quantizes each sample with exact integer arithmetic in units of 2\ :sup:`-48` with a sticky bit, which is exact at every rounding point of INT8 and E4M3. It passes the bytes through the nine-stage network from the switch bits, places the four words with ``group_base``, ``inner``, the offsets, the step and the group settings, and closes blocks after 128 beats, at the frame's last beat, at an early frame start and when ``CONTROL.enable`` is cleared. A closed block gives tile rows 0 to T. Rows that no word wrote read as zero. Bytes of a written row that the block did not write take the last value written at that place in the same half, where the halves alternate block by block from the last core reset. Bytes never written since power-up or since a core reset are not compared.

The routing function uses the looping algorithm, one level of subnetworks at a time, and every run starts with a self-test that routes random permutations and checks them through the network, and that quantizes a list of hand-worked values. A failing self-test fails the run.

Port rules checked in every run:

* ``s_axis_tready`` and ``operand_valid`` are low from the third clock after ``rst_core_n`` falls until it rises, and ``reg_ack`` is low from the third ``clk_reg`` clock after ``rst_reg_n`` falls.
* An operand beat that is not taken stays on the port unchanged.
* ``s_axis_tready`` falls within three cycles of the acknowledge of a write that clears ``CONTROL.enable``.
* ``reg_ack`` rises only for a raised request and falls only after the request falls. ``reg_rdata`` and ``reg_error`` hold while ``reg_ack`` is high, and ``reg_rdata`` is zero for writes and refused accesses.
* Control outputs are never unknown once reset has acted, and ``scan_out`` is low.

Inputs are driven on the falling edge of ``clk_core`` and handshakes are judged on the values the next rising edge sees, which keeps the testbench free of races in both simulators. The register initiator samples on falling edges and answers one ``clk_reg`` cycle later, as an initiator clocked on rising edges would. Address and write data are scrambled once the request falls.

Reset lengths
~~~~~~~~~~~~~

The interface specification (section Resets) gives ``rst_core_n`` a minimum low time of 8 ``clk_core`` and 4 ``clk_reg`` cycles and ``rst_reg_n`` one of 4 ``clk_reg`` and 4 ``clk_core`` cycles, and asks for both pins low together at power-up for their minimum times. Every run powers up with both pins low from time zero and releases each at exactly its minimum for the run's periods, as the clocks are drawn with each half period rounded to 1 ps: 20 ns for both pins with the 5 ns register clock at every ``clk_core`` period of the layouts, and 20.024 ns in the gate-level runs, whose register clock runs at 5.006 ns. In ``workload`` at 1041.6 ps the register port's first request rises at 40.3 ns after either power-up, since it waits on the register clock, and of the twelve runs only ``reset_core`` changes its cycle count (record r016). At 1.0 ns, sign-off's bench runs of the 1.0 GHz revision and the stepping now place the workload window 5 ns earlier than before, from 1,584 to 7,343 ns, while the project's simulator keeps it at 1,589 to 7,348 ns with either power-up. The difference is the bench's: at 1.0 ns the release at 20.000 ns falls on a falling ``clk_core`` edge, and whether the ``wait_core(6)`` that follows counts that edge depends on the simulator's order of events at that instant. Sign-off's simulator counts it and the project's does not, so the first register access starts at 30.3 or at 35.3 ns and the run that follows is the same one register clock period apart. Since the bench draws the data of its idle ``clk_core`` cycles from the same random stream as its tests' scales and samples, the five fewer idle cycles also change the workload's data, and the power estimates of the 1.0 GHz revision and the stepping moved by 0.9% and 0.5% with it (record r016, section Workload window at 1.0 ns).

The bench measures both clocks' periods between rising edges and, whenever either pin rises, fails the run if the pin was low for less than its minimum at the longer of the periods seen as it fell and as it rose, or if either period could not yet be measured. The power-up's low time from time zero counts like any other. Each run prints how many pulses it checked (``N reset pulses checked against their minimum lengths``). The sign-off fault ``short_power_up`` plants the power-up of release 1.5 (``rst_core_n`` for 12 ``clk_core`` cycles and 0.2 ns, ``rst_reg_n`` for 4.5 ``clk_reg`` cycles) and sees ``workload`` fail with ``rst_core_n low for 12.699 ns from 0.000 ns, shorter than the specified minimum`` (``make bench-rtl BENCH_TEST=workload`` on the planted copy).

The check also found the core resets of ``reset_core`` shorter than the minimum: they held the pin for 8 ``clk_core`` cycles, or 13 in the second round of the mid-traffic reset, that is 8.3 or 13.5 ns against 20 ns, and 40 of them failed before the run stopped. They now last the minimum, and the second round's 5 ``clk_core`` cycles longer. Every other pulse of the bench already met its minimum, among them the core reset in which ``reset_core`` raises an enable four ``clk_reg`` cycles in, since the request rises after the pin has been low for 20 ns. The bench's other change is the ``+reg_period_ns`` plusarg, which sets the register clock's starting period as ``+period_ns`` sets that of ``clk_core``, so that the gate-level runs' power-up is timed at their own register clock.

Runs
----

Each run is selected by ``+test=NAME`` and takes ``clk_core`` from the ``+period_ns`` plusarg. ``+seed=N`` changes the random source. Every run has a watchdog of 100 us and ends with ``BENCH PASS`` or ``BENCH FAIL``. The design review cases are those of the Rebun-TLP design review (O for ordinary operation, L for limits and mode changes).

.. list-table::
   :header-rows: 1

   * - Run
     - clk_reg
     - Checks
     - Review cases
     - clk_core cycles
   * - ``workload``
     - 5.0 ns
     - Twenty 48 x 48 frames of patch order, P = 16 and C = 4, back to back with ``s_axis_tvalid`` and ``operand_ready`` high, each ending in a partial block. Prints ``FIGURE patch_beats_per_cycle``, ``FIGURE write_latency_cycles``, ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, and fails below 0.9 beats per cycle, above 12 cycles, or on a cycle inside a closed block in which ``operand_valid`` is low. Then P = 8 with C = 2 (a collision on every beat), P = 32 with C = 4 and P = 4 with C = 2 in E4M3. Every block of a reference program is checked against the tile order, each byte written exactly once.
     - O1, O3, L4
     - 11,683
   * - ``planar``
     - 2.5 ns
     - Planar 224 x 224 with C = 4 and a row-major program (rows of seven beats), then W = 100 with zero-filled row ends, random valid and ready.
     - O2
     - 8,539
   * - ``interleaved``
     - 2.5 ns
     - C = 16 over five blocks, failing on any cycle with ``s_axis_tready`` low, on any change of ``STALL_CYCLES`` and on any gap in the operand beats of a closed block. C = 4 with a two-entry program over rows of three beats, wrong row start flags counted in ``ROW_ERRORS`` and ``STATUS.row_error`` with its W1C, and the aliases of ``channels_log2`` 6 and order 3.
     - O4
     - 3,755
   * - ``conflicts``
     - 1.3 ns
     - Four words of every beat on one address with partial masks and step 0, so later beats and higher words must win byte by byte, which also fills the conflict queue. ``STALL_CYCLES`` must equal the reference model's count for the frame (97 cycles over 96 beats). Random descriptor entries (routed and raw switch bits, random masks, offsets and steps), multi-entry programs, random group settings, start entries beyond the table. Last, a one-entry program (offsets 20, 5, 40 and 51, step 21) over ten beats, whose words fall mostly on bank 5, so that the queue holds three words of one bank and refills freed entries while older words of that bank wait. ``STALL_CYCLES`` must equal the model's count (2) and the frame must drain.
     - 
     - 4,526
   * - ``backpressure``
     - 2.5 ns
     - Patch traffic with ``operand_ready`` low for long stretches. A P = 16, C = 4 block stopped by clearing enable after one beat (rows 0, 4, 8 and 12 written), three rows taken, then row-major blocks into both halves while the reader is held. The stream port must stop, rows 3 and 5 to 11 of the first block must read as zero, and every later block must be intact.
     - L1
     - 4,866
   * - ``regport``
     - 5.0, 4.9, 1.3, 0.8 ns
     - Reset values, ``ID``, read-back of every frame register and of table words with unlisted bits, unmapped addresses and read-only registers (error, no change, no sticky bit), refused table and frame writes while enabled with ``STATUS.write_rejected`` and its W1C, writes accepted again once disabled and idle, counters after traffic and their refused writes. The ``ID`` word against the table of revisions, enable writes with a zero width, a zero height and both, a write of 0xFFFFFFFE to ``CONTROL``, and an enable with width 1 and height 1 followed by a write of 1 while set and two frames of one beat.
     - 
     - 10,323
   * - ``reset_core``
     - 5.0 ns
     - ``rst_core_n`` for its minimum in each ``clk_core`` cycle of a ``SCALE`` write and of a read: the access completes once, with its own data, and the written value is read back. ``CONTROL`` written across a core reset. An enable raised four ``clk_reg`` cycles into a core reset, with the pin released 0 to 5 ``clk_core`` cycles after the request. Core reset in mid-traffic, for the minimum and for 5 ``clk_core`` cycles more, with ``operand_ready`` held low and toggling, an access raised in the first ``clk_reg`` cycle after the reset, cleared frame registers and counters, kept tables, and beats dropped until the next frame start.
     - L2, L3
     - 14,452
   * - ``reset_reg``
     - 5.0 ns
     - ``rst_reg_n`` for 4 cycles in each ``clk_reg`` cycle of a write and of a read, the access repeated in the first cycle after the release, and register port resets during stream traffic, which must not disturb it. An enable write cut by a register port reset in ``clk_reg`` cycle 0, 3, 6, 9 and 12 of its access and repeated in the first cycle after the release.
     - 
     - 6,991
   * - ``reset_both``
     - 5.0 ns
     - Power-up as in every run, then both resets at their minimum lengths and 0.1 ns, together, overlapping either way, and apart, in mid-traffic, each followed by an access in the first cycle and by new traffic. Last, both resets with the register port released first, an enable raised in its first cycle, and the core released one ``clk_reg`` cycle and 0 to 5 ``clk_core`` cycles after the request.
     - L3
     - 7,955
   * - ``quantizer``
     - 1.3 ns
     - Interleaved C = 16 with a corner value of scale and zero point on each channel (zero points -128 and 127, infinity, NaN, zero and subnormal scales), directed samples meeting every channel (600, ties, E4M3 subnormals, negative results that round to zero, BF16 subnormals, infinities and NaN, 448 to 480), in INT8 and in E4M3. Then interleaved C = 4 with infinite, negative infinite and NaN scales and non-zero zero points in E4M3, so that every lane meets infinity times zero, then random scales and samples.
     - L5
     - 4,476
   * - ``control``
     - 2.5 ns
     - An enable after the power-up reset, before any ``GEOMETRY`` write. Enable cleared while the writer waits on unread rows: ``STATUS.idle`` stays clear, table and frame writes are refused, the beats in flight are packed and the open block closes with ``operand_frame_end``. Beats before a frame start, an early frame start in mid-block and on a block boundary (``STATUS.frame_short``), beats after a frame (``DROPPED_BEATS``, ``STATUS.dropped``), enable cleared mid-frame with ``operand_ready`` toggling, a frame start offered while disabled (it opens no frame), and every counter.
     - L1
     - 4,794
   * - ``patches``
     - 0.8 ns
     - Every reference patch program, P of 2 to 32 and C of 1, 2 and 4, at random valid and ready, each block checked against the tile order.
     - O1
     - 6,433

The cycle counts are those of revision 1 in the sign-off run of 2026-12-27 (``make signoff-function``, that is ``signoff run signoff/rebun_tlp.toml --only lock,design,bench,mutants,coverage``, record r016), in which all runs together took 88,793 ``clk_core`` cycles at 1.0416 ns and 3.5 seconds in Verilator. With revision 2 (``make signoff-function-rev2``, the same checks on ``signoff/rebun_tlp_compact_metal.toml``, the same day) they took 88,812 cycles and 3.7 seconds. There ``control`` takes 4,813 cycles, and every other run takes the same count as in revision 1. Before the power-up at the specified minimum, ``reset_core`` took 13,824 cycles in revision 1 and 13,828 in revision 2, and every other run the same count as now. Every run is also made in the four-state simulator, from an unknown start and from a random start of the design's flip-flops and memories.

Revisions
---------

The testbench is built for the revision of the register file that its design file gives. ``design_compact_metal.json`` and ``design_stepping2.json`` list ``REBUN_TLP_REVISION_2`` among the bench's defines, and the bench then expects revision 2. ``design_stepping2.json`` also runs ``clk_core`` at 1.0 ns, so the bench's workload window there ends at 7,343 ns in sign-off's bench runs (record r016). ``design.json`` and ``design_compact.json`` give no define, and the bench expects revision 1. Both revisions make the same accesses in the same twelve runs, and only the expected outcome differs.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision 1
     - Revision 2
   * - ``ID[31:8]``, read after power-up in every run
     - 0x525401
     - 0x525402
   * - ``ID`` in ``regport``, against the table of revisions
     - 0x52540104
     - 0x52540204
   * - Write of 1 to ``CONTROL`` while enable is clear and ``GEOMETRY`` has a zero width or height
     - Taken with no ``reg_error``. ``CONTROL`` reads 1, ``STATUS.idle`` clear, four beats without a frame start taken and dropped
     - Refused with ``reg_error``. ``CONTROL`` reads 0, ``STATUS.write_rejected`` and ``STATUS.idle`` set, ``s_axis_tready`` low and no beat taken in 40 cycles
   * - ``STATUS.write_rejected`` after that write, a write of 0x1D to ``STATUS`` and a write of 0 to ``CONTROL``
     - Clear
     - Set, and clear after a write of 0x2 to ``STATUS``
   * - Write of 0 to ``CONTROL`` (0x0, and 0xFFFFFFFE in ``regport``) with an empty ``GEOMETRY``
     - Taken
     - Taken
   * - Enable with width 1 and height 1, a write of 1 while set, and two frames of one beat
     - Taken, ``FRAMES`` counts both frames
     - Taken, ``FRAMES`` counts both frames
   * - ``CONTROL`` written across a core reset with ``GEOMETRY`` zero (``reset_core``)
     - No ``reg_error``
     - ``reg_error`` wherever the reset falls, and ``CONTROL`` reads 0

The write of 1 with an empty ``GEOMETRY`` is made in five runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``control``
     - After the power-up reset, before any ``GEOMETRY`` write
   * - ``regport``
     - Width 0 and height 7, width 9 and height 0, and both fields zero (written as 0xF000F000)
   * - ``reset_core``
     - Request raised four ``clk_reg`` cycles into a core reset, pin released 0 to 5 ``clk_core`` cycles after the request
   * - ``reset_reg``
     - The same write cut by a register port reset at five points of its access, then repeated in the first ``clk_reg`` cycle after the release
   * - ``reset_both``
     - Both resets, the register port released first, the request raised in its first cycle and the core released one ``clk_reg`` cycle and 0 to 5 ``clk_core`` cycles later

Each is followed by the checks of the table's third and fourth rows. The release times of ``reset_core`` and ``reset_both`` put the request at the core's first cycle out of reset and just after it. A scratch copy of the bench that also read the design's access strobe saw the enable write start in the core's first cycle after the reset for offsets 3 to 5, and in its second or third cycle for offsets 0 to 2, in both runs.

The reference model takes the revision as an argument (``RebunModel(entries, revision)``), and ``python3 model/check_model.py --revision 2`` runs its checks for revision 2 (the default is 1), on a model with four descriptor entries as in every layout. The checks cover the ``ID`` word, the enable before any ``GEOMETRY`` write, the three empty geometries and an enable after a core reset (refused in revision 2, taken in revision 1), writes of 0, and width 1 and height 1 with two frames of one beat.

Each added check was seen to fail once on a bad input on 2026-12-26. The first two rows are sign-off bench runs on scratch copies of the design files, with every run failing. The others changed one line of revision 2's ``register_file.sv`` in a scratch copy and ran the bench in Verilator, and the model's rows changed one line of a scratch copy of the model.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing checks (first line of each kind)
   * - Revision 2 bench on revision 1 RTL
     - ``ID reads 52540104, expected 525402 in [31:8] for revision 2`` in every run, ``write 00000001 to 0001: reg_error 0, expected 1``, ``CONTROL after an enable with width 0 and height 7 (0001) reads 00000001``, ``STATUS reads 00000000 after an enable with width 0 and height 7, expected write_rejected 1 idle 1``, ``stream port took 4 beats after an enable with width 0 and height 7, s_axis_tready 1``, ``STATUS reads 00000001 after an enable raised in core reset and writes of 0 to write_rejected``, ``CONTROL write with core reset at cycle 0: completed 1 error 0``, ``CONTROL reads 00000001 after a refused enable across a core reset``, ``ID against the table of revisions (0000) reads 52540104``
   * - Revision 1 bench on revision 2 RTL
     - ``ID reads 52540204, expected 525401 in [31:8] for revision 1`` in every run, ``write 00000001 to 0001: reg_error 1, expected 0``, ``CONTROL after an enable before any GEOMETRY write (0001) reads 00000000``, ``STATUS reads 00000003 after an enable before any GEOMETRY write, expected write_rejected 0 idle 0``, ``stream port took 0 of 4 beats after an enable raised after both resets``, ``STATUS reads 00000003 after an enable repeated after a register port reset and writes of 0 to write_rejected``
   * - Refusal without bit 0 of the write data
     - ``write 00000000 to 0001: reg_error 1, expected 0``, ``write fffffffe to 0001: reg_error 1, expected 0``, ``STATUS after writing 0 to enable (0002) reads 00000003``
   * - Width or height of 1 taken as empty
     - ``CONTROL after an enable with width 1 and height 1 (0001) reads 00000000``, ``CONTROL after writing 1 while set (0001) reads 00000000``
   * - Refused enable without ``STATUS.write_rejected``
     - ``STATUS reads 00000001 after an enable with width 0 and height 7, expected write_rejected 1 idle 1``
   * - Any ``STATUS`` write clears ``write_rejected``
     - ``STATUS reads 00000001 after an enable with width 0 and height 7 and writes of 0 to write_rejected``
   * - ``write_rejected`` not cleared by its W1C
     - ``STATUS after an enable before any GEOMETRY write and its W1C (0002) reads 00000003``
   * - A write of 1 while set clears enable
     - ``CONTROL after writing 1 while set (0001) reads 00000000``
   * - Bit 1 of the write data also sets enable
     - ``CONTROL after writing 0 to enable (0001) reads 00000001``
   * - ``GEOMETRY`` reads its unlisted bits as ones
     - ``GEOMETRY with only unlisted bits written (0003) reads f000f000``
   * - ``FRAMES`` never counts
     - ``FRAMES (000b) reads 00000000 error 0, expected 00000002`` after the two frames of one beat
   * - Model without the refusal (``--revision 2``)
     - ``FAIL revision 2 refuses an enable before any GEOMETRY write`` and the four other refusals
   * - Model refusing in revision 1 (``--revision 1``)
     - ``FAIL revision 1 takes an enable before any GEOMETRY write`` and the four other enables
   * - Model refusing a write of 0 (``--revision 2``)
     - ``FAIL revision 2 takes a write of 0 to enable with an empty GEOMETRY``
   * - Model taking a width or height of 1 as empty (``--revision 2``)
     - ``FAIL revision 2 takes an enable with width 1 and height 1, and frames of one beat end``
   * - Model with revision 1's ``ID`` (``--revision 2``)
     - ``FAIL register map, refused writes and write-1-to-clear (ID 0x52540204 with four entries)``

Reference patch programs
------------------------

A patch program packs each patch channel by channel, with the P x P bytes of a channel in row-major order and patches in arrival order. With B = P x P / 8 words:

.. list-table::
   :header-rows: 1

   * - Patch
     - Offsets
     - Step
     - GROUP.beats
     - GROUP.step
   * - P x P x C of 32 bytes or fewer (a permutation within the beat)
     - 0, 1, 2, 3
     - 4
     - 0
     - 0
   * - C = 1
     - 0, 1, 2, 3
     - 4
     - 0
     - 0
   * - C = 2
     - 0, 1, B, B + 1
     - 2
     - P x P / 16
     - 2B
   * - C = 4
     - 0, B, 2B, 3B
     - 1
     - P x P / 8
     - 4B

Write latency
-------------

The latency figure counts ``clk_core`` cycles from the rising edge that takes a beat to the bank write record of its last word. Records are matched to beats by tile row, byte mask and data, since the record does not name the bank. Only beats whose words were all written in one cycle count, which leaves out beats that met a bank conflict.

Open points in the specification
--------------------------------

The testbench takes these readings where the specification leaves a choice:

* ``s_axis_tready`` must fall after ``CONTROL.enable`` is cleared, but may rise again while the block is disabled. Beats taken while disabled are not compared with ``DROPPED_BEATS``.
* The row start flag is checked only on beats inside a frame.
* A write to an unmapped address or a read-only register leaves ``STATUS.write_rejected`` clear.
* Blocks alternate between the two halves from the last core reset.
* ``STATUS.idle`` reads 0 while ``CONTROL.enable`` is set, as the specification states.

Not covered
-----------

* The bank address of a word and the order of writes inside the banks are not part of the interface and are not checked. The bank of a word, which the interface specification gives (section Placement), is not checked directly: it enters the checks only through the stream port stopping and the exact ``STALL_CYCLES`` count below. A beat that waits on an unread row is checked only through the data of the unread block, which it must not disturb.
* The internal timing of the conflict queue is checked through the stream port stopping, the data, and ``STALL_CYCLES`` against an exact count on two frames of the ``conflicts`` run. The exact count is the reference model's (``stall_cycles`` in ``model/throughput.py``, ported as ``reference::crossbar_stalls`` in ``tb/tlp_model.sv``), which takes the bank mapping from the interface specification and the four-entry queue from the implementation plan. It holds only for beats that reach the banks back to back with nothing else holding them, so it is compared only on frames sent with ``s_axis_tvalid`` and ``operand_ready`` high into halves that the reader has emptied. ``model/check_model.py`` checks that the Python model gives the same counts (97 and 2) as the bench's port.
* Six timing statements of the interface specification are not checked by the bench: the cycles in which ``s_axis_tready`` may be low while ``CONTROL.enable`` is set (checked only as never low on the conflict-free frame of the ``interleaved`` run), the 64-cycle bound on ``STATUS.idle``, the operand port's start of the next block without a gap (gaps are counted only inside closed blocks), the reader's lead of at most six operand beats, a request still high when ``rst_reg_n`` ends (the bench lowers its request when it sees the reset), and ``clk_reg`` stopping between accesses.
* ``STALL_CYCLES`` is compared with an exact count only on those two frames. Elsewhere it is checked only for moving, or for not moving on conflict-free traffic.
* Counter wrap at 32 bits is not reached.
* Frames in patch order whose height is not a multiple of P, and frames with a zero width or height, are not sent. After revision 1 takes an enable with an empty ``GEOMETRY``, only beats without a frame start are offered, and these are discarded whatever ``GEOMETRY`` holds.
* In revision 2, an enable performed just before a core reset is checked only with ``GEOMETRY`` zero on both sides of the reset, so an enable taken and then cleared by the reset is not seen.
* ``regport`` writes random values to ``GEOMETRY`` before it sets enable. The default seed draws no zero field, but about one seed in 500 would, and that run then fails in revision 2.
* Scan shift is not simulated here. The project's scan shift simulation shifts patterns through all twelve chains of the placed and the routed netlist.

Coverage and mutants
--------------------

The whole sign-off run of record r004 measured 98.9% of the RTL's lines and 97.6% of its branches.

The sign-off runs of 2026-12-26 with the bench of both revisions (``signoff run signoff/rebun_tlp.toml --only design,bench,coverage,mutants -j 4``, and the same with ``signoff/rebun_tlp_compact_metal.toml``) gave these figures, each in about five minutes:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``rebun_tlp`` (revision 1)
     - 98.9% (725 of 733)
     - 97.6% (281 of 288)
     - 28 of 30
     - 18 of 20
   * - ``rebun_tlp_compact_metal`` (revision 2)
     - 98.9% (725 of 733)
     - 97.6% (281 of 288)
     - 28 of 30
     - 18 of 20

The whole sign-off of the second stepping, whose bench runs revision 2 at 1.0 ns (record r013), gave the metal revision's figures: 98.9% of lines, 97.6% of branches, 28 of 30 mutants and 18 of 20 in the control logic.

Revision 2's draw holds three mutants of the enable refusal, and all three are caught: the refusal's access term stuck at 0 (number 3), ``height == 12'h0`` stuck at 1 (22) and ``access_valid`` stuck at 1 in the refusal (99). The first gives revision 1's behaviour with revision 2's ``ID`` word, which only the checks of section Revisions tell apart. Both draws leave the four survivors that the table below answers with proofs (0, 22, 94 and 96), and revision 2's draw numbers the tiny-product bound 24 instead of 22.

The bench/mutants run of 2026-12-26 (``signoff run signoff/rebun_tlp.toml --only bench,mutants``, with the bench as it stands) catches 28 of 30 mutants over all modules (93.3%, one more proved equivalent by sign-off and replaced) and 18 of 20 in control logic (90%). The draw is sign-off's own and is the same as in the sign-off run before it, which caught 28 of 30 and 16 of 20 (the first draw, before the directed cases for its survivors, caught 24 of 30). The table gives every survivor of that earlier run and what now answers it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Answered by
   * - 91 (control)
     - ``rtl/conflict_queue.sv:174``: ``slot_write[2]`` stuck at 0 as the condition that clears ``older[1][2]``, so entry 1 keeps a stale age bit against a newly written entry 2
     - caught by ``conflicts``: the frame of three queued words of one bank has entries 1 and 2 of bank 5 each waiting for the other. The queue never drains, the frame's operand beats never come and ``STALL_CYCLES`` runs on.
   * - 104 (control)
     - ``rtl/write_crossbar.sv:50``: ``losers[2]`` stuck at 1 in ``losers[1] && losers[2]``, so a lone loser in word 1 counts as two and a beat that fits the last free entry is held
     - caught by ``conflicts``: ``STALL_CYCLES`` rises by 3 over the frame of three queued words of one bank, where the model counts 2.
   * - 0 (all)
     - ``rtl/quant_lane.sv:46``: ``!enable`` inverted in the enable of lane 18's local scale copy, which then loads while ``CONTROL.enable`` is set instead of while it is clear
     - proved equal at the ports, ``make formal-survivors`` (``formal/survivor0.sby``, task ``proof``). Lane 18 and its patched copy sit behind the real register file, skid, order front and quantizer sideband stages, with the register accesses, the stream port, the storage side's stall and its busy signal free, and the idle flag allowed to rise earlier than in the block, never later. The two copies hold the same value at every load of stage Q1 or Q3, the only places that read them, and the two lane results are the same whenever stage B1 takes them. Conditions: ``scan_enable`` low and a core reset at power-up.
   * - 22 (all)
     - ``rtl/quant_lane.sv:119``: the tiny-product bound of stage Q1 moved from an exponent sum of 240 to 242
     - proved equal at the lane's output, ``make formal-survivors`` (``formal/survivor22.sby``, task ``proof``): with every input free, the two lanes' results are the same in every cycle once a reset of five cycles has loaded every register. Products at exponent sums 240 and 241 lie below 2\ :sup:`-11`, and no rounding point of INT8 or E4M3 lies strictly between an integer zero point and its sum with such a product, so both paths round alike. Condition: ``scan_enable`` low.
   * - 94 (control)
     - ``rtl/register_port.sv:114``: the enable of the response gate ``u_reg_response_low_gate`` stuck at 1, so ``reg_error`` and the low half of ``reg_rdata`` follow the core's held answer in every ``clk_reg`` cycle
     - not equal at the ports in every cycle: the mutant shows the next access's answer on ``reg_rdata`` and ``reg_error`` a cycle or two before ``reg_ack`` rises. The specification defines them only while ``reg_ack`` is high, so no test may catch it. Proved equal where they are defined, ``make formal-survivors`` (``formal/survivor94.sby``, task ``proof``): ``reg_ack`` and the core-side access strobe are always the same, the access fields whenever the strobe is high, and ``reg_rdata`` and ``reg_error`` whenever ``reg_ack`` is high. Both clocks and every input are free apart from these conditions: ``scan_enable`` low, both reset pins low at power-up, every low time of a reset pin at least its minimum, and ``clk_reg`` at most half as fast as ``clk_core`` (two ``clk_core`` rising edges between any two of ``clk_reg``), which the specified clocks meet and the bench's ``clk_reg`` periods of 0.8 and 1.3 ns do not. With ``clk_reg`` as fast as ``clk_core`` the proof fails even though the pins keep their minimums: a request taken just before ``rst_reg_n`` reaches the port can pair the next request with its acknowledge, which the original also answers with the old data.
   * - 96 (control)
     - ``rtl/bank_memory.sv:21``: the value that reset gives bank 1's read-capture flag stuck at 1, so the read register loads once more after the reset ends
     - proved equal at the bank's output, ``make formal-survivors`` (``formal/survivor96.sby``, task ``proof``): both copies drive the same macro pins in every cycle, and with the same read data from the two macros, ``read_data`` is the same in every cycle. Conditions: ``scan_enable`` low, and every reset at least two cycles long (the synchronized core reset lasts at least seven). The extra load then takes the read data that the read register took in reset's last cycle.

Each proof is seen to fail once on a bad input, in the same ``make formal-survivors``: every ``.sby`` file has a task ``bad`` whose patch does change the outputs, and it must end in a counterexample. Survivor 0's bad patch loads the copy in reset only, survivor 22's moves the bound to 248, survivor 94's gives the gate the enable of reset alone, and survivor 96's never sets the capture flag. Tasks that take a condition away must fail as well: ``survivor94.sby`` compares ``reg_rdata`` and ``reg_error`` in every cycle (``any_time``) and lets ``clk_reg`` run as fast as ``clk_core`` (``fast_reg``), and ``survivor96.sby`` allows resets of one cycle (``short``). Each proof uses ``abc pdr`` with a time-out of 30 minutes. ``formal/check_sby.sh`` fails the target on any result other than the one wanted, so an undecided or timed-out proof fails it. The target takes about five minutes.

In the proofs the kit's clock gate is a clock enable: ``formal/gate_to_enable.py`` moves every flop behind a gate onto the gate's clock, with the gate's ``ENA | SE`` as its enable, which is what the latch-and-AND gate does for an enable that changes only after clock edges. The patched module is written at run time by ``formal/mutate.sh`` from the file in ``rtl/``, which refuses a patch that does not change exactly one line. No survivor of this draw is left unproved.

The revision's configuration draws its own mutants. Its first draw left one more survivor, ``rtl/quant_lane.sv:93`` with ``scale_top`` stuck at 0 in lane 23's infinite-scale test, because no lane but 4 and 20 ever met an infinite scale. The ``quantizer`` run now sends infinite scales to every lane, and the bench/mutants run of the revision's configuration on 2026-12-26 catches it, leaving the same four survivors as the base's draw.

Sign-off still counts the four proved survivors as survivors: its own proofs cut out the macro and the environment, and count every output in every cycle, which survivor 94 does not meet.

Gate-level simulation
---------------------

Each layout's final netlist runs in the four-state simulator with the delays of its extracted parasitics, at the two corners of sign-off. ``make NAME-gate-sim`` runs the set of one layout (NAME is ``base``, ``eco``, ``fast``, ``compact``, ``metal`` or ``stepping2``), and it is one of the layout's own checks, so ``make signoff`` runs all six.

For each corner the router writes an SDF from the final database and its SPEF (``scripts/gate_sim/write_sdf.tcl``), in a session that loads that corner alone. No SDC is read, so no derate, clock uncertainty or case analysis enters the delays, and one file serves the functional runs and scan shift. At SS the simulator takes the file's late values and at FF its early ones. The netlist runs with the kit's cell models, with their timing checks on and negative check limits acting. The SRAM model has no specify block, so the simulator takes its read delay and its setup and hold checks at its pins from the SDF. Those figures come from the macro's Liberty, which has a typical view only, so the SRAM is checked with the same figures at SS and FF.

.. list-table::
   :header-rows: 1

   * - Runs
     - Corners
     - ``clk_core``
     - ``clk_reg``
   * - ``reset_core``, ``reset_reg``, ``reset_both``, ``regport``, ``control``, ``workload``, each at its full length
     - SS and FF
     - the layout's signed-off period, which the bench rounds to 1 ps (1042, 1000 or 952 ps)
     - 5.006 ns, whose phase against ``clk_core`` moves through whole ``clk_core`` periods in every run (below)
   * - scan shift through all twelve chains (``scripts/scan_shift_sim.py`` with the scan bench)
     - SS and FF
     - 10 ns
     - 10 ns

The register clock runs at 5.006 ns, a little above the 5 ns at which it is timed. The interface specification gives 200 MHz as its highest frequency, so the period never goes below 5 ns. At exactly 5 ns the 1.0 GHz revision and the second stepping would run ``clk_core`` at a fifth of it, the two clocks would keep one phase, and the synchronizers' inputs would never change inside a check window. At 5.006 ns the register clock's edge moves against ``clk_core`` by 6 ps a cycle at 1000 ps, by 204 ps at 1042 ps and by 246 ps at 952 ps, so every run sweeps it through whole ``clk_core`` periods. The harness measures the phase at each rising edge of the bench's ``clk_reg`` against the last rising edge of ``clk_core``, adds up the steps, and prints how far the phase moved (``GATE_SIM clk_reg phase against clk_core moved X clk_core periods``). A run of the bench whose phase moved less than one ``clk_core`` period fails, and so does one whose log lacks the line. The shortest run at 1000 ps, ``control``, moves it through 7.9 periods, and at the other two periods every run moves it through more than 200 (record r016). The scan shift keeps 10 ns on both clocks, the shift clocks of the zero-delay scan check, so its phase stays put: it shifts the chains and crosses no clock domain.

Where a run of the bench sets another register clock period (``regport`` at 4.9, 1.3 and 0.8 ns, ``control`` at 2.5 ns), the harness holds the period at 5.006 ns, since the register clock is timed at 5 ns alone. The other clock ratios stay covered by the zero-delay runs. A layout's set of fourteen runs takes about three and a half minutes on seven simulations side by side (record r016).

Clocks and port timing
~~~~~~~~~~~~~~~~~~~~~~

The bench drives every input and samples every output on the falling edges of its own clocks. The harness (``tests/gate_sim/gate_sim_clocks.sv``), a second top module beside the bench, forces the block's clock ports of the bench's instance ``dut`` and gives them the bench's clocks advanced by the mean insertion delay of the tree at the run's corner, that is the mean arrival at every register and SRAM clock pin that the timer gives without derate. The registers' mean clock edge then falls on the bench's rising edge, as in the zero-delay runs, and the bench drives and samples half a period plus the mean insertion delay after each edge at the clock ports (262 ps at SS and 165 ps at FF for ``clk_core`` of the base, 89 and 54 ps for ``clk_reg``). The edges stay ideal at the ports, and the tree's delays come from the SDF. The advance is a transport delay of one period less the insertion delay, so no edge is swallowed, and the first cycle of each clock, which has no earlier bench edge to delay, is drawn ahead of the bench's first rising edge, so the block sees as many clock edges in each reset as in the zero-delay runs. The run names each clock's period, first rising edge and insertion delay in plusargs; the harness stops the run if the bench's first edge or any later period differs from them, or if an insertion delay is negative or not shorter than half a period and the first rise. The define ``GATE_SIM_BENCH`` names the bench that it drives (the scan bench in the scan shift), and ``GATE_SIM_REG_PERIOD`` the bench's register clock period variable, which it holds at the run's period.

The port budgets of the interface specification are counted from the registers' mean clock edge. A bench that drives and samples at one instant cannot sit inside both budgets of the stream, register and scan ports, because there the input budget ends (0.40 or 0.45 of a period after the edge) before the output budget begins (0.60 or 0.55), and only the operand port's budgets meet, at half a period. The runs take half a period, which is stricter than the budget on one side of each of the other ports and never looser.

.. list-table::
   :header-rows: 1

   * - Port
     - Inputs change
     - Latest input arrival of the budget
     - Outputs sampled
     - Outputs valid by the budget
   * - stream (``s_axis_*``)
     - 0.50 T
     - 0.40 T
     - 0.50 T
     - 0.60 T
   * - operand (``operand_*``)
     - 0.50 T
     - 0.50 T
     - 0.50 T
     - 0.50 T
   * - register port
     - 0.50 T
     - 0.45 T
     - 0.50 T
     - 0.55 T
   * - scan, at 10 ns
     - 0.50 T
     - 0.40 T
     - 0.50 T
     - 0.60 T

The stream, register and scan inputs therefore reach the block 0.05 to 0.10 of a period after their budget allows, and ``s_axis_tready``, the register port's outputs and ``scan_out`` are sampled 0.05 to 0.10 of a period before their budget makes them valid. No input changes at the clock edge, so the budgets' minimum delays, which are zero, are not exercised. Static timing covers them.

Start state
~~~~~~~~~~~

Every flop that the RTL resets starts unknown, so that the runs show the reset clearing it. Every other flop starts at a random value (seed 1), as it would in silicon, and the SRAM contents start unknown. The split comes from the RTL: the process and flatten steps of synthesis find each register bit's synchronous reset, and a bit counts as reset where that reset is one of the two synchronized reset pins, or the OR of one with another term (``scripts/gate_sim/start_state.py``). In every layout 730 flops start unknown, and 11,408 start random, or 11,462 in the three layouts of the compact outline, whose 54 spare flops start random too (record r015). A flop that starts known runs a form of its cell model whose state table begins at that value (``scripts/gate_sim/start_models.py``), under a name of its own, which the run's copies of the netlist and of its SDF files give it.

The same netlists also run from a start in which every flop is unknown (``make NAME-gate-sim-unknown``): ``reset_both`` and ``workload`` at SS and FF, with the SDF, clocks and timing checks of the other runs. After the bench's power-up at the specified minimum (section Reset lengths) all 24 pass on the six layouts, with no violation counted (record r016), and they are among each layout's own checks. With the shorter power-up of release 1.5, which let the core leave reset while the request synchronizer still carried its start state, ``workload`` failed from that start on the three layouts at 1.0 GHz or faster: on the second stepping through the simulator's pessimism in the cone of ``u_register_file.enable``, and on revision 1 at 1.0 ns through an access that the short reset let start (record r015, section Unknown enable).

Timing checks
~~~~~~~~~~~~~

Every timing-check violation fails the run, with two exceptions that each run counts apart.

* The first flop of each synchronizer that the sign-off configuration's crossings name, listed by instance in ``tests/gate_sim/synchronizers.txt``. Their inputs change without regard to their clock, so their checks may fail.

  .. list-table::
     :header-rows: 1

     * - Instance
       - Synchronizes
     * - ``u_core_reset.u_sync.first_stage``
       - ``rst_core_n`` to ``clk_core``
     * - ``u_reg_reset.u_sync.first_stage``
       - ``rst_reg_n`` to ``clk_reg``
     * - ``u_register_port.u_request_sync.first_stage``
       - the request level to ``clk_core``
     * - ``u_register_port.u_acknowledge_sync.first_stage``
       - the acknowledge level to ``clk_reg``

* A check whose reference edge falls in the first ``clk_core`` period after the first clock edge at the ports. That edge comes a quarter of a nanosecond after time zero, while the start state is still settling through the logic.

The simulator reports a violation and leaves the flop's state alone, so one violation shows as itself and not as unknowns spreading after it. A run also fails when the simulator's summary does not show every cell, path, wire and check of the SDF annotated.

The SDF carries no derate and no uncertainty, so a pass shows that the function holds with the layout's real delays at each corner. It is not a timing margin, which static timing gives, with 5% OCV and the uncertainties of the constraints.

Not checked by the gate-level runs:

* the budgets' minimum delays at the ports, as above
* OCV, clock uncertainty, crosstalk and supply drop in the delays
* the SRAM at figures other than its typical ones
* the arcs of the full adders that run from the output ``CON`` to the output ``SN`` (13,951 to 16,583 of them, by layout), which the SDF leaves out because a Verilog specify path cannot start at an output. The arcs from the inputs to ``SN`` are in the file, and they set ``SN``'s delay.
* register clock periods other than 5.006 ns, and the register clock at its highest frequency, 200 MHz, which only the zero-delay runs and static timing cover
* random starts other than seed 1 (seeds 2 and 3 were run once on all six layouts and passed, record r015, but are not among the own checks)

Every run powers up at the specified minimum, 20.024 ns for both pins at the register clock of 5.006 ns (section Reset lengths), so the core stays in reset until the register port has cleared its request, and no access starts from a request level left by the start state.

Own checks and their faults
---------------------------

The project's own checks cover what sign-off does not measure, and each is registered as a fault of the sign-off configurations, so that every whole sign-off run plants its bad input in a copy of the project and sees the check fail on it. The base's configuration carries the first six, the bench's reset pulse check and the three of the gate-level runs, which every other configuration includes too, and the configuration of each ECO revision adds the next four. The 1.05 GHz revision's last four plant their bad inputs in its own DEF and netlist and run its own checks (``make fast-touch``, ``fast-fixed`` and ``fast-equiv``), which are the 1.0 GHz revision's checks pointed at its layout. The compact derivative's configuration carries the first six and the spare-cell check, whose bad input is planted in the derivative's routed DEF. The derivative's own checks (``make compact-own-checks``) run the first six on its layout, with its own outline target in the floorplan check, and the spare-cell check. The second stepping's configuration adds its spare-cell check and two faults of its own gate-level runs, which show that at 1.0 GHz the register clock's phase now moves and the request synchronizer's first flop is exercised.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted bad input
     - Failure seen
   * - clock tree (insertion, skew and port registers at every corner and mode)
     - the resistors of the ``clk_core`` port net multiplied by 1000 in the SPEF
     - insertion delay over 350 ps
   * - SLVT share
     - every second LVT cell of the final DEF made SLVT
     - share over 32%
   * - SRAM power
     - the SRAM power setting at 0 mW, on the SRAM rows of the power report of record r005
     - every bank under 3 mW
   * - floorplan and scan targets
     - one bank moved 10 um north in the placed DEF
     - banks off their rows
   * - scan shift through all twelve chains
     - the SI nets of the 100th and 5000th scan flops exchanged in the final netlist
     - chains 1 and 6 fail
   * - four-state reset run
     - the reset taken off the operand buffer's entry count (RTL patch)
     - ``operand_valid`` unknown after reset
   * - instances touched by the revision
     - 5% of the revision's cells given another master
     - over 4%
   * - macros and power grid of the revision
     - a macro moved, and one VDD strap deleted, in the revision's DEF
     - the difference named
   * - equivalence of the revision with the frozen netlist
     - one gate of the revision's netlist inverted
     - the checker finds a difference
   * - spare cells of the derivative (count, mix, spread, tied inputs, open outputs, no chain)
     - one input of ``spare_r0_c0_nand2`` taken off its tie net in the routed DEF
     - the untied input named
   * - spare cells of the metal revision, against the round's list
     - one input of the unused ``spare_r5_c8_nand2`` taken off its tie net in the metal revision's DEF
     - the untied input named
   * - spare cells of the metal revision, against the round's list
     - ``spare_r1_c2_xor2``, which the patch uses, taken out of the round's list
     - the spare in use and not listed named
   * - spare cells of the second stepping
     - one input of ``spare_r5_c8_nand2`` taken off its tie net in the stepping's routed DEF
     - the untied input named
   * - gate-level runs, timing checks at SS
     - in the base's SS SDF, the wire into ``u_register_port.u_request_sync.data_out`` lengthened by 954.8 ps, so that its data arrive one period late in the middle of the setup window
     - setup violations at that flop in ``regport``
   * - gate-level runs, timing checks at FF
     - in the base's FF SDF, every delay of the shortest path into an SRAM input (``write_address_pin[0]`` to ``waddr_in[0]`` of bank 7) set to zero
     - hold violations at the SRAM of bank 7 and at a flop of the same launch in ``control``
   * - gate-level runs, synchronizer list
     - ``u_register_port.u_request_sync.first_stage`` taken out of the list
     - setup violations at that flop in ``regport``
   * - the bench's reset pulse check
     - the power-up of release 1.5 in the bench (patch ``tests/faults/short_power_up.patch``)
     - ``rst_core_n`` low for 12.699 ns, shorter than the specified minimum, in ``workload`` on the RTL (``make bench-rtl``)
   * - the second stepping's gate-level runs, synchronizer list
     - ``u_register_port.u_request_sync.first_stage`` taken out of the list
     - setup and hold violations at that flop in the stepping's ``regport`` at SS
   * - the second stepping's gate-level runs, register clock phase
     - the run script's register clock back at exactly 5 ns (patch ``tests/faults/register_clock_still.patch``)
     - the phase moved 0.000 ``clk_core`` periods in the stepping's ``reset_reg`` at SS

In the whole sign-off runs of record r007 every fault was caught (6 of 6 for the base, 10 of 10 for the revision). In the clean-checkout run of record r011 every fault of the four configurations was caught (6 of 6 for the base, 10 of 10 for each ECO revision, 7 of 7 for the compact derivative). The three faults of the gate-level runs were first seen caught in record r015 (``signoff run signoff/rebun_tlp.toml --only faults``, 9 of 9).
