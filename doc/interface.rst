Rebun-TLP interface specification
=================================

Rebun-TLP takes a 512-bit stream of BF16 samples, quantizes each sample to INT8 or FP8 E4M3, reorders the bytes of each beat into matrix-unit tile order and packs 128 beats into a 4096-byte tile block. Blocks are double-buffered in eight SRAM banks and read out as 32-byte operand beats. A register port on its own clock loads the scale table, the descriptor table and the frame registers.

This page specifies what is seen at the ports and registers. The pipeline, memories, floorplan and budgets are in the Rebun-TLP implementation plan.

Ports
-----

Every port is synchronous to the clock named in the table. ``clk_core`` runs at 960 MHz in the base release and the compact derivative, at 1.0 GHz in the timing-ECO revision and the second stepping, and at 1.05 GHz in the second timing-ECO revision. ``clk_reg`` runs at 200 MHz at most and is asynchronous to ``clk_core``. It may stop between accesses, while ``reg_req`` and ``reg_ack`` are low, but not during the low time of either reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_reg``
     - in
     - 1
     - 
     - Register port clock
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk_core``
     - 32 BF16 samples, sample i in bits 16i+15 to 16i
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - Beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk_core``
     - Bit 0 frame start, bit 1 row start
   * - ``operand_data``
     - out
     - 256
     - ``clk_core``
     - 32 bytes of one tile row, byte j in bits 8j+7 to 8j
   * - ``operand_valid``
     - out
     - 1
     - ``clk_core``
     - Operand beat valid
   * - ``operand_ready``
     - in
     - 1
     - ``clk_core``
     - Operand beat taken when high together with ``operand_valid``
   * - ``operand_last``
     - out
     - 1
     - ``clk_core``
     - Last beat of a tile block
   * - ``operand_frame_end``
     - out
     - 1
     - ``clk_core``
     - Last beat of a block closed by the frame's last beat, an early frame start or clearing ``CONTROL.enable``
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Request level
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Acknowledge level
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - Register address (32-bit words)
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_error``
     - out
     - 1
     - ``clk_reg``
     - Access refused, valid while ``reg_ack`` is high
   * - ``scan_enable``
     - in
     - 1
     - 
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 12
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - 
     - Scan chain outputs, low in functional mode

``scan_enable`` must be low in functional operation. The scan chains are stitched after synthesis, so the RTL reads no ``scan_in`` bit and drives ``scan_out`` low.

Stream port
-----------

The stream port follows AXI4-Stream. A beat transfers on a rising edge of ``clk_core`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` comes from a flip-flop and does not depend on ``s_axis_tvalid``. The block takes one beat per cycle when the bank writes do not collide and the operand port is not held. While ``CONTROL.enable`` is set, ``s_axis_tready`` is low only in the first two cycles after the write that sets it, in cycles that ``STALL_CYCLES`` counts and the five cycles after each run of them, and for one cycle after a frame start that closes an open block.

A frame is an image of C channels (1, 2, 4, 8 or 16), W pixels wide and H pixels high, sent in one of three orders:

.. list-table::
   :header-rows: 1

   * - Order
     - Samples of one row
     - Rows per frame
   * - planar
     - W samples of one channel. Plane 0 comes first, then plane 1 and so on.
     - H x C
   * - interleaved
     - W pixels of C samples each, channel fastest
     - H
   * - patch
     - one row of patches: W/P patches left to right, each patch P x P pixels in row-major order, each pixel C samples, channel fastest
     - H/P

Every row starts at sample 0 of a new beat. A row takes ceil(S/32) beats, where S is its number of samples, and the unused samples of its last beat must be zero. They are quantized like any sample and packed with the row. W and H must not be zero, and in patch order they must be multiples of P. A frame therefore has ceil(S/32) x R beats, where R is the number of rows per frame.

