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
     - Package ``tlp_model``: quantizer, permutation network, routing of a permutation onto the 144 switch settings, descriptor words and the reference patch programs
   * - ``tb/bench_random.sv``
     - Package ``bench_random``: the testbench random source, sample values and random descriptor entries
   * - ``tb/bank_probe.sv``
     - Record of every bank write, used for the write latency figure

The model quantizes each sample with exact integer arithmetic in units of 2\ :sup:`-48` with a sticky bit, which is exact at every rounding point of INT8 and E4M3. It passes the bytes through the nine-stage network from the switch bits, places the four words with ``group_base``, ``inner``, the offsets, the step and the group settings, and closes blocks after 128 beats, at the frame's last beat, at an early frame start and when ``CONTROL.enable`` is cleared. A closed block gives tile rows 0 to T. Rows that no word wrote read as zero. Bytes of a written row that the block did not write take the last value written at that place in the same half, where the halves alternate block by block from the last core reset. Bytes never written since power-up or since a core reset are not compared.

The routing function uses the looping algorithm, one level of subnetworks at a time, and every run starts with a self-test that routes random permutations and checks them through the network, and that quantizes a list of hand-worked values. A failing self-test fails the run.

Port rules checked in every run:

* ``s_axis_tready`` and ``operand_valid`` are low from the third clock after ``rst_core_n`` falls until it rises, and ``reg_ack`` is low from the third ``clk_reg`` clock after ``rst_reg_n`` falls.
* An operand beat that is not taken stays on the port unchanged.
* ``s_axis_tready`` falls within three cycles of the acknowledge of a write that clears ``CONTROL.enable``.
* ``reg_ack`` rises only for a raised request and falls only after the request falls. ``reg_rdata`` and ``reg_error`` hold while ``reg_ack`` is high, and ``reg_rdata`` is zero for writes and refused accesses.
* Control outputs are never unknown once reset has acted, and ``scan_out`` is low.

Inputs are driven on the falling edge of ``clk_core`` and handshakes are judged on the values the next rising edge sees, which keeps the testbench free of races in both simulators. The register initiator samples on falling edges and answers one ``clk_reg`` cycle later, as an initiator clocked on rising edges would. Address and write data are scrambled once the request falls.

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
     - 11,700
   * - ``planar``
     - 2.5 ns
     - Planar 224 x 224 with C = 4 and a row-major program (rows of seven beats), then W = 100 with zero-filled row ends, random valid and ready.
     - O2
     - 7,800
   * - ``interleaved``
     - 2.5 ns
     - C = 16 over five blocks, failing on any cycle with ``s_axis_tready`` low, on any change of ``STALL_CYCLES`` and on any gap in the operand beats of a closed block. C = 4 with a two-entry program over rows of three beats, wrong row start flags counted in ``ROW_ERRORS`` and ``STATUS.row_error`` with its W1C, and the aliases of ``channels_log2`` 6 and order 3.
     - O4
     - 3,800
   * - ``conflicts``
     - 1.3 ns
     - Four words of every beat on one address with partial masks and step 0, so later beats and higher words must win byte by byte, which also fills the conflict queue. ``STALL_CYCLES`` must move. Random descriptor entries (routed and raw switch bits, random masks, offsets and steps), multi-entry programs, random group settings, start entries beyond the table.
     - 
     - 4,200
   * - ``backpressure``
     - 2.5 ns
     - Patch traffic with ``operand_ready`` low for long stretches. A P = 16, C = 4 block stopped by clearing enable after one beat (rows 0, 4, 8 and 12 written), three rows taken, then row-major blocks into both halves while the reader is held. The stream port must stop, rows 3 and 5 to 11 of the first block must read as zero, and every later block must be intact.
     - L1
     - 4,900
   * - ``regport``
     - 5.0, 4.9, 1.3, 0.8 ns
     - Reset values, ``ID``, read-back of every frame register and of table words with unlisted bits, unmapped addresses and read-only registers (error, no change, no sticky bit), refused table and frame writes while enabled with ``STATUS.write_rejected`` and its W1C, writes accepted again once disabled and idle, counters after traffic and their refused writes.
     - 
     - 9,100
   * - ``reset_core``
     - 5.0 ns
     - ``rst_core_n`` for 8 cycles in each ``clk_core`` cycle of a ``SCALE`` write and of a read: the access completes once, with its own data, and the written value is read back. ``CONTROL`` written across a core reset. Core reset in mid-traffic, with ``operand_ready`` held low and toggling, an access raised in the first ``clk_reg`` cycle after the reset, cleared frame registers and counters, kept tables, and beats dropped until the next frame start.
     - L2, L3
     - 10,900
   * - ``reset_reg``
     - 5.0 ns
     - ``rst_reg_n`` for 4 cycles in each ``clk_reg`` cycle of a write and of a read, the access repeated in the first cycle after the release, and register port resets during stream traffic, which must not disturb it.
     - 
     - 4,400
   * - ``reset_both``
     - 5.0 ns
     - Power-up with both resets at exactly their minimum lengths (8 ``clk_core`` and 4 ``clk_reg`` cycles), then both resets together, overlapping either way, and apart, in mid-traffic, each followed by an access in the first cycle and by new traffic.
     - L3
     - 5,000
   * - ``quantizer``
     - 1.3 ns
     - Interleaved C = 16 with a corner value of scale and zero point on each channel (zero points -128 and 127, infinity, NaN, zero and subnormal scales), directed samples meeting every channel (600, ties, E4M3 subnormals, negative results that round to zero, BF16 subnormals, infinities and NaN, 448 to 480), in INT8 and in E4M3, then random scales and samples.
     - L5
     - 2,800
   * - ``control``
     - 2.5 ns
     - Enable cleared while the writer waits on unread rows: ``STATUS.idle`` stays clear, table and frame writes are refused, the beats in flight are packed and the open block closes with ``operand_frame_end``. Beats before a frame start, an early frame start in mid-block and on a block boundary (``STATUS.frame_short``), beats after a frame (``DROPPED_BEATS``, ``STATUS.dropped``), enable cleared mid-frame with ``operand_ready`` toggling, a frame start offered while disabled (it opens no frame), and every counter.
     - L1
     - 4,500
   * - ``patches``
     - 0.8 ns
     - Every reference patch program, P of 2 to 32 and C of 1, 2 and 4, at random valid and ready, each block checked against the tile order.
     - O1
     - 6,400

