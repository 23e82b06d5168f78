r015: gate-level runs with extracted delays, and the unknown enable of revision 2
=================================================================================

This record covers release 1.5: the first gate-level runs of the six released layouts with the delays of their extracted parasitics, which are now among each layout's own checks (verification plan, section Gate-level simulation), the trace of the unknown that the simulator keeps in the register file of revision 2's netlists from an all-unknown start, and the clean-checkout and release runs that sign off the six layouts with those runs among their own checks. No layout changed. On this machine (15 cores, 47 GB) the six layouts were rebuilt from commit 0a86c8e with the final DEF hashes of record r014 (06f02234dec9, 931e329b23aa, 2f454762d33f, e1b49e7b9a82, 043be8222191, dd921b14f950), and the runs below were made on those builds, the gate-level runs and faults with the scripts of commit b0ca8cc and the traces with those of commit 390c213.

Unknown enable
--------------

``make stepping2-x-trace`` runs the bench's ``workload`` test on the stepping's final netlist at 1.0 ns with zero delay, every flop and the SRAM contents unknown at the start, and a value dump of the design. The bench fails at 17 ns (``s_axis_tready or operand_valid unknown``). ``scripts/x_trace.py`` then checks every cell's Liberty function against its known inputs, and the next state of every flop that loses a known state over every value of the unknown sources of its cone. Over the whole run, which the bench ends at 56 ns (``python3 scripts/x_trace.py`` on the run's dump with ``--count 10``; the ``control`` run, whose power-up is the same, gives the same listing), it finds no cell that the simulator leaves unknown while its function of its known inputs is constant, and one flop whose next state is settled but which takes an unknown. After it 227 flops take a real unknown, and the cones of 18 lane datapath flops, with 25 to 31 unknown sources before 12.5 ns, were too wide to enumerate (the script exits 1 above 22 sources).

The first point at which the simulator loses a settled value is therefore a flop, not a single cell. At 14,500 ps ``u_register_file.enable$_DFFE_PP_`` (``SDFHx1_ASAP7_75t_L``) takes an unknown state, although each of the 2\ :sup:`20` values of the 20 unknown sources of its cone gives ``QN`` = 1, that is ``enable`` = 0.

.. code-block:: text

   14500 ps  u_register_file.enable$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) took an unknown state, but every value of its 20 unknown sources gives QN=1
     first cell that its sources settle, left unknown:
       _088054_ (AO32x1_ASAP7_75t_R, level 18) A1=x A2=x A3=x B1=0 B2=x Y=x
         _001596_ from u_register_port.request_wdata[0]$_DFF_P_ (SDFHx2_ASAP7_75t_R) reaches A1 A2 A3 B2, reconverges
         _011703_ from u_register_port.request_write$_DFF_P_ (SDFHx2_ASAP7_75t_R) reaches A1 B2, reconverges
         _012035_ from u_register_port.u_request_sync.data_out$_DFF_P_ (SDFHx1_ASAP7_75t_L) reaches A1 B2, reconverges

The cell that selects the flop's next state is ``_088054_`` (AO32x1, Y = A1·A2·A3 + B1·B2), 18 levels from the sources. A1 is the load condition of ``CONTROL``, A2 and A3 carry the written bit (``request_wdata[0]`` while the reset is low), B1 is ``enable`` itself (0), and B2 is the complement of the load condition. The unknown of the held write data bit ``u_register_port.request_wdata[0]`` reaches A1 and B2 as well as A2 and A3, through revision 2's refusal of an enable write while ``GEOMETRY`` is empty: when the bit is 1 the write is refused and ``enable`` keeps its 0, and when it is 0 the write loads 0. The other 19 sources (``request_addr[15:0]``, ``request_write``, ``acknowledge_level`` and ``u_request_sync.data_out``) reach A1 and B2 only. The simulator evaluates the cells one by one, so it cannot see that every completion gives 0.

An access starts at all because the core leaves reset before the register port's request has passed its synchronizer:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 1.5 ns
     - the synchronized core reset is known and asserted, and ``enable`` is 0
   * - 7.8 ns
     - the register port's reset has passed its synchronizer
   * - 12.8 ns
     - ``request_level`` is cleared
   * - 13.5 ns
     - the core leaves reset while ``u_request_sync.data_out`` and ``acknowledge_level`` are still unknown, so the start of an access is unknown for one cycle
   * - 14.5 ns
     - ``enable`` takes the unknown

