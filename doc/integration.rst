Rebun-TLP integration notes
===========================

Rebun-TLP is delivered as one hard macro, ``rebun_tlp``, in ASAP7. The chip places four copies, one per host ingest stream, each between the stream preprocessor on its west side and the matrix-unit operand buffer on its east side. The port behaviour is given in the Rebun-TLP interface specification and the internal design in the Rebun-TLP implementation plan. The block is released in six layouts (section Layouts and make targets). The base runs ``clk_core`` at 1041.6 ps (960 MHz), and its layout is frozen. The 1.0 GHz revision runs it at 1000 ps and differs from the base layout in six cells. The 1.05 GHz revision runs it at 952.4 ps and differs from the base layout in 297 cells, the 1.0 GHz revision's six included. The compact derivative implements the base's netlist at the base's clock in a die a fifth smaller, with spare cells, and has its own pins, abstract and views (section Compact derivative). Its metal revision carries revision 2 of the register file in the derivative's base layers (section Metal revision), and the second stepping carries revision 2 in its logic at 1.0 GHz in the derivative's outline (section Second stepping).

Layouts and make targets
------------------------

Six layouts of ``rebun_tlp`` are built. The base and its 1.0 GHz and 1.05 GHz revisions are one layout at three clock periods. The compact derivative, its metal revision and the second stepping share a smaller outline. Each layout has its own sign-off configuration, build folder and hand-off folder.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core`` period
     - Register file
     - Configuration
     - Build folder
     - Hand-off folder
   * - base
     - 1041.6 ps (960 MHz)
     - revision 1
     - ``signoff/rebun_tlp.toml``
     - ``build``
     - ``build/handoff/base``
   * - 1.0 GHz revision
     - 1000 ps
     - revision 1
     - ``signoff/rebun_tlp_eco.toml``
     - ``build/eco``
     - ``build/handoff/eco``
   * - 1.05 GHz revision
     - 952.4 ps
     - revision 1
     - ``signoff/rebun_tlp_fast.toml``
     - ``build/fast``
     - ``build/handoff/fast``
   * - compact derivative
     - 1041.6 ps
     - revision 1
     - ``signoff/rebun_tlp_compact.toml``
     - ``build/compact``
     - ``build/handoff/compact``
   * - metal revision
     - 1041.6 ps
     - revision 2
     - ``signoff/rebun_tlp_compact_metal.toml``
     - ``build/compact_metal``
     - ``build/handoff/compact_metal``
   * - second stepping
     - 1000 ps
     - revision 2
     - ``signoff/rebun_tlp_stepping2.toml``
     - ``build/stepping2``
     - ``build/handoff/stepping2``

The base is built from the RTL through synthesis, placement and routing, and its layout is frozen. The 1.0 GHz revision is a timing ECO of the frozen base that swaps six of its cells to SLVT. The 1.05 GHz revision starts from the 1.0 GHz layout, swaps 282 more cells to SLVT and adds nine hold cells. The compact derivative implements the base's synthesized netlist at the base's clock in a die of 19,997.2 um\ :sup:`2` instead of 24,760 um\ :sup:`2`, and carries 702 spare cells for metal-only changes. These four layouts carry revision 1 of the register file. Sections Revisions and Compact derivative give their particulars.

The metal revision carries revision 2, which refuses an enable write while ``GEOMETRY`` holds a width or a height of zero and reads 2 in ``ID[15:8]`` (the Rebun-TLP interface specification, section Revisions). It is made on the derivative's routed database by 22 of its spare cells, with no cell added, removed, moved or resized, and it changes twelve masks, V1 to M7 (section Metal revision). Revision 2 is a patch in ``eco/`` that is applied to a copy of the RTL in ``build/rtl_rev2``, so ``rtl/`` is the same as in release 1.2. The second stepping is revision 2 synthesized for 1000 ps and laid out in the derivative's outline with RVT cells beside LVT ones, for the chip's next set of base layers (section Second stepping).

.. image:: images/compact_metal_patch.png
   :width: 480

The picture shows the metal revision's patch in the register file's corner of the die, with only the wires of the rerouted nets drawn (record r012).

Each layout is built by its own targets.

.. list-table::
   :header-rows: 1

   * - Layout
     - Targets
     - Work
   * - base
     - ``make place timing picture``
     - to detailed placement, with its timing report and picture
   * - base
     - ``make final gds``
     - to GDS
   * - 1.0 GHz revision
     - ``make eco-round1 eco-final eco-gds``
     - from the frozen base to GDS
   * - 1.05 GHz revision
     - ``make fast-budget``
     - times the 1.0 GHz layout at 952.4 ps by group
   * - 1.05 GHz revision
     - ``make fast-round1 fast-round2 fast-final fast-gds``
     - from the 1.0 GHz layout to GDS
   * - compact derivative
     - ``make compact-place compact-final compact-gds compact-picture``
     - the base's stages with ``B=build/compact`` and the settings of ``flow/compact.tcl``
   * - compact derivative
     - ``make compact-own-checks``
     - the derivative's own checks
   * - compact derivative
     - ``make compact-probe-1000``
     - times the derivative at 1000 ps, for information
   * - metal revision
     - ``make rtl-rev2 synth-rev2``
     - patches and synthesizes revision 2
   * - metal revision
     - ``make metal-cone metal-round metal-final metal-gds metal-picture``
     - from the derivative's routed database to GDS
   * - metal revision
     - ``make metal-own-checks``
     - the metal revision's own checks
   * - second stepping
     - ``make stepping2-measure stepping2-measure-power compact-power``
     - the derivative's flow at 1000 ps on revision 2 to global routes, and the power of it and of the derivative by group
   * - second stepping
     - ``make synth-stepping2 stepping2-place stepping2-route stepping2-gds stepping2-picture stepping2-power``
     - from revision 2's RTL to GDS through the closing stage, and the power on global routes by group
   * - second stepping
     - ``make stepping2-own-checks``
     - the stepping's own checks, with the leakage of the derivative and the stepping at SS, TT and FF

The targets that serve every layout are these.

.. list-table::
   :header-rows: 1

   * - Target
     - Work
   * - ``make signoff``
     - builds all six layouts to GDS and signs each off, as described below
   * - ``make power-estimate``
     - the workload power at TT by group of any stage's database (``POWER_LAYOUT``, ``POWER_SDC``, ``POWER_PERIOD``, ``POWER_DEFINES``, ``POWER_OUT``)
   * - ``make handoff``
     - collects each layout's hand-off views (GDS, database, DEF, netlist, SPEF per corner, LEF, Liberty for SS, TT and FF in the functional and the shift mode, and the SDC by mode) in its hand-off folder
   * - ``make parent-check``
     - times those views in a parent against flat timing in both modes (section Parent check)
   * - ``make clock-study``
     - compares the derivative's clock network with the base's (section Clock network)
   * - ``make hold-causes``
     - the hold repair by cause
   * - ``make worst-endpoints``
     - the worst setup endpoints by group
   * - ``make equiv``
     - proves the placed netlist equal to the RTL
   * - ``make early``
     - sign-off's early checks
   * - ``make formal-survivors``
     - reruns the proofs of the mutant survivors
   * - ``make NAME-gate-sim``
     - gate-level runs of one layout's final netlist with its extracted delays at SS and FF (``base``, ``eco``, ``fast``, ``compact``, ``metal``, ``stepping2``)
   * - ``make NAME-gate-sim-unknown``
     - the same layout's ``reset_both`` and ``workload`` runs from a start in which every flop is unknown, which is not a check
   * - ``make stepping2-x-trace``, ``metal-x-trace``, ``base-x-trace``
     - the bench's ``workload`` run (``control`` for the metal revision) at 1.0 ns from an all-unknown start at zero delay, with the cells and flops that the simulator leaves unknown although their function is settled

