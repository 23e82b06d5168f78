.PHONY: scan-sim scan-sim-swapped four-state four-state-rtl four-state-netlist four-state-unreset

KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIM_CELL_MODELS := build/sim_cells/asap7_lvt.v
SIM_MACRO_MODELS := tb/bank_probe.sv sim/fakeregfile_128x64.sv
SIM_RTL_MODELS := sim/asap7_cells.sv
PLACED_NETLIST ?= $(B)/place/placed.v
SCAN_SHIFT_TB := tests/scan/scan_shift_tb.sv
FOUR_STATE_TB := tests/four_state/four_state_tb.sv

# cell models
# the kit models only the RVT cells and the netlist is LVT, so a run-time copy takes the LVT names.
$(SIM_CELL_MODELS): $(KIT_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

# a layout with RVT cells beside LVT ones takes each model under both names
SIM_CELL_MODELS_RVT := build/sim_cells/asap7_lvt_rvt.v
$(SIM_CELL_MODELS_RVT): $(KIT_MODELS)
	mkdir -p $(@D)
	perl -0777 -ne 'print; @modules = /^module\b.*?^endmodule\b/msg;' \
	  -e 'print map { s/_ASAP7_75t_R\b/_ASAP7_75t_L/gr . "\n" } @modules' $^ > $@

# scan shift through every chain
scan-sim: $(B)/place/placed.odb $(SIM_CELL_MODELS)
	python3 scripts/scan_shift_sim.py --netlist $(PLACED_NETLIST) --chains $(B)/scan/chains.txt --work $(B)/scan_sim \
	  --simulator '$(call four_state_sim,$(B)/scan_sim/files.f,scan_shift_tb)' \
	  $(PLACED_NETLIST) $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SCAN_SHIFT_TB)

# the same on a netlist copy whose 100th and 5000th scan inputs are exchanged, which must fail
scan-sim-swapped: $(B)/place/placed.odb $(SIM_CELL_MODELS)
	mkdir -p $(B)/scan_sim_swapped
	perl -0777 -pe '@nets = /\.SI\(([^)]*)\)/g; $$index = 0;' \
	  -e 's/\.SI\(([^)]*)\)/do { my $$net = $$index == 100 ? $$nets[5000] : $$index == 5000 ? $$nets[100] : $$1; $$index++; ".SI($$net)" }/ge' \
	  $(PLACED_NETLIST) > $(B)/scan_sim_swapped/swapped.v
	python3 scripts/scan_shift_sim.py --netlist $(B)/scan_sim_swapped/swapped.v --chains $(B)/scan/chains.txt \
	  --work $(B)/scan_sim_swapped --simulator '$(call four_state_sim,$(B)/scan_sim_swapped/files.f,scan_shift_tb)' \
	  $(B)/scan_sim_swapped/swapped.v $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(SCAN_SHIFT_TB) \
	  > $(B)/scan_sim_swapped/check.log; status=$$?; cat $(B)/scan_sim_swapped/check.log; \
	  test $$status -ne 0 && tail -1 $(B)/scan_sim_swapped/check.log | grep -q '^scan-sim FAIL: chains'

# four-state runs from an all-X start
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	python3 scripts/four_state_check.py --design rtl --work build/four_state/rtl \
	  --simulator '$(call four_state_sim,build/four_state/rtl/files.f,four_state_tb)' \
	  $(SIM_MACRO_MODELS) $(SIM_RTL_MODELS) $(RTL) $(FOUR_STATE_TB)

four-state-netlist: $(B)/place/placed.odb $(SIM_CELL_MODELS)
	python3 scripts/four_state_check.py --design netlist --work $(B)/four_state/netlist \
	  --simulator '$(call four_state_sim,$(B)/four_state/netlist/files.f,four_state_tb)' \
	  $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS) $(PLACED_NETLIST) $(FOUR_STATE_TB)

# the RTL run with neither reset ever asserted, which must fail
four-state-unreset:
	mkdir -p build/four_state
	python3 scripts/four_state_check.py --design rtl-unreset --work build/four_state/unreset \
	  --core-reset 0,0 --reg-reset 0,0 \
	  --simulator '$(call four_state_sim,build/four_state/unreset/files.f,four_state_tb)' \
	  $(SIM_MACRO_MODELS) $(SIM_RTL_MODELS) $(RTL) $(FOUR_STATE_TB) \
	  > build/four_state/unreset.log; status=$$?; cat build/four_state/unreset.log; \
	  test $$status -ne 0 && tail -1 build/four_state/unreset.log | grep -q '^four-state rtl-unreset FAIL: [1-9]'