The bench's power-up holds ``rst_core_n`` for 12 cycles and 0.2 ns (12.2 ns at 1.0 ns), shorter than the interface specification's minimum of 8 ``clk_core`` and 4 ``clk_reg`` cycles (20 ns with the 5 ns register clock), which is there so that a request level left by power-up cannot start an access.

The other layouts were traced the same way at 1.0 ns, since the base and the metal revision pass from an all-unknown start at their own period of 1041.6 ps (section All-unknown runs). In the base (``make base-x-trace``, revision 1, ``workload``) the bench fails at 17 ns as well, but the trace finds no cell or flop left unknown against its function up to the run's end at 56 ns: ``enable`` takes a real unknown at 14,500 ps. The AO32 cell that selects its next state (``_078351_``, printed with the trace script's functions from the same dump at 14,000 ps) takes the same 20 sources, but ``request_wdata[0]`` reaches only its data inputs A2 and A3, since revision 1 has no refusal term, so the unknown access would set ``enable`` if the bit were 1. In the metal revision (``make metal-x-trace``, ``control``, since its ``workload`` at 1.0 ns fails only at 7.8 us with ``STATUS`` unknown, a dump too long to trace), whose spare-cell patch gives ``enable`` its own load path, ``enable`` keeps its 0 at 14.5 ns, but the unknown access leaves ``GEOMETRY`` unknown (``u_register_file.width[0]`` is unknown from 14.5 ns in the same dump), and the bench's enable write at 210.5 ns then gives ``enable`` a real unknown over 24 sources (``--sources 26``). The bench fails at 213 ns, and again no cell or flop is left unknown against its function. Revision 1 therefore escapes at 1041.6 ps by the phase of the reset's end, at which ``u_request_sync.data_out`` is already known, and not by its structure. The structural difference in the stepping is revision 2's refusal term alone.

Decision: the stepping's unknown ``enable`` is pessimism of the simulator, not a fault of the design. A reset of the specified minimum length leaves no register or port unknown: ``reset_both``, which powers up at exactly the minimum lengths, passes from an all-unknown start on every layout, with the extracted delays at SS and FF (section All-unknown runs). The runs that fail from an all-unknown start do so after the bench's shorter power-up reset. With the start state of the verification plan (section Start state), in which the registers without a reset start random and those with a reset start unknown, every run passes on every layout (section Runs with extracted delays). That set-up and the reasons for it stand in the integration notes, section Gate-level simulation.

All-unknown runs
----------------

``make NAME-gate-sim-unknown`` runs ``reset_both`` and ``workload`` with the extracted delays from a start in which every flop is unknown. It is kept as a listed item and is not a check.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_core``
     - ``reset_both``, SS and FF
     - ``workload``, SS and FF
   * - base
     - 1042 ps
     - pass
     - pass
   * - 1.0 GHz revision
     - 1000 ps
     - pass
     - fail at 17.0 ns, ``s_axis_tready or operand_valid unknown``
   * - 1.05 GHz revision
     - 952 ps
     - pass
     - fail at 16.2 ns, the same
   * - compact derivative
     - 1042 ps
     - pass
     - pass
   * - metal revision
     - 1042 ps
     - pass
     - pass
   * - second stepping
     - 1000 ps
     - pass
     - fail at 17.0 ns, the same

The layouts at 960 MHz pass from an all-unknown start, and the three at 1.0 GHz or faster fail in the workload's power-up, whose core reset ends at another phase of the request synchronizer. On the stepping that is the pessimism traced above. On the 1.0 GHz revision, which carries revision 1 and whose netlist is the base's but for six cells, the unknown is real for that start: the base's trace at 1.0 ns shows that the access that the short core reset lets start would set ``enable`` if its unknown write data bit were 1 (section Unknown enable). The 1.05 GHz revision fails at the same point of the power-up and was not traced. At the specified minimum reset every layout passes.

Runs with extracted delays
--------------------------

``make NAME-gate-sim THREADS=4 GATE_SIM_JOBS=7`` for the six layouts one after another, from 03:22 to 03:39 UTC on 27 December, each set of fourteen runs on seven simulations side by side. Every run passed, and no timing-check violation was counted outside the synchronizers' first flops and the first clock edge.

