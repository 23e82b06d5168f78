r003: clock tree, routing and GDS
=================================

The placed layout of r002, with the scan outputs gated by ``scan_enable``, was taken through the clock tree, repair against both corners, global and detailed routing, fill and the GDS merge (``make final gds picture-final clock-check``).

The clock enters at the southwest corner. A BUFx12f at the ``clk_core`` pin drives a trunk to a BUFx16f at the load centre (89, 59 um), which feeds one BUFx12f tap at the load centre of each quadrant. Trunk and spine carry a double-spacing rule and run mostly on M6 and M7. The tree builder gives no tree to a net behind a clock gate unless it is named, and it does not balance separate nets against each other, so it is run twice: first on the 488 gate nets, then on the four tap nets and ``clk_reg``, with a skew bound of 40 ps. Naming gate and tap nets together in one call gave 169 ps of skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_core`` insertion, max (ps)
     - 293.0
     - 221.5
     - 181.5
   * - ``clk_core`` skew (ps)
     - 34.2
     - 25.7
     - 21.8
   * - port registers from the mean (ps)
     - 14.4
     - 11.0
     - 9.0
   * - worst setup slack, extracted (ps)
     - +43.3
     - +219.8
     - positive
   * - worst hold slack, extracted (ps)
     - +26.0
     - +13.0
     - +8.2

The clock figures come from the project's clock-tree check (``make clock-check``), which holds insertion to 350 ps, skew to 80 ps and the port registers to 50 ps of the mean in both modes. It was seen to fail with a tighter skew limit (``make clock-check MAX_SKEW_PS=20`` printed ``FAIL func slow: skew 34.8 ps is over 20 ps``).

Global routing ended with no overflow after two extra iterations (first routes 726 tracks over, then 12, then 1, then none); the tightest place, at (127.7, 93.5) um where the two middle north banks meet, reached 95% of what detailed routing can fill. Detailed routing left no marker, and the router's checker found none on the final database.

.. list-table::
   :header-rows: 1

   * - Cells of the final layout
     - Count
     - Area (um2)
   * - sequential
     - 12,138
     - 4,434
   * - logic
     - 30,912
     - 3,881
   * - inverters
     - 9,207
     - 415
   * - repair buffers and inverters
     - 12,682
     - 1,020
   * - clock buffers, clock gates
     - 1,058, 488
     - 257, 342
   * - standard cells in all (fill and taps aside)
     - 66,504
     - 10,355
   * - macros
     - 8
     - 2,247

Hold repair added about 8,700 buffers, 7,711 of them after the tree. Most sit on inputs whose minimum delay is zero against the mean clock arrival while their registers are clocked later than the mean, and on scan shift paths from one flop's output straight into the next flop's scan input. Utilization rose from 48.8% to 54%. SLVT share is 0%, because only LVT Liberty is loaded.

.. image:: ../doc/images/final.png
   :width: 600

Not run here: the whole sign-off (record r004), equivalence of the routed netlist, power and drop.
