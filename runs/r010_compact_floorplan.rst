r010: the compact derivative's floorplan
========================================

The compact derivative takes the base's synthesized netlist into a die of 178.038 um by 112.32 um (19,997.2 um\ :sup:`2`, a core of 3,217 sites by 400 rows), as the implementation plan derives in its section Compact derivative. Each arrangement was built by ``make B=build/compact_NAME LAYOUT_SETTINGS=FILE place picture timing build/compact_NAME/route/routed.odb`` with a trial settings file that differed from ``flow/compact.tcl`` in the figures below, and judged on its placement and global route. Detailed routing was run on some trials only to find why the first ones failed it, and not to choose between arrangements.

Trials
------

Overflow counts the gcell edges over the router's adjusted capacity after the repair on global routes (every one of them had free tracks). The fullest place is the router's figure of what detailed routing can fill. Setup is the worst slack at SS on the stage's global routes, timed again by one scratch script for every trial, since the stage's own report covers only the last repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings that differ from the first
     - Overflow
     - Fullest place
     - Setup (ps)
     - Detailed route
   * - first
     - the base's arrangement: channels 18.36 um, east band 24.3 um, density 0.70, repair margins of the base
     - 15 edges, along the pin edge of bank 1
     - 101% at (108.3, 3.4)
     - +32.9
     - not run
   * - taller, 412 rows
     - 3,125 sites by 412 rows (1.5:1)
     - 3
     - 97%
     - not taken
     - stopped at once: 840 pins of the north banks off the M4 tracks
   * - upper layers
     - M6 and M7 keep 90% of their tracks in place of 75%
     - 1
     - 119%, 2.4% of the die over 100%
     - not taken
     - not run
   * - wide channels
     - channels 21.6 um
     - 0
     - 100% at (157.3, 62.7), in the east band
     - +26.6
     - 627 violations on M4, all at the pin edge x = 143.23 um
   * - wide channels, narrow east band
     - channels 21.6 um, east band 18.0 um, density 0.66
     - 0
     - 96%
     - +22.5
     - not run
   * - the same, with margins
     - as above, repair aiming 60 ps after the tree and 50 ps on global routes
     - 1
     - 94%
     - +54.1
     - 1,434 violations on M4 at the pin edges x = 111.18 and 127.90 um
   * - narrow east band
     - east band 19.44 um
     - 7
     - 104%
     - +45.5
     - not run
   * - pairs apart
     - pairs 16.2 um apart, channels 16.2 um, east band 18.0 um, density 0.66, margins
     - 7
     - 100%
     - +53.2
     - not run
   * - write registers held
     - each bank's write registers held in the half of its channel next to its pins
     - 9
     - 98%
     - +12.9
     - not run

The failed detailed routes all broke along some pin edges and not others of the same arrangement. Laid against the M5 tracks (0.048 um pitch from 0.012 um), every failing edge lay 36 to 44 nm past the last track outside it, and every edge that routed, the base's four included (6 to 18 nm), lay closer. The floorplan script now takes a pin-edge offset from the settings, trims the channel so that both edges of a pair meet it, and moves each pair east by less than a pitch. A first version left 28 nm between the back-to-back banks and broke the end-of-line spacing of their obstructions in six places, so such banks are now kept one pitch further apart (60 nm). With the offset at 16 nm, which lets back-to-back pairs abut, the mirrored edges failed again (98 and 100 violations). At 10 nm:

.. list-table::
   :header-rows: 1

   * - Trial, pin edges at 10 nm
     - Overflow
     - Fullest place
     - Setup (ps)
     - Detailed route
   * - first, with margins
     - 3
     - 96%
     - +9.6
     - 3 violations left after 18 rounds
   * - wide channels, narrow east band, margins
     - 1
     - 97%
     - +50.4
     - 26 violations left, at the pin edges x = 111.2 and 89.6 um
   * - wide channels, margins
     - 3
     - 101%
     - +53.8
     - clean
   * - wide channels, margins, 408 rows (3,155 sites, 1.55:1)
     - 2
     - 98%
     - +59.5
     - clean
   * - chosen: wide channels, margins, SRAM hold uncertainty, final spare scheme
     - 0
     - 102% in the first route, at (157.3, 63.8)
     - +53.8
     - clean

The pin edges, not the channel width, decided detailed routing. Among the arrangements that routed, wide channels with the base's east band kept the best setup and the fewest gcells over capacity, and the 400-row outline stays closer to 1.6:1 than the 408-row one, which also ended global routing two gcells over. The chosen arrangement's global route ended its first pass six gcell edges over the adjusted capacity, and the repair's incremental route left none. Setup on the derivative's first placement with ideal clocks was +42.5 ps at SS, against +40.2 ps for the base.

Setup and hold
--------------

Without the larger margins the worst paths were the lanes' quantizer products (``q1_product``), whose launch register's clock arrives 47 to 77 ps after the capture register's in the timer, OCV derates included, because the two sit behind different clock gates. Repair aiming 60 ps after the tree and 50 ps on global routes took setup on global routes from +22 to +27 ps to +50 to +54 ps, with cell areas that stayed within 40 um\ :sup:`2` of the trials without it. Lowering the hold margin on global routes from 14 ps to 10 ps changed neither setup nor congestion, so hold repair was not what cost setup.

The first whole sign-off of the chosen arrangement read hold at FF at +4.1 ps on ``u_tile_store.bank[4].u_bank_memory.u_macro/wdata_in[59]``, against +6.6 ps in the flow's own timing of the same layout and 14 ps aimed at on global routes. It was the only endpoint under 5 ps. The repair on global routes now gives the SRAM clock pins a hold uncertainty of 13 ps (the SDC's 8 ps and the 5 ps of the plan) in place of the SDC's 8 ps, so that it aims 14 ps past that at the SRAM inputs alone. The flow's own timing of the rebuilt layout reads its worst hold at FF +12.1 ps, on a scan input of the Benes network.

