ECO round 1: setup margin at 1.0 GHz
====================================

Round 1 takes the frozen base to a setup margin of 20 ps at 1000 ps. It reads the base database and its extracted parasitics, times the functional mode of ``constraints/func_eco.sdc`` at the SS corner with 31.25 ps of setup uncertainty, and mends every endpoint whose slack is under 20 ps. It only swaps cells to faster ones of the same function, first from LVT to the SLVT cell of the same size and then to a larger SLVT cell. For each step it tries every cell on the worst path under the margin and keeps the swap that leaves the least slack missing over all endpoints, so a cell that many lanes share wins over one that serves a single lane. Cells that grew are legalized with all other cells locked, and their nets are routed again. ``make eco-round1`` runs ``eco/round1.tcl`` and writes ``build/eco/round1``.

All figures below come from the round-1 run on the frozen base of record r006, and from the whole sign-off run of the revision that followed it (record r007), unless a row names another run.

Causes
------

Before the round, nine endpoints were under the margin, all in the quantizer lanes. Their paths share two causes.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack before (ps)
     - Cause
   * - ``FORMAT.order`` to ``q1_product`` in lanes 11, 24, 26, 28, 29 and 30
     - +13.0
     - ``order_field`` in the register file is clocked at 288.8 ps, after most of the lanes' Q1 registers, and 12 ps of that is returned by clock reconvergence. Its fan-out runs through an INVx6 and two OR2x6 cells that each serve several lanes, then through the per-lane scale select into the product tree, where ten FAx1 cells lie on the path. FAx1 has one drive strength only.
   * - ``q2_sticky`` to ``q3_value`` in lane 4, and a sample path into lane 27's product
     - +12.4
     - The zero-point add ripples through eleven FAx1 cells and ends on a NOR2x1 that drives 16 loads and an OA211x2 into the register.

The clock tree stays as it is in the revision, so the late launches are left alone and the logic is made faster instead.

Endpoints
---------

The slack before is the base's, timed on its own extraction. The slack after is the round's, timed on the extraction of the round.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack before (ps)
     - Slack after (ps)
   * - ``g_lane[4].u_lane.q3_value[11]``
     - 12.4
     - 20.9
   * - ``g_lane[24].u_lane.q1_product[14]``
     - 13.0
     - 21.2
   * - ``g_lane[28].u_lane.q1_product[14]``
     - 14.7
     - 23.5
   * - ``g_lane[26].u_lane.q1_product[14]``
     - 14.8
     - 27.8
   * - ``g_lane[30].u_lane.q1_product[14]``
     - 16.5
     - 25.8
   * - ``g_lane[29].u_lane.q1_product[14]``
     - 17.3
     - 25.9
   * - ``g_lane[24].u_lane.q1_product[15]``
     - 18.3
     - 26.5
   * - ``g_lane[27].u_lane.q1_product[15]``
     - 18.4
     - 34.5
   * - ``g_lane[11].u_lane.q1_product[15]``
     - 19.7
     - 26.5

Every endpoint is under ``u_stream_front``. No endpoint is left under the margin, and no other endpoint fell under it.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
     - On the path of
   * - ``_093647_``
     - OA211x2 LVT
     - OA211x2 SLVT
     - lane 4 zero-point add
   * - ``_080459_``
     - OR2x6 LVT
     - OR2x6 SLVT
     - ``FORMAT.order`` fan-out (lanes 24 and others)
   * - ``_080453_``
     - OR2x6 LVT
     - OR2x6 SLVT
     - ``FORMAT.order`` fan-out (lanes 28 and others)
   * - ``_094631_``
     - FAx1 LVT
     - FAx1 SLVT
     - lane 27 product
   * - ``_092833_``
     - FAx1 LVT
     - FAx1 SLVT
     - lane 26 product
   * - ``_092117_``
     - OA332x1 LVT
     - OA332x1 SLVT
     - lane 11 scale select

.. list-table::
   :header-rows: 1

   * - Instances
     - Count
     - Share of the base's 59,956
   * - added
     - 0
     - 0%
   * - swapped to SLVT, same size
     - 6
     - 0.01%
   * - resized to a larger cell
     - 0
     - 0%
   * - moved
     - 0
     - 0%
   * - all touched
     - 6
     - 0.01%

The threshold swaps keep each cell's footprint and pins, so no cell moved, no fill changed and no net was routed again. The SLVT share is 0.01% (6 of 59,956 cells), against the cap of 32%.

Sign-off
--------

The revision's database, DEF and GDS were written from the round (``make eco-final eco-gds``), and the whole sign-off of ``signoff/rebun_tlp_eco.toml`` gave SIGNOFF PASS on them (record r007). The base column comes from the whole sign-off run of the base at 1041.6 ps (record r006) for hold, and from the round's own timing at 1000 ps for setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - setup slack, func SS, 1000 ps
     - +12.4 ps (the round's timing)
     - +26.6 ps
   * - hold slack, func FF
     - +1.1 ps
     - +1.1 ps
   * - hold slack, func SS
     - +3.7 ps
     - +3.7 ps
   * - setup slack, shift SS
     - +216.4 ps
     - +216.4 ps
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 6, 0
   * - nets rerouted
     - 
     - 0

The project's own checks of the revision all passed: 6 of 59,956 cells touched, the macros and the power grid as in the base, the revision's netlist proved equal to the frozen one with scan included, clock insertion 290.9 ps and skew 36.4 ps at SS, SLVT share 0.01%, every SRAM at 3.109 mW or more, the scan shift through all 12 chains and the four-state run.

Limits of the round
-------------------

The round times setup on the flow's own extraction, which read about 6 ps worse than sign-off's here, so its 20 ps margin stood at 26.6 ps in sign-off. The late clock of ``order_field`` remains, and a ``FORMAT.order`` path, into lane 16's product, is the worst in sign-off after the round. Hold is the base's, +1.1 ps at FF on a scan input, because the round changes no hold path. A round 2 is not needed at 1000 ps. Further setup margin would come from more swaps on the same paths, because the lanes' product trees are built from FAx1, which has no larger size.
