1.05 GHz round 2: hold margin at the SRAM pins
===============================================

Round 2 starts from round 1 and gives the SRAM input pins the hold margin that the plan sets for the macro's typical-only view, 5 ps at FF and SS, aimed at 8 ps on the round's own timing. Every other endpoint under 5 ps of hold is mended in the same way. ``make fast-round2`` runs ``eco/fast_round2.tcl`` and writes ``build/fast/round2``.

The SRAM pins that one net drives take one delay cell together, placed 1 um west of the first pin and legalized with every other cell locked, because a cell ahead of only some of them would take load off the net and make the others faster. Each new cell starts as a BUFx2 and steps through HB1xp67, HB2xp67 and HB3xp67 until every pin that it drives reaches 8 ps. The HB cells are barred from use in the flow, and the round frees them for these cells only. Fill within 5 um of each new cell is taken out and placed again after legalization, and the nets of the new cells are routed again in an incremental session.

All figures below come from the round's own timing on its extraction, unless a row names the sign-off run.

Endpoints
---------

Before the round, 16 SRAM pins on 8 nets and ``scan_in[7]`` were under the aim at FF. The hold figures are the worst pin of each net at FF or SS, as placed, before routing.

.. list-table::
   :header-rows: 1

   * - Net drives
     - Pins
     - Cell
     - Hold before (ps)
     - Hold after (ps)
     - Setup after (ps)
   * - bank 7 ``waddr_in[0]``
     - 1
     - HB1xp67
     - +1.4
     - +14.8
     - +658.9
   * - Benes network scan input, from ``scan_in[7]``
     - 1
     - BUFx2
     - +1.5
     - +17.8
     - +361.2
   * - bank 5 ``wdata_in[50]``
     - 1
     - HB1xp67
     - +4.0
     - +15.4
     - +677.0
   * - bank 5 ``wdata_in[56]``
     - 1
     - HB1xp67
     - +4.3
     - +16.3
     - +674.8
   * - bank 1 ``waddr_in[1]``
     - 1
     - BUFx2
     - +6.3
     - +15.0
     - +673.8
   * - bank 4 ``wmask_in[8]`` to ``[15]``
     - 8
     - BUFx2
     - +6.7
     - +32.4
     - +621.0
   * - bank 1 ``wdata_in[61]``
     - 1
     - BUFx2
     - +7.0
     - +20.5
     - +666.8
   * - bank 6 ``wmask_in[8]`` to ``[15]``
     - 8, of which ``[12]`` and ``[13]`` were under the aim
     - BUFx2
     - +7.9
     - +30.8
     - +618.2
   * - bank 0 ``wdata_in[63]``
     - 1
     - BUFx2
     - +7.9
     - +15.0
     - +662.4

After routing, the worst SRAM pin holds +8.1 ps at FF, and the worst hold endpoint of the revision is +5.7 ps at FF and +21.4 ps at SS.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Instances
     - This round
     - Against the frozen base (59,956)
   * - added
     - 9
     - 9
   * - swapped to SLVT, same size
     - 0
     - 288 (rounds 1 of both revisions)
   * - resized or moved
     - 0
     - 0
   * - all touched
     - 9
     - 297 (0.50%)

18 nets were routed again. 194 fill and decap cells were taken out around the new cells and the gaps filled again. The router left no marker.

.. list-table::
   :header-rows: 1

   * - Figure, round's timing
     - Before
     - After
   * - hold, worst at FF
     - +1.4 ps (bank 7 ``waddr_in[0]``)
     - +5.7 ps
   * - hold, worst SRAM pin at FF
     - +1.4 ps
     - +8.1 ps
   * - hold, worst at SS
     - +5.4 ps (``scan_in[7]``)
     - +21.4 ps
   * - setup, worst at SS
     - +20.1 ps
     - +20.1 ps

What was left
-------------

No endpoint is under 5 ps of hold and no SRAM pin under 8 ps on the round's timing. The delay cells cost the SRAM write paths 14 to 70 ps of setup, out of more than 600 ps. ``scan_in[7]`` now holds more margin in the block, but its hold at the parent still depends on the parent's driver, and the integration notes give its figure.
