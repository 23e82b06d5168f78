# the stepping's spare cells, against a copy of its layout with one spare input taken off its tie net
[[fault]]
name = "stepping2_untied_spare"
build = "python3 tests/faults/plant.py untie-spare build/stepping2/final/rebun_tlp.def --instance spare_r5_c8_nand2 --pin B"
command = "make --no-print-directory stepping2-spare-check"
says = "FAIL  every spare input on its cluster's tie cell: spare_r5_c8_nand2 B"
needs = ["build/stepping2/final/rebun_tlp.def", "build/stepping2/scan/chains.txt"]

# the stepping's gate-level run at SS, whose register clock moves through clk_core's phase, against the synchronizer
# list without the request synchronizer
[[fault]]
name = "stepping2_gate_sim_synchronizer_missing"
build = "python3 tests/faults/plant.py drop-line tests/gate_sim/synchronizers.txt --word u_register_port.u_request_sync.first_stage"
command = "make --no-print-directory stepping2-gate-sim-built GATE_SIM_RUNS=slow:regport"
says = "violation at u_register_port.u_request_sync.first_stage"
needs = ["build/stepping2/final/rebun_tlp.v", "build/gate_sim/stepping2/start_slow.sdf", "build/gate_sim/stepping2/start_fast.sdf",
  "build/gate_sim/stepping2/start.v", "build/gate_sim/models/asap7_start.v"]

# the stepping's gate-level run at SS against the run script with the register clock back at exactly 5 ns, whose
# phase against the stepping's clk_core then never moves
[[fault]]
name = "stepping2_gate_sim_register_clock_still"
patch = "tests/faults/register_clock_still.patch"
command = "make --no-print-directory stepping2-gate-sim-built GATE_SIM_RUNS=slow:reset_reg"
says = "the register clock's phase moved 0.000 clk_core periods, less than 1"
needs = ["build/stepping2/final/rebun_tlp.v", "build/gate_sim/stepping2/start_slow.sdf", "build/gate_sim/stepping2/start_fast.sdf",
  "build/gate_sim/stepping2/start.v", "build/gate_sim/models/asap7_start.v"]