``s_axis_tuser[0]`` marks the first beat of a frame and ``s_axis_tuser[1]`` the first beat of every row, including the first row. The row start flag is checked against the geometry registers and never changes the packing. A beat of an open frame whose row start flag differs from the geometry (set where the beat is not the first of a row, or clear where it is) increments ``ROW_ERRORS`` and sets ``STATUS.row_error``. The frame start beat is the first beat of row 0. Discarded beats are not checked.

In interleaved and patch order, sample i of a beat belongs to channel i mod C. In planar order every sample of a beat belongs to the plane of its row (row index divided by H).

Frame delimiting
~~~~~~~~~~~~~~~~

After reset and after ``CONTROL.enable`` is set, the block waits for a frame start. Beats that arrive while no frame is open are accepted and discarded. They increment ``DROPPED_BEATS`` and set ``STATUS.dropped``. A beat with the frame start flag opens a frame. The frame ends after its last beat (the last beat of its last row), and beats after it are discarded until the next frame start.

A frame start that arrives before the open frame's last beat ends that frame early and sets ``STATUS.frame_short``. If a block is open, it closes as if the frame had ended, with ``operand_frame_end`` on its last operand beat. If the frame's last block has just closed after its 128th beat, only the flag is set. The new frame then opens a new block before its first beat is placed.

Clearing ``CONTROL.enable`` lowers ``s_axis_tready`` within two cycles. Every beat accepted before ``s_axis_tready`` falls is processed. If a block is open, it closes with ``operand_frame_end`` on its last operand beat, and the open frame is abandoned. ``STATUS.idle`` is set once ``CONTROL.enable`` is clear, every accepted beat has been written to the banks and no block is open. It is set at most 64 ``clk_core`` cycles after the later of the write that clears ``CONTROL.enable`` and the last accepted beat, unless an accepted beat waits for a row or a half that the reader has not taken. It reads 0 while ``CONTROL.enable`` is set. Beats after ``CONTROL.enable`` is set again are discarded until a frame start. Writing 1 to ``CONTROL.enable`` while it is set changes nothing.

Quantization
------------

Each sample x (BF16) of channel k is converted with the scale s (BF16) and the zero point z (signed 8-bit) of scale table entry k:

    y = convert(clamp(x * s) + z)

The product is exact. clamp() limits it to the range from -(1024 - 2^-12) to +(1024 - 2^-12). The sum is exact and is converted once, rounding to nearest with ties to even.

.. list-table::
   :header-rows: 1

   * - FORMAT.e4m3
     - convert()
   * - 0 (INT8)
     - round to an integer, saturate to -128 to 127, two's complement byte
   * - 1 (E4M3)
     - round to the nearest E4M3 value (bias 7, subnormals kept, smallest step 2^-9), saturate the magnitude to 448. A non-zero sum whose magnitude rounds to zero gives a zero with the sign of the sum (0x80 when negative). A zero sum gives 0x00. The code 0x7F or 0xFF (NaN) is never produced by a finite sum.

Special operands are handled as follows. A BF16 subnormal (exponent field 0) counts as zero, whatever its sign. An infinity times a non-zero operand is clamped like any large product. A NaN operand, or an infinity times zero (a subnormal included), gives the NaN result: 0x00 in INT8 and 0x7F in E4M3, whatever the zero point.

Packing
-------

Permutation
~~~~~~~~~~~

The 32 quantized bytes of a beat (byte i from sample i) pass through a Benes network of nine stages, each of sixteen 2x2 switches. Switch j of stage t takes the stage's positions 2j and 2j+1 and drives its positions 2j and 2j+1. With its setting at 0 it passes straight, with 1 it crosses. The setting of switch j of stage t is bit 16t+j of the entry's switch field.

Stage t+1 takes its inputs from stage t's outputs through a fixed wiring. For t = 0 to 3 let M = 32 >> t. Output position b + 2j + u of stage t, with b a multiple of M, j < M/2 and u in {0, 1}, drives input position b + u M/2 + j of stage t+1. For t = 4 to 7 the wiring is the inverse of the wiring after stage 7 - t: input position q of stage t+1 is driven by output position perm(q) of stage t, where perm is the mapping above for 7 - t. Stage 0 takes byte i at position i, and the outputs of stage 8 are the permuted bytes. Output byte 8k + m is byte m of output word k (k = 0 to 3).

