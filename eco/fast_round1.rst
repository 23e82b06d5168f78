1.05 GHz round 1: setup margin by threshold swaps
==================================================

Round 1 of the 1.05 GHz revision starts from the 1.0 GHz revision's final database and extraction and times the functional mode of ``constraints/func_fast.sdc`` (952.4 ps, 31.25 ps of setup uncertainty) at SS. It swaps LVT cells on the paths under 20 ps to their SLVT twins, which keep footprint and pins, so no cell moves and no net is routed again. ``make fast-round1`` runs ``eco/fast_round1.tcl`` and writes ``build/fast/round1``.

Each pass weighs every LVT cell on the paths under the margin by its stage delay times the slack that its endpoint misses, summed over the paths, and swaps the heaviest few (an eighth of the failing endpoints, 4 to 40 cells). Cells that many failing paths share, such as the ``FORMAT.order`` fan-out and each lane's zero-point add, so go first. A cell whose output lies on a path within 10 ps of a hold miss, at FF or SS, stays LVT. Once no endpoint is under the margin, each swap is taken back in turn, the lightest first, and kept back if no path through the cell falls under the margin. A last set of passes then restores any endpoint that the take-backs left under it.

All figures below come from the round's own timing on its extraction, unless a row names the sign-off run.

Endpoints
---------

The plan of the round is in record r008. The round took all 302 endpoints under 20 ps to 20.1 ps or more, in 38 passes. 408 cells were swapped, 126 of them were taken back, and 282 swaps stayed.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Worst before (ps)
     - Worst after (ps)
   * - Q3 values
     - 223
     - -26.7
     - +20.1
   * - Q1 products
     - 61
     - -26.4
     - +20.1
   * - other quantizer (``q1_large``)
     - 16
     - -4.7
     - +21.1
   * - statistics counters
     - 2
     - +13.8
     - +29.3
   * - stall loop (worst endpoint, not changed)
     - 0
     - +20.5
     - +20.5

.. list-table::
   :header-rows: 1

   * - Worst endpoints before
     - Before (ps)
     - After (ps)
   * - ``g_lane[4].u_lane.q3_value[11]``
     - -26.7
     - +21.3
   * - ``g_lane[24].u_lane.q1_product[14]``
     - -26.4
     - +20.8
   * - ``g_lane[16].u_lane.q1_product[15]``
     - -26.3
     - +20.4
   * - ``g_lane[29].u_lane.q3_value[1]``
     - -26.3
     - +26.9
   * - ``g_lane[6].u_lane.q1_product[14]``
     - -25.9
     - +20.5

``build/fast/round1/endpoints.txt`` lists every endpoint with its slack before and after.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Instances
     - This round
     - Against the frozen base (59,956)
   * - swapped to SLVT, same size
     - 282
     - 288 (0.48%), with the 1.0 GHz revision's six
   * - resized, added, moved
     - 0
     - 0

The swapped cells are 155 FAx1, 41 OR3x1, 9 OR4x1, 8 OR5x1, 7 AO21x1 and 62 cells of 27 other kinds. The shared ``FORMAT.order`` fan-out (the INVx6 ``rebuffer2306``, the OR2x6 ``remap4883`` and the OR2x4 ``_080462_``) is among them. ``build/fast/round1/changes.txt`` lists each cell. The SLVT share is 0.48% of the cells, against the cap of 32%.

Hold
----

No swapped cell lies on a path near a hold miss, so hold did not change at any endpoint.

.. list-table::
   :header-rows: 1

   * - Hold, round's timing
     - Before (ps)
     - After (ps)
   * - worst at FF (bank 7 ``waddr_in[0]``)
     - +1.4
     - +1.4
   * - ``scan_in[7]`` to a Benes network scan input, FF
     - +1.5
     - +1.5
   * - worst at SS (the same scan input)
     - +5.4
     - +5.4

What was left
-------------

Setup is met with 20 ps at every endpoint, and no endpoint is left. The clock tree stays frozen, so the late launch of ``order_field`` (288.8 ps) remains and its lanes sit at 20.1 to 25 ps. The NOR2x1 that ends each lane's zero-point add and drives 16 loads was not sized, since the swaps sufficed without moving a cell. The SRAM pins and ``scan_in[7]`` under the 5 ps hold margin are left to round 2.
