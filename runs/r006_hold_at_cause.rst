r006: hold repair at its cause, and the base rebuilt for freezing
=================================================================

The base of record r005 passed sign-off with 8,706 hold repair buffers, 13% of its instances. ``make hold-causes`` (``scripts/hold_causes.tcl`` and ``scripts/hold_causes.py``) was written to count them by what they serve, on the routed database of each layout: every repair buffer is classed by its loads and by the head of its buffer string, then all of them are taken out in a scratch copy and the bare paths are timed with the routed parasitics, one mode and corner a session, so that each buffer shows whether its path fails hold without it, and where.

Causes on the base of record r005
---------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Bare path fails hold in
   * - scan shift (QN to SI)
     - 4,088
     - 868 in both modes at FF (283 of them at SS too), 3,220 nowhere
   * - input ports
     - 2,670
     - 2,664 in both modes at SS and FF, 6 at FF only
   * - other functional paths
     - 1,618
     - 996 in both modes at FF, 622 nowhere
   * - SRAM inputs
     - 235
     - 122 in both modes at FF, 113 nowhere
   * - mixed loads
     - 95
     - 91 at FF, 4 nowhere

Every repair buffer was a BUFx2 or BUFx4. Of the 4,088 scan-shift buffers, 4,075 joined two flops on different clock gates: the chains were ordered by place alone, across the gate groups, so that the skew between gated branches fell on the shift paths. The bar on the kit's weak cells (``*xp*``) also barred its HB1xp67 to HB4xp67 delay cells, so each fix took several plain buffers. 3,959 buffers served paths that meet hold without them. The repair had aimed 10 ps past the 8 ps hold uncertainty at two stages, and by default it also pads ends that already meet the margin. The SI pins are checked in the functional mode as well as in shift, so the two modes demand the same buffers.

Fixes
-----

All of them went into one rebuild of the flow:

* Each chain takes the flops of one clock gate in a row. Gate groups are taken in vertical stripes of about one chain, south to north and back, and within a group each next flop is the nearest one left. The chains stay balanced within one flop (1,096 and 1,095 on clk_core, 86 on clk_reg). A first version that ordered each group by height alone ran the flop-to-flop scan wire up from 19 mm to 59 mm and the routed wire by 10%. Nearest-first brought it to 25 mm.
* Hold repair alone may use the HB delay cells. Setup repair still works without them.
* Hold repair pads only the ends that miss (``-hold_missed_only``), with no margin after the tree and 8 ps on global routes, on top of the 8 ps hold uncertainty of the SDC. A first try with 4 ps on global routes left +0.8 ps at an SRAM write-address pin after routing.

The floorplan is unchanged, but its size is now held as fixed figures (see the implementation plan, section Floorplan).

Results
-------