Placement
~~~~~~~~~

A tile block is 64 tile rows of 64 bytes. A 9-bit word address a selects tile row a >> 3 and word column a mod 8, and byte m of the word is byte 8 (a mod 8) + m of its tile row. Word column c of tile row r is held in bank (c + r + (r >> 3)) mod 8, and two words collide when they fall in one bank.

Each descriptor entry gives, for each output word k, a byte mask and a 9-bit word offset, and gives one 9-bit step for the entry. Output word k of a beat goes to the word address

    a = (group_base + inner + offset_k) mod 512

and only its bytes whose mask bits are set are written. A word whose mask is zero writes nothing. group_base, inner and a group beat count are zero when a block opens. After every beat, inner advances by the step of the beat's entry (mod 512). When ``GROUP.beats`` is not zero, every ``GROUP.beats`` beats of the block set inner to zero and advance group_base by ``GROUP.step`` (mod 512).

The entry for a beat is ``PROGRAM.start`` + (n mod L), where n counts the beats of the frame from zero and L is the length field plus one. The sum is not wrapped, so it runs from 0 to 14. An entry index at or above the number of entries reads as all zeros (every switch straight, nothing written, step 0).

Within a block, writes to one byte land in stream order, and within one beat in word order, so the last write of a byte gives its content.

Blocks
~~~~~~

A block opens at the first placed beat of a frame, and at the beat after a block closes within the same frame. It closes after its 128th beat, after the frame's last beat, at an early frame start, or when ``CONTROL.enable`` is cleared with the block open.

Blocks are placed in the two halves of the banks alternately, and the first block after a core reset goes to half 0. The reader sends each closed block as the tile rows 0 to T, where T is the highest row written in the block (0 when none was written), two operand beats per row. Operand beat 0 of a row carries word columns 0 to 3 and beat 1 carries word columns 4 to 7, word column c in bytes 8c to 8c+7 of the beat's 32 bytes (counted from the first column of the beat). A row of the block that no word wrote reads as zeros. Bytes of a written row that no word of this block wrote return whatever the same half held at that place, which is the content left by earlier blocks in that half. Those bytes are undefined after power-up and are not cleared by reset.

``operand_last`` is high on the second beat of row T. ``operand_frame_end`` is high on that beat too when the block was closed by the frame's last beat, by an early frame start or by clearing ``CONTROL.enable``. Blocks are sent in the order in which they closed.

Each block's write to a bank row that the block before it in the same half wrote waits until the reader has taken that row, so a block is never overwritten before it has been read. The reader takes a row when it reads the row from the banks, at most six operand beats (three rows) ahead of the beats taken at the port. A block also places no word until the block before it in the same half has been handed to the reader. That handover takes place once that block has closed, every queued word of it has been written, and the reader has sent the block before it in the same half. A block whose reader is held by ``operand_ready`` stops the stream port once the writer reaches such a row or such a block.

Operand port
------------

``operand_valid``, ``operand_data``, ``operand_last`` and ``operand_frame_end`` come from flip-flops. A beat stays on the port, unchanged, until it is taken. ``operand_ready`` may be held low for any time. With ``operand_ready`` held high the port sends one beat per cycle, and starts the next block in the cycle after the last beat of the one before if the next block closed at least 24 ``clk_core`` cycles before that beat, not counting cycles that ``STALL_CYCLES`` counts.

Register port
-------------

Handshake
~~~~~~~~~

An access is a four-phase handshake on levels, sampled and driven on rising edges of ``clk_reg``:

1. The initiator drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``. It holds them until ``reg_ack`` is high.
2. The block performs the access once and raises ``reg_ack`` with ``reg_rdata`` and ``reg_error``. They hold while ``reg_ack`` is high.
3. The initiator lowers ``reg_req``.
4. The block lowers ``reg_ack``. The initiator may raise ``reg_req`` again in the cycle after it sees ``reg_ack`` low.

