Rebun-TLP integration notes
===========================

Rebun-TLP is delivered as one hard macro, ``rebun_tlp``, in ASAP7. The chip places four copies, one per host ingest stream, each between the stream preprocessor on its west side and the matrix-unit operand buffer on its east side. The port behaviour is given in the Rebun-TLP interface specification, and the internal design in the Rebun-TLP implementation plan.

Ports and budgets
-----------------

External delays are given as a share of the clock period and apply in the functional mode. The base release runs ``clk_core`` at 1.0416 ns and the ECO revision at 1.000 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - External delay
     - At 1.0416 ns
     - Load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``
     - west
     - ``clk_core``
     - 40% input
     - 417 ps
     - 4 fF
   * - ``s_axis_tready``
     - west
     - ``clk_core``
     - 40% output
     - 417 ps
     - 4 fF
   * - ``operand_data``, ``operand_valid``, ``operand_last``, ``operand_frame_end``
     - east
     - ``clk_core``
     - 50% output
     - 521 ps
     - 10 fF
   * - ``operand_ready``
     - east
     - ``clk_core``
     - 50% input
     - 521 ps
     - 4 fF
   * - ``reg_*``
     - south, near the clock corner
     - ``clk_reg``
     - 45% of 5.0 ns
     - 2.25 ns
     - 4 fF
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - south
     - none in functional mode, both clocks at 10 ns in shift
     - 40%
     - 4.0 ns in shift
     - 4 fF

Inputs are characterized as driven by a BUFx2 cell. Every output of the block comes from a flop, and ``s_axis_tready`` does not depend on ``s_axis_tvalid`` and ``operand_valid`` does not depend on ``operand_ready``, so the parent may register either side without a combinational loop. ``scan_out`` is low in functional mode.

Clocks
------

``clk_core`` and ``rst_core_n`` enter on the west edge at the southwest corner, and ``clk_reg`` and ``rst_reg_n`` on the south edge at the same corner. The two clocks are asynchronous, and every crossing between them is inside the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay in the block
     - Skew in the block
   * - ``clk_core``
     - 1.0416 ns (base), 1.000 ns (ECO)
     - at most 350 ps
     - at most 80 ps
   * - ``clk_reg``
     - 5.0 ns
     - as built, reported per release
     - as built

The four copies sit on one clock spine. The parent balances the spine to the block's insertion delay, which is reported for every release at each corner, so that the port registers of all four copies meet the preprocessor and the operand buffer within the same budget. The port registers are held within 50 ps of the block's mean insertion. In scan shift both clock ports run at 10 ns.

Resets
------

Both resets are active low and may be asserted and released at any time, apart or together, without regard to the clocks. Each is synchronized inside the block on both edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Parent's duty
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles and 4 ``clk_reg`` cycles
     - keep both clocks running for the whole low time, and at power-up assert it together with ``rst_reg_n``
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles and 4 ``clk_core`` cycles
     - keep both clocks running for the whole low time, and repeat any register access that was in flight

A stream beat accepted in the two to three cycles after ``rst_core_n`` falls is lost, so the preprocessor must treat a core reset as the end of the frame it was sending and restart with a frame start after software sets ``CONTROL.enable`` again. The operand consumer must discard a partly received block when it sees the reset, since the block's remaining beats are not sent. Bank contents and tables are kept through both resets and are undefined after power-up until written.

Register port
-------------

The register port is a four-phase level handshake on ``clk_reg``. The initiator drives address, write and data with ``reg_req`` and holds them until ``reg_ack`` rises. It then lowers ``reg_req``, waits for ``reg_ack`` to fall and may start the next access one cycle later. An access takes about three ``clk_reg`` cycles and three ``clk_core`` cycles for each phase. Software must clear ``CONTROL.enable`` and wait for ``STATUS.idle`` before writing the tables or the frame registers, because such writes are otherwise refused with ``reg_error``.

Power
-----

The block's supply pins are its M7 straps, and no signal uses a layer above M7. The parent grid feeds every M7 strap from M8 at points 24 um apart along the strap. These points are the sources of the block's static IR drop analysis, which holds the drop within 3% on VDD and on VSS, and the pitch will be refined together with the parent grid. The parent's own drop down to M8 adds to the block's, so the two must share the chip's drop budget.

Scan
----

Scan is stitched after synthesis into 12 chains, with ``scan_in[i]`` and ``scan_out[i]`` at the ends of chain i. Eleven chains run on ``clk_core`` and are balanced to within one flop, and one runs on ``clk_reg``. The chain of each clock and the chain lengths are set by the first scan insertion and delivered with the netlist. ``scan_enable`` is also the test enable of every clock gate and must be low in functional mode. The four reset-synchronizer flops are not on a chain, so the resets must be held inactive during shift.
