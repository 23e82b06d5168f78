# workload power of a layout at any stage, by group: the bench's workload on the layout's netlist in the
# simulator, the toggles of every net in the workload's window, and the timer's power at TT from them
POWER_LAYOUT ?= $(FINAL).odb
POWER_PARASITICS ?= placement
POWER_SDC ?= constraints/func.sdc
POWER_PERIOD ?= 1.0416
POWER_DEFINES ?=
POWER_OUT ?= build/power/$(notdir $(B))
POWER_CELL_MODELS := $(SIM_CELL_MODELS_RVT)
POWER_ACTIVITY_TOOL := build/power/vcd_activity

$(POWER_ACTIVITY_TOOL): scripts/power/vcd_activity.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -o $@ $<

.PHONY: power-estimate
power-estimate: $(POWER_CELL_MODELS) $(POWER_ACTIVITY_TOOL)
	rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_NETLIST=$(POWER_OUT)/netlist.v \
	  $(call run_layout,scripts/power/netlist.tcl,$(POWER_OUT)/netlist.log)
	printf '%s\n' $(addprefix +define+,$(POWER_DEFINES)) $(abspath $(SIM_MACRO_MODELS) $(POWER_CELL_MODELS) \
	  $(POWER_OUT)/netlist.v tb/tlp_model.sv tb/bench_random.sv tb/rebun_tlp_tb.sv tests/power/power_window.sv) \
	  > $(POWER_OUT)/files.f
	cd $(POWER_OUT) && $(call power_sim,files.f,rebun_tlp_tb --top power_window) +test=workload \
	  +period_ns=$(POWER_PERIOD) +power_vcd=window.vcd > workload.log 2>&1 || (tail -20 workload.log; false)
	grep -q "^BENCH PASS" $(POWER_OUT)/workload.log
	$(POWER_ACTIVITY_TOOL) $(POWER_OUT)/window.vcd rebun_tlp_tb.dut $(POWER_OUT)/activity.txt \
	  $$(awk '/^FIGURE workload_(start|end)_ns/ {printf "%d ", $$3 * 1000 + 0.5}' $(POWER_OUT)/workload.log)
	rm -f $(POWER_OUT)/window.vcd
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_PARASITICS=$(POWER_PARASITICS) POWER_SDC=$(POWER_SDC) \
	  POWER_ACTIVITY=$(POWER_OUT)/activity.txt POWER_OUT=$(POWER_OUT) \
	  $(call run_layout,scripts/power/estimate.tcl,$(POWER_OUT)/estimate.log)
	cat $(POWER_OUT)/groups.tsv