``reg_req`` must not be raised while ``reg_ack`` is high. An access takes about three ``clk_reg`` cycles and three ``clk_core`` cycles for each of the four phases. ``reg_rdata`` is zero for a write and for a refused access.

Resets
~~~~~~

``rst_core_n`` and ``rst_reg_n`` may be asserted at any time, apart or together. Each is synchronized in its own clock domain, both when it asserts and when it releases, so the logic behind it enters and leaves reset two or three cycles of its clock after the pin changes. The minimum lengths below cover the synchronizer, one cycle of reset on every flip-flop with every clock gate open, and the register handshake.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What it keeps
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles and 4 ``clk_reg`` cycles
     - every pipeline stage, the conflict queue, the row flags, the reader, the operand buffer, ``CONTROL``, ``STATUS``, the frame registers and the counters
     - the scale and descriptor tables, the bank contents, and an acknowledge already raised to the register port
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles and 4 ``clk_core`` cycles
     - the register port's request, ``reg_ack``, ``reg_rdata`` and ``reg_error``
     - everything in the ``clk_core`` domain

At power-up both pins must be low together for their minimum times. The ``clk_reg`` part of the ``rst_core_n`` minimum keeps the core in reset until the register port has cleared its request, so a request level left at random by power-up never starts an access.

While ``rst_core_n`` holds the core in reset, ``s_axis_tready`` and ``operand_valid`` are low and no register access starts. Between the pin falling and the core entering reset, both ports keep working. A stream beat accepted in those cycles is lost with the rest of the pipeline, and an operand beat taken in them is a valid beat of its block. A register access whose acknowledge the core had already raised keeps that acknowledge, its read data and its error until the request falls, so it completes once with its own data. An access whose request reached the core during its reset is performed after the reset ends. A write performed just before a core reset is cleared by that reset if it targets a register that the reset clears.

While ``rst_reg_n`` holds the register port in reset, ``reg_ack`` is low and requests are ignored. With ``clk_reg`` at 200 MHz or less, and so at most half the ``clk_core`` frequency, its minimum lets the core see the request of an interrupted access fall before the port can take a new one. An access in flight when ``rst_reg_n`` asserts has been performed once or not at all, and the initiator must repeat it. After ``rst_reg_n`` releases, a request raised in the first cycle is taken and completes normally once the core has finished the interrupted handshake. A request that is still high when the reset ends is taken in the same way.

After a core reset ``CONTROL.enable`` is clear, so ``s_axis_tready`` stays low until software sets it, and beats are then discarded until a frame start. A register port reset alone leaves the stream and operand ports running. Tables keep their contents through both resets, and are undefined after power-up until written.

Registers
~~~~~~~~~