Spare cells
-----------

The first spare scheme had one tie cell for 23 inputs, left the flop free of dont_touch, and put 16 of the 54 clusters in the bank channels. Its tie nets took the tie cell's name, which the netlist cannot hold, so sign-off's netlist readers stopped on ``spare_r0_c0_tie`` (equiv, power and ir in the first run). Clusters now keep out of the bank rows and their channels, move to the nearer edge of the street one row apart, hold an ICGx1 and an INVx4 and a BUFx4 as well, and use two tie cells, ``tie_a`` for the gates and ``tie_b`` for the flop and the clock gate, with nets named ``_low_a`` and ``_low_b``. Every spare is dont_touch. The clock tree script passes over a clock gate whose output drives no net. ``make compact-spare-check`` on the routed layout::

   pass  702 spare gates and flops in 54 clusters, 1.13% of 62218 standard cells
   pass  every cluster holds ao22, aoi21, buf, buf_x4, clock_gate, flop, inv_a, inv_b, inv_x4, nand2, nor2, oai21, tie_a, tie_b, xor2
   pass  every spare placed inside the core
   pass  farthest point of the core outside the bank rows is 19.9 um from a cluster (at most 25), at (153.2, 19.2)
   pass  every spare input on its cluster's tie cell
   pass  every spare output open
   pass  no spare in a scan chain
   spare check: all passed

With one input of ``spare_r0_c0_nand2`` taken off its tie net (``tests/faults/plant.py untie-spare``) the check printed ``FAIL  every spare input on its cluster's tie cell: spare_r0_c0_nand2 A`` and failed.

Layout
------

.. image:: ../doc/images/compact_final.png
   :width: 600

The banks stand in two rows of four, with 21.62 um channels and every pin edge 10 nm past the last M5 track. Routing crosses the bank rows on M6, and the east band and the street are the fullest places.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r009)
     - Compact derivative
   * - die
     - 24,760 um\ :sup:`2`
     - 19,997.2 um\ :sup:`2`
   * - utilization placed, routed
     - 49%, 52%
     - 61%, 66%
   * - global route usage, M2 to M7
     - 21.6%, fullest 95%
     - 27.5%, fullest 102% in the first pass, none over after repair
   * - M6 usage
     - 27.1%
     - 39.6%
   * - detailed route violations
     - 0
     - 0
   * - setup and hold at SS and FF, flow's own extraction
     - +54.0 ps, +1.4 ps (an SRAM address pin)
     - +66.2 ps, +12.1 ps

Sign-off of the chosen layout
-----------------------------

``signoff run signoff/rebun_tlp_compact.toml --out build/signoff_compact`` on the rebuilt layout passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for the derivative yet. Every fault of its configuration was caught (7 of 7), the spare-cell fault included. The spares passed equivalence, the constrained-endpoint, clock, timing, electrical and gate-level simulation checks without any entry in the configuration.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 227 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  faults       7 of 7 items passed, 27 s
   figures: die_area_um2=19997 core_area_um2=18762 cell_area_um2=10025 wire_length_um=4.1357e+05 power_mw=57.406
            setup_slack_ns=0.074087 hold_slack_ns=0.011863
   SIGNOFF FAIL rebun_tlp_compact (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r009)
     - Compact derivative
   * - setup, func SS
     - +61.1 ps
     - +74.1 ps (lane 4 ``q1_product[14]``)
   * - hold, func FF
     - +1.1 ps
     - +11.9 ps (bank 4 ``waddr_in[1]``), no endpoint under 5 ps
   * - hold, func SS
     - +3.7 ps (a Benes scan input), every SRAM pin +53.9 ps or more
     - +31.5 ps, every SRAM pin +62.5 ps or more
   * - power in the workload, TT
     - 56.3 mW
     - 57.4 mW (SRAMs 24.2 mW, clock 9.2 mW, leakage 1.117 mW)
   * - static drop, worst rail
     - 1.60% (11.2 mV)
     - 1.55% (10.8 mV), VSS 1.53%
   * - each SRAM in the workload
     - 3.00 mW or more
     - 3.005 mW or more
   * - clock insertion, skew at SS
     - 290.9 ps, 36.4 ps
     - 298.7 ps, 40.0 ps

The drop stayed under the base's although the same power falls on a fifth less area. The shorter die leaves 2 um of M7 above the last feed row, against 15 um in the base, and the worst VDD point moved from SRAM bank 5 to a lane register in the north half of the west region (10.82 mV), where the cells are densest. The project's own checks passed on the layout: the clock tree at every corner and mode, SLVT at 0%, every SRAM at 3.005 mW or more, the scan shift through all 12 chains (12,134 flops, 0 mismatches), the four-state netlist run, the floorplan check with the derivative's target (61.3% placed, 19,997.2 um\ :sup:`2`) and the spare check. The hand-off views passed the parent check in both modes.

The floorplan check's new targets were seen to fail on the same placed DEF: with ``--max-die-area 19000`` it printed ``FAIL  die 178.038 x 112.320 um, 19,997.2 um2 (at most 19,000)``, and with the base's ``--utilization 0.48`` it printed ``FAIL  utilization 61.3% of a 173.72 x 108.00 um core (target 48%)``.

Not run here: the sign-off with ``--record`` and ``--release`` from a clean checkout, which the next record gives.
