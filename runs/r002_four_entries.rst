r002: four descriptor entries
=============================

The first synthesis (r001) gave 53,368 cells and 56,118 placed standard cells at six descriptor entries, against the planned size of about 50,000. The specification allows four to eight entries, and no reference program is longer than one entry, so ``DESCRIPTOR_ENTRIES`` was set to 4, the value nearest the plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - r001 (6 entries)
     - r002 (4 entries)
   * - cells at synthesis
     - 53,368
     - 52,796
   * - registers
     - 12,580
     - 12,138
   * - standard-cell area at synthesis (um2)
     - 10,336
     - 10,158
   * - placed standard cells, taps aside
     - 56,118
     - 55,825
   * - core (um)
     - 195.10 x 122.04
     - 193.32 x 120.96
   * - utilization, aspect
     - 48.8%, 1.60
     - 48.8%, 1.598
   * - worst setup slack at 1041.6 ps
     - +35.1 ps
     - +39.8 ps
   * - worst setup slack at 1000 ps
     - -5.2 ps
     - -0.5 ps
   * - worst hold slack (ideal clocks)
     - -7.3 ps
     - -7.1 ps

Worst setup slack by group at 1041.6 ps, from the timing report of the placed layout (``make timing``):

.. code-block:: text

   group gate_enables   u_register_file.g_descriptor[1].g_word[4].u_gate.u_cell/ENA          144.6 (MET)
   group permutation    u_stream_front.u_benes_network.g_middle_slice[0].slice[2]/D          451.1 (MET)
   group ports          operand_valid (output)                                                127.9 (MET)
   group sram_read      u_tile_store.bank[0].u_bank_memory.read_slice[1].data_stored[25]/D  700.3 (MET)
   group stall          u_stream_front.g_lane[24].u_lane.u_q2_gate.u_cell/ENA                221.0 (MET)
   group path delay     u_register_port.response_rdata[5]/D                                   81.8 (MET)
   group clk_core       u_stream_front.g_lane[17].u_lane.q1_product[15]/D                      39.8 (MET)

The worst register path now starts at the ``FORMAT.order`` register and runs through the per-lane choice between the plane register and the local scale copy into the 8x8 significand product of Q1. The order register is static while beats flow, but it fans out to every lane, and it is timed as a single-cycle path. It is the first candidate for the 1.0 GHz revision.

The eleven ``clk_core`` chains hold 1,095 or 1,096 flops each and the ``clk_reg`` chain 86. The floorplan check passed every item (utilization, aspect, banks flush with the edges in FN/N pairs, 18.36 um pin channels, halos, soft blockages at the channel mouths, pin sides, chains).

Sign-off's early run on ``build/place/placed.def``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 10 s
   PASS  constrained  19 of 19 items passed, 140 s
   PASS  exceptions   3 of 3 items passed, 140 s
   PASS  sdc          23 of 23 items passed, 140 s
   SIGNOFF PARTIAL rebun_tlp (not signed off): 5 passed

The equivalence checker proved the placed netlist equal to the RTL in 15 s, with ``scan_enable`` held low and the eight SRAMs compared at their pins.

.. image:: ../doc/images/placed.png
   :width: 600

The picture (``make picture doc-images``) shows the quantizer lanes and the permutation filling the west half, and the crossbar, write and read registers in the street between the two bank rows.

Not run: clock tree, routing, extraction and the whole sign-off.