# the same checks on the routed netlist, for the whole sign-off
.PHONY: scan-sim-final four-state-final
scan-sim-final: $(FINAL).v
	$(MAKE) --no-print-directory scan-sim PLACED_NETLIST=$(FINAL).v

four-state-final: $(FINAL).v
	$(MAKE) --no-print-directory four-state-netlist PLACED_NETLIST=$(FINAL).v

# the clock tree check and the scan shift run on the layout as it stands, with no stage remade
# Make takes the built files as old, so a copy of the build with new file dates is checked and not rebuilt.
.PHONY: clock-check-built scan-sim-built
clock-check-built:
	$(MAKE) --no-print-directory -o $(FINAL).odb -o $(FINAL).spef clock-check

scan-sim-built:
	$(MAKE) --no-print-directory -o $(B)/place/placed.odb scan-sim PLACED_NETLIST=$(FINAL).v

# repair buffers by cause: each buffer's class, then the hold misses of the bare paths at each mode and corner
.PHONY: hold-causes
HOLD_CAUSES_LAYOUT ?= $(B)/final/rebun_tlp.odb
HOLD_CAUSES_SPEF ?= $(B)/final/rebun_tlp.spef
hold-causes:
	mkdir -p $(B)/hold_causes
	for mode in func shift; do for corner in fast slow; do \
	  HOLD_CAUSES_MODE=$$mode HOLD_CAUSES_CORNER=$$corner HOLD_CAUSES_LAYOUT=$(HOLD_CAUSES_LAYOUT) HOLD_CAUSES_SPEF=$(HOLD_CAUSES_SPEF) \
	    $(call run_layout,scripts/hold_causes.tcl,$(B)/hold_causes/$${mode}_$$corner.log) || exit 1; \
	done; done
	python3 scripts/hold_causes.py $(B)/hold_causes | tee $(B)/hold_causes/summary.txt

# the worst setup endpoints at the slow corner, overall and by group of paths
.PHONY: worst-endpoints
WORST_SDC ?= constraints/func.sdc
WORST_NAME ?= func
worst-endpoints:
	mkdir -p $(B)/worst
	WORST_SDC=$(WORST_SDC) $(call run_layout,scripts/worst_endpoints.tcl,$(B)/worst/$(WORST_NAME).log)
	sed -n '/^worst/,$$p' $(B)/worst/$(WORST_NAME).log

# one test of the bench on the RTL with zero delay, BENCH_TEST naming it, BENCH_SEED its random seed and BENCH_PERIOD a
# clk_core period in ns other than the bench's own; revision 2's RTL with
# BENCH_REVISION=2. The run passes when the bench's last line says BENCH PASS.
.PHONY: bench-rtl
BENCH_TEST ?= workload
BENCH_SEED ?= 1
BENCH_REVISION ?= 1
BENCH_RTL = $(if $(filter 2,$(BENCH_REVISION)),$(patsubst rtl/%,build/rtl_rev2/rtl/%,$(RTL)),$(RTL))
BENCH_DEFINES = $(if $(filter 2,$(BENCH_REVISION)),+define+REBUN_TLP_REVISION_2)
BENCH_RUN = build/bench_rtl/rev$(BENCH_REVISION)_$(BENCH_TEST)_$(BENCH_SEED)$(if $(BENCH_PERIOD),_$(BENCH_PERIOD))
bench-rtl: $(if $(filter 2,$(BENCH_REVISION)),build/rtl_rev2/patched)
	rm -rf $(BENCH_RUN) && mkdir -p $(BENCH_RUN)
	printf '%s\n' $(abspath $(SIM_MACRO_MODELS) $(SIM_RTL_MODELS) $(BENCH_RTL) $(GATE_SIM_BENCH)) > $(BENCH_RUN)/files.f
	cd $(BENCH_RUN) && $(call bench_sim,files.f,rebun_tlp_tb) $(BENCH_DEFINES) +test=$(BENCH_TEST) +seed=$(BENCH_SEED) \
	  $(if $(BENCH_PERIOD),+period_ns=$(BENCH_PERIOD)) > simulation.log 2>&1; status=$$?; grep -E '^(ERROR|BENCH)|reset pulses checked' simulation.log | head -12; \
	  test $$status -eq 0 && test "$$(tail -1 simulation.log)" = "BENCH PASS"
