Rebun-TLP implementation plan
=============================

Rebun-TLP quantizes a 512-bit stream of BF16 samples to INT8 or FP8 E4M3, reorders each beat into matrix-unit tile order and packs 128 beats into a 4096-byte tile block, which it reads out as 32-byte operand beats. The chip carries four copies. The block is hardened once in ASAP7 as one flat level, ``rebun_tlp``, with ``clk_core`` at 960 MHz (1.0416 ns) in the base release and 1.0 GHz in the timing-ECO revision, and ``clk_reg`` at 200 MHz.

The behaviour at the ports and registers is given in the Rebun-TLP interface specification. This plan specifies how it is built.

Data flow
---------

A beat is taken by a two-entry skid, tagged by the order front with its row, column, plane, frame and block state and its descriptor entry, quantized by 32 lanes, permuted by a Benes network and written as four 8-byte words into eight SRAM banks. The banks hold two tile blocks, one per half. While the writer fills one half, the reader sends the other half's block to the operand port. Every stage from the skid to the bank address stage holds on one global stall, which the write crossbar raises when a beat cannot be accepted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit (module)
     - ``clk_core`` cycle
     - Work
   * - S0
     - ``stream_skid``
     - 1
     - two entries, ``s_axis_tready`` from a flop
   * - S1
     - ``order_front``
     - 2
     - column, row, plane, frame and block state, entry index, row start check
   * - Q1
     - ``quant_lane`` (32)
     - 3
     - unpack, 8x8 significand product, exponent sum, special flags
   * - Q2
     - ``quant_lane``
     - 4
     - alignment into fixed point with sticky bit, clamp
   * - Q3
     - ``quant_lane``
     - 5
     - zero-point add
   * - Q4
     - ``quant_lane``
     - 6
     - round to nearest even, saturate, encode INT8 or E4M3
   * - B1
     - ``benes_network``
     - 7
     - switch stages 0 to 4
   * - B2
     - ``benes_network``
     - 8
     - switch stages 5 to 8, descriptor layout fields registered with the beat
   * - A
     - ``bank_address``
     - 9
     - word address, bank, row, byte mask, first-use bits, row-busy look-up, from the B2 registers into the stage X registers
   * - X
     - ``write_crossbar``, ``conflict_queue``
     - 9
     - per-bank grant, queue, stall, from the stage X registers into the write registers
   * - W
     - ``bank_memory`` (8)
     - 10
     - write registers at the SRAM pins, captured at the end of the cycle

The placement logic of stage A needs no register of its own. It reads the B2 registers and loads the stage X registers, and the grants are formed from those in the same cycle, so A and X share cycle 9. A beat taken in cycle 0 is therefore written at the end of cycle 10, two cycles inside the limit of 12, and the workload run of the testbench measures exactly 10. The spare cycles are kept out of the stall loop, because pipelining that loop would let a beat pass a queued word of its own bank.

Frames and blocks
-----------------

The order front derives the row length in beats, the rows per frame and the planar plane height from the geometry and format registers into registers, so no multiplier sits on the beat path. Every factor is a power of two. The front counts the column (beat within the row), the row, the plane and the beat index n in the frame, and keeps a phase counter for n mod L, so the descriptor entry is start plus the phase without a divider. The index keeps its carry, and an index at or above the table size selects an all-zero entry.

After reset and while ``CONTROL.enable`` is clear no frame is open. A beat with the frame start flag opens a frame, and beats outside a frame are dropped and counted. Every row starts at lane 0 and its last beat is zero-filled, so the row, plane and frame counts advance on whole beats, and in patch order a row is one row of patches. A block opens at the first placed beat of a frame and at the beat after a block closes within the frame, and closes after its 128th beat or at the frame's last beat. Both are marked on the beat (``block_first``, ``block_last``, ``frame_end``) and travel with it to stage X.

A frame start while a frame is open first sends a close token for the open block, if one is open, and then takes the frame start beat as the first beat of the new frame. The skid holds the beat for that one cycle. Clearing ``CONTROL.enable`` with a block open sends a close token once the skid is empty. A close token writes nothing and closes the block in stage X, marked as a frame end.

Quantizer
---------

Each lane computes y = convert(clamp(x * s) + z) exactly, with one rounding. Q1 decodes both BF16 operands (a zero exponent field is taken as zero), forms the 16-bit product of the two 8-bit significands and the sum of the exponents, and flags a NaN result (NaN operand, or infinity times zero) and an infinite product. Q2 shifts the product into a two's-complement fixed point of a sign, 11 integer bits and 12 fraction bits. The shift rounds toward minus infinity and keeps a sticky bit for the dropped bits, so the exact product lies in [F, F + 2^-12) when sticky is set. A magnitude of 1024 or more, and an infinite product, is clamped to 1024 - 2^-12 with its sign. Q3 adds the zero point as an integer, which leaves the fraction and the sticky bit unchanged. Eleven integer bits hold every sum from -1152 to +1151, so a clamped product still saturates the right way (E4M3, x = 600, s = 1, z = -128 gives 472 and saturates to 448).

Q4 rounds to nearest even and encodes. INT8 rounds at the binary point and saturates to -128 and 127. E4M3 first takes the magnitude. Negating a floor representation turns it into a ceiling, so a negative sum with sticky set takes the one's complement as its magnitude and keeps sticky. The leading-one position then picks the E4M3 exponent, or the subnormal range with steps of 2^-9, and the rounding point follows from it. A magnitude that rounds above 448 saturates to 0x7E with its sign. A non-zero sum that rounds to zero keeps its sign, so a negative one gives 0x80.

In interleaved and patch order the channel of lane i is i mod C for the whole frame, so each lane keeps a local copy of its scale and zero point. The copy is loaded from the table every cycle while ``CONTROL.enable`` is clear and held while it is set, which costs a 5-way choice per lane. In planar order one plane register, loaded from a single 16-way selector with the pair of the beat's plane, travels with the beat to all lanes.

Permutation
-----------

The Benes network has nine stages of sixteen 2x2 byte switches, wired as the interface specification gives, and reaches every permutation of 32 bytes. It is registered after stage 4 (B1) and stage 8 (B2). The 144 switch bits of the beat's entry are read from the descriptor table one stage ahead and registered, and the bits of stages 5 to 8 travel to B2 with the beat. The layout fields (masks, offsets, step) arrive registered with the beat at B2, with the masks forced to zero for a close token. Switch settings for a wanted permutation are found by the looping algorithm, which the reference model implements (``benes_route``).

Placement and bank mapping
--------------------------

Output word k of a beat goes to the word address a = (group_base + inner + offset_k) mod 512, which selects tile row r = a >> 3 and word column c = a mod 8. Stage A keeps group_base, inner and the group beat count of the open block, all zero when the block opens, and advances them after every beat as the interface specification describes.

Word column c of tile row r is held in bank (c + r + (r >> 3)) mod 8 at address {half, r}. The skew serves both ports. The four words of a row half (columns 0 to 3 or 4 to 7) lie in four distinct banks, so a read never collides. The patch programs put a beat's four words in one column of rows a fixed distance apart (rows r, r + 4, r + 8, r + 12 for P = 16, C = 4, and r, r + 16, r + 32, r + 48 for P = 32, C = 4). The r term alone maps rows 16 apart to one bank, and the r >> 3 term spreads them. The reference model gives the following for the fifteen reference patch programs with a four-entry queue.

