# clock tree
[[fault]]
name = "resistive_clock_root"
build = "python3 tests/faults/plant.py clock-root build/final/rebun_tlp.spef --net clk_core --factor 1000"
command = "make --no-print-directory THREADS=4 clock-check-built"
says = "FAIL func slow: insertion delay"
needs = ["build/final/rebun_tlp.odb", "build/final/rebun_tlp.spef"]

# slvt share
[[fault]]
name = "slvt_half_the_cells"
build = "python3 tests/faults/plant.py slvt build/final/rebun_tlp.def --every 2"
command = "python3 scripts/check_vt_share.py build/final/rebun_tlp.def"
says = "FAIL slvt share"
needs = ["build/final/rebun_tlp.def"]

# sram power
# The power report comes from the same sign-off run, which empties its folder first, so the
# fault reads the SRAM rows of the power report of record r005 instead.
[[fault]]
name = "sram_power_not_topped_up"
build = "python3 tests/faults/plant.py macro-power signoff/rebun_tlp.toml --macro fakeregfile_128x64 --milliwatts 0"
command = "python3 scripts/check_sram_power.py signoff/rebun_tlp.toml tests/faults/sram_power_r005.tsv"
says = "FAIL u_tile_store.bank[7].u_bank_memory.u_macro"

# floorplan and scan targets
[[fault]]
name = "bank_off_its_row"
build = "python3 tests/faults/plant.py move-bank build/place/placed.def --master fakeregfile_128x64 --north 10"
command = "python3 scripts/check_floorplan.py --def build/place/placed.def --chains build/scan/chains.txt"
says = "3 banks flush with the south core edge"
needs = ["build/place/placed.def"]

# scan shift
[[fault]]
name = "swapped_scan_inputs"
build = "python3 tests/faults/plant.py swap-scan-inputs build/final/rebun_tlp.v --positions 100 5000"
command = "make --no-print-directory SIM_THREADS=2 scan-sim-built"
says = "scan-sim FAIL: chains"
needs = ["build/final/rebun_tlp.v"]

# four-state run
[[fault]]
name = "unreset_operand_count"
patch = "tests/faults/unreset_operand_count.patch"
command = "make --no-print-directory SIM_THREADS=2 four-state-rtl"
says = "four-state rtl FAIL"

# the bench's reset pulse check, against the bench with the power-up of release 1.5
[[fault]]
name = "short_power_up"
patch = "tests/faults/short_power_up.patch"
command = "make --no-print-directory SIM_THREADS=2 bench-rtl BENCH_TEST=workload"
says = "rst_core_n low for 12.699 ns from 0.000 ns, shorter than the specified minimum"

# gate-level runs with extracted delays
# the base's SS SDF with the last wire into the request synchronizer's second flop lengthened to land its data in
# the middle of the setup window one period late, the FF SDF with the shortest path into an SRAM input taken to no
# delay, and the synchronizer list without the request synchronizer
[[fault]]
name = "gate_sim_late_path"
build = "make --no-print-directory THREADS=4 base-gate-sim-late"
command = "make --no-print-directory base-gate-sim-built GATE_SIM_RUNS=slow:regport"
says = "setup violation at u_register_port.u_request_sync.data_out"
needs = ["build/final/rebun_tlp.odb", "build/final/rebun_tlp.spef", "build/final/rebun_tlp.v", "build/gate_sim/base/start_slow.sdf",
  "build/gate_sim/base/start_fast.sdf", "build/gate_sim/base/start.v", "build/gate_sim/models/asap7_start.v"]

[[fault]]
name = "gate_sim_short_path"
build = "make --no-print-directory THREADS=4 base-gate-sim-short"
command = "make --no-print-directory base-gate-sim-built GATE_SIM_RUNS=fast:control"
says = "hold violation at u_tile_store.bank"
needs = ["build/final/rebun_tlp.odb", "build/final/rebun_tlp.spef", "build/final/rebun_tlp.v", "build/gate_sim/base/start_slow.sdf",
  "build/gate_sim/base/start_fast.sdf", "build/gate_sim/base/start.v", "build/gate_sim/models/asap7_start.v"]

[[fault]]
name = "gate_sim_synchronizer_missing"
build = "python3 tests/faults/plant.py drop-line tests/gate_sim/synchronizers.txt --word u_register_port.u_request_sync.first_stage"
command = "make --no-print-directory base-gate-sim-built GATE_SIM_RUNS=slow:regport"
says = "violation at u_register_port.u_request_sync.first_stage"
needs = ["build/final/rebun_tlp.v", "build/gate_sim/base/start_slow.sdf", "build/gate_sim/base/start_fast.sdf", "build/gate_sim/base/start.v",
  "build/gate_sim/models/asap7_start.v"]