.. list-table::
   :header-rows: 1

   * - Layout
     - Runs passed
     - Violations counted
     - At the synchronizers' first flops, SS / FF
     - At the first clock edge, SS / FF
     - Set time
   * - base
     - 14 of 14
     - 0
     - 71 / 38
     - 294 / 0
     - 184 s
   * - 1.0 GHz revision
     - 14 of 14
     - 0
     - 0 / 0
     - 468 / 0
     - 169 s
   * - 1.05 GHz revision
     - 14 of 14
     - 0
     - 99 / 44
     - 390 / 0
     - 177 s
   * - compact derivative
     - 14 of 14
     - 0
     - 68 / 44
     - 402 / 0
     - 152 s
   * - metal revision
     - 14 of 14
     - 0
     - 66 / 48
     - 396 / 0
     - 166 s
   * - second stepping
     - 14 of 14
     - 0
     - 0 / 0
     - 2,988 / 0
     - 157 s

The 1.0 GHz revision and the stepping run ``clk_core`` at exactly a fifth of the register clock's 5 ns, so the two clocks keep one phase and the synchronizers' inputs never change inside a check window. At 1041.6 and 952.4 ps the phase drifts, and the request synchronizer's first flop takes setup and hold violations in most runs, the core reset synchronizer's once or twice a layout. The violations at the first clock edge come 0.39 to 0.53 ns after time zero, at flops and clock gates whose inputs are still settling from the start state.

Each run's result line, from the base's summary (``build/gate_sim/base/runs/summary.txt``); the other layouts give the same beat counts, or those of their own revision and period:

.. code-block:: text

   corner run        result seconds counted synchronizers first edge  line
   SS     reset_core pass        42       0            19         49  224 operand beats and 2 blocks checked, 672 beats accepted in 13824 clk_core cycles
   SS     reset_reg  pass        10       0             6         49  128 operand beats and 2 blocks checked, 148 beats accepted in 6991 clk_core cycles
   SS     reset_both pass        21       0             7         49  308 operand beats and 3 blocks checked, 408 beats accepted in 7955 clk_core cycles
   SS     regport    pass        10       0            26         49  20 operand beats and 4 blocks checked, 37 beats accepted in 15849 clk_core cycles
   SS     control    pass        35       0             6         49  1266 operand beats and 13 blocks checked, 1223 beats accepted in 6434 clk_core cycles
   SS     workload   pass       146       0             7         49  6688 operand beats and 70 blocks checked, 6688 beats accepted in 11683 clk_core cycles
   SS     scan       pass        90       0             0          0  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   FF     workload   pass       141       0             0          0  6688 operand beats and 70 blocks checked, 6688 beats accepted in 11683 clk_core cycles

No run was shortened: the longest, ``workload`` at SS, took 114 to 146 s.