``make signoff`` builds the six layouts to GDS and runs the whole sign-off of each with the project's own checks. Every layout takes the clock tree check at every corner and mode, the SLVT share, the power of each SRAM, the scan shift and four-state runs on the routed netlist, and the gate-level runs with extracted delays at SS and FF (``make NAME-gate-sim``, section Gate-level simulation), which take about three minutes a layout. Before the first sign-off run it writes the base's SDF files, into which the sign-off faults of the gate-level runs plant their bad delays. The other own checks depend on the layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Own checks beyond those of every layout
   * - 1.0 GHz and 1.05 GHz revisions
     - the instances touched, the macros and power grid against the base, and the equivalence of the netlist with the frozen one
   * - compact derivative
     - the floorplan check against the derivative's own outline target, and the spare-cell check
   * - metal revision
     - the spare check against the round's list, the masks and nets that differ from the derivative, and equivalence with revision 2's RTL and with its synthesis
   * - second stepping
     - the floorplan and spare checks of the derivative, equivalence of the routed netlist with the stepping's synthesis and of that synthesis with revision 2's RTL, and the leakage at SS, TT and FF

After the six sign-off runs, ``make signoff`` times every layout's hand-off views in a parent in the functional and the shift mode, and reruns the proofs of the mutant survivors. ``SIGNOFF_FLAGS=--record`` or ``--release`` is passed to the six sign-off runs. The metal revision's run takes 30 to 38 minutes (records r013 and r014), most of it in the equivalence with revision 2's synthesis, and a whole run from a clean checkout with ``THREADS=8`` took 121 minutes on 15 cores (record r014), 175 minutes with the gate-level runs and their faults (record r015), and 154 minutes with the all-unknown runs as well, beside the six release runs in another clone (record r016).

Release 1.3 was signed off from a clean checkout of commit 071f9be beside the locked limits (record r012). ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for all five layouts, and the own checks, the parent check of every layout in both modes and the survivors' proofs passed. ``signoff run --release`` then gave SIGNOFF PASS for each of the five with nothing open, and ``tb/pending`` lists nothing. The four layouts of release 1.2 rebuild with its DEF, netlist, database and SPEF byte for byte, and with GDS files that differ only in their dates. The figures of the targets table in ``README.rst`` come from the runs of commit 071f9be, and records r011 and r012 give the same figures for the four released layouts. The derivative's setup slack at 1000 ps is the exception, which ``make compact-probe-1000`` gave at commit 9a7889e.

Release 1.4 was signed off from a clean checkout of commit 0c6ba3c beside the locked limits (record r014). ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for all six layouts, every own check, the parent check of every layout in both modes and the survivors' proofs passed, and the sign-off rows in ``runs/signoff.csv`` came out unchanged. ``signoff run --release`` then gave SIGNOFF PASS for each of the six with nothing open, and ``tb/pending`` lists nothing. All six layouts rebuilt with the DEF files of records r012 and r013 (the five released layouts' as in release 1.3, the stepping's as in record r013's clean-checkout run).

Release 1.5 holds the six layouts of release 1.4 and was signed off from a clean checkout of commit b0ca8cc beside the locked limits (record r015), with the gate-level runs with extracted delays (section Gate-level simulation) among every layout's own checks. ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for all six layouts, every own check, the parent check of every layout in both modes and the survivors' proofs passed, the sign-off rows in ``runs/signoff.csv`` came out unchanged, and the six final DEF files have the hashes of record r014. ``signoff run --release`` then gave SIGNOFF PASS for each of the six with nothing open, and ``tb/pending`` lists nothing.

Release 1.6 holds the same six layouts and was signed off from a clean checkout of commit f1e1db0 beside the locked limits (record r016). The bench powers up with both reset pins at their specified minimum and checks every reset pulse that it drives, the gate-level runs sweep the register clock's phase, and the runs from an all-unknown start are among every layout's own checks (section Gate-level simulation). ``make signoff SIGNOFF_FLAGS=--record`` passed all 20 steps: SIGNOFF PASS for all six layouts, every own check, the parent check of every layout in both modes and the survivors' proofs. The sign-off rows in ``runs/signoff.csv`` came out as committed, with the 1.0 GHz revision's and the stepping's workload window and power as the new power-up gives them, and the six final DEF files have the hashes of record r014. ``signoff run --release`` then gave SIGNOFF PASS for each of the six with nothing open, and ``tb/pending`` lists nothing. The figures of the targets table in ``README.rst`` come from the runs of commit f1e1db0.

The outline of the base was fixed from the first synthesis, which chose four descriptor entries (record r002, and the implementation plan, section Floorplan). The compact derivative's outline target, a die of at most 20,000 um\ :sup:`2` at about 60% utilization, takes the place of the specification's 48% for the derivative alone (the implementation plan, section Compact derivative). The project's floorplan check holds the derivative to it, not the sign-off limits. In the base and the 1.0 GHz revision, hold at FF is closed with 1.1 ps in hand on a scan input, and four SRAM write pins hold under the 5 ps that the 1.05 GHz revision and the compact derivative keep for the typical-only view (section Revisions).

Deliverables
------------

``make handoff-NAME`` collects the views of one layout in ``build/handoff/NAME``, NAME being ``base``, ``eco`` (1.0 GHz), ``fast`` (1.05 GHz), ``compact``, ``compact_metal`` or ``stepping2``, and ``make handoff`` makes all six. Each folder also holds ``SHA256SUMS`` of its files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rebun_tlp.gds``
     - layout. The eight SRAM macros have no layout and stay empty cells, which the chip's GDS merge must fill or keep as black boxes.
   * - ``rebun_tlp.odb``, ``rebun_tlp.def``
     - routed database and DEF
   * - ``rebun_tlp.v``
     - routed netlist without taps, fillers and decaps
   * - ``rebun_tlp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics. ASAP7 has one set of extraction rules, so the three files are copies of one extraction.
   * - ``rebun_tlp.lef``
     - abstract
   * - ``rebun_tlp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of the functional mode (libraries ``rebun_tlp_SS``, ``rebun_tlp_TT``, ``rebun_tlp_FF``), each written in a session with its corner alone, from the functional SDC without its driving cells
   * - ``rebun_tlp_shift_SS.lib``, ``_shift_TT.lib``, ``_shift_FF.lib``
     - timing views of scan shift (libraries ``rebun_tlp_shift_SS``, ``rebun_tlp_shift_TT``, ``rebun_tlp_shift_FF``), written in the same way from ``shift.sdc`` without its driving cells. All six views describe the same cell, ``rebun_tlp``.
   * - ``func.sdc`` (base, compact derivative and metal revision), ``func_eco.sdc`` (1.0 GHz and second stepping) or ``func_fast.sdc`` (1.05 GHz), ``shift.sdc``, ``common.sdc``
     - the block's constraints by mode. ``common.sdc`` sources the sign-off tool's port-budget procedures, so it reads only where those are installed.

