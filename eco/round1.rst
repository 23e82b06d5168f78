ECO round 1: setup margin at 1.0 GHz
====================================

Round 1 takes the routed base to a setup margin of 20 ps at 1000 ps. It reads the base database and its extracted parasitics, times the functional mode of ``constraints/func_eco.sdc`` at the SS corner with 31.25 ps of setup uncertainty, and mends every endpoint whose slack is under 20 ps. It only swaps cells to faster ones of the same function, first from LVT to the SLVT cell of the same size and then to a larger SLVT cell. For each step it tries every cell on the worst path under the margin and keeps the swap that leaves the least slack missing over all endpoints, so a cell that many lanes share wins over one that serves a single lane. Cells that grew are legalized with all other cells locked, and their nets are routed again. ``make eco-round1`` runs ``eco/round1.tcl`` and writes ``build/eco/round1``.

All figures below come from the round-1 run on the base of record r005, unless a row names another run.

Causes
------

Before the round, 11 endpoints were under the margin, all in the quantizer lanes. Their paths share three causes.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack before (ps)
     - Cause
   * - ``sample`` to ``q1_product`` in lanes 14 and 27
     - -2.2
     - The sample bits fan out through single-drive AO21, INV and OR3 cells with eight to ten loads each into the product tree, where six FAx1 cells lie on the path. FAx1 has one drive strength only. The launching register's clock arrives 40 ps after the capturing register's, of which clock reconvergence returns 20 ps.
   * - ``FORMAT.order`` to ``q1_product`` in lanes 24 and 28 to 31
     - 8.1
     - ``order_field`` in the register file is clocked about 60 ps after the lanes' Q1 registers, of which 12 ps are returned. Its fan-out runs through an INVx6 and an OR2x6 with nine loads to OR2x2 and INVx4 cells that each serve several lanes, then through the per-lane scale select into the product.
   * - ``q2_sticky`` to ``q3_value`` in lane 7
     - 4.9
     - The zero-point add ripples through ten FAx1 cells and ends on an OA211x2 that drives 22 loads.

The clock tree stays as it is in the revision, so the late launches are left alone and the logic is made faster instead.

Endpoints
---------

The slack before is the base's, timed on its own extraction. The slack after is the round's, timed on the extraction of the rerouted round.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack before (ps)
     - Slack after (ps)
   * - ``g_lane[14].u_lane.q1_product[14]``
     - -2.2
     - 21.1
   * - ``g_lane[27].u_lane.q1_product[15]``
     - 1.3
     - 23.1
   * - ``g_lane[14].u_lane.q1_product[15]``
     - 2.1
     - 25.4
   * - ``g_lane[7].u_lane.q3_value[11]``
     - 4.9
     - 28.2
   * - ``g_lane[31].u_lane.q1_product[14]``
     - 8.1
     - 28.1
   * - ``g_lane[24].u_lane.q1_product[14]``
     - 10.3
     - 22.3
   * - ``g_lane[29].u_lane.q1_product[14]``
     - 12.7
     - 21.9
   * - ``g_lane[28].u_lane.q1_product[14]``
     - 13.0
     - 20.2
   * - ``g_lane[27].u_lane.q1_product[14]``
     - 14.2
     - 36.1
   * - ``g_lane[24].u_lane.q1_product[15]``
     - 17.5
     - 27.1
   * - ``g_lane[28].u_lane.q1_product[15]``
     - 18.7
     - 25.9

Every endpoint is under ``u_stream_front``. No endpoint is left under the margin, and no other endpoint fell under it.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
     - On the path of
   * - ``_091530_``
     - FAx1 LVT
     - FAx1 SLVT
     - lane 14 product
   * - ``_094631_``
     - FAx1 LVT
     - FAx1 SLVT
     - lane 27 product
   * - ``_092773_``
     - OA211x2 LVT
     - OA211x2 SLVT
     - lane 7 zero-point add
   * - ``_080456_``
     - OR2x2 LVT
     - OR2x2 SLVT
     - ``FORMAT.order`` fan-out
   * - ``rebuffer5331``
     - INVx4 LVT
     - INVx4 SLVT
     - ``FORMAT.order`` fan-out
   * - ``_085620_``
     - FAx1 LVT
     - FAx1 SLVT
     - lane 24 product
   * - ``_091743_``
     - FAx1 LVT
     - FAx1 SLVT
     - lane 31 product
   * - ``_065182_``
     - OR3x1 LVT
     - OR3x1 SLVT
     - lane 7 zero-point add

.. list-table::
   :header-rows: 1

   * - Instances
     - Count
     - Share of the base's 66,504
   * - added
     - 0
     - 0%
   * - swapped to SLVT, same size
     - 8
     - 0.01%
   * - resized to a larger cell
     - 0
     - 0%
   * - moved
     - 0
     - 0%
   * - all touched
     - 8
     - 0.01%

The threshold swaps keep each cell's footprint and pins, so no cell moved, no fill changed and no net was routed again. The SLVT share is 0.01% (8 of 66,504 cells), against the cap of 32%.

Sign-off
--------

The revision's database, DEF and GDS were written from the round (``make eco-final eco-gds``), and ``signoff run signoff/rebun_tlp_eco.toml --only slack,electrical,frozen,clocks`` passed all four checks on them. The base column comes from sign-off's slack check alone on the base of record r005 with the same constraints, from a scratch configuration that differed from ``signoff/rebun_tlp_eco.toml`` only in its DEF and GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, r005
     - After round 1
   * - setup slack, func SS
     - +8.3 ps
     - +26.7 ps
   * - setup slack, func FF
     - +269.1 ps
     - +269.1 ps
   * - hold slack, func SS
     - +25.9 ps
     - +25.9 ps
   * - hold slack, func FF
     - +8.2 ps
     - +8.2 ps
   * - setup slack, shift SS
     - +202.7 ps
     - +202.7 ps
   * - hold slack, shift FF
     - +8.2 ps
     - +8.2 ps

The frozen and clocks checks of the same run gave these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - After round 1
   * - cells added, removed, resized, moved
     - 0, 0, 8, 0
   * - nets rerouted
     - 0
   * - clock insertion and skew at SS
     - 273.0 ps and 35.7 ps
   * - port registers from the mean
     - 13.5 ps

The electrical check passed on slew and capacitance. Neither Liberty nor the SDC sets a fanout limit, so fanout was not judged. The other sign-off checks, the scan shift and four-state runs and the equivalence check were not run on the revision.

Limits of the round
-------------------

The round times setup on the flow's own extraction, which read 6 to 11 ps worse than sign-off's on the two layouts, so its 20 ps margin stood at 26.7 ps in sign-off. The late clock of ``order_field`` and of the lanes' sample registers remains, and the ``FORMAT.order`` paths of lanes 28, 29 and 24 (20.2 to 22.3 ps) and the sample path of lane 14 (21.1 ps) are the nearest to the margin after the round. A round 2 is not needed at 1000 ps. Further margin would come from more swaps on the same paths, because the lanes' product trees are built from FAx1, which has no larger size.