All runs together take about 79,600 ``clk_core`` cycles and about 2 seconds in Verilator. Every run is also made in the four-state simulator, from an unknown start and from a random start of the design's flip-flops and memories.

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

* Which bank and bank address a word is written to, and the order of writes inside the banks, are not part of the interface and are not checked. A beat that waits on an unread row is checked only through the data of the unread block, which it must not disturb.
* The internal timing of the conflict queue is checked only through ``STALL_CYCLES`` moving, the stream port stopping and the data.
* ``STALL_CYCLES`` is not compared with an exact count.
* Counter wrap at 32 bits is not reached.
* Frames in patch order whose height is not a multiple of P, and geometry with zero width or height, are not sent.
* Scan shift is not simulated here. The project's scan shift simulation shifts patterns through all twelve chains of the placed and the routed netlist.

Coverage and mutants
--------------------

The whole sign-off run of record r004 measured 98.9% of the RTL's lines and 97.6% of its branches. The mutant draw of sign-off catches 28 of 30 mutants over all modules and 16 of 20 in control logic with the bench as it stands (the first draw, before the directed cases for the survivors, caught 24 of 30). Four survivors remain. By reading the RTL (no proof was run), none of them can be seen at the ports:

* The load condition of a lane's local scale copy inverted, so that the copy loads while the block is enabled instead of while it is disabled. The table cannot change while the block is enabled, so the copy holds the same values either way.
* The bound of the tiny-product test in quantizer stage Q1 moved from an exponent sum of 240 to 242. Products in that range lie below 2^-12 after alignment and reach only the sticky bit, which both paths set.
* The register port's response gate held open, and a bank's read-capture flag set instead of cleared by reset. Both only reload registers with the values they already hold.

Two control mutants in the conflict queue also survive: an age bit of a newly written slot left unchanged, and one loser forced into the two-loser count, which stalls a beat that the queue could have taken. The first needs three queued words of one bank, which no reference program makes; the second changes only throughput on colliding programs, and the bench does not compare ``STALL_CYCLES`` with an exact count. Both are listed as weaknesses of the bench.