The functional views describe the functional mode, with ``scan_enable`` held at 0, and have no arcs to ``scan_out``. The shift views describe scan shift at 100 MHz, with both clocks at 10 ns and ``scan_enable`` held at 1: they time ``scan_in`` to the first flop of each chain and the last flop of each chain to ``scan_out``, and the other ports as in the functional views. ``scan_enable`` itself is a constant in both and has no arc. A parent times scan shift with the shift views, its own shift constraints and the shift budgets of section Ports and budgets, and the functional mode with the functional views. Each view carries the block's insertion delay in every arc and its on-chip variation in the setup and hold arcs, but the clock-to-output arcs carry no derate. A parent must therefore apply the block's derates (5% early and late on cell and net delays) to delays and not to timing checks.

Outline and pins
----------------

The outline is 197.64 um by 125.28 um, and the core sits 2.16 um inside it on every side. Signal pins are on the outline, 0.024 um wide and 0.084 um deep, with bit 0 of every bus at the south or west end. No pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um from the southwest corner)
   * - west
     - ``clk_core``, ``rst_core_n``
     - M4
     - 3.18, 4.14
   * - west
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``
     - M4
     - 6.16 to 6.83
   * - west
     - ``s_axis_tdata``
     - M4
     - 7.07 to 122.12, at 0.192 or 0.24 um pitch
   * - south
     - ``clk_reg``, ``rst_reg_n``
     - M5
     - 3.18, 4.14
   * - south
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_error``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - M5
     - 6.16 to 38.03
   * - south
     - ``scan_enable``, ``scan_in``, ``scan_out``
     - M5
     - 38.41 to 47.63
   * - east
     - ``operand_valid``, ``operand_ready``, ``operand_last``, ``operand_frame_end``
     - M4
     - 3.18 to 4.52
   * - east
     - ``operand_data``
     - M4
     - 5.00 to 122.12, at 0.432 or 0.48 um pitch

Layers and keep-outs
--------------------

The block routes its signals on M1 to M7, and the abstract blocks M1 to M7 over the whole outline, together with the implant layers of the block's threshold voltages (LVTN and LVTP, and in the 1.0 GHz and 1.05 GHz revisions also SLVTN and SLVTP). The parent may route over the block on M8 and M9 only, and reaches each signal pin at the outline on the pin's own layer. The west edge has a pin on every fourth or fifth M4 track (0.048 um pitch) from 6.16 to 122.12 um, so the parent's stream wiring takes most of that edge's M4 tracks up to the outline.

The supply pins are 18 VDD and 18 VSS straps on M7, vertical, 0.544 um wide, running the full height at a pitch of 10.8 um. The VDD straps are centred at x = 8.232 + 10.8 k um and the VSS straps at x = 7.560 + 10.8 k um (k = 0 to 17). The parent grid feeds every strap from M8 at y = 12, 36, 60, 84 and 108 um, which are the sources of the block's drop analysis below. A different feed pitch changes the block's drop and must be analysed again.

Ports and budgets
-----------------

Every budget is a share of the period of the port's clock, counted from the block's mean clock arrival at its registers. Each input is taken as driven by a BUFx2 cell, clocks and resets included.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - Base (1041.6 ps)
     - 1.0 GHz (1000 ps)
     - 1.05 GHz (952.4 ps)
     - Load
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser`` (in)
     - ``clk_core``
     - 40%
     - 416.6 ps
     - 400 ps
     - 381.0 ps
     - 
   * - ``s_axis_tready`` (out)
     - ``clk_core``
     - 40%
     - 416.6 ps
     - 400 ps
     - 381.0 ps
     - 4 fF
   * - ``operand_ready`` (in)
     - ``clk_core``
     - 50%
     - 520.8 ps
     - 500 ps
     - 476.2 ps
     - 
   * - ``operand_data``, ``operand_valid``, ``operand_last``, ``operand_frame_end`` (out)
     - ``clk_core``
     - 50%
     - 520.8 ps
     - 500 ps
     - 476.2 ps
     - 10 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in)
     - ``clk_reg``
     - 45%
     - 2250 ps
     - 2250 ps
     - 2250 ps
     - 
   * - ``reg_ack``, ``reg_rdata``, ``reg_error`` (out)
     - ``clk_reg``
     - 45%
     - 2250 ps
     - 2250 ps
     - 2250 ps
     - 4 fF
   * - ``scan_enable``, ``scan_in``, ``scan_out`` in shift
     - both clocks at 10 ns
     - 40%
     - 4000 ps
     - 4000 ps
     - 4000 ps
     - 4 fF

The minimum delay of every port is zero. The outputs come from flops, with ``s_axis_tready`` and ``operand_valid`` passing one gate with the synchronized core reset. ``s_axis_tready`` does not depend on ``s_axis_tvalid``, and ``operand_valid`` does not depend on ``operand_ready``, so the parent may register either side without a combinational loop. ``scan_out`` is low in functional mode. The resets have no budget. Each reaches only the first flop of its synchronizer, and the block bounds that path to 1000 ps.

Clocks
------

``clk_core`` enters on the west edge and ``clk_reg`` on the south edge, both at the southwest corner. The two clocks are asynchronous, and every crossing between them is inside the block. Inside, a trunk runs from the corner to the centre of the block and drives the tree below it.

The four copies sit on one clock spine. The parent balances the spine so that its own registers on the stream, operand and register ports are clocked at the block's mean register arrival, since the block's budgets count from there. The arrivals below were measured in the flat timing of the parent check on every revision (records r007 and r009), with a BUFx2 driving each clock pin. The mean is midway between early and late arrival under the block's derates, over every register (the SRAM clock pins and the clock gates excluded). The reference register is the register nearest that mean, from which the block's SDC counts its budgets, late for maximum and early for minimum delays.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Reference register, early and late (ps)
   * - ``clk_core``
     - SS
     - 265.3
     - 241.5, 289.2
   * - ``clk_core``
     - TT
     - 201.6
     - 184.4, 218.8
   * - ``clk_core``
     - FF
     - 165.7
     - 152.3, 179.1
   * - ``clk_reg``
     - SS
     - 105.4
     - 94.3, 116.5
   * - ``clk_reg``
     - TT
     - 77.2
     - 70.3, 84.1
   * - ``clk_reg``
     - FF
     - 61.2
     - 55.5, 66.9

The two ECO revisions have the same reference registers as the base, and their arrivals agree with the base's to 0.001 ps at every corner. The BUFx2 and the wire to the first cell behind the pin take 5.4 to 7.6 ps of the ``clk_core`` figures at SS, and 12.5 to 15.4 ps of the ``clk_reg`` figures.