The rebuilt base (``make final gds`` at the commit that introduced this record) was run through the whole sign-off. It passed every check but ``record``, whose cell area, power and wire length moved by more than 2% from record r005, as expected. The buffer counts come from ``make hold-causes`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r005
     - r006
   * - repair buffers
     - 8,706
     - 1,974
   * - input ports
     - 2,670
     - 1,167
   * - SRAM inputs
     - 235
     - 521
   * - other functional paths
     - 1,618 (and 95 mixed)
     - 150
   * - scan shift
     - 4,088
     - 136
   * - placed standard cells, sign-off count
     - 66,504
     - 59,956
   * - standard-cell area
     - 10,328 um\ :sup:`2`
     - 9,794 um\ :sup:`2`
   * - utilization
     - 54.2%
     - 51.9%
   * - worst hold, FF
     - +8.2 ps
     - +1.1 ps
   * - worst setup, func SS
     - +49.9 ps
     - +61.1 ps
   * - routed wire
     - 399.6 mm
     - 409.9 mm
   * - power in the workload
     - 57.7 mW
     - 56.3 mW

Each remaining class has a cause that the bare paths show:

* Input ports (1,167). Every one fails hold without its buffers, at SS as well as FF (worst bare path -44 ps at SS). The specification's budgets set a zero minimum input delay at the mean clock arrival. Against a data path of one port buffer, the capture flop's clock carries the late derate of 5% on about 270 ps of latency (about 13 ps at SS), the flop's own hold requirement and the 8 ps uncertainty. About two delay cells a port close it.
* SRAM inputs (521, and most of the 150 other functional ones). The register file's Liberty asks for hold at its address, data and mask pins, and its typical-only view carries a 10% derate. Eight sampled paths of the functional class all ended at a bank's write pins through the write-field multiplexers, and one joined two sideband stages on different gates (33 ps of skew). 431 SRAM-input buffers fail bare at FF.
* Scan shift (136). 27 fail bare at FF, on the chain's few joins between gate groups and at the scan inputs. The other 109 come from the 8 ps margin on global routes.
* 294 buffers in all serve paths that pass bare, from that margin.

The worst hold is now +1.1 ps (scan_in[7] to a Benes middle-stage SI pin, FF). Hold is closed at sign-off, with little in hand, so the hold margin of the ECO revision comes from its own rounds.

Static drop
-----------

Record r005 changed the SRAM power setting and both strap pitches in one step. On the rebuilt base, ``scripts/drop_regions.py`` read the drop report of the sign-off run above:

.. code-block:: text

   VDD: 144319 supply pins, worst 11.23 mV at u_tile_store.bank\[5\].u_bank_memory.u_macro
     sram   pins      8  mean  8.83 mV  99th percentile 11.08 mV  worst 11.23 mV
     cells  pins 144311  mean  3.12 mV  99th percentile  5.83 mV  worst  9.03 mV
     worst cell pin by region (mV), 4 columns from west, 2 rows from south
        6.88   6.20   9.03   7.52
        6.31   5.62   6.42   5.87
   VSS: 144319 supply pins, worst 11.02 mV at u_tile_store.bank\[5\].u_bank_memory.u_macro
     sram   pins      8  mean  9.06 mV  99th percentile 10.95 mV  worst 11.02 mV
     cells  pins 144311  mean  3.14 mV  99th percentile  5.62 mV  worst  7.85 mV

The two rails drop alike (1.60% and 1.57%). The worst point on each is a bank's supply pin in the north row, where each SRAM's 3 mW enters the bank's own M5 straps. The standard cells see at most 1.29%, highest in the north half of the bank columns, and 0.45% on average. The grid therefore has 1.4 points in hand against the 3% limit at its worst point, with the SRAMs as the load that sets it. It is frozen as it stands.

Worst setup endpoints
---------------------

``make worst-endpoints`` on the rebuilt base, SS corner, routed parasitics, 1041.6 ps: the 20 worst endpoints overall are all in the quantizer, from +54.0 ps to +66.7 ps. Thirteen are Q1 products (``q1_product[14]`` and ``[15]``) reached from ``FORMAT.order`` (``u_register_file.order_field``), a lane's sample, or the plane scale. Seven are Q3 values reached from Q2's sign or sticky bit. The worst of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst, 1041.6 ps
     - 20th, 1041.6 ps
     - Worst, 1000 ps
     - 20th, 1000 ps
   * - quantizer
     - +54.0
     - +66.7
     - +12.4
     - +25.1
   * - stall loop
     - +109.7
     - +161.6
     - +68.1
     - +120.0
   * - ports
     - +107.2
     - +124.1
     - +86.4
     - +103.3
   * - SRAM read
     - +118.6
     - +235.9
     - +77.0
     - +194.3
   * - permutation
     - +413.1
     - +428.1
     - +371.5
     - +386.5
   * - other (statistics counters)
     - +103.0
     - +166.3
     - +61.4
     - +124.7

The 1000 ps columns come from a scratch run of the same script with the revision's functional SDC (1000 ps, 31.25 ps setup uncertainty), not committed. At 1000 ps nine endpoints, all Q1 products or Q3 values, lie within 20 ps of failing: ``g_lane[4].q3_value[11]`` (+12.4), ``g_lane[24].q1_product[14]`` (+13.0), ``g_lane[28].q1_product[14]`` (+14.7), ``g_lane[26].q1_product[14]`` (+14.8), ``g_lane[30].q1_product[14]`` (+16.5), ``g_lane[29].q1_product[14]`` (+17.3), ``g_lane[24].q1_product[15]`` (+18.3), ``g_lane[27].q1_product[15]`` (+18.4) and ``g_lane[11].q1_product[15]`` (+19.7). They are the input list of the ECO.

Not checked here
----------------

The figures of this record rest on the register file's typical-only timing view, so the SRAM paths and the drop are estimates. The hold classes come from the router's timer with the routed parasitics of the layout, in which the loads moved onto a driver's net carry no wire of their own, so the bare paths are slightly faster than they would be. Mutant and coverage figures are in the verification plan.