.. list-table::
   :header-rows: 1

   * - Bank mapping
     - Overall beats per cycle
     - Worst program
   * - c
     - 0.71
     - 0.33 (P = 8, 16 and 32 with C = 4)
   * - (c + r) mod 8
     - 0.88
     - 0.33 (P = 32, C = 4)
   * - (c + r + (r >> 3)) mod 8
     - 1.000
     - 1.000

Write crossbar and conflict queue
---------------------------------

In stage X every bank takes at most one word per cycle. Queued words go first, oldest first, then the new beat's words in word order. New words that lose their bank enter the four-entry queue in word order behind the entries already there. Several entries may drain in one cycle, one per bank. A word of a later beat never passes a queued word of its own bank, so writes to one address land in stream order.

The beat is accepted when its losing words fit the entries that are free at the start of the cycle. Entries that drain in the same cycle are not counted, which keeps the decision a function of registers. Otherwise the beat stays in X and raises ``stall`` in the same cycle. The winning words of a held beat are still written, because rewriting the same bytes is harmless and it keeps the stall out of the grant logic. The queue's per-bank occupancy vector and free-entry count, and the new words' bank one-hots and first-use bits (word k enabled with no enabled earlier word on its bank), are registered at the end of stage A, so the stall is about six gate levels from flops.

A beat whose enabled words hit a row that the reader has not yet taken must write nothing. Stage X keeps a registered row-busy bit for its beat, refreshed every cycle from the reader copy flags of the beat's rows in the half being written. A row-busy beat holds with ``stall`` and its grants and its queue entry are blocked. A one-cycle-old value is safe because reader flags only clear while a beat waits. Holds for a full queue leave the grants ungated, so only row-busy reaches the grant path.

Stage A holds (``a_hold``) when the beat at the B2 output opens a block whose half has not yet been handed to the reader. The stall to the stream side is ``x_hold`` or ``a_hold``. On ``a_hold`` alone, A passes its beat to X and becomes a bubble.

Double buffering
----------------

Each half has a writer copy and a reader copy. The writer copy holds a written flag per tile row, set when an enabled word of the row is accepted in X (written or queued), the highest written row and the block's frame end mark. The writer alternates halves, starting with half 0 after a core reset.

A closed block in half h is handed to the reader when the queue holds no word of half h, the reader copy of half h is empty, and every block that closed earlier has been handed over. At handover the writer flags, the top row (0 when no row was written) and the frame end mark move into the reader copy of half h, the writer flags clear, and the half becomes free for the writer's next block into it, which releases ``a_hold``.

The reader clears a row's reader flag when both reads of that row are captured in the read register. A new block's write to that row cannot overtake the read, because the row-busy check looks up the reader copy of the half being written. The reader copy is empty after the block's last beat has been read.

One written flag per row is not enough. A P = 16, C = 4 block stopped after one beat has rows 0, 4, 8 and 12. If the reader takes rows 0 to 2 and then runs out of credit while later blocks refill half 0, the flags of the new block are indistinguishable from those of the old one, and skipped row 5 of the old block would be read with the new block's data. The separate reader copy, the wait for an empty reader copy at handover and the wait of the half's next block for that handover remove this case.

Read path and operand buffer
----------------------------

``read_sequencer`` serves the handed-over halves in handover order. For each row 0 to T it issues two reads, columns 0 to 3 and columns 4 to 7, one per cycle while the operand buffer has credit. A row whose reader flag is clear is sent as zeros without a read. The address and read enables are registered at the SRAM pins, and each bank's ``rclk`` and ``wclk`` pass through its own clock gates, enabled by its registered read and write enables. Read data is captured beside the banks, rotated back into column order by ``read_align`` and registered, then written into ``operand_buffer`` at the east edge. The buffer head drives ``operand_data``, ``operand_valid``, ``operand_last`` and ``operand_frame_end`` from flops, and ``operand_ready`` only pops the head.

Credits are taken at issue and returned at pop. A credit is out for the issue, SRAM, read register, alignment and pop cycles, five in all, and the registered credit count makes it visible to the issue logic one cycle later. The loop is therefore six cycles, and the buffer holds six entries so that the port sends one beat per cycle with ``operand_ready`` high, without a bubble between rows, blocks or halves.

Register port and clock crossings
---------------------------------

The ``clk_reg`` side captures ``reg_addr``, ``reg_write`` and ``reg_wdata`` in holding registers when it takes a request, and raises a request level. The level passes a two-flop synchronizer into ``clk_core``. The core side performs the access once, registers the read data and error, and raises an acknowledge level that passes a two-flop synchronizer back into ``clk_reg``, where ``reg_ack`` rises with the held answer. Each phase takes two to three cycles of the receiving clock.

Only the two levels are synchronized. The request fields are stable from two ``clk_core`` edges before the synchronized request is seen until the request falls, and the answer is stable in the same way around the acknowledge. Every path between the clocks is therefore bounded to 1000 ps in both directions, with that reason written in the constraints, and is not timed as a single-cycle path. The bound is above the 952.4 ps period of the 1.05 GHz revision and a fifth of the ``clk_reg`` period, and is safe because the fields are held from two edges of the receiving clock before the synchronized level is seen.

Table and frame register writes are taken only while ``CONTROL.enable`` is clear and ``STATUS.idle`` is set. The idle flag is registered from ``!enable``, the stream side's busy signal and the storage side's busy signal, so it cannot be seen while a beat is still on its way. The table and frame registers feed the datapath directly without resynchronization, because they change only while no beat is in flight.

Resets
------