The clock check (``make clock-check`` on the base, and its counterpart among each ECO revision's own checks) times the late arrival of ``clk_core`` at its 12,058 register and SRAM clock pins without derates. It gave the same figures for all three revisions in both modes (records r007 and r009).

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest sink (ps)
     - Latest sink (ps)
     - Mean (ps)
     - Skew (ps)
     - Port registers, largest distance from that mean (ps)
   * - SS
     - 254.5
     - 290.9
     - 274.9
     - 36.4
     - 14.0
   * - TT
     - 193.3
     - 220.7
     - 208.2
     - 27.4
     - 11.1
   * - FF
     - 158.6
     - 180.7
     - 170.7
     - 22.1
     - 9.5

In scan shift both clock ports run at 10 ns.

Resets
------

Both resets are active low and may be asserted and released at any time, apart or together, without regard to the clocks. The Rebun-TLP interface specification (section Resets) gives their behaviour, and its minimum low times are these.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Parent's duty
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles and 4 ``clk_reg`` cycles
     - keep both clocks running for the whole low time
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles and 4 ``clk_core`` cycles
     - keep both clocks running for the whole low time, and repeat any register access that was in flight

At power-up both pins must be low together, each for its minimum time, with both clocks running. A stream beat accepted in the two to three cycles after ``rst_core_n`` falls is lost, so the preprocessor must treat a core reset as the end of the frame it was sending and restart with a frame start once software sets ``CONTROL.enable`` again. The operand consumer must discard a partly received block when it sees the reset. Bank contents and tables are kept through both resets and are undefined after power-up until written.

Register port
-------------

The register port is a four-phase level handshake on ``clk_reg``, and the registers, their addresses and fields are given in the Rebun-TLP interface specification (sections Handshake and Registers). An access takes about three ``clk_reg`` cycles and three ``clk_core`` cycles for each phase. Software must clear ``CONTROL.enable`` and wait for ``STATUS.idle`` before writing the tables or the frame registers, because such writes are otherwise refused with ``reg_error``.

Power and drop
--------------

The figures come from the whole sign-off of each revision (the base and the 1.0 GHz revision in records r007 and r009, the 1.05 GHz revision in record r009, the compact derivative in record r010), at TT and 0.7 V in the bench workload, each with ``clk_core`` at its own period. The 1.0 GHz revision's power and leakage are those of the release 1.6 runs (record r016), which the bench's power-up at the specified minimum moved from 58.0 mW, since at 1.0 ns it gives the workload other scales and samples (record r016, section Workload window at 1.0 ns). The SRAM power rests on the register file's Liberty and the sign-off power setting, which together take each SRAM at 3.00 to 3.03 mW in the base, 3.11 to 3.14 mW at 1.0 GHz, 3.24 to 3.28 mW at 1.05 GHz and 3.005 mW or more in the derivative, so the SRAM share and the drop are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 1.0 GHz
     - 1.05 GHz
     - Compact derivative
   * - power in the workload
     - 56.3 mW
     - 57.5 mW
     - 61.2 mW
     - 57.4 mW
   * - of which the eight SRAMs
     - 24.1 mW
     - 25.0 mW
     - 26.1 mW
     - 24.2 mW
   * - of which the clock network
     - 8.3 mW
     - 8.7 mW
     - 9.1 mW
     - 9.2 mW
   * - of which leakage
     - 1.115 mW
     - 1.116 mW
     - 1.117 mW
     - 1.117 mW
   * - static drop, worst rail
     - 1.60% (11.2 mV), limit 3%
     - 1.66% (11.6 mV)
     - 1.73% (12.1 mV)
     - 1.55% (10.8 mV)
   * - static drop, worst standard-cell pin
     - 1.29% (9.0 mV)
     - 1.34% (9.4 mV)
     - 1.41% (9.9 mV)
     - 1.55% (10.8 mV)

The worst point of each rail is the supply pin of SRAM bank 5 in the north row, in every revision, and the worst standard-cell pins lie in the north half of the bank columns. In the compact derivative the worst VDD point is a lane register in the north half of the west region, where its cells are densest, and the worst VSS point is again bank 5. The derivative takes 1.1 mW more than the base, 0.9 mW of it in its clock network, whose tree was built again on the derivative's placement. That difference, 0.878 mW (9.223 mW against 8.345 mW in record r011), lies in about 317 buffers that the tree builder added to the tap trees of the two west quadrants to balance the gated branches (section Clock network, from ``make clock-study``). Leakage is taken at TT, where the 288 SLVT cells of the 1.05 GHz revision add 2 uW. At SS it would be several times higher in every revision, and was not computed. Four copies take about 225 mW in the workload at the base's period, 230 mW at 1.0 GHz and 245 mW at 1.05 GHz. The block's drop is counted from the M8 feed points, so the parent's own drop down to M8 adds to it, and the two must share the chip's drop budget.

Scan
----

Scan is stitched after synthesis into 12 chains, with ``scan_in[i]`` and ``scan_out[i]`` at the ends of chain i. Chains 0 to 10 run on ``clk_core`` and hold 1,095 or 1,096 flops each, and chain 11 runs on ``clk_reg`` with 86 flops (record r007). The ECO revisions have the same chains. ``scan_enable`` is also the test enable of every clock gate and must be low in functional mode. The four reset-synchronizer flops are not on a chain, so the resets must be held inactive during shift.

Parent check
------------

``make parent-check-base``, ``make parent-check-eco``, ``make parent-check-fast`` and ``make parent-check-compact`` time the Liberty views in a parent and the block flat, one corner a session, and compare their port paths, first in the functional mode and then in scan shift. Each target runs both comparisons and fails if either fails. The parent (``tests/parent``) instantiates ``rebun_tlp`` once with every port wired straight to a parent port, and is read with the technology LEF, the cell LEFs, the block's abstract and each Liberty view. Its constraints are the block's own file of the mode under check (the revision's functional file, or ``shift.sdc``), with the parent's own common part in place of the block's. They keep the block's clocks, shares, uncertainty, derates on delays, drivers and loads, and propagate the clocks, which reach the block's pins through the port drivers alone. Since the view's arcs already hold the insertion to each register, the parent's registers are taken as clocked at the block's reference register, late for maximum and early for minimum delays, from the flat run at the same corner.

The flat side reads the routed netlist, its SPEF and the block's own SDC of the same mode. The check compares the worst slack of each port group, setup at SS and hold at FF, and fails where the two differ by more than 5 ps. A lower slack in the parent is accepted where it lies within 5 ps of the flat slack without clock reconvergence credit. Flat timing credits the clock path that a launching register shares with the reference register, and a parent whose registers share none of the block's tree cannot take that credit. On every revision the check passed in the functional mode (records r007 and r009), with the figures below.

.. list-table::
   :header-rows: 1

   * - Port group
     - SS setup, base, view and flat (ps)
     - SS setup, 1.0 GHz, view and flat (ps)
     - SS setup, 1.05 GHz, view and flat (ps)
     - Difference (ps)
     - FF hold, view and flat (ps)
     - Difference (ps)
   * - ``s_axis`` inputs (515)
     - 168.5, 168.5
     - 143.6, 143.6
     - 115.0, 115.0
     - 0.0
     - 7.1, 7.2
     - -0.1
   * - ``s_axis_tready``
     - 185.8, 213.9
     - 160.8, 188.9
     - 132.2, 160.4
     - -28.1, credit 27.6
     - 56.9, 64.3
     - -7.4, credit 7.3
   * - operand outputs (259)
     - 202.4, 225.0
     - 181.6, 204.2
     - 157.8, 180.4
     - -22.5, credit 21.9
     - 19.5, 26.8
     - -7.3, credit 7.3
   * - ``operand_ready``
     - 107.2, 107.2
     - 86.4, 86.4
     - 62.6, 62.6
     - 0.0
     - 8.7, 8.8
     - -0.1
   * - ``reg_*`` inputs (50)
     - 2369.3, 2369.1
     - 2369.3, 2369.1
     - 2369.3, 2369.1
     - +0.1
     - 9.2, 9.5
     - -0.3
   * - ``reg_*`` outputs (34)
     - 2387.0, 2396.3
     - 2387.0, 2396.3
     - 2387.0, 2396.3
     - -9.3, credit 8.6
     - 37.0, 40.9
     - -3.9
   * - ``scan_in``, ``scan_enable`` (13)
     - 375.8, 376.0
     - 350.8, 351.1
     - 322.3, 322.5
     - -0.3
     - 1.0, 0.7 (1.05 GHz: 9.6, 9.7)
     - +0.2

The revisions differ in the setup slack of the ``clk_core`` groups, which each shorter period lowers (by 20.8 to 25.0 ps at 1000 ps and by 44.6 to 53.6 ps at 952.4 ps), and the 1.05 GHz revision also in the hold of the scan inputs, whose thinnest path (``scan_in[7]``) has a delay cell there. Their differences between view and flat timing, and their other hold figures, are the same. In these checks inputs agree within 0.4 ps on every port. Output slacks in the parent are lower by the clock reconvergence credit, so the views are pessimistic there by up to 28.1 ps at SS. The same comparison at SS hold, at TT setup and hold, and at FF setup on the same runs was within 5 ps, or within the credit, in every group. On the earlier layout of record r005, the views read without the derates in the parent put the outputs up to 10.8 ps better than flat timing (``operand_last`` at SS setup), which is why the parent derates delays. That comparison was not repeated on record r007. ``scan_out`` is held low in functional mode and is untimed on both sides. The resets are shown but not compared. Flat timing bounds them to 1000 ps from the pin, while the views turn that bound into a setup arc that includes the insertion delay and reads 235.7 ps better at SS.

In scan shift the parent reads the shift views with ``shift.sdc`` and the parent's common part, so it takes the block's shift clocks (both at 10 ns), its 300 ps setup uncertainty, its shares (40% of 10 ns on every port) and the case analysis that holds ``scan_enable`` at 1. The flat side reads the routed netlist, its SPEF and ``shift.sdc``. The reference registers and their arrivals are those of the functional mode (section Clocks) at every corner. The comparison has the same checks, bound and credit rule, and it also fails if the scan inputs or ``scan_out`` are untimed on both sides. The figures below come from ``make parent-check-base`` and ``make parent-check-eco``, which passed in both modes and gave the functional figures above again. The two give the same shift figures to the last reported digit, because shift runs both at the same period and none of the 1.0 GHz revision's six cells is on a port's worst path. ``make parent-check-fast`` gave the same figures in shift, but for the hold of the scan inputs at FF (9.6 ps in the parent, 9.7 ps flat). ``make parent-check-compact`` passed in both modes on the derivative's own views, every port within the bound or the reconvergence credit (record r010). Its worst hold of the scan inputs at FF is 19.5 ps in the parent against 19.7 ps flat.

.. list-table::
   :header-rows: 1

   * - Port group, scan shift
     - SS setup, view and flat (ps)
     - Difference (ps)
     - FF hold, view and flat (ps)
     - Difference (ps)
   * - ``s_axis`` inputs (515)
     - 5274.8, 5274.8
     - 0.0
     - 7.1, 7.2
     - -0.1
   * - ``s_axis_tready``
     - 5292.0, 5320.2
     - -28.1, credit 27.6
     - 56.9, 64.3
     - -7.4, credit 7.3
   * - operand outputs (259)
     - 5412.9, 5435.4
     - -22.5, credit 21.9
     - 19.5, 26.8
     - -7.3, credit 7.3
   * - ``operand_ready``
     - 5317.7, 5317.7
     - 0.0
     - 8.7, 8.8
     - -0.1
   * - ``reg_*`` inputs (50)
     - 5469.3, 5469.1
     - +0.1
     - 9.2, 9.5
     - -0.3
   * - ``reg_*`` outputs (34)
     - 5487.0, 5496.3
     - -9.3, credit 8.6
     - 37.0, 40.9
     - -3.9
   * - ``scan_in``, ``scan_enable`` (13)
     - 5482.1, 5482.3
     - -0.3
     - 1.0, 0.7
     - +0.2
   * - ``scan_out`` (12)
     - 5335.6, 5348.4
     - -12.8, credit 12.3
     - 21.4, 28.7
     - -7.3, credit 7.3

In shift every port but the resets, ``scan_out`` included, is within 0.7 ps of flat timing without clock reconvergence credit at every corner, for setup and for hold. ``scan_out`` reads lower in the parent by the credit, as the other outputs do, by up to 28.1 ps on one port (``scan_out[3]`` at SS setup) and 12.8 ps for the group's worst port. The same comparison at SS hold, at TT setup and hold, and at FF setup on the same runs was within 5 ps, or within the credit, in every group. The other ports have the same arcs as in the functional views: their setup slacks differ from the functional ones by the change of period, uncertainty and budget alone, to 0.002 ps, and their hold slacks by at most 0.4 ps. The thinnest port is ``scan_in[7]``, whose hold at FF is 0.7 ps in flat timing and 1.0 ps in the parent, as in the functional mode. ``scan_enable`` is a constant in shift and is untimed on both sides, and the resets read as in the functional mode.

Gate-level simulation
---------------------

The final netlist of each layout can be simulated with the delays of its SPEF. The project's own runs (``make NAME-gate-sim``, described in the verification plan, section Gate-level simulation) use the set-up below, and a chip team that runs its own regressions on the delivered netlists needs the same.

* One SDF for each corner, written from the final database and its SPEF in a timer session that loads that corner's Liberty alone and reads no SDC, so that no derate or uncertainty enters it. The late values serve at SS and the early ones at FF. The runs write ``build/gate_sim/NAME/slow.sdf`` and ``fast.sdf``.
* The SRAM model timed at its pins, since it has no specify block. Its Liberty is a typical view only, so its read delay and its setup and hold checks are the same at every corner.
* Ideal clock edges at the clock ports. The tree's delays come from the SDF, and the registers' mean clock edge, to which the port budgets are counted, lies one mean insertion delay after the port edge.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core`` insertion at SS
     - at FF
     - ``clk_reg`` insertion at SS
     - at FF
   * - base
     - 262.4 ps
     - 164.5 ps
     - 88.5 ps
     - 53.7 ps
   * - 1.0 GHz revision
     - 262.4 ps
     - 164.5 ps
     - 88.5 ps
     - 53.7 ps
   * - 1.05 GHz revision
     - 262.4 ps
     - 164.5 ps
     - 88.5 ps
     - 53.7 ps
   * - compact derivative
     - 269.6 ps
     - 168.7 ps
     - 82.8 ps
     - 50.1 ps
   * - metal revision
     - 269.6 ps
     - 168.8 ps
     - 82.8 ps
     - 50.1 ps
   * - second stepping
     - 261.4 ps
     - 162.2 ps
     - 85.5 ps
     - 51.8 ps

* Timing checks on everywhere but at the first flops of the four synchronizers, whose inputs change without regard to their clocks. A violation there is expected. It must not make the flop unknown, or the unknown reaches the synchronized level, which silicon resolves.

.. list-table::
   :header-rows: 1

   * - Instance in the netlist
     - Synchronizes
   * - ``u_core_reset.u_sync.first_stage$_DFF_P_``
     - ``rst_core_n`` to ``clk_core``
   * - ``u_reg_reset.u_sync.first_stage$_DFF_P_``
     - ``rst_reg_n`` to ``clk_reg``
   * - ``u_register_port.u_request_sync.first_stage$_DFF_P_``
     - the request level to ``clk_core``
   * - ``u_register_port.u_acknowledge_sync.first_stage$_DFF_P_``
     - the acknowledge level to ``clk_reg``

* Both resets low together at power-up for their full minimum times at the run's clock periods (section Resets), and every later low time of either pin at least its minimum. With that power-up every layout runs from a start in which every flop is unknown: ``reset_both`` and ``workload`` pass at SS and FF on all six (record r016), and these runs are among each layout's own checks. With a shorter core reset the core can leave reset while the request synchronizer still carries its power-up state, and an access can start from it. The simulation then shows unknowns that silicon would resolve to an access of whatever the held address and data are, and on the second stepping the simulator also keeps ``u_register_file.enable`` unknown through pessimism in the cone of that flop's next state (record r015).
* The project's own runs otherwise start every register without a reset at a random value and every register with a reset unknown, so that a run shows the reset clearing it. The list of the registers with and without a reset, from the RTL, is written by ``scripts/gate_sim/start_state.py`` (``build/gate_sim/NAME/start.txt``). In every layout 730 flops have a reset.
* A register clock whose phase against ``clk_core`` moves, so that the synchronizers' inputs change inside their check windows. The project runs ``clk_reg`` at 5.006 ns, never faster than the specified 200 MHz. At exactly 5 ns with ``clk_core`` at 1.0 ns the two clocks keep one phase and the synchronizers are never exercised, as in the runs of release 1.5 (record r015).

Revisions
---------

The 1.0 GHz and 1.05 GHz revisions are timing ECOs of the frozen base layout. The 1.0 GHz revision swaps six LVT cells on the quantizer's setup paths for the SLVT cells of the same function and size, moves no cell and routes no net again (ECO round 1: setup margin at 1.0 GHz, section Changes). The 1.05 GHz revision starts from the 1.0 GHz layout, swaps 282 more LVT cells on the quantizer's and two statistics counters' setup paths for their SLVT twins (1.05 GHz round 1: setup margin by threshold swaps), and adds nine delay cells ahead of SRAM write pins and one scan input (1.05 GHz round 2: hold margin at the SRAM pins), which routed 18 nets again. Sign-off found the ports, pin order, pins, outline, logic and clock tree of both unchanged from the base. The pins, the clock arrivals, the scan chains and the register map above therefore serve for all three. The abstract of each ECO revision is the base's, with SLVTN and SLVTP added to its blocked layers. The functional Liberty views differ in the minimum period of ``clk_core`` (987.6 ps at SS in the base, 979.1 ps at 1.0 GHz and 932.3 ps at 1.05 GHz) and in the hold of the scan inputs at 1.05 GHz, and otherwise by no more than 0.01 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - 1.0 GHz
     - 1.05 GHz
   * - ``clk_core`` period
     - 1041.6 ps
     - 1000 ps
     - 952.4 ps
   * - ``clk_core`` setup uncertainty
     - 31.25 ps (3%)
     - 31.25 ps (3.125%)
     - 31.25 ps (3.28%)
   * - functional SDC
     - ``func.sdc``
     - ``func_eco.sdc``
     - ``func_fast.sdc``
   * - cells against the base
     - LVT only
     - six swapped to SLVT (0.01% of 59,956)
     - 288 swapped to SLVT and nine added (0.50%)
   * - setup slack, func SS
     - +61.1 ps
     - +26.6 ps
     - +22.1 ps
   * - hold slack, func FF
     - +1.1 ps (``scan_in[7]``)
     - +1.1 ps (``scan_in[7]``)
     - +5.8 ps
   * - hold slack of the SRAM pins, func FF
     - +1.6 ps (bank 7 ``waddr_in[0]``)
     - +1.6 ps (bank 7 ``waddr_in[0]``)
     - +6.7 ps (bank 5 ``waddr_in[0]``)
   * - record
     - r007
     - r007
     - r009

The SRAM has a typical view only, and its hold checks carry no derate, so the 1.05 GHz revision keeps 5 ps of hold at every SRAM input pin at FF and SS, as the implementation plan sets (section 1.05 GHz revision). The base and the 1.0 GHz revision were released before that margin was set and keep their figures: four SRAM write pins hold under 5 ps at FF (bank 7 ``waddr_in[0]`` at +1.6 ps, bank 5 ``wdata_in[50]`` and ``wdata_in[56]`` at +2.8 and +3.3 ps, bank 1 ``waddr_in[1]`` at +4.6 ps), and every SRAM pin holds more than 50 ps at SS. These pins are inside the block and no parent constraint reaches them, so a chip that needs that margin at FF takes the 1.05 GHz revision.

The clock tree and the clock arrivals of the three revisions are the same (section Clocks). Each faster revision takes more power in the workload, because it runs the same work in a shorter time, and the 1.05 GHz revision's SLVT cells add leakage (section Power and drop). All three passed the parent check in both modes (section Parent check).

Compact derivative
------------------

The compact derivative is the base's synthesized netlist placed and routed again in a smaller outline, signed off at the base's clock with the base's constraints in both modes (``func.sdc``, ``shift.sdc``, ``common.sdc``). Its ports, port budgets, register map, reset and scan behaviour and its twelve chains of the same lengths are those of the base, but its pin positions, abstract, clock arrivals and timing views are its own, so a parent must take the derivative's views and abstract, not the base's.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Compact derivative
   * - outline (die)
     - 197.64 x 125.28 um, 24,760 um\ :sup:`2`
     - 178.038 x 112.32 um, 19,997.2 um\ :sup:`2`
   * - core
     - 193.32 x 120.96 um, 2.16 um inside the die
     - 173.718 x 108.0 um, 2.16 um inside the die
   * - utilization placed, routed
     - 49%, 52%
     - 61%, 66%
   * - banks
     - two rows of four, 18.36 um channels
     - two rows of four, 21.62 um channels, pin edges 10 nm past the M5 tracks
   * - M7 supply straps
     - 18 VDD and 18 VSS
     - 16 VDD and 16 VSS
   * - spare cells
     - none
     - 702 in 54 clusters (section Spare cells below)
   * - setup slack, func SS
     - +61.1 ps
     - +74.1 ps
   * - hold slack, func FF
     - +1.1 ps
     - +11.9 ps, every SRAM pin +11.9 ps or more
   * - insertion, skew of ``clk_core`` at SS
     - 290.9 ps, 36.4 ps
     - 298.7 ps, 40.0 ps
   * - power in the workload, TT
     - 56.3 mW
     - 57.4 mW, 1.117 mW of it leakage
   * - static drop, worst rail
     - 1.60%
     - 1.55%

The derivative's figures come from record r010, and the clean-checkout run of record r011 gave the same layout and the same sign-off figures.

Pins
~~~~

Signal pins are on the outline, 0.024 um wide and 0.084 um deep, with bit 0 of every bus at the south or west end, and none on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um from the southwest corner)
   * - west
     - ``clk_core``, ``rst_core_n``
     - M4
     - 3.18, 4.14
   * - west
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``
     - M4
     - 6.16 to 6.78
   * - west
     - ``s_axis_tdata``
     - M4
     - 6.97 to 109.16, at 0.192 or 0.24 um pitch
   * - south
     - ``clk_reg``, ``rst_reg_n``
     - M5
     - 3.18, 4.14
   * - south
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_error``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - M5
     - 6.16 to 38.03
   * - south
     - ``scan_enable``, ``scan_in``, ``scan_out``
     - M5
     - 38.41 to 47.63
   * - east
     - ``operand_valid``, ``operand_ready``, ``operand_last``, ``operand_frame_end``
     - M4
     - 3.18 to 4.38
   * - east
     - ``operand_data``
     - M4
     - 4.81 to 109.16, at 0.384 or 0.432 um pitch

The south pins keep the base's positions. The west edge has a pin on every fourth or fifth M4 track from 6.16 to 109.16 um.

Supply
~~~~~~

The supply pins are 16 VDD and 16 VSS straps on M7, vertical, 0.544 um wide, running the full height at a pitch of 10.8 um, with the VDD straps centred at x = 8.232 + 10.8 k um and the VSS straps at x = 7.560 + 10.8 k um (k = 0 to 15). The parent grid feeds every strap from M8 at y = 12, 36, 60, 84 and 108 um, the sources of the derivative's drop analysis. Its worst VDD point is a lane register in the north half of the west region (10.8 mV, 1.55%), and its worst VSS point the supply pin of SRAM bank 5 (1.53%). As for the base, the parent's own drop down to M8 adds to these figures.

Spare cells
~~~~~~~~~~~

The derivative carries 54 clusters of spare cells for metal-only changes, one near the centre of each cell of a 9 by 6 grid over the core, those that would fall on a row of banks moved to the nearer edge of the street. Each cluster holds two INVx2, a BUFx2, a NAND2x1, a NOR2x1, an AOI21x1, an OAI21x1, an AO22x1, an XOR2x1, an INVx4, a BUFx4, an SDFHx1 scan flop and an ICGx1 clock gate, 702 cells in all, and two TIELOx1 cells. The cells of cluster R (grid row from the south) and C (column from the west) are named ``spare_rR_cC_KIND``, with KIND one of ``inv_a``, ``inv_b``, ``buf``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``ao22``, ``xor2``, ``inv_x4``, ``buf_x4``, ``flop``, ``clock_gate``, ``tie_a`` and ``tie_b``, so that ``get_cells spare_*`` finds them all. Every input is tied low, the gates' through ``tie_a`` (net ``spare_rR_cC_low_a``) and the flop's and clock gate's, clock inputs included, through ``tie_b`` (net ``spare_rR_cC_low_b``). Every output is open. No spare is in a scan chain, and no spare is timed. A change that takes a spare flop must also clock it, through the cluster's clock gate from a nearby leaf of the tree, and must time the new paths in both modes. A metal-only change may use M1 to M7.

What differs from the base
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline, the pin positions on the west and east edges, the abstract and the number of supply straps.
* The clock tree, which the same script built again on the derivative's placement, so the clock arrivals and the views' arcs differ from the base's by a few picoseconds. The hand-off views passed the parent check in both modes.
* The repair, which aims 60 ps and 50 ps past the setup uncertainty after the tree and on global routes, and 14 ps past the hold uncertainty on global routes, 19 ps at the SRAM inputs. The derivative therefore holds 5 ps or more at every SRAM pin and every endpoint at FF.
* 702 spare cells and 108 tie cells, which the base has none of.

Clock network
~~~~~~~~~~~~~

The worst setup paths of the derivative end at ``q1_product[14]`` and ``q1_product[15]`` of the quantizer lanes, captured behind each lane's own gate (``u_stream_front.g_lane[N].u_lane.u_q1_gate``) and launched from ``u_register_file.order_field`` behind ``u_register_file.u_format_gate`` or from ``u_stream_front.u_order_front.s1_plane_scale[0]`` behind ``u_stream_front.u_order_front.u_s1_plane_gate``. On the released layout the launch clock arrives 30.4 to 66.1 ps after the capture clock at SS with derates, of which the timer gives back 12.1 to 21.2 ps as reconvergence pessimism. The 47 to 77 ps quoted for the trials of record r010 were read on global routes. The two launch gates sit at the south end of the lane region beside bank 0, at (61.4, 14.2) and (72.5, 11.2) um, 63 to 78 um from their registers, so the tree builder needs three buffer levels and 160 to 183 um of wire below them, while each lane gate sits 2 to 9 um from its 26 registers behind one buffer. The tap tree makes up for most of it by reaching the format gate about 40 ps earlier, and paths within one tap are balanced to 4 ps. Lanes 11, 15, 26, 30 and 31 lie north of y = 51.6 um, where the west half splits between taps 0 and 2, so their capture clocks hang on tap 2 while the launch gates hang on tap 0. Those pairs share only the trunk and pay 33 to 54 ps. The base has the same gates and the same tree shape and reads 49.5 to 62.4 ps on the same pairs. A next outline would hold the format and plane gates inside the lane region beside their registers, with a placement region, and keep the whole lane region under one tap.

The derivative's clock network takes 9.223 mW in the workload at TT against the base's 8.345 mW (sign-off's power reports of record r011), 0.878 mW more, while the power at the registers' clock pins is unchanged. The difference lies in the tap trees of the two west quadrants, which carry 113 and 111 buffers with a single load (6 and 2 in the base), nearly all BUFx4f or BUFx6f within 1.6 um of a clock gate, and take 1.20 mW. The clock step run again on the derivative's placement builds the same 442 tap-tree buffers, and 125 when the delay behind the gates is left out of the balance (``-no_insertion_delay``), so about 317 buffers pad the gated branches to balance. The base, balanced by the shape of its tree, needs 250. In all the derivative has 1,264 clock buffers against 994, the same 488 gates, 29,093 um of clock wire against 27,129 um, and 16.9 pF of clock capacitance against 15.2 pF. These figures come from ``make clock-study`` (``mk/clock_study.mk``), which times and walks both routed databases and adds up sign-off's power reports by group.

Metal revision
--------------

The metal revision is the compact derivative with revision 2 of the register file, made on the derivative's routed layout by 22 of its spare cells (plan, section Metal revision, and ``eco/metal_round.rst``). Its outline, pins, supply straps, clock tree, cells and their places are the derivative's, so it takes the derivative's abstract and the parent's floorplan and power grid unchanged. Only its metal and via layers differ, and its hand-off views are its own (``make handoff-compact_metal``). They pass the parent check in both modes.

What software sees
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 1 (base, timing revisions, compact derivative)
     - Revision 2 (metal revision)
   * - ``ID``
     - 0x52540104
     - 0x52540204
   * - enable write with a width or a height of zero
     - taken, enable set
     - refused: ``reg_error`` high, ``STATUS.write_rejected`` set, enable stays clear
   * - enable write raised during a core reset
     - served after the reset, enable set
     - served after the reset against the cleared ``GEOMETRY``, so refused
   * - everything else
     - as specified
     - the same

Software tells the revisions apart by ``ID[15:8]``, which it reads once after reset. Software written for revision 1 that writes ``GEOMETRY`` before it sets ``CONTROL.enable`` runs unchanged on revision 2.

Layers
~~~~~~

A respin of the derivative into the metal revision needs twelve new masks: V1 to V6 and M2 to M7. M1, V0 and every layer below them are the derivative's (``make metal-layers``, record r012).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
     - Metal revision
   * - setup slack, func SS
     - +74.1 ps (74.087)
     - +74.0 ps (74.029)
   * - hold slack, func FF, SS
     - +11.9 ps, +31.5 ps
     - +11.9 ps, +31.6 ps
   * - insertion, skew of ``clk_core`` at SS
     - 298.7 ps, 40.0 ps
     - 298.7 ps, 40.0 ps
   * - power in the workload, TT
     - 57.41 mW
     - 57.41 mW
   * - static drop, worst rail
     - 1.55%
     - 1.55%
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 51

The metal revision's figures come from sign-off's run and the own clock check of record r012.


Second stepping
---------------

The second stepping is the block for the chip's next set of base layers: revision 2 of the register file, synthesized for 1000 ps and laid out in the compact derivative's outline with RVT cells beside LVT ones (the implementation plan, section Second stepping). It runs ``clk_core`` at 1000 ps with the 1.0 GHz constraints, and scan shift as the base does. Software sees revision 2 (section Metal revision, What software sees), and the ``ID`` word reads 0x52540204.

What the parent sees
~~~~~~~~~~~~~~~~~~~~

The die, the pin positions and layers, the M7 straps and their feed points are the derivative's, so the parent places the stepping in the derivative's slot and grid unchanged. The abstract is the derivative's with two more obstructions over the whole die, on the RVT implant layers ``RVTN`` and ``RVTP``, beside those on ``LVTN`` and ``LVTP``. Its views are its own (``make handoff-stepping2``) and pass the parent check in both modes (record r013). The port budgets are the 1.0 GHz revision's, shares of the 1000 ps period. The GDS takes the kit's RVT cells as well as its LVT cells, and the chip's GDS merge must read both cell libraries.

The clock arrives earlier and more evenly than in the derivative, because the format, plane and lane gates sit beside their registers and the lanes hang on one tap. The figures are from the project's clock check, without derates.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` at the registers
     - Compact derivative
     - Second stepping
   * - insertion at SS, least, mean, most
     - 258.7, 282.1, 298.7 ps
     - 258.8, 273.9, 286.6 ps
   * - insertion at TT, least, mean, most
     - 196.4, 213.5, 227.0 ps
     - 193.0, 206.2, 216.3 ps
   * - insertion at FF, least, mean, most
     - 161.4, 174.9, 186.9 ps
     - 156.1, 168.4, 177.6 ps
   * - skew at SS, TT, FF
     - 40.0, 30.7, 25.6 ps
     - 27.8, 23.3, 21.6 ps
   * - port registers from the mean, at SS
     - 15.8 ps
     - 13.7 ps

Threshold mix
~~~~~~~~~~~~~

Of 53,020 standard cells without fill and taps, 39,751 are RVT (75.0%) and 13,269 LVT (25.0%). None is SLVT. 9,444 of the 12,192 flops are RVT. The clock tree's buffers, the 542 clock gates (spares included) and the 702 spare cells are LVT.

Power and leakage
~~~~~~~~~~~~~~~~~

In the workload at TT the stepping takes 56.27 mW at 1.0 GHz against the derivative's 57.41 mW at 960 MHz, within the goal of 57.4 mW (release 1.6 runs, record r016; 56.56 mW before the bench's power-up at the specified minimum gave the workload at 1.0 ns other data).

.. list-table::
   :header-rows: 1

   * - Workload power at TT (sign-off)
     - Compact derivative, 960 MHz
     - Second stepping, 1.0 GHz
   * - total
     - 57.41 mW
     - 56.27 mW
   * - SRAMs, with the 0.3 mW setting each
     - 24.20 mW
     - 25.02 mW
   * - clock network
     - 9.22 mW
     - 8.45 mW
   * - registers
     - 13.39 mW
     - 13.33 mW
   * - other logic
     - 10.60 mW
     - 9.46 mW
   * - leakage
     - 1.117 mW
     - 1.068 mW

The leakage of every cell at each corner comes from the project's own script (``make stepping2-leakage``, ``scripts/power/leakage_corners.tcl``), one corner a session. The register file has a typical view only, so its leakage (1,031.2 uW for the eight) is the same at every corner and is an estimate.

.. list-table::
   :header-rows: 1

   * - Leakage
     - Compact derivative, cells
     - Second stepping, cells
     - Compact derivative, with SRAMs
     - Second stepping, with SRAMs
   * - SS
     - 779.1 uW
     - 345.8 uW
     - 1,810.3 uW
     - 1,377.0 uW
   * - TT
     - 79.8 uW
     - 33.2 uW
     - 1,111.0 uW
     - 1,064.4 uW
   * - FF
     - 43.2 uW
     - 18.9 uW
     - 1,074.4 uW
     - 1,050.1 uW

The static drop reads 1.57% on the worst rail (11.0 mV), against the derivative's 1.55%. Four copies take about 225 mW in the workload at 1.0 GHz, less than four copies of the derivative at 960 MHz.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (960 MHz)
     - Second stepping (1.0 GHz)
   * - setup slack, func SS
     - +74.1 ps
     - +37.8 ps
   * - hold slack, func FF, SS
     - +11.9 ps, +31.5 ps
     - +9.4 ps, +30.1 ps
   * - cell area
     - 10,025 um\ :sup:`2`
     - 9,908 um\ :sup:`2`
   * - signal wire
     - 413.6 mm
     - 407.6 mm

The stepping's figures come from its whole sign-off at commit 0d21ccb, its own checks and its parent check (record r013), and the derivative's from record r011 and its clock check.