The result line of every run (``build/gate_sim/NAME/runs/summary.txt``, shortened: operand beats checked, blocks, beats accepted and ``clk_core`` cycles, or the scan shift's result):

.. code-block:: text

   base      SS reset_core pass   42 s  224 beats, 2 blocks, 672 accepted, 13824 cycles
   base      SS reset_reg  pass   10 s  128 beats, 2 blocks, 148 accepted, 6991 cycles
   base      SS reset_both pass   21 s  308 beats, 3 blocks, 408 accepted, 7955 cycles
   base      SS regport    pass   10 s  20 beats, 4 blocks, 37 accepted, 15849 cycles
   base      SS control    pass   35 s  1266 beats, 13 blocks, 1223 accepted, 6434 cycles
   base      SS workload   pass  146 s  6688 beats, 70 blocks, 6688 accepted, 11683 cycles
   base      SS scan       pass   90 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   base      FF reset_core pass   37 s  224 beats, 2 blocks, 672 accepted, 13824 cycles
   base      FF reset_reg  pass   10 s  128 beats, 2 blocks, 148 accepted, 6991 cycles
   base      FF reset_both pass   21 s  308 beats, 3 blocks, 408 accepted, 7955 cycles
   base      FF regport    pass    9 s  20 beats, 4 blocks, 37 accepted, 15849 cycles
   base      FF control    pass   31 s  1266 beats, 13 blocks, 1223 accepted, 6434 cycles
   base      FF workload   pass  141 s  6688 beats, 70 blocks, 6688 accepted, 11683 cycles
   base      FF scan       pass   90 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   eco       SS reset_core pass   44 s  221 beats, 2 blocks, 672 accepted, 14704 cycles
   eco       SS reset_reg  pass   12 s  128 beats, 2 blocks, 148 accepted, 7279 cycles
   eco       SS reset_both pass   20 s  304 beats, 3 blocks, 408 accepted, 8229 cycles
   eco       SS regport    pass   11 s  20 beats, 4 blocks, 37 accepted, 16514 cycles
   eco       SS control    pass   35 s  1268 beats, 13 blocks, 1231 accepted, 6554 cycles
   eco       SS workload   pass  138 s  6688 beats, 70 blocks, 6688 accepted, 11869 cycles
   eco       SS scan       pass   88 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   eco       FF reset_core pass   42 s  221 beats, 2 blocks, 672 accepted, 14704 cycles
   eco       FF reset_reg  pass    9 s  128 beats, 2 blocks, 148 accepted, 7279 cycles
   eco       FF reset_both pass   22 s  304 beats, 3 blocks, 408 accepted, 8229 cycles
   eco       FF regport    pass    8 s  20 beats, 4 blocks, 37 accepted, 16514 cycles
   eco       FF control    pass   35 s  1268 beats, 13 blocks, 1231 accepted, 6554 cycles
   eco       FF workload   pass  127 s  6688 beats, 70 blocks, 6688 accepted, 11869 cycles
   eco       FF scan       pass   74 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   fast      SS reset_core pass   42 s  215 beats, 2 blocks, 672 accepted, 15555 cycles
   fast      SS reset_reg  pass   13 s  128 beats, 2 blocks, 148 accepted, 7603 cycles
   fast      SS reset_both pass   23 s  306 beats, 3 blocks, 408 accepted, 8570 cycles
   fast      SS regport    pass   12 s  20 beats, 4 blocks, 37 accepted, 17314 cycles
   fast      SS control    pass   33 s  1268 beats, 13 blocks, 1230 accepted, 6753 cycles
   fast      SS workload   pass  141 s  6688 beats, 70 blocks, 6688 accepted, 12099 cycles
   fast      SS scan       pass   91 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   fast      FF reset_core pass   38 s  215 beats, 2 blocks, 672 accepted, 15555 cycles
   fast      FF reset_reg  pass   10 s  128 beats, 2 blocks, 148 accepted, 7603 cycles
   fast      FF reset_both pass   20 s  306 beats, 3 blocks, 408 accepted, 8570 cycles
   fast      FF regport    pass    8 s  20 beats, 4 blocks, 37 accepted, 17314 cycles
   fast      FF control    pass   33 s  1268 beats, 13 blocks, 1230 accepted, 6753 cycles
   fast      FF workload   pass  135 s  6688 beats, 70 blocks, 6688 accepted, 12099 cycles
   fast      FF scan       pass   77 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   compact   SS reset_core pass   36 s  224 beats, 2 blocks, 672 accepted, 13824 cycles
   compact   SS reset_reg  pass   10 s  128 beats, 2 blocks, 148 accepted, 6991 cycles
   compact   SS reset_both pass   20 s  308 beats, 3 blocks, 408 accepted, 7955 cycles
   compact   SS regport    pass    9 s  20 beats, 4 blocks, 37 accepted, 15849 cycles
   compact   SS control    pass   30 s  1266 beats, 13 blocks, 1223 accepted, 6434 cycles
   compact   SS workload   pass  123 s  6688 beats, 70 blocks, 6688 accepted, 11683 cycles
   compact   SS scan       pass   76 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   compact   FF reset_core pass   32 s  224 beats, 2 blocks, 672 accepted, 13824 cycles
   compact   FF reset_reg  pass   10 s  128 beats, 2 blocks, 148 accepted, 6991 cycles
   compact   FF reset_both pass   15 s  308 beats, 3 blocks, 408 accepted, 7955 cycles
   compact   FF regport    pass    7 s  20 beats, 4 blocks, 37 accepted, 15849 cycles
   compact   FF control    pass   28 s  1266 beats, 13 blocks, 1223 accepted, 6434 cycles
   compact   FF workload   pass  117 s  6688 beats, 70 blocks, 6688 accepted, 11683 cycles
   compact   FF scan       pass   61 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   metal     SS reset_core pass   33 s  227 beats, 2 blocks, 648 accepted, 13828 cycles
   metal     SS reset_reg  pass    9 s  128 beats, 2 blocks, 128 accepted, 6991 cycles
   metal     SS reset_both pass   17 s  308 beats, 3 blocks, 384 accepted, 7955 cycles
   metal     SS regport    pass    9 s  20 beats, 4 blocks, 25 accepted, 15849 cycles
   metal     SS control    pass   29 s  1266 beats, 13 blocks, 1222 accepted, 6439 cycles
   metal     SS workload   pass  136 s  6688 beats, 70 blocks, 6688 accepted, 11683 cycles
   metal     SS scan       pass   78 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   metal     FF reset_core pass   32 s  227 beats, 2 blocks, 648 accepted, 13828 cycles
   metal     FF reset_reg  pass    7 s  128 beats, 2 blocks, 128 accepted, 6991 cycles
   metal     FF reset_both pass   16 s  308 beats, 3 blocks, 384 accepted, 7955 cycles
   metal     FF regport    pass    8 s  20 beats, 4 blocks, 25 accepted, 15849 cycles
   metal     FF control    pass   26 s  1266 beats, 13 blocks, 1222 accepted, 6439 cycles
   metal     FF workload   pass  128 s  6688 beats, 70 blocks, 6688 accepted, 11683 cycles
   metal     FF scan       pass   65 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   stepping2 SS reset_core pass   36 s  223 beats, 2 blocks, 648 accepted, 14704 cycles
   stepping2 SS reset_reg  pass    9 s  128 beats, 2 blocks, 128 accepted, 7279 cycles
   stepping2 SS reset_both pass   24 s  304 beats, 3 blocks, 384 accepted, 8229 cycles
   stepping2 SS regport    pass   10 s  20 beats, 4 blocks, 25 accepted, 16514 cycles
   stepping2 SS control    pass   36 s  1266 beats, 13 blocks, 1217 accepted, 6589 cycles
   stepping2 SS workload   pass  143 s  6688 beats, 70 blocks, 6688 accepted, 11869 cycles
   stepping2 SS scan       pass   80 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles
   stepping2 FF reset_core pass   40 s  223 beats, 2 blocks, 648 accepted, 14704 cycles
   stepping2 FF reset_reg  pass    9 s  128 beats, 2 blocks, 128 accepted, 7279 cycles
   stepping2 FF reset_both pass   18 s  304 beats, 3 blocks, 384 accepted, 8229 cycles
   stepping2 FF regport    pass   10 s  20 beats, 4 blocks, 25 accepted, 16514 cycles
   stepping2 FF control    pass   33 s  1266 beats, 13 blocks, 1217 accepted, 6589 cycles
   stepping2 FF workload   pass  114 s  6688 beats, 70 blocks, 6688 accepted, 11869 cycles
   stepping2 FF scan       pass   71 s  scan-sim PASS: 12 chains, 12134 flops, 3860 bits compared, 0 mismatches, 0 unknown, 1416 clk_core and 406 clk_reg cycles

The mean insertion delays that place the clocks come from the SDF writer's timer (``build/gate_sim/NAME/slow_arrivals.txt`` and ``fast_arrivals.txt``, integration notes, section Gate-level simulation). The start state split 730 flops unknown and 11,408 random in the base and its two revisions, and 730 and 11,462 in the three layouts of the compact outline, whose 54 spare flops start random.

An earlier form of the start-state models, which chose the start value through a parameter and a generate block in every flop model, passed the base's fourteen runs too, but ran about 3.5 times slower (``control`` at SS in 113 s against 32 s), and was replaced before the runs above.

Faults seen failing
-------------------

``signoff run signoff/rebun_tlp.toml --only faults --out build/signoff_faults`` planted each of the base's faults in a copy of the project and ran its command there and on a clean copy: 9 of 9 caught, in 67 s.

.. code-block:: text

   gate_sim_late_path:   plant: 954.8 ps added to the wire into u_register_port.u_request_sync.data_out$_DFF_P_/D, which now arrives at 1291.6 ps
                         SS     regport    FAIL         8     970            26         49
                             setup violation at u_register_port.u_request_sync.data_out, 4.675 ns
   gate_sim_short_path:  plant: 4 delays from u_tile_store.bank[7].u_bank_memory.write_address_pin[0]$_DFF_P_/CLK to u_tile_store.bank[7].u_bank_memory.u_macro/waddr_in[0] set to zero
                         FF     control    FAIL        26      93             2          2
                             hold violation at u_tile_store.bank[7].u_bank_memory.u_macro, 1518.699 ns
   gate_sim_synchronizer_missing:  plant: the line of u_register_port.u_request_sync.first_stage taken out of tests/gate_sim/synchronizers.txt
                         SS     regport    FAIL         8      26             0         49
                             setup violation at u_register_port.u_request_sync.first_stage, 182.868 ns

The late path's wire was lengthened so that its data reach the middle of the setup window one period late: the timer, without derate, gives the path's arrival at 336.8 ps, the capture clock at 261.8 ps and a setup time of 24.3 ps (``scripts/gate_sim/fault_path.tcl``). The short path was the shortest into any SRAM input at FF, with a hold slack of 19.4 ps without derate or uncertainty; cut to no delay, it broke both the SRAM's typical hold check of 50 ps and the hold of a flop of the same launch. The trace script's own check (``make x-trace-check``, in ``make ci``) passes on its two-flop netlist, and the script exited 2 on a dump without the named scope. The reader of the simulator's summaries (``tools/timing_report.py``) failed on a copy of the base's SS ``regport`` log whose SDF summary counted 3 cells not found (``is not wholly annotated``), and on a copy of its violation report with one row taken out (``holds 74 violations, the log counts 75``). During the first runs, the start-state script failed on the base's netlist while its name rule still missed the flops' ``$_DFF_P_`` ending (``12134 flops match no RTL register``).

Clean-checkout run
------------------

A clean clone of commit b0ca8cc in the project's parent folder, beside the locked limits, with ``build/`` empty, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 03:49 to 06:44 UTC: 19 of 19 steps passed in 175 minutes, with every layout's gate-level runs among its own checks. The commits after b0ca8cc change documents, the trace targets and the trace script's report only. Every sign-off run compared the lock.

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rebun_tlp_stepping2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   gate-sim base PASS: 14 runs (228 s)
   gate-sim eco PASS: 14 runs (185 s)
   gate-sim fast PASS: 14 runs (185 s)
   gate-sim compact PASS: 14 runs (190 s)
   gate-sim metal PASS: 14 runs (218 s)
   gate-sim stepping2 PASS: 14 runs (197 s)
   19 passed, 0 failed

.. list-table:: Steps of the clean-checkout run (seconds)
   :header-rows: 1

   * - Step
     - Sign-off
     - Own checks
     - Faults caught
   * - base
     - 1,152
     - 236 (gate-level runs)
     - 9 of 9
   * - 1.0 GHz revision
     - 1,173
     - 219
     - 13 of 13
   * - 1.05 GHz revision
     - 991
     - 211
     - 13 of 13
   * - compact derivative
     - 987
     - 224
     - 10 of 10
   * - metal revision
     - 2,104
     - 473
     - 11 of 11
   * - second stepping
     - 1,099
     - 254
     - 10 of 10

The parent check of every layout in both modes took 282 s and the survivors' proofs 500 s. After the run ``git status`` in the clone was clean, so the sign-off rows that ``--record`` writes to ``runs/signoff.csv`` came out equal to the committed ones, and the six final DEF files have the hashes of record r014. Then ``signoff run --release`` ran in the same clone on each configuration, one at a time, each with its own output folder. The first three ran right after the record run, and the other three from 08:04 UTC, in the same clone with its ``build/`` kept from the record run, after ``git status`` was seen clean at b0ca8cc and the six DEF hashes were read again and found equal to record r014's. After the last of them ``git status`` was still clean and the hashes unchanged.

.. list-table:: Release runs at commit b0ca8cc
   :header-rows: 1

   * - Configuration
     - Time (UTC)
     - Result
   * - ``signoff/rebun_tlp.toml``
     - 06:45 to 07:07
     - SIGNOFF PASS, 30 passed (record 19 of 19 compared, faults 9 of 9), nothing open
   * - ``signoff/rebun_tlp_eco.toml``
     - 07:08 to 07:26
     - SIGNOFF PASS, 31 passed (record 19 of 19, faults 13 of 13), nothing open
   * - ``signoff/rebun_tlp_fast.toml``
     - 07:27 to 07:45
     - SIGNOFF PASS, 31 passed (record 19 of 19, faults 13 of 13), nothing open
   * - ``signoff/rebun_tlp_compact.toml``
     - 08:04 to 08:19
     - SIGNOFF PASS, 30 passed (record 19 of 19, faults 10 of 10), nothing open
   * - ``signoff/rebun_tlp_compact_metal.toml``
     - 08:20 to 08:52
     - SIGNOFF PASS, 31 passed (record 19 of 19, faults 11 of 11), nothing open
   * - ``signoff/rebun_tlp_stepping2.toml``
     - 08:52 to 09:10
     - SIGNOFF PASS, 30 passed (record 19 of 19, faults 10 of 10), nothing open

.. code-block:: text

   SIGNOFF PASS rebun_tlp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_compact_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rebun_tlp_stepping2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.5 is declared on these runs, and the figures of the README's targets table come from the runs of commit b0ca8cc. While the metal revision's release run went on, the gate-level runs were also made on a separate build of the same six layouts (same DEF hashes) with two other random starts (section Other random starts).

Other random starts
-------------------

The own checks start the flops without a reset from seed 1. ``make NAME-gate-sim GATE_SIM_SEED=2`` and ``GATE_SIM_SEED=3`` (``GATE_SIM_JOBS=4``) ran the same fourteen runs on each of the six layouts, with the gate-level scripts of commit b0ca8cc (the later commits do not change them), from 08:20 to 09:05 UTC on 2026-12-27 beside the metal revision's release run. All 168 runs passed, with no timing-check violation counted. The figures are sums over a layout's fourteen runs; the synchronizer column counts the excluded checks at the four first flops, and the first-edge column the checks whose reference edge falls in the first ``clk_core`` period.

.. list-table:: Gate-level runs from seeds 2 and 3
   :header-rows: 1

   * - Layout
     - Seed 2
     - Seed 3
   * - base
     - 14 of 14, 0 counted, 83 synchronizer, 294 first edge (273 s)
     - 14 of 14, 0 counted, 83 synchronizer, 150 first edge (193 s)
   * - 1.0 GHz revision
     - 14 of 14, 0 counted, 0 synchronizer, 456 first edge (253 s)
     - 14 of 14, 0 counted, 0 synchronizer, 204 first edge (181 s)
   * - 1.05 GHz revision
     - 14 of 14, 0 counted, 111 synchronizer, 702 first edge (241 s)
     - 14 of 14, 0 counted, 110 synchronizer, 270 first edge (201 s)
   * - compact derivative
     - 14 of 14, 0 counted, 86 synchronizer, 390 first edge (209 s)
     - 14 of 14, 0 counted, 86 synchronizer, 366 first edge (277 s)
   * - metal revision
     - 14 of 14, 0 counted, 84 synchronizer, 396 first edge (197 s)
     - 14 of 14, 0 counted, 84 synchronizer, 366 first edge (299 s)
   * - second stepping
     - 14 of 14, 0 counted, 0 synchronizer, 624 first edge (174 s)
     - 14 of 14, 0 counted, 0 synchronizer, 906 first edge (236 s)

No run of the three seeds showed an unknown from the bench's short power-up reset (verification plan, section Gate-level simulation), but three draws do not cover the start states, and a start from which that reset lets an access change a register is not ruled out by them. The own checks keep seed 1.

Left open
---------

* The own checks use one random start (seed 1; seeds 2 and 3 were run once, above), the SRAM's typical figures at both corners, and the SDF's delays without derate or uncertainty, and they do not exercise the port budgets' minimum delays (verification plan, section Gate-level simulation).
* The bench's power-up core reset is shorter than the specification's minimum, so in every run but ``reset_both`` an access can start from the request synchronizer's start state. The bench is locked.
* ``scripts/x_trace.py`` enumerates a cone only up to a set number of unknown sources (22 by default); on the stepping, 18 lane datapath flops with 25 to 31 sources before 12.5 ns were not enumerated.
* The router's SDF leaves out the full adders' arcs from ``CON`` to ``SN`` (13,951 to 16,583 a layout), whose outputs take their delays from the arcs of their inputs.
