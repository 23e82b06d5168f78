Rebun-TLP design review
=======================

The plan was reviewed before design work by readers who had only the requirements and the plan, and who worked concrete cases through it. Rows R01 to R13 are their findings, R14 to R18 are cases filed against the specification, and R19 onwards were found while the reference model was written against the interface specification. Rows R36 to R47 come from the same kind of review of the plan's section Compact derivative, made by a reader who had not worked on the derivative, rows R48 to R58 from a review of revision 2 of the register file and the plan's section Metal revision, made by a reader who had worked on neither, with the requirements, the interface specification and the plan, and rows R59 to R71 from the same kind of review of the plan's section Second stepping, with the trial layouts of record r013 to check numbers against. Every fix below is in the Rebun-TLP implementation plan or the Rebun-TLP interface specification.

Bench runs are named as in the testbench, model checks as printed by ``model/check_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R01
     - A block closed on a tile-row pointer never closes for P = 32, C = 4 (channel k in rows 16k + b/8), and beat 128 wraps onto unread data. P = 16, C = 4 needs a pointer jump that no table of 4 to 8 entries holds.
     - high
     - A block packs 128 beats or ends at the frame's last beat. Words are placed at group_base + inner + offset with a step per entry and a frame-level group.
     - model checks "exactly once patch_p16_c4" and "exactly once patch_p32_c4" (and every other reference program), bench run workload
   * - R02
     - Planar 224 x 224 rows are seven beats (3.5 tile rows). Restarting the program at each row start makes row 1 overwrite the last 32 samples of row 0.
     - high
     - The entry follows the beat index in the frame, only a frame start re-phases, and row starts are only checked and counted.
     - model check "planar 224 x 224 C = 4 packing", bench run planar
   * - R03
     - With the address registered at the SRAM, issue to credit return is five cycles, so four credits give 0.8 beats per cycle, and the writer's stall on unread rows drags every order to 0.8.
     - medium
     - The operand buffer holds the loop length plus one, six entries.
     - bench runs workload and backpressure (``operand_ready`` held high, one beat per cycle)
   * - R04
     - Releasing a half as a whole through registered flags costs three cycles every second block (0.988 beats per cycle).
     - medium
     - Rows are released one by one through per-row flags, and the writer stalls only on a row still unread.
     - bench run interleaved (C = 16, four blocks or more with no stall cycle)
   * - R05
     - With ``operand_ready`` low, eight beats sit frozen in S1 to A. Clearing enable and writing a table then changes beats already inside.
     - high
     - Disable drains the beats in flight and closes the open block, then sets the registered idle flag. Table and frame writes are refused unless enable is clear and idle is set.
     - bench run control, model check "register map, refused writes and write-1-to-clear"
   * - R06
     - A core reset one cycle after the acknowledge rises withdraws it within 1.04 ns. The ``clk_reg`` synchronizer then misses it (the access repeats) or sees cleared read data.
     - high
     - Under core reset no access starts, and a raised acknowledge keeps its level, data and error until the synchronized request falls.
     - bench runs reset_core and regport
   * - R07
     - With the operand buffer full and ``operand_ready`` low its gate is closed, so a synchronous reset never clears it and ``operand_valid`` stays high. A reset late in the cycle leaves ``s_axis_tready`` high for that cycle and the beat is lost.
     - high
     - The synchronized reset forces every clock gate open, and gates ``s_axis_tready`` and ``operand_valid`` after their flops.
     - bench runs reset_core, reset_reg and reset_both under full backpressure
   * - R08
     - Back-to-back 48 x 48 frames in patch order (P = 16, C = 4) read out as full blocks run at 0.75 beats per cycle, 80 x 80 at 0.89.
     - medium
     - A block ends after its highest written row, with ``operand_last`` and ``operand_frame_end`` on that row's second beat.
     - bench run workload (frames ending in a partial block), model check "short block reads skipped rows as zero"
   * - R09
     - E4M3 with x = 600, s = 1, z = -128 needs 472. Ten signed integer bits clamp it to 384 or wrap it to -448.
     - medium
     - Sign and 11 integer bits, with the product clamped into that range before the zero point is added.
     - model checks "quantizer e4m3 600 * 1 - 128 saturates to 448" and the other saturation cases, bench run quantizer
   * - R10
     - The SRAM Liberty charges 1.345 pJ per clock edge (5.2 mW per SRAM ungated), and the sign-off macro power is added on top, so a fixed 3 mW setting takes each SRAM at 8.2 mW.
     - high
     - Bank clocks are gated by their read and write enables, the macro power setting is chosen so each SRAM totals at least 3 mW in the workload, and a script checks each instance.
     - sign-off power and IR drop checks, per-instance SRAM power script
   * - R11
     - At the kit's SS delays the stall loop is about 830 ps. As first drawn the stall also gated the bank grants, reaching the farthest write registers at about 910 ps.
     - medium
     - A held beat's winning words are still written, so the stall leaves the grants alone, and the stall is built from registered bank vectors.
     - placed timing at SS against 1.000 ns, stall paths listed
   * - R12
     - A clock trunk on M4 and M5 with gates driving about 120 flops each gives about 385 ps of insertion, and the tree is frozen for the ECO.
     - high
     - Trunk and top two levels on M6 and M7 with LVT BUFx12f, no gate over one lane slice, 270 ps to the last branch, port registers within 50 ps of the mean.
     - insertion and skew script at every corner on the base and the ECO layouts
   * - R13
     - One descriptor entry is about 330 cells, not 750, so 4 to 8 entries move the count by about 1,300 cells.
     - medium
     - The plan gives the step per entry, and a larger miss corrects the planned size.
     - cell count of the first synthesis and the chosen ``DESCRIPTOR_ENTRIES``
   * - R14
     - One written flag per row cannot tell the block being read from the next block in that half. A P = 16, C = 4 block stopped after one beat has rows 0, 4, 8 and 12. The reader takes rows 0 to 2 and runs out of credit, later blocks refill half 0, and a skipped row of the old block reads the new block's data.
     - high
     - At handover the half's flags and top row move into a reader copy, on which the writer stalls. Handover waits until that copy is empty, and the half's next block waits for the handover.
     - bench run backpressure, model check "short block reads skipped rows as zero"
   * - R15
     - A beat stalled on an unread row still writes that row, because a held beat's winning words are written.
     - high
     - A registered row-busy bit for the beat in X, refreshed every cycle, blocks its grants and its queue entry. Holds for a full queue leave the grants ungated.
     - bench runs backpressure and conflicts
   * - R16
     - An asynchronous reset assertion reaches synchronous logic, clock gates and running neighbours near a clock edge.
     - high
     - Assertion and release both pass plain synchronizer flops, which drive port gating, clock gates and logic. Their latency is part of the minimum reset length.
     - bench runs reset_core, reset_reg and reset_both at the minimum length and at every phase
   * - R17
     - After a reset or disable in mid-frame, the next complete frame can be packed at the wrong place.
     - high
     - After reset or enable, beats are discarded until a frame start. Every frame start closes any open block and opens a new one.
     - bench run control, model checks "beats before a frame start are discarded" and "after enable the next frame starts at word 0"
   * - R18
     - Packing is undefined for rows that do not fill whole beats.
     - medium
     - Every row starts at lane 0 and its last beat is zero-filled. Plane changes and the frame's last beat are counted from that, and in patch order a row is one row of patches.
     - bench run planar, model check "rows shorter than a beat start at lane 0 and pad with quantized zeros"
   * - R19
     - The entry index start + (n mod L) runs to 14, but the descriptor read ports take a 3-bit index. With start 5 and length 4 on an 8-entry table, index 8 wraps to entry 0 and writes where the specification writes nothing.
     - medium
     - The specification states that the sum is not wrapped. The order front must carry the carry bit and force an all-zero entry for any index at or above the table size.
     - model check "entry index past the table writes nothing and does not wrap", bench run control
   * - R20
     - The specification returned earlier bank content for unwritten bytes of a written row without saying which half a block uses, so the outcome could not be predicted.
     - medium
     - Blocks alternate between the halves, the first after a core reset in half 0.
     - model check "unwritten bytes of a written row keep the earlier block", bench run backpressure
   * - R21
     - The specification let ``s_axis_tready`` be high in the first cycle after either reset, although enable is then clear and clearing enable lowers ``s_axis_tready``.
     - medium
     - After a core reset ``s_axis_tready`` stays low until enable is set. A register port reset alone leaves the stream and operand ports running.
     - bench runs reset_core and reset_reg
   * - R22
     - With assertion synchronized, beats are still accepted for two to three cycles after ``rst_core_n`` falls, and the specification did not say what becomes of them.
     - low
     - The specification states that a beat accepted in those cycles is lost, and that an operand beat taken in them is valid.
     - bench run reset_core
   * - R23
     - A frame start that arrives right after a frame's block closed at its 128th beat ends the frame early with no block open. Whether ``STATUS.frame_short`` is set was not stated.
     - low
     - The flag is set whenever a frame start ends an open frame, with or without an open block.
     - bench run control, model check "early frame start sets frame_short"
   * - R24
     - The row start check was not defined for discarded beats, which have no place in the geometry.
     - low
     - Only beats of an open frame are checked.
     - bench run control, model check "row start flag is checked against the geometry"
   * - R25
     - A geometry with W or H of zero gives a frame of no beats, whose end is never reached.
     - low
     - W and H must not be zero. No hardware is added because software sets the geometry.
     - none (software rule; the model reports it as an undefined use)
   * - R26
     - ``STALL_CYCLES`` counted conflict and unread-row holds but not the wait of a block for its half's handover, and the interface specification did not list that wait.
     - low
     - The handover wait is specified with the other requests that meet, and ``STALL_CYCLES`` counts it.
     - bench runs backpressure and conflicts
   * - R27
     - The plan's figures of 0.999 beats per cycle with four queue entries and 0.90 with one are not repeated by a cycle count of the reference patch programs, which gives 1.000 and 0.938 (0.500 for P = 8, C = 2).
     - low
     - The plan carries the model's figures and derives the queue depth from the worst program. Four entries are kept.
     - model check "throughput of patch programs at queue depth 4 meets 0.9", bench run workload
   * - R28
     - At power-up the register port's request level is random until ``rst_reg_n`` has cleared it, three ``clk_reg`` edges after the pin falls. A core reset of eight ``clk_core`` cycles ends before that, so the core can start an access with random address and data. Found by the four-state run of the placed netlist.
     - high
     - The ``rst_core_n`` minimum also covers four ``clk_reg`` cycles, and both pins fall together at power-up.
     - four-state run of the RTL and of the routed netlist, bench run reset_both at the new minimum
   * - R29
     - Chains ending on data flops that no reset clears drive ``scan_out`` unknown in functional mode, while the specification has the scan outputs low there.
     - medium
     - Each scan output is fed through an AND with ``scan_enable`` at stitching.
     - four-state run of the placed and routed netlists, scan shift simulation, floorplan check of the chains
   * - R30
     - The drop analysis took each SRAM at 4.7 mW instead of 3 mW, and with M5 and M7 straps at 10.8 and 21.6 um the drop was 4.3%, over the 3% limit.
     - medium
     - The SRAM power setting makes each bank 3.00 to 3.03 mW, and the M5 and M7 pitches are halved. The drop is 1.61%.
     - sign-off checks power and ir, per-SRAM power check (record r005)
   * - R31
     - Hold repair added 8,706 buffers, 13% of the instances. The scan chains were ordered by place across clock-gate groups, the repair could not use the kit's delay cells, and it padded paths that already met hold.
     - medium
     - Chains follow clock-gate groups, hold repair may use the HB delay cells and pads only the ends that miss. 1,974 buffers remain, each class with its cause.
     - hold-causes on the routed base, sign-off slack (record r006)
   * - R32
     - A proof of the register port found that, with ``clk_reg`` as fast as ``clk_core`` and clock periods that change from cycle to cycle, a request taken just before ``rst_reg_n`` reaches the port can be answered with an interrupted access's data, although both reset pins keep their minimum low times. With ``clk_reg`` at most half as fast as ``clk_core``, as specified, the proof holds.
     - low
     - No change. The specified clocks (200 MHz against 960 MHz or 1.0 GHz) meet the condition. Whether steady clocks at similar rates can do the same was not examined.
     - proof ``formal-survivors`` (survivor 94, tasks proof and fast_reg)
   * - R33
     - Hold at FF is closed with 1.1 ps in hand in the base and the 1.0 GHz revision, on a scan input into a Benes middle-stage flop. A parent that times the block flat may see a few picoseconds less.
     - low
     - No change in the released revisions. The parent check compares the views with flat timing of the block, and the integration notes give the clock arrivals to balance to. The 1.05 GHz revision puts a delay cell on that path and mends every endpoint under 5 ps.
     - sign-off slack of both revisions, parent check (record r007)
   * - R34
     - The SRAM write pins close hold at FF with 1.6 to 4.6 ps in the base and the 1.0 GHz revision. Their hold checks come from the macro's typical-only view, and the derate that covers the missing corners reaches the macro's delays but not its checks.
     - medium
     - The 1.05 GHz revision keeps 5 ps of hold at every SRAM pin at FF and SS, 10% of the view's 50 ps check, with delay cells ahead of nine nets. The released revisions keep their figures, and the integration notes say so.
     - sign-off slack of the 1.05 GHz revision, its round 2 (record r009)
   * - R35
     - At 952.4 ps, 302 setup endpoints of the 1.0 GHz revision lie under the 20 ps that the typical-only SRAM views call for, down to -26.7 ps, all in the quantizer lanes and two statistics counters. The frozen clock tree launches ``order_field`` late, and the product trees and the zero-point add are FAx1, which has no larger size.
     - medium
     - The 1.05 GHz revision swaps 282 cells on the shared paths to their SLVT twins, weighted by the slack that their endpoints miss, and keeps the stall loop at +20.5 ps.
     - endpoint budget before and after (record r008), sign-off slack of the 1.05 GHz revision (record r009)
   * - R36
     - The derivative starts at 59.7% utilization, while the specification asks for 48%. At 48% the same cells need a core of 23,347 um\ :sup:`2`, more than the derivative's whole die, yet the plan said that the derivative keeps every target.
     - high
     - The derivative's own outline target (a die of at most 20,000 um\ :sup:`2` at about 60%) takes the place of the 48% for the derivative alone, and the plan says so. The floorplan check holds it, the sign-off limits are unchanged, and the base keeps its 48% and its outline goal.
     - ``make compact-floorplan-check``: 61.3% placed, die 19,997.2 um\ :sup:`2`
   * - R37
     - The outline takes 4,082 of the 4,623 um\ :sup:`2` of core it removes from the west region, which holds 65% of the base's cell area. Projected from the base's placement, that region would be 82.5% full, above the placement density of 0.70.
     - medium
     - No change to the arrangement. The placer spilled about 1,000 um\ :sup:`2` into the street: the derivative's west region is 61.9% full at placement, against 49.0% in the base, and the layout routed clean and closed setup with more margin than the base.
     - placed DEF of the derivative, sign-off slack and routing (records r010, r011)
   * - R38
     - The street loses a quarter of its horizontal tracks and the bank rows carry only M6, but the wider channels add no horizontal track, so the plan's reasoning did not show why they should help.
     - medium
     - The plan now says what the trials showed. The street never held the fullest place. Gcells over capacity lay along the pin edges of the back-to-back banks, and the failed detailed routes came from the banks' x positions against the M5 tracks.
     - global-route figures of every trial (record r010)
   * - R39
     - The plan cited a record that did not exist, and its taller outline (412 rows) failed only because its north pins lay off the M4 tracks, so the comparison was not fair.
     - medium
     - Record r010 gives every trial. A 408-row outline (3,155 sites, 1.55:1), on the tracks, routed clean with +59.5 ps of setup on global routes but ended two gcells over capacity, and the 400-row outline stays closer to 1.6:1.
     - record r010
   * - R40
     - The plan gave 40 to 75 ps of skew on the lanes' paths, while the clock check bounds skew at 80 ps and read 36.4 ps in the base.
     - medium
     - The plan now gives the two figures apart: the timer's launch-to-capture difference with OCV derates (47 to 77 ps) and the clock check's skew without derates (40.0 ps at SS in the derivative).
     - ``make compact-clock-check``
   * - R41
     - The drop estimate scaled the base's 1.60% by area, but the base's worst point is an SRAM pin whose power does not scale, and the feed rows lie differently on the shorter die.
     - medium
     - The estimate is replaced by sign-off's drop analysis of the derivative with its own feed points.
     - sign-off ir of the derivative (record r011)
   * - R42
     - 16 of the 54 spare clusters fell in the bank channels, where every bank pin is routed, and the grid was held only by the spread check.
     - medium
     - Clusters now keep out of the bank rows and their channels and move to the nearer edge of the street. The spares are still placed with the other cells after stitching, and the spread check holds every point of the core outside the bank rows within 25 um of a cluster.
     - ``make compact-spare-check``
   * - R43
     - The spare flop was left free of dont_touch for a reason that does not apply to a flop with a tied clock, it can be clocked only by tapping a leaf, and sign-off had not been run with 54 unclocked flops in the layout.
     - medium
     - Every spare is dont_touch, and each cluster also holds an ICGx1 clock gate, an INVx4 and a BUFx4. Sign-off's equivalence, timing, electrical and gate-level simulation checks pass with the spares in the layout.
     - sign-off of the derivative (record r011)
   * - R44
     - One tie cell drove 23 inputs, one over the placement's fanout bound, and left no room for more spares.
     - low
     - Two tie cells per cluster, 21 gate inputs on one and 7 flop and clock-gate inputs on the other.
     - ``make compact-spare-check``
   * - R45
     - The 14 ps hold margin rested on one endpoint of another layout, sign-off reads the SRAM pins lower than the flow, and the post-route step named no aim.
     - medium
     - The first sign-off of the derivative read one SRAM data pin at +4.1 ps at FF. The repair on global routes now gives the SRAM clock pins a hold uncertainty of 13 ps, and sign-off reads every endpoint at +11.9 ps or more at FF. A post-route step, which was not needed, would aim at 8 ps.
     - sign-off slack of the derivative (records r010, r011)
   * - R46
     - The south edge carries 111 pins, not 109, and a pitch of three M4 tracks leaves two free tracks between pins, not one.
     - low
     - Corrected in the plan.
     - 
   * - R47
     - The east band, pair shift, insertion and bank figures did not follow from the script's arithmetic or the latest record.
     - low
     - Corrected in the plan (east band 24.17 um, a 60 nm gap between back-to-back banks, insertion 290.9 ps in the base).
     - 
   * - R48
     - An enable write raised while ``rst_core_n`` holds the core in reset is served in the first cycle after it, against the cleared ``GEOMETRY``, and revision 2 refuses it (``write_rejected`` stays set), while the specification also said that the reset clears enable and STATUS in any case.
     - high
     - The section Table and frame register writes now gives the two cases apart: a request raised in reset is refused after it, and a write performed before the reset keeps its answer while the reset clears enable and STATUS. Where requests meet has a row for each.
     - bench runs reset_core and reset_both on revision 2 (an enable raised in core reset, released 0 to 5 cycles later), on the RTL and on the routed netlist by sign-off's gate simulation
   * - R49
     - The revision edited the frozen RTL and the synthesis script in place (a define in the register file), while the requirements keep the frozen design's RTL and scripts as they are and put an ECO's RTL change in a patch in eco/ that make applies to a copy.
     - high
     - Revision 2 is ``eco/revision2.patch``, applied by ``make rtl-rev2`` to a copy in ``build/rtl_rev2``. ``rtl/`` and the synthesis script are release 1.2's byte for byte. The testbench is changed in place, since this revision opens it and one bench runs both revisions by the define that each design file gives it.
     - an empty ``git diff`` of ``rtl/`` and the synthesis script against release 1.2, and the released layouts' byte-identical rebuild (record r012)
   * - R50
     - With four descriptor entries ID reads 0x52540104 and 0x52540204; the Revisions table gave 0x52540106 and 0x52540206.
     - medium
     - Corrected, and the table says that E is 4 in every layout.
     - bench run regport (ID word on each revision)
   * - R51
     - A width or a height of zero does reach a last beat: the counters take the field as 4,096 and more, so the frame ends after 65,536 beats (2\ :sup:`32` with both zero) and FRAMES counts it. Revision 2 also takes other invalid geometries, such as a height below the patch size in patch order.
     - medium
     - The specification calls the framing undefined and gives the figures, and says that revision 2 refuses only zero fields.
     - model checks (an undefined use is reported); no bench run reaches 65,536 beats within its time budget
   * - R52
     - The plan's timing estimate named the geometry path as the longest at about 300 ps. In the round the crossing paths from the request registers are the longest at every changed register, the geometry path takes about 560 ps because the reused height compare is nine levels deep, and ``response_error`` loses 270 ps of slack.
     - medium
     - The plan gives the round's figures and the reason the 1,000 ps crossing bound is conservative.
     - the round's timing (``eco/metal_round.rst``) and sign-off slack (record r012)
   * - R53
     - The mask list counted V0 among the layers that may change, though V0 lies below M1, and the masks check took any via layer as metal.
     - medium
     - The plan lists M1 to M7 and V1 to V6, the check fails on any difference from V0 down, and the round changed 12 masks (V1 to M7), M1 included in none.
     - make metal-layers (record r012), seen failing on two GDS files with different base layers
   * - R54
     - The round had no setup gate, and the metal configuration had no sign-off run, round note or record.
     - medium
     - The round stops if setup at SS falls by more than 1 ps. The note and record r012 give sign-off's figures.
     - ``eco/metal.tcl``, record r012
   * - R55
     - The first choice of spares spread the patch over five clusters, spent an AO22 on an OR and two INVx4 where INVx2 were free, so the error and flag gates lay 27 to 28 um from their registers.
     - low
     - The third choice counts every touched net's half-perimeter, improves it by moves and swaps, flips the ID bits through XOR2 spares and prefers each function's own kind and INVx2. The patch's wiring fell from 883 to 828 um by that count.
     - ``eco/metal_round.rst``
   * - R56
     - The round's list of rerouted nets left out a clock net whose jog the router moved by 72 nm.
     - low
     - ``make metal-nets`` compares the two DEF files and lists every net that differs beside the round's list, and fails on any supply net.
     - make metal-nets (record r012)
   * - R57
     - The plan argued that hold only grows, though the enable flop's output now reaches its own data through two new gates, and nine gates have two inputs on one net.
     - low
     - The plan quotes measured hold: 60 ps or more at FF and 129 ps or more at SS at the changed registers in the round.
     - sign-off slack at FF and SS (record r012)
   * - R58
     - The plan said the patch reads 24 GEOMETRY flops (it reads 14 and a compare net), the Registers paragraph could be read as saying that any refused access sets write_rejected, Where requests meet had no revision 2 rows, and the round's congestion report repeats the derivative's old markers. Nothing but ID[15:8] marks the revision in the layout.
     - low
     - Corrected in the plan and the specification. The congestion report and the lack of a layout mark are left as they are.
     - 
   * - R59
     - The clock-gate move took each load's lower-left corner as its place, so the 16 SRAM read and write gates, each with the macro as its one load, went 35 to 45 um onto the macro's corner and ended 32.8 to 42.3 um from the clock pins (1.8 to 9.8 um in the derivative). Gate to clock pin rose from 48 to 51 ps to 52 to 61 ps at SS, and the SRAM hold at FF fell to +5.3 ps at sign-off.
     - medium
     - The move takes the centre of the loads' clock pins, leaves gates that clock an SRAM where the placer put them, and fails if legalization leaves a moved gate farther from its loads than before. 174 gates moved, at most 7.0 um from their loads' centre after legalization.
     - ``flow/detail_place.tcl`` log line, sign-off hold at FF (record r013)
   * - R60
     - The power budget summed to 55.36 mW against a line of 55.38 mW, a reserve of 0.02 mW, while the 2.02 mW offset between estimate and sign-off was taken on one all-LVT layout. The table's title said global routes, but the estimate's wires come from placement.
     - medium
     - The plan keeps a reserve of 0.3 mW (line 55.1 mW), gives the trials' figures in record r013 and names the wire estimate. Sign-off read 56.96 mW where the estimate on global routes gave 54.95 mW, an offset of 2.01 mW on the RVT layout.
     - sign-off power (record r013)
   * - R61
     - The stepping re-synthesizes, rebuilds the tree and has no [frozen] table, while the requirements' ECO and freeze rules bind the 1.0 GHz bin, and the layout scripts shared with the frozen base changed.
     - medium
     - The plan states that the stepping is a new base-layer deliverable outside the ECO rules and that the released 1.0 GHz revision stays the first stepping's. Every new setting defaults to the released behaviour, and the released layouts rebuild byte for byte.
     - the clean-checkout record run and the rebuild comparison (record r013)
   * - R62
     - The closing stage was one sentence: no order, no margins, no re-check of hold. An LVT scan flop's clock-to-output at FF is 8 to 10 ps shorter than its RVT twin's, so swapping a launch flop back to LVT could take an SRAM pin at 9.5 ps under 5 ps.
     - medium
     - The plan's section Closing stage gives the order, the aims (setup 3 ps, hold 8 ps at SRAM pins and 7 ps elsewhere at FF) and keeps RVT any cell on a hold path with less than 18 ps. The stage was seen to swap 49 cells and add a delay cell, routed clean, with its aims raised.
     - ``eco/close.tcl`` in the stepping's build and the raised-aim trial (record r013)
   * - R63
     - The margins fell from 60 and 50 ps to 30 and 20 ps with no derivation, the binding path groups were not named, and power recovery spends the stall loop's slack (49.9 to 28.5 ps on global routes).
     - medium
     - The plan's section Margins and binding paths derives the margins from the derivative's change from global routes to sign-off and names the groups. The loop's slack is left to recovery and the plan says that a change that lengthens it must take slack back.
     - sign-off setup at SS (record r013)
   * - R64
     - The interface specification gave 1.0 GHz only to the ECO revision and revision 2 only to the metal revision.
     - medium
     - Both places name the second stepping.
     - bench run regport under ``design_stepping2.json`` (ID check of revision 2)
   * - R65
     - The plan put RVT's saving at 2 to 5% a transition, while the TT tables give 5 to 11% for logic cells, 7 to 13% for plain buffers, 12 to 13% for clock gates and 5.4 to 7.7% at a flop's clock pin, and the flops' 3% lower clock-pin capacitance went unclaimed.
     - low
     - Figures corrected in the plan. RVT clock gates were left out to hold the insertion delay.
     - 
   * - R66
     - A slower clock edge raises each clock cell's energy a transition (4 to 6% for BUFx12f, 7 to 8% through a clock gate, 2.3% at an LVT flop's clock pin), which the plan's "fewer buffers" hid. BUFx12f internal power per buffer rose 6.7% in trial a2.
     - low
     - The plan says so. The trial's 14% fewer buffers more than repaid it.
     - power estimates of the trials (record r013)
   * - R67
     - The measurement folder held a placement in the base's outline from a later make call without the settings, beside the clock tree and routes of the measurement.
     - low
     - The folder was rebuilt by ``make stepping2-measure``, whose global routes came out byte-identical to the first run's.
     - record r013
   * - R68
     - Spares are legalized with the other cells, so after the gate moves 732 of 810 spare cells lay up to 2.2 um from the derivative's places.
     - low
     - The plan says that the clusters sit at the derivative's grid points and are legalized with the other cells. The spare check holds their reach.
     - ``make stepping2-spare-check``
   * - R69
     - The plan said 34.7 mW of logic and clock power, which includes the SRAMs' 1.03 mW of leakage.
     - low
     - Corrected to 33.7 mW.
     - 
   * - R70
     - The drop was not derived for 1.0 GHz, and the configuration's feed points say that they come from the final DEF, which was the derivative's.
     - low
     - The plan derives about 1.58% on VSS and 1.55% on VDD, and the feed points generated from the stepping's DEF equal the derivative's.
     - sign-off ir (record r013)
   * - R71
     - 95 RVT plain buffers remain in the hold group, from the hold step inside setup repair, and every repair log chases a -1.8 ns path from ``scan_enable`` to ``scan_out[11]`` that comes from the 1 ns bound on crossings against a 2 ns output delay, as in the derivative.
     - low
     - Left as they are: 0.03 mW, and the path is not timed by sign-off's modes.
     - 
