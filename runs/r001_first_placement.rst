r001: first placement of the full RTL
=====================================

The full RTL with six descriptor entries was synthesized at the SS corner in LVT and taken through the floorplan, scan swap, global placement, chain stitching and detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at synthesis
     - 53,368 (12,580 registers, 506 clock gates)
   * - standard-cell area at synthesis
     - 10,336 um2, macros 2,201 um2
   * - placed standard cells, taps aside
     - 56,118 (966 repair buffers added, 830 cells resized)
   * - taps
     - 3,528
   * - core, die
     - 195.10 x 122.04 um, 199.42 x 126.36 um
   * - utilization after detailed placement
     - 48.8%
   * - worst setup slack at 1041.6 ps
     - +35.1 ps
   * - worst setup slack at 1000 ps
     - -5.2 ps, one endpoint
   * - worst hold slack, ideal clocks
     - -7.3 ps (``reg_addr`` into its holding flop)

The worst path at 1000 ps ran through quantizer stage Q3, where both zero-point sums are formed and the sign of one selects between them over 24 result bits. Every other group had at least 100 ps to spare at 1041.6 ps (stall into the clock-gate enables +232.8 ps, permutation +437.1 ps, SRAM read +700.6 ps, ports +139.0 ps). A trial global route found no overflow, with the street between the two middle banks the fullest place.

The placed netlist was proved equal to the RTL with ``scan_enable`` held low, and the early sign-off run passed lock, placement (taps), sdc, constrained and exceptions in both modes.

The first synthesis was above the planned 50,000 cells, so the descriptor table was cut to four entries in r002.

Not run: clock tree, routing, parasitic extraction, the shift-mode timing of the flow itself (the early run covers the shift constraints).