``rst_core_n`` and ``rst_reg_n`` each pass a two-flop synchronizer in their own domain, on assertion as well as on release, so the reset reaches logic, clock gates and the port gating only on a clock edge of that domain. An asynchronous assertion would reach the synchronous logic, the clock gates and running neighbours at any point of the cycle. The synchronized reset drives synchronous reset on the flops (the kit's scan flops have no asynchronous reset), forces every clock gate open and gates ``s_axis_tready`` and ``operand_valid`` after their flops.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - clears the pipeline, queue, writer and reader copies, reader, operand buffer, ``CONTROL``, ``STATUS``, frame registers and counters. Tables and bank contents are kept. No register access starts. An acknowledge already raised keeps its level, data and error until the synchronized request falls.
   * - ``rst_reg_n``
     - clears the request level, ``reg_ack`` and the held answer on the ``clk_reg`` side. The core keeps running, and its acknowledge falls with the synchronized request, so the interrupted access completes once or not at all.

The synchronized reset follows the pin by two to three cycles and lasts at least the pin's low time minus one cycle. A flop behind a gate is cleared at the second edge after the reset asserts, because the gate latches its forced enable in the low phase before that edge. The pin must therefore stay low for at least three cycles of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needed
     - Minimum low time
     - Margin
   * - ``rst_core_n``
     - 3 ``clk_core`` cycles, and 3 ``clk_reg`` cycles at power-up
     - 8 ``clk_core`` cycles and 4 ``clk_reg`` cycles
     - 5 ``clk_core`` cycles, so the reset net is timed as an ordinary single-cycle path from the synchronizer, and 1 ``clk_reg`` cycle
   * - ``rst_reg_n``
     - 3 ``clk_reg`` cycles, and 3 ``clk_core`` cycles for the core to see an interrupted request fall
     - 4 ``clk_reg`` cycles and 4 ``clk_core`` cycles
     - 1 cycle of each clock

A core reset alone does not need the register side to see it, because the core keeps a raised acknowledge through its reset and starts no new access until the reset ends. At power-up the request level of the register port is random until ``rst_reg_n`` has cleared it, three ``clk_reg`` edges after the pin falls. The core must still be in reset then, or a random request starts an access with random address and data, so the ``rst_core_n`` minimum includes four ``clk_reg`` cycles and both pins fall together at power-up. The ``rst_reg_n`` minimum includes four ``clk_core`` cycles so that the core sees the request of an interrupted access fall before the port can raise a new one. It covers ``clk_reg`` at 200 MHz or less, and so at most half the ``clk_core`` frequency.

Clock gating and scan
---------------------

Every register group with an enable sits behind a ``clock_gate`` wrapper around an ICG cell, whose test enable is ``scan_enable``. No gate drives more than one lane slice (about 32 flops), which keeps a buffer level out from under the gates and the stall within one gate level of every enable. The pipeline gates are enabled by (advance and incoming valid) or reset, with ``stall`` as a direct input to each enable.

Scan is stitched after synthesis into 12 chains. Eleven chains on ``clk_core`` are balanced to within one flop and one chain runs on ``clk_reg``. Chains do not cross clock domains and do not end on a synchronizer's first stage. Only the four reset-synchronizer flops stay outside the chains. The scan shift mode runs both clock ports at 10 ns.

Clocking
--------

Both clocks enter at the southwest corner. A trunk of LVT BUFx12f on M6 and M7 runs from the corner to the centre of the block, and the top two tree levels also use M6 and M7 (about 0.4 ps/um at SS, against 0.6 ps/um on M4 and M5). The SRAM clock pins join the register tree through their bank gates.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Budget
   * - wire from the corner to the farthest sink
     - about 290 um, about 120 ps
   * - insertion to the last branch
     - 270 ps
   * - insertion to any pin
     - 350 ps
   * - skew
     - 80 ps
   * - port registers from the mean
     - 50 ps

Power grid
----------

The cell rails run on M1 and M2, with straps on M5 and M6 over the standard cells and the macros. M7 straps carry the block's supply pins and are fed by the parent grid from M8 at points 24 um apart along each strap. Static drop stays within 3% on VDD and on VSS with each SRAM taken at 3 mW. The SRAM Liberty already charges 1.345 pJ per clock edge, and the bank clock gates keep idle SRAMs from being clocked, so the sign-off setting for macro power is chosen so that each SRAM totals at least 3 mW in the workload, which a script checks per instance from the power report.

Floorplan
---------

The block is about 1.6:1, wide along the data flow, at 48% starting utilization.

The outline was sized once, from the scan netlist of the first synthesis with four descriptor entries (record r002), and is fixed from then on. That netlist holds 8,841.7 um\ :sup:`2` of standard cells with every flop counted at the size of its scan twin, 2,247.2 um\ :sup:`2` of macros and about 117.6 um\ :sup:`2` of taps. At 48% utilization this is 23,347 um\ :sup:`2` of core, which at 1.6:1 rounds up to 3,580 sites by 448 rows, a core of 193.32 um by 120.96 um. A margin of 2.16 um on each side gives a die of 197.64 um by 125.28 um (24,760 um\ :sup:`2`), within the specification's outline goal of 24,800 um\ :sup:`2`. The floorplan script holds the site and row counts as fixed figures, so a later netlist cannot move the outline, and the base and the 1.0 GHz revision share it.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west band
     - stream pins, ``stream_skid``, ``order_front``, lanes 0 to 31 as horizontal slices from south to north in the order of their ``s_axis_tdata`` bits
   * - centre-west
     - ``benes_network``, whose middle stages run north-south across the lane height
   * - centre
     - ``bank_address``, stall logic, ``conflict_queue``
   * - east half
     - eight banks in two rows of four, flush with the north and south core edges, paired back to back (R0 and MY) so each pair's pin edges face a shared channel, with the crossbar, write registers and read registers in the street between the rows
   * - east edge
     - ``read_align``, ``operand_buffer``, operand pins
   * - southwest
     - register port, synchronizers, register file, ``clk_reg`` and reset pins

The SRAM pins sit on the macro's west edge on M4 with obstructions on M1 to M4, so the channels at the pin edges get soft placement blockages. Macros, pins, grid and clock tree are placed by scripts that find their objects by query. Signals route on M1 to M7.

Sizes and margins
-----------------

Memories
~~~~~~~~

A tile block is 64 rows of 64 bytes, 512 words of 8 bytes. Double buffering needs two blocks, 1024 words. Four words are written and four are read per cycle, and each bank takes one word per cycle on each port, so at least four banks are needed. Eight banks of ``fakeregfile_128x64`` (128 words of 64 bits, one read and one write port) give exactly two blocks with address bit 6 as the half, and leave four banks free in every write cycle for the crossbar. Each macro is 8.36 um by 33.6 um.

Queue and operand buffer
~~~~~~~~~~~~~~~~~~~~~~~~

The reference model counts the crossbar and queue cycle by cycle for every reference patch program (P = 2 to 32, C = 1, 2 and 4), 1024 beats each, with a new beat offered in every cycle.

.. list-table::
   :header-rows: 1

   * - Queue entries
     - Overall beats per cycle
     - Worst program
   * - 1
     - 0.938
     - 0.500 (P = 8, C = 2)
   * - 2
     - 1.000
     - 1.000
   * - 4
     - 1.000
     - 1.000

The P = 8, C = 2 program loses one word on every beat, so one entry is occupied in every cycle. Because a hold is decided on the entries free at the start of the cycle, one entry holds every second beat, and two entries are the least that sustain it. Four entries are built, which leaves room for programs with two losers per beat. An earlier estimate of 0.999 beats per cycle with four entries and 0.90 with one is not repeated by the model. With four entries no reference program ever holds, and with one entry only P = 8, C = 2 holds.

The operand buffer holds six entries, from the six-cycle credit loop above.

Cells and die
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated cells
   * - 32 quantizer lanes
     - 27,000
   * - permutation and descriptor table (6 entries)
     - 6,000
   * - skid and order front
     - 3,000
   * - address, crossbar, queue, write registers
     - 5,000
   * - read path and operand buffer
     - 4,000
   * - register port, register file, scale table
     - 2,500
   * - total before scan, tree and repair
     - about 47,500

One descriptor entry is 218 bits and their read selection, about 330 cells. ``DESCRIPTOR_ENTRIES`` is set by the first synthesis within 4 to 8, and never below the longest reference program (one entry), to bring the placed count nearest 50,000. A larger miss corrects this table, and the outline follows the synthesized area.

With an assumed mean of 0.155 um\ :sup:`2` per cell, to be replaced by the figure of the first synthesis, 50,000 placed cells take about 7,750 um\ :sup:`2`. The eight macros take 2,247 um\ :sup:`2`. At 48% utilization the core is about 20,800 um\ :sup:`2`, which at 1.6:1 is about 182 um by 114 um. The farthest sink is then about 296 um of wire from the southwest corner, in line with the clock budget.

Timing budget
~~~~~~~~~~~~~

Slow-corner cell figures from the kit's SS Liberty are 97 to 118 ps clock-to-output for a scan flop, 30 to 73 ps for one AO22, AOI22 or NAND2 level, 47 to 71 ps of enable setup and 40 to 66 ps of clock-to-output for a clock gate. The RTL is structured to close against 1.000 ns at placement, although the base is signed off at 1.0416 ns, because the ECO can only resize, swap Vt, buffer and move cells on at most 4% of instances.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate at SS
     - Slack at 1.000 ns
   * - stall: registers, about 6 levels, tree to about 300 clock-gate enables over 140 um, gate setup, gate clock lead, OCV and uncertainty
     - about 830 ps
     - about 170 ps
   * - permutation stage B1: 5 switch levels and 110 um of wire
     - about 500 ps
     - about 450 ps
   * - SRAM read (218 ps typical plus 10% derate), alignment, register
     - about 450 ps
     - about 500 ps
   * - operand buffer to port, against the 50% output budget and 50 ps register offset
     - about 220 ps of 500 ps
     - about 280 ps

The SRAM figure rests on a typical-only abstract model and is an estimate. The cell counts, the die size and the path figures are replaced by those of the first synthesis and placement.

Hierarchy
---------

The block is one flat level, so its flat timing is its own timing and no budget is shared between levels.

RTL freeze
----------

The RTL is frozen from the first whole sign-off run on (record r004). It passes its bench, the mutant draw and the coverage bars, and that run failed only on the power grid, which is not RTL. From here on an RTL change needs a reason from a report, a review or a failing test, and the reason is recorded in ``runs/``.

Frozen base
-----------

The base's logic, clock tree, macro placement, pins, outline and power grid are frozen from record r006 on. The frozen database and netlist are rebuilt by ``make final gds`` at commit 67f4b23, the last commit that changed the base's result, or at any later commit. Later commits changed shared layout scripts for other layouts (the second stepping's settings in f070190, 22545a3 and 41fcf2a) with every new setting defaulting to the base's behaviour, and a clean checkout of 0d21ccb rebuilt the base byte for byte (record r013). It writes ``build/final/rebun_tlp.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``, from which the 1.0 GHz revision starts. The build is deterministic at the fixed thread count: a clean build at a later commit gave the DEF, netlist, database and SPEF of record r007 byte for byte, and a GDS that differs only in its date records (record r009).

Timing-ECO revision
-------------------

The 1.0 GHz revision is a timing ECO on the frozen base's routed database, with no RTL change. Its functional mode runs ``clk_core`` at 1000 ps with 31.25 ps of setup uncertainty. Three percent of 1000 ps would be 30 ps, below the specification's floor of 31.25 ps for ``clk_core``, so the floor is kept and the uncertainty is slightly more than 3% of the period. Port budgets keep their shares of the period (40% for the stream port, 50% for the operand port), and the shift mode is unchanged. Each round may only swap a cell to another flavour or size of the same function, add buffers and move cells, on at most 4% of the base's instances, with at most 32% of the cells SLVT. A round saves its database under ``build/eco``, and ``eco/`` holds one script and one note for each round. The revision has its own sign-off configuration, which holds the ports, logic, clock tree, pins, pin order and outline to the frozen base and proves its netlist equal to the base's final netlist.

1.05 GHz revision
-----------------

The 1.05 GHz revision runs ``clk_core`` at 952.4 ps and is a second timing ECO under the same rules, with no RTL change. Its rounds start from the 1.0 GHz revision's final routed database, so the faster grade contains that revision's six swaps, and its touch count is taken against the frozen base (at most 4% of its 59,956 instances, or 2,398). Three percent of 952.4 ps is 28.6 ps, below the specification's floor of 31.25 ps for ``clk_core``, so the revision keeps 31.25 ps. Port budgets keep their shares of the period, and the shift mode is unchanged. Its databases are saved under ``build/fast`` and built by ``make fast-round1 fast-round2 fast-final fast-gds``, its scripts and notes are the ``fast_round`` files in ``eco/``, and ``signoff/rebun_tlp_fast.toml`` holds it to the frozen base as the 1.0 GHz revision's configuration does.

Hold at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~

The SRAM has one typical view, whose hold check is a flat 50 ps at every pin. The constraints derate the macro's own delays by 10% in place of the cells' 5% to cover the missing corners, but a derate does not reach timing checks, so a hold check at FF or SS rests on the typical figure alone. The SRAM input pins therefore keep 5 ps of hold slack at FF and SS, which is 10% of the view's 50 ps check, the same share as the derate on the macro's delays. The rounds aim at 8 ps on their own timing, because sign-off's extraction has read these pins up to 2 ps lower. The 1.0 GHz revision and the base keep their released figures (1.6 to 3.3 ps at FF on some write pins), and the integration notes say so.

The rounds also mend every other endpoint under 5 ps of hold, because a parent's flat timing can read hold inside a block a few picoseconds worse than the block alone.

Compact derivative
------------------

The compact derivative implements the base's synthesized netlist in a smaller outline, because the chip carries four copies of the block and every square micron counts four times. It runs ``clk_core`` at 1041.6 ps, keeps the base's constraints for both modes, and carries spare cells for later metal-only changes. Its own outline target, a die of at most 20,000 um\ :sup:`2` at about 60% starting utilization, takes the place of the specification's 48% for the derivative alone. The same cells cannot meet both, since at 48% they need a core of 23,347 um\ :sup:`2`. The floorplan check holds the derivative to its own target, the sign-off limits stay as they are, and the base keeps its 48% and its outline goal. Every other target of the specification holds for the derivative as for the base. The base and its two timing-ECO revisions are not changed by it, so the layout scripts take the derivative's figures from its settings file (``flow/compact.tcl``) and fall back on the base's. The derivative is built under ``build/compact`` by ``make compact-final compact-gds`` and has its own sign-off configuration, ``signoff/rebun_tlp_compact.toml``.

Outline and pins
~~~~~~~~~~~~~~~~

The areas are those of the first synthesis (section Floorplan): 8,841.7 um\ :sup:`2` of standard cells at scan size, 2,247.2 um\ :sup:`2` of macros and about 117.6 um\ :sup:`2` of taps, 11,206.5 um\ :sup:`2` in all. With the base's margin of 2.16 um on each side, a die of 20,000 um\ :sup:`2` leaves about 18,760 um\ :sup:`2` of core, so the starting utilization is about 60%.

The height is set by the west edge. It carries 518 pins on M4 (``clk_core``, ``rst_core_n`` and the 516 stream pins), and the stream pins run from 4 um above the core's south edge to 1 um below its north edge. Placed on every fourth M4 track (0.192 um) or wider, which leaves the parent three free tracks between neighbouring pins, as in the base, they need a core at least 5 + 515 x 0.192 = 104 um high. A pitch of three tracks (0.144 um) would allow a core of 79 um but leave the parent two free tracks between pins, and a second pin layer would make the parent's spine reach the stream port on two layers. The derivative keeps one layer and a pitch of four tracks or more.

The row count must also be a multiple of eight. The north banks sit flush with the core's north edge, and their M4 pins land on the M4 tracks (0.048 um pitch) only if the core height is a multiple of 2.16 um, as the base's 448 rows are. A trial outline of 412 rows (1.5:1) failed detailed routing at once because the 840 pins of the north banks lay between tracks. A core of 400 rows (108.0 um) gives a die 112.32 um high, so the die may be 178.06 um wide, and 3,217 sites (173.718 um) give a die of 178.038 um by 112.32 um, or 19,997.2 um\ :sup:`2`. The core is 1.61:1, close to the base's 1.6:1, and the starting utilization is 59.7%. The stream pins then step by 0.200 um on average (0.192 or 0.24 um on the tracks), the 260 operand pins on the east edge by about 0.41 um, and the 111 pins on the south edge (``clk_reg`` and ``rst_reg_n``, 84 register port pins and 25 scan pins) keep the base's positions and 0.384 um pitch and end 47.6 um from the southwest corner, inside the west third of that edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Compact derivative
   * - core (sites x rows)
     - 3,580 x 448, 193.32 x 120.96 um
     - 3,217 x 400, 173.718 x 108.0 um
   * - die
     - 197.64 x 125.28 um, 24,760 um\ :sup:`2`
     - 178.038 x 112.32 um, 19,997.2 um\ :sup:`2`
   * - starting utilization (first synthesis)
     - 48.0%
     - 59.7%
   * - west pin pitch (M4)
     - 0.192 or 0.24 um
     - 0.192 or 0.24 um
   * - street between the bank rows
     - 53.76 um
     - 40.8 um

Bank arrangement
~~~~~~~~~~~~~~~~

The base's global route was fullest (95%) next to the pin edges of the banks, where the write crossbar fans every word toward all eight banks and each bank's write and read wiring turns into its channel (record r003). Three things change with a shorter outline. The street between the bank rows loses a quarter of its height, and with it a quarter of its horizontal tracks on M2, M4 and M6. Over a bank only M6 runs horizontally, because the bank obstructs M1 to M4, so any east-west wire that does not fit in the street must cross the banks on M6. The read data (512 bits from the eight banks) and the channel logic that talks to the other pair both travel east, toward read alignment and the operand buffer in the east band. The candidates were judged at placement and global route:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Expected congestion
     - Judged by
   * - the base's (two rows of four at the north and south edges, back-to-back pairs, 18.36 um channels, 24.3 um east band)
     - the street's horizontal tracks fall by a quarter, so east-west wires spill onto M6 over the banks, first over the back-to-back banks of the west pair
     - overflow and the fullest gcells at global route, placed and routed setup at SS
   * - wider channels (21.6 um)
     - more room at the pin edges and for the channel logic, but the banks move 6.5 um west and the lanes lose that width
     - the same
   * - a taller outline (1.5:1, 412 rows)
     - 8% more street height, but 5 um less width for the lanes
     - the same
   * - one row of eight along the north edge
     - the widest street, but the row spans 140 um and covers the north end of the lanes and their stream pins
     - rejected before placement
   * - banks turned by 90 degrees
     - pins would face the street, but M4 pins on a horizontal edge are reached only from M5 over the bank
     - rejected before placement

Two causes showed in the trials (record r010). Detailed routing failed along the pin edges of some banks in every early trial, with hundreds of M4 and V4 violations, and the cause was the bank's x position, not the channel. The router reaches the M4 pins along an edge only when the edge lies a little past the last M5 track outside it. The base's edges lie 6 to 18 nm past it, by chance. In the trials, edges 36 to 44 nm past it left hundreds of violations each, and with every edge at 10 nm the violations fell to between none and 26, depending on the arrangement. The derivative holds every pin edge 10 nm past that track, which trims the channel to a multiple of the M5 pitch plus 20 nm and moves the west pair east by less than one pitch. Back-to-back banks that no longer abut are kept one more pitch apart, here 60 nm, because a narrower sliver breaks the end-of-line spacing of their obstructions.

Global routing then ranked the arrangements. The base's channels gave the most gcells over capacity, all along the pin edges of the two middle banks of each row, which stand back to back, where east-west wiring climbs to M6 to cross the banks. Wider channels moved the fullest place to the east band and left the fewest gcells over. The taller outline could not route, its north pins being off the tracks as above. The derivative therefore keeps two rows of four, flush with the north and south core edges and paired back to back as in the base, with the following figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - channel between the pin edges of a pair
     - 21.62 um (19.46 um of rows inside the halos)
   * - pairs (west edge of the mirrored bank)
     - 74.970 um and 113.370 um
   * - east band for read alignment and the operand buffer
     - 24.17 um (set at 24.3 um, less the pairs' shift)
   * - soft blockage at each channel mouth
     - 4.32 um on either side of the bank row's inner edge
   * - global placement density
     - 0.70

The narrower outline and the wider channels leave the lanes, the permutation and the front 71.7 um of width instead of the base's 97.8 um, so they fill that region more densely (61.9% of its rows at placement, against 49.0% in the base) and part of them spills into the street. The worst paths left are the lanes' quantizer products, whose launch and capture registers sit behind different clock gates. In the timer on the trials' global routes their launch clock arrived 47 to 77 ps after their capture clock, OCV derates included (30.4 to 66.1 ps on the released layout after extraction, integration notes, section Clock network), while the clock check reads the derivative's skew at SS, without derates, at 40.0 ps against a limit of 80 ps. The repair after the tree and on global routes therefore aims 60 ps and 50 ps past the setup uncertainty, where the base aims 20 ps and 10 ps.

Power grid
~~~~~~~~~~

The derivative keeps the base's grid: rails on M1 and M2, straps on M5 at 5.4 um, M6 at 10.8 um and M7 at 10.8 um, and the macro grid over the banks. The same power (about 56 mW in the workload) then falls on a fifth less area, so the current per strap and per rail segment rises by about a quarter. The base dropped 1.60% on its worst rail (record r009) with feed points every 24 um along each M7 strap, so the derivative was expected to drop about 2.0%. Sign-off read 1.55% (record r010), because the worst point of the base, SRAM bank 5, sits below a 15 um stub of M7 beyond the last feed row, which the shorter die cuts to 2 um. The parent feeds its 16 VDD and 16 VSS M7 straps at the same 24 um pitch. ``scripts/power_sources.py`` writes the feed points from the derivative's DEF into its sign-off configuration, where they are the sources of the drop analysis.

Clock tree
~~~~~~~~~~

The clock tree script is the base's: a trunk from the southwest corner to the load centre of ``clk_core``, one tap at the load centre of each quadrant, trees below the taps and the clock gates, and ``clk_reg`` from its port. The farthest sink is at most 173.7 + 108.0 = 282 um of wire from the corner, against 314 um in the base, so insertion should stay at or below the base's 290.9 ps at SS (limit 350 ps), with the same skew bound.

Spare cells
~~~~~~~~~~~

The derivative carries spare cells for later metal-only changes, in 54 clusters at the centres of a 9 by 6 grid over the core (a pitch of 19.30 um by 18.00 um). A row of banks with its channels holds only the banks' own pin registers, and its channels carry every bank pin, so a cluster whose grid point falls there moves to the nearer edge of the street, one row above or below any cluster already there. Each cluster holds the cells that a functional or timing change most often needs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Instance name
   * - INVx2
     - 2
     - ``spare_rR_cC_inv_a``, ``spare_rR_cC_inv_b``
   * - BUFx2
     - 1
     - ``spare_rR_cC_buf``
   * - NAND2x1, NOR2x1
     - 1 each
     - ``spare_rR_cC_nand2``, ``spare_rR_cC_nor2``
   * - AOI21x1, OAI21x1
     - 1 each
     - ``spare_rR_cC_aoi21``, ``spare_rR_cC_oai21``
   * - AO22x1 (a multiplexer with one of the inverters)
     - 1
     - ``spare_rR_cC_ao22``
   * - XOR2x1
     - 1
     - ``spare_rR_cC_xor2``
   * - INVx4, BUFx4 (for timing changes)
     - 1 each
     - ``spare_rR_cC_inv_x4``, ``spare_rR_cC_buf_x4``
   * - SDFHx1 scan flop
     - 1
     - ``spare_rR_cC_flop``
   * - ICGx1 clock gate
     - 1
     - ``spare_rR_cC_clock_gate``
   * - TIELOx1
     - 2
     - ``spare_rR_cC_tie_a``, ``spare_rR_cC_tie_b``

This gives 702 spare gates, flops and clock gates, about 1.1% of the block's cells, and 108 tie cells. R is the grid row from the south and C the column from the west. Every input of a cluster is tied low, the gates' inputs through ``tie_a`` and the flop's and clock gate's inputs (clocks, scan input and scan enable included) through ``tie_b``, so no tie cell drives more than 21 pins. Every output is left open. A metal-only change that needs a clocked spare flop takes the cluster's clock gate and connects its clock input to a nearby leaf of the clock tree. The spares are created after scan stitching, so no chain takes them. Every spare, tie cell and tie net is set dont_touch, so that repair leaves them alone, and since no spare sits on a clock net the tree builder never meets them. A metal-only change may use M1 to M7, as the block does. ``scripts/check_spares.py`` holds the layout to this scheme: the count against 0.8% to 1.5% of the cells, every cluster's mix, every point of the core outside the bank rows within 25 um of a cluster, every input on its cluster's tie cell, every output open and no spare in a chain.

Hold margins
~~~~~~~~~~~~

The derivative holds the margins set for the 1.05 GHz revision from its first hold repair: 5 ps of hold slack at every SRAM input pin at FF and SS, and 5 ps at every endpoint at FF, the scan inputs included. At SS the margin is set for the SRAM pins only, as for the 1.05 GHz revision, although the reason given there for every other endpoint at FF, a parent's flat timing reading a few picoseconds less, holds at SS as well. The base holds +3.7 ps at SS on a Benes scan input, and the derivative's figures are in record r010. The base's repair aimed 8 ps past the hold uncertainty on global routes, and sign-off read ``scan_in[7]`` 6.9 ps lower (+1.1 ps at FF) and an SRAM address pin 6.4 ps lower (+1.6 ps). The derivative's repair on global routes therefore aims 14 ps past the uncertainty. At the SRAM inputs it aims 5 ps further still, because their checks come from the typical-only view and sign-off has read them up to 2.5 ps below the flow's own extraction. For that repair only, the SRAM clock pins take a hold uncertainty of 13 ps, the SDC's 8 ps and the 5 ps above, in place of the SDC's 8 ps. A scripted step on the routed database would mend any endpoint left under 5 ps at sign-off, aiming at 8 ps as the 1.05 GHz rounds do.

Metal revision
--------------

Revision 2 of the register file (the Rebun-TLP interface specification, sections Table and frame register writes and Revisions) is made on the compact derivative's routed layout by its spare cells alone. No cell is added, removed, moved, resized or swapped, so only metal and via layers change, and the derivative's base layers serve a metal-only respin. As the requirements ask of an ECO, the frozen RTL and scripts stay as they are: revision 2 is a patch of a few lines of ``rtl/register_file.sv`` in ``eco/revision2.patch``, which make applies to a copy of the RTL in ``build/rtl_rev2`` (``make rtl-rev2``). The revision has its own configuration (``signoff/rebun_tlp_compact_metal.toml``), design file (``design_compact_metal.json``, which names the patched copy and gives the testbench the define ``REBUN_TLP_REVISION_2``), build folder (``build/compact_metal``) and make targets (``metal-cone``, ``metal-round``, ``metal-final``, ``metal-gds``, ``metal-own-checks``). Its reference netlist is the patched copy synthesized with the base's script and constraints (``build/synth_rev2``), so equivalence proves the changed layout against revision 2 and the RTL check reads revision 2's RTL. The four released layouts keep revision 1 and rebuild byte-identical. The base and its two timing revisions carry no spares, so revision 2 reaches them only through a new base-layer build, which this revision does not include.

Start and cone
~~~~~~~~~~~~~~

The round starts from a copy of the derivative's routed database and extraction (record r011). The equivalence checker compares revision 2's synthesis with the derivative's netlist register by register and lists the registers whose next state differs. Five registers differ, and the patch is written for exactly these. The stage stops if the list changes.

.. list-table::
   :header-rows: 1

   * - Register
     - Old data D
     - New data
   * - ``u_register_file.enable``
     - enable's next state
     - D and not R
   * - ``u_register_file.write_rejected``
     - write_rejected's next state
     - D or (D\ :sub:`enable` and R)
   * - ``u_register_port.response_error``
     - ``access_error``
     - D or (D\ :sub:`enable` and R)
   * - ``u_register_port.response_rdata[8]``
     - read data bit 8
     - D xor I
   * - ``u_register_port.response_rdata[9]``
     - read data bit 9
     - D xor I

R is ``(width == 0 or height == 0) and not enable``, and I is a read of ``ID`` (address 0, no write). The patch reads the old data of the enable flop rather than the request, because under R that data is already ``valid and write and CONTROL and wdata[0]`` with the synchronized core reset low. The RTL's refusal carries ``access_valid``, which holds the core reset low, so the two are equal for every state and not only for reachable ones. A read of ``ID`` always finds bit 8 set and bit 9 clear in the old data, so flipping both gives revision 2's value in every state. ``response_error`` and ``response_rdata`` are clocked through the clock gate of ``access_start``, so their data counts only in that cycle. The patch reads the inverted outputs of 14 flops (``width[11:0]``, ``height[11:10]``) and of the enable flop, the old data of the five registers, and three nets of the derivative found by their function: ``height[9:0]`` not zero (which the row counter's compare already forms), the ``register_hit and not write`` decode and the ``address[3:0]`` not zero decode. ``scripts/metal_cone.py`` finds them by simulating the routed netlist over 8,192 random states and writes them, with every equal copy, for the round.

Spare choice
~~~~~~~~~~~~

The patch is 22 gates: six pairwise NANDs, three NORs, a NAND, an inverter and a NOR for the width test, a NAND and a NOR for the height test, the OAI21 that forms not R, an inverter for R, three AO22 gates for the enable, the sticky flag and the error, and a NOR and two XOR2 gates for the ID bits. Each function may be made by several spare kinds, with unused inputs left on the cluster's tie cell at logic 0:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare kinds (pins)
   * - NAND2
     - NAND2; OAI21 with A1 and A2 joined; AOI21 with B tied low
   * - NOR2
     - NOR2; AOI21 with A1 and A2 joined
   * - AND2
     - AO22 with its pairs joined
   * - AO22, OAI21, XOR2
     - AO22, OAI21, XOR2
   * - inverter
     - either INVx2, then the INVx4

``eco/metal.tcl`` chooses the spares by query over the free clusters. A first choice takes the gates in order and gives each the free spare that least lengthens its nets, counted as half-perimeters of the cells on each net: the registers of the cone, the drivers and other loads of its inputs and the spares already chosen. Moves to other free spares and swaps between gates then shorten the total while they can. A spare of another kind than the function's own, and the INVx4 kept for timing changes, counts as 5 um further. The ``GEOMETRY`` and enable flops lie at x = 59 to 73 um, y = 8 to 13 um, beside cluster r0_c3, and the response flops at x = 36 to 53 um, y = 4 to 6 um. Cluster r0_c3 has only five gates of the NAND, NOR, AOI, OAI and AO kinds, so the patch spreads over the clusters around it. The round then frees the chosen spares' dont_touch, takes their inputs off the tie nets, connects them, moves each changed register's D pin to its gate, sets the spares dont_touch again, takes the wires off every touched net (the inputs' nets, the tie nets, the old data nets and the new nets) and reroutes them with incremental global routing and detailed routing at a pinned thread count. The spares chosen, the rerouted nets and the timing before and after are in the round's note (``eco/metal_round.rst``).

Layers and timing
~~~~~~~~~~~~~~~~~

The router routes signals on M2 to M7 and reaches cell pins on M1, so M1 to M7 and V1 to V6 may change, and nothing from V0 down. ``scripts/gds_layers.py`` compares the two GDS files layer by layer and fails if any layer from V0 down differs. The masks that a respin needs are those that it lists. The router can also move wires of untouched neighbours, which changes no base layer, and ``scripts/def_nets_changed.py`` lists those nets beside the round's own.

The new paths are of two kinds. Those from the ``GEOMETRY`` and enable flops run within ``clk_core`` through up to ten gates: the reused ``height[9:0]`` compare is itself a chain of nine levels, then the height NOR, the OAI21, the inverter and an AO22. They need about 560 ps of the 1,041.6 ps period at SS. Those from the ``clk_reg`` request registers cross into ``clk_core`` under the 1,000 ps bound on crossings, and the patch adds one AO22 or XOR2 to them and loads the enable flop's old data, which now feeds three AO22 gates, with more wire. They are now the longest at every changed register. The round's timer reads them at SS with 158 to 303 ps of slack left, and they lose up to 270 ps (``response_error``, which now waits for the enable flop's data), but the bound is conservative: the request fields are held for about two ``clk_core`` periods before the capture edge. Hold at the changed registers reads 60 ps or more at FF and 129 ps or more at SS in the round's timer. The round stops if setup at SS falls by more than 1 ps or hold falls under 5 ps anywhere, and sign-off holds the derivative's margins: setup at SS at its +74.1 ps, and 5 ps or more of hold at every endpoint at FF and SS and at every SRAM pin. A miss would be mended with spare buffers and inverters only.

Checks
~~~~~~

Sign-off's frozen check keeps base layers, pins, outline and clock tree against the derivative's routed DEF, and reports the cells added, removed, resized and moved (all zero) and the nets rerouted. ``scripts/check_spares.py --used`` finds the spares in use from their connections and holds them to the round's list, holds every other spare tied with its output open, and prints the count left; a spare taken off its tie net and a spare left out of the list are faults that fail it. The base's own checks (clock tree, SLVT share, SRAM power, scan shift and four-state runs on the routed netlist), the masks and nets lists, and an own equivalence run of the routed netlist against revision 2's RTL run on the changed layout (``make metal-own-checks``), and views of both modes pass the parent check.

Second stepping
---------------

The second stepping is the block of the chip's next set of base layers. It is built from synthesis on at 1.0 GHz, carries revision 2 of the register file in its logic and takes the compact derivative's outline, pins and supply straps, so the parent takes the derivative's abstract and grid unchanged. It is a new base-layer deliverable, not an ECO: the requirements' ECO rules (frozen logic and clock tree, a [frozen] table) bind the timing revisions of the released layouts, and the 1.0 GHz timing-ECO revision stays the released 1.0 GHz block of the first stepping. Revision 2 comes from the patched copy of the RTL (``make rtl-rev2``), synthesized with the frozen script against the 1.0 GHz constraints (``constraints/func_eco.sdc``: ``clk_core`` at 1000 ps with 31.25 ps of setup uncertainty, port budgets as shares of the period). The shift mode is the base's. The stepping has its own design file (``design_stepping2.json``), configuration (``signoff/rebun_tlp_stepping2.toml``), settings file (``flow/stepping2.tcl``), build folder (``build/stepping2``) and make targets (``mk/stepping2.mk``). Every limit of the specification holds as for the released layouts, the derivative's outline target replaces the 48% as for the derivative, and the configuration adds a goal of at most 57.4 mW on the workload power at TT, the derivative's 57.41 mW at 960 MHz (records r011 and r012). The workload, its window and the SRAM power setting are those of the other layouts, so every SRAM is still taken at 3 mW or more and the saving must come from the logic and the clock network.

The layout scripts are shared with the released layouts. Every new setting defaults to their behaviour, and the released layouts must rebuild byte for byte at every commit that changes a script (record r013).

What stays as in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline (178.038 x 112.32 um), the two rows of four banks and their channels, the pin positions, the M7 straps and the feed points, the twelve scan chains stitched by clock-gate group, the hold margins (14 ps past the uncertainty on global routes and 13 ps of hold uncertainty at the SRAM clock pins in that repair) and the trunk from the southwest corner are the derivative's. The 54 spare clusters sit at the derivative's grid points and are legalized with the other cells, so a cluster's cells may lie up to a few microns from their places in the derivative. The floorplan, clock, repair and finishing stages are the same scripts, and the stepping's settings file sources the derivative's and adds its own.

Measurement
~~~~~~~~~~~

The derivative's flow and settings, unchanged, were run at 1000 ps on revision 2's netlist through the clock tree and global routing (``make stepping2-measure``, ``build/stepping2_measure``). Its power and the derivative's at 960 MHz were estimated on their global routes with the workload's own activity (``make compact-power stepping2-measure-power``, ``mk/power.mk``). The estimate runs the bench's workload on the stage's netlist in the simulator, counts every net's toggles in the workload window, and has the timer compute power at TT from them, with the wires of the global routes estimated from placement. It leaves out the SRAM power setting (0.3 mW on each of the eight SRAMs, 2.4 mW in all). On the derivative's routed layout with its extraction it reads 55.37 mW against sign-off's 55.01 mW for the same instances, and on the derivative's global routes 55.39 mW, so sign-off reads about 2.02 mW above the estimate on global routes, the setting included. This offset was taken on one all-LVT layout, so a stepping with RVT cells must hold a reserve of 0.3 mW against it, and the goal of 57.4 mW is an estimate of 55.1 mW or less on global routes. The groups are the SRAMs, the clock tree's buffers, the clock gates, the power that the tree's drivers spend charging register clock pins, the registers themselves (their internal power, clock pins included, and their outputs), the other logic, the hold buffers and the leakage of every cell.

.. list-table:: Workload power at TT on global routes, estimate without the SRAM setting (mW, record r013)
   :header-rows: 1

   * - Group
     - Derivative, 960 MHz
     - Derivative's flow, 1.0 GHz, revision 2
     - Budget of the stepping
     - Source of the saving
   * - SRAMs
     - 20.76
     - 21.63
     - 21.63
     - none, the SRAMs' power follows the clock
   * - clock tree buffers
     - 6.25
     - 6.17
     - 5.90
     - fewer buffers, from the clock plan below
   * - clock gates
     - 1.62
     - 1.74
     - 1.70
     - RVT-like savings are not taken, the gates stay LVT; less clock wire below moved gates
   * - register clock pins
     - 1.53
     - 1.59
     - 1.57
     - the RVT flops' 3% lower clock-pin capacitance
   * - registers
     - 13.45
     - 13.87
     - 13.55
     - RVT flops, whose clock pins take 5 to 8% less energy a transition at TT
   * - other logic
     - 10.14
     - 9.69
     - 9.20
     - RVT cells (5 to 11% less energy a transition) and smaller cells where the slack allows
   * - hold buffers
     - 0.53
     - 0.53
     - 0.50
     - none, the repair keeps to delay cells
   * - leakage
     - 1.12
     - 1.12
     - 1.07
     - RVT cells; 1.03 mW is the SRAMs'
   * - total
     - 55.39
     - 56.34
     - 55.12
     -

At 1.0 GHz the derivative's flow takes 0.95 mW more than the derivative at 960 MHz, 0.87 mW of it in the SRAMs, whose power follows the clock. The saving of about 1.2 mW must therefore come from the logic and the clock network, where the derivative's own flow at 1.0 GHz spends 33.7 mW without the SRAMs' leakage.

Threshold-voltage plan
~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT, as for every released layout, because the frozen script is kept and the derivative's flow at 1000 ps held only about 22 ps of setup slack on global routes. The layout stages read the RVT libraries and LEF beside the LVT ones. After each setup repair, the slack left beyond the repair's margin is given to power, by smaller cells and by RVT twins (``repair_timing -recover_power``). At TT an RVT cell of the kit takes 5 to 11% less internal energy a transition than its LVT twin (7 to 13% for the plain buffers, 5.4% at a scan flop's clock pin at 31 ps of slew and 7.7% at 46 ps) and leaks about a tenth as much. At TT the cells' leakage is only 0.09 mW of the 1.12 mW, so the saving at TT comes from the internal energy, and the leakage saving shows at SS, where LVT cells leak 8.5 to 10.4 times as much as at TT. Hold repair keeps to the kit's delay cells, LVT and RVT, because RVT plain buffers, which it otherwise takes as slow buffers, spent 0.92 mW in a trial against 0.53 mW for delay cells. The clock tree's buffers and the clock gates stay LVT, to hold the insertion delay under 350 ps. RVT clock gates would save 12 to 13% of their energy and were not taken. No cell is SLVT.

Margins and binding paths
~~~~~~~~~~~~~~~~~~~~~~~~~

The repair aims 30 ps past the setup uncertainty after the tree and 20 ps on global routes, against 60 ps and 50 ps in the derivative, whose larger margins covered the lanes' late launch clocks at 960 MHz. At 1000 ps those margins cannot be reached without sizing up, which costs power. The derivative's routed layout at 1000 ps read 12.2 ps on global routes and 32.4 ps at sign-off, and its near-critical endpoints gained 11.7 ps at the median and lost at most 7.3 ps from global routes to sign-off, so 20 ps on global routes leaves sign-off about 13 ps or more above zero. The binding groups on global routes are the format and order registers into the lanes' ``q1_product`` (about 19 ps at SS), stage A's duplicate and row-busy registers of the stall loop (28 to 41 ps), the bank read-address gate enables (57 ps), the lanes' own paths (61 ps) and ``operand_ready`` into the operand buffer's entry gates (67 ps). The SRAM read paths keep over 600 ps. Power recovery spends slack down to the margin on every path, the stall loop included, which the architecture cannot pipeline, so a later change that lengthens the loop must take its slack back from the recovery.

Clock plan
~~~~~~~~~~

The clock study of the derivative (integration notes, section Clock network) found about 317 buffers padding the gated branches of the two west tap trees, and recommended holding the format and plane gates beside their registers and the lane region under one tap. The stepping takes both. Before legalization, every clock gate more than 10 um from the centre of its loads' clock pins is moved to that centre, so the trees below the gates need fewer levels and the launch clocks of the lanes leave from beside the lanes. Gates that clock an SRAM stay beside the macro's clock pin, where the placer put them, and the stage fails if legalization leaves any moved gate farther from its loads than before. The tap split keeps the whole west half, which holds the quantizer lanes, on one tap, and splits only the east half in two, so the lanes' launch and capture clocks share the branch below that tap. The tree builder balances the gated branches against each other in either case, and aims at a slew of 45 ps at SS in the derivative, while sign-off allows 60 ps at TT and the derivative read 31.4 ps there. The stepping aims at 65 ps at SS, 42 to 48 ps at TT by the libraries' ratio of TT to SS slews (0.65 to 0.74), so that fewer buffers drive the leaves. A slower clock edge raises each clock cell's energy a transition (4 to 6% for BUFx12f, 7 to 8% through a clock gate, 2.3% at an LVT flop's clock pin), which a trial with 14% fewer buffers more than repaid. Insertion stays under 350 ps and skew within 80 ps, and the built tree is judged by the clock check at every corner and mode.

Drop and scan
~~~~~~~~~~~~~

The SRAMs take 3.11 to 3.16 mW each at 1.0 GHz against 3.00 to 3.05 mW at 960 MHz, and the total power is held to the derivative's, so the drop scales to about 1.58% on VSS at bank 5 and 1.55% on VDD, against the 3% target. The feed points are the derivative's, and ``scripts/power_sources.py`` run on the stepping's DEF gives the same list. The shift mode, the chains and their order are unchanged by the gate moves, which come after stitching, and the RVT launch flops add hold on the shift paths.

Closing stage
~~~~~~~~~~~~~

Timing left under the margins on the routed database is closed by a scripted stage between the route and the outputs (``eco/close.tcl``, after ``eco/close_extract.tcl`` has extracted the routed layout in a session of its own). On the stage's own extraction it aims 3 ps past each sign-off margin: setup at SS of 3 ps or more, and hold of 8 ps or more at every SRAM pin at FF and SS and of 7 ps or more at every other endpoint at FF. It first swaps RVT cells on the failing setup paths back to LVT, the heaviest first, weighing each by its delay times the slack that its endpoints miss. A cell that launches or passes a hold path with less than 18 ps stays RVT, because an LVT scan flop's clock-to-output at FF is 8 to 10 ps shorter than its RVT twin's. It then puts a delay cell ahead of each endpoint still under its hold aim, as close to the pin as the rows allow, and stops on any setup loss under the aim. Added cells are legalized with every other cell held in place, and their nets are routed again. The stage lists what it changed and fails on any router marker.

Checks
~~~~~~

Each lever is judged on global routes with the workload's activity before detailed routing, and a run that misses the power budget there is not routed. The stepping's own checks (``make stepping2-own-checks``) are the derivative's (floorplan with the derivative's target, spare cells, clock tree, SLVT share, SRAM power, scan shift and four-state runs on the routed netlist), an equivalence run of the routed netlist against the stepping's synthesis and of that synthesis against revision 2's RTL, and the leakage of the derivative and the stepping at SS, TT and FF. Hand-off views of both modes are checked in the parent.