Addresses count 32-bit words. Bits not listed read as zero and are ignored on writes. An address not in the table, a write to a read-only register, a refused table or frame register write and, in revision 2, a refused write of ``CONTROL.enable`` all complete with ``reg_error`` high, and the target register keeps its value. The last two also set ``STATUS.write_rejected`` (section Table and frame register writes); the first two change no register. Reads have no side effects.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x52540000 + 256 R + E
     - [31:16] 0x5254, [15:8] R, the revision of the register file (1 or 2, see Revisions), [7:0] E, the number of descriptor entries
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] enable. In revision 2 a write that sets it while ``GEOMETRY`` holds a width or a height of zero is refused.
   * - 0x0002
     - ``STATUS``
     - RO and W1C
     - 0x1
     - [0] idle (RO), [1] write_rejected, [2] row_error, [3] frame_short, [4] dropped. Bits 1 to 4 are sticky and cleared by writing 1.
   * - 0x0003
     - ``GEOMETRY``
     - RW, frame
     - 0
     - [11:0] width W, [27:16] height H
   * - 0x0004
     - ``FORMAT``
     - RW, frame
     - 0
     - [2:0] channels_log2 (0 to 4), [5:4] order (0 planar, 1 interleaved, 2 patch), [10:8] patch_log2 (1 to 5), [12] e4m3
   * - 0x0005
     - ``PROGRAM``
     - RW, frame
     - 0
     - [2:0] start entry, [6:4] length minus one
   * - 0x0006
     - ``GROUP``
     - RW, frame
     - 0
     - [7:0] beats, [24:16] step
   * - 0x0008
     - ``ACCEPTED_BEATS``
     - RO
     - 0
     - beats placed in blocks
   * - 0x0009
     - ``DROPPED_BEATS``
     - RO
     - 0
     - beats discarded outside a frame
   * - 0x000A
     - ``BLOCKS``
     - RO
     - 0
     - blocks closed
   * - 0x000B
     - ``FRAMES``
     - RO
     - 0
     - frames ended by their last beat
   * - 0x000C
     - ``ROW_ERRORS``
     - RO
     - 0
     - beats with a wrong row start flag
   * - 0x000D
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles in which an accepted beat was held in the pipeline by a bank conflict, an unread row or a half not yet handed to the reader
   * - 0x0100 + k
     - ``SCALE[k]``
     - RW, table
     - none
     - k = 0 to 15: [15:0] scale (BF16), [23:16] zero point (signed)
   * - 0x0200 + 16e + w
     - ``DESCRIPTOR[e]``
     - RW, table
     - none
     - e below E, w = 0 to 8, fields below

Counters are 32 bits wide and wrap. channels_log2 values 5 to 7 act as 4, order 3 acts as interleaved, and patch_log2 0 acts as 1 and 6 or 7 as 5, and read back as written.

.. list-table:: Descriptor entry words
   :header-rows: 1

   * - w
     - Fields
   * - 0 to 3
     - switch settings 32w to 32w+31
   * - 4
     - [15:0] switch settings 128 to 143
   * - 5
     - [8k+7:8k] byte mask of output word k, bit m for byte m
   * - 6
     - [8:0] offset of word 0, [24:16] offset of word 1
   * - 7
     - [8:0] offset of word 2, [24:16] offset of word 3
   * - 8
     - [8:0] step

Table and frame register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers marked table or frame are written only while ``CONTROL.enable`` is clear and ``STATUS.idle`` is set. A write to them at any other time is refused with ``reg_error`` and sets ``STATUS.write_rejected``, and the register keeps its value. ``STATUS`` writes are always taken, and so are ``CONTROL`` writes in revision 1. Reads of every register are always taken. Software sets up a frame by clearing ``CONTROL.enable``, waiting for ``STATUS.idle``, writing the tables and frame registers, and setting ``CONTROL.enable``.

A width or a height of zero is not a valid geometry, and the block's framing with it is undefined: the row and column counters then take the field as 4,096 and more, so the frame's last beat comes only after 65,536 beats or more (about 2\ :sup:`32` beats with both fields zero, some 4.5 s at 960 MHz), and ``FRAMES`` and ``operand_frame_end`` count ends that match no frame of the sender. ``GEOMETRY`` resets to zero with the core, so software that sets ``CONTROL.enable`` after a core reset before it writes ``GEOMETRY`` gets such a frame. Revision 1 leaves this to software. Revision 2 refuses it in hardware:

- A ``CONTROL`` write with bit 0 set, taken while ``CONTROL.enable`` is clear and ``GEOMETRY`` holds a width of zero, a height of zero or both, is refused. It completes with ``reg_error`` high, sets ``STATUS.write_rejected``, and ``CONTROL.enable`` stays clear.
- Writing 0 to ``CONTROL.enable`` is taken as before, whatever ``GEOMETRY`` holds. So is a write of 1 once ``GEOMETRY`` holds a width and a height of one or more: the write that sets enable after a good ``GEOMETRY`` write is taken. Revision 2 refuses only zero fields. Other geometries that the formats do not allow, such as a height below the patch size in patch order, remain for software to avoid, in both revisions.
- The condition cannot arise while ``CONTROL.enable`` is set: enable is only set by a write that finds a width and a height of one or more, ``GEOMETRY`` is a frame register and so is not written while enable is set, and a core reset clears enable in the same cycle as it clears ``GEOMETRY``. A write of 1 while enable is already set is taken and changes nothing.
- An enable write in flight when ``rst_reg_n`` asserts has been performed once or not at all, as the section Resets says. If it was performed and refused, ``STATUS.write_rejected`` is set and ``CONTROL.enable`` is clear although the initiator saw no ``reg_error``. Software that repeats the write after writing ``GEOMETRY`` clears the flag by writing 1 to it.
- An enable write whose request reaches the core while ``rst_core_n`` holds it in reset is performed in the first cycle after the reset ends (section Resets). It finds ``GEOMETRY`` cleared by that reset, so revision 2 refuses it: ``reg_error`` high, ``STATUS.write_rejected`` set and ``CONTROL.enable`` clear. Revision 1 takes it and sets enable.
- An enable write performed before the core enters reset is refused or taken by the ``GEOMETRY`` that it finds, and its answer, ``reg_error`` included, keeps that outcome. The reset then clears ``CONTROL.enable`` and ``STATUS``.

Revisions
~~~~~~~~~

``ID[15:8]`` gives the revision of the register file; the rest of ``ID`` is the same in both, with E = 4 descriptor entries in every layout. Software reads ``ID`` once after reset and keeps to the revision it finds: with 1 it writes ``GEOMETRY`` before it sets ``CONTROL.enable``, as the set-up order above already does; with 2 it may also check ``reg_error`` of the enable write, or ``STATUS.write_rejected``, for an enable refused for an empty geometry. The two revisions differ in nothing else: ports, timing, reset values other than ``ID``, and every other register behave alike.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - Layouts
   * - 1
     - 0x52540104
     - the base at 960 MHz, its two timing revisions at 1.0 GHz and 1.05 GHz, and the compact derivative
   * - 2
     - 0x52540204
     - the compact derivative's metal revision, changed in its metal and via layers only, and the second stepping at 1.0 GHz, which carries it in its logic

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two words of one beat to one bank
     - The lower word index is written first. The other waits in the conflict queue.
   * - Two words of one beat to one address
     - Both are written, in word order, so the higher word's bytes win where the masks overlap.
   * - Queued words and a new beat's words to one bank
     - Queued words are written first, oldest first. Words of later beats never pass a queued word of the same bank, so writes to one address land in stream order.
   * - New words and a full queue
     - The beat waits and the stream port stops. Whether it waits depends only on the queue's contents at the start of the cycle.
   * - A beat and a row that the previous block in the same half wrote, not yet taken by the reader
     - The beat waits, and none of its words is written or queued, until the reader has taken that row.
   * - A block's first beat and a half not yet handed to the reader
     - The beat waits, and none of its words is written or queued, until the half's previous block has been handed over.
   * - A read and a write to one half
     - Never at one row. A row that the half's previous block wrote is written only after the reader has taken it, and a row is read only after its block has closed and every queued word of the block has been written.
   * - Frame start and an open block
     - The open block closes first, marked as the frame's end, and the frame start beat opens a new block.
   * - Table or frame register write and ``CONTROL.enable`` or beats in flight
     - Refused unless enable is clear and idle is set.
   * - Register access and ``rst_core_n``
     - No access starts in reset. An acknowledge already raised stays until the request falls. A request raised during the reset is served after it.
   * - Register access and ``rst_reg_n``
     - The access is performed once or not at all. ``reg_ack`` stays low during the reset.
   * - ``CONTROL.enable`` cleared during a frame
     - Beats in flight are packed, the open block closes as a frame end, and the rest of the frame is discarded.
   * - Enable write and a ``GEOMETRY`` width or height of zero (revision 2)
     - Refused with ``reg_error``, ``STATUS.write_rejected`` set, enable stays clear. Revision 1 takes it.
   * - Enable write raised during ``rst_core_n`` (revision 2)
     - Served in the first cycle after the reset, against the cleared ``GEOMETRY``, so refused.
