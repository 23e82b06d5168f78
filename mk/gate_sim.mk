# gate-level runs of each layout's final netlist with its extracted delays, at SS and FF
GATE_SIM := build/gate_sim
GATE_SIM_JOBS ?= 6
GATE_SIM_BENCH := tb/tlp_model.sv tb/bench_random.sv tb/rebun_tlp_tb.sv
GATE_SIM_HARNESS := tests/gate_sim/gate_sim_clocks.sv
GATE_SIM_SYNCHRONIZERS ?= tests/gate_sim/synchronizers.txt
GATE_SIM_RUNS ?= all
GATE_SIM_UNKNOWN_RUNS ?= slow:reset_both,fast:reset_both,slow:workload,fast:workload
GATE_SIM_SEED ?= 1

# cell models under every threshold flavour's names, each flop also in a form that starts at 0 and one at 1
GATE_SIM_KIT_MODELS := $(GATE_SIM)/models/asap7_flavours.v
GATE_SIM_MODELS := $(GATE_SIM)/models/asap7_start.v
$(GATE_SIM_KIT_MODELS): $(KIT_MODELS)
	mkdir -p $(@D)
	perl -0777 -ne 'print; @modules = /^module\b.*?^endmodule\b/msg;' \
	  -e 'for $$flavour ("L", "SL") { print map { s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/gr . "\n" } @modules }' $^ > $@

$(GATE_SIM_MODELS): $(GATE_SIM_KIT_MODELS) scripts/gate_sim/start_models.py
	python3 scripts/gate_sim/start_models.py $< $@

# which registers the RTL resets, from the RTL after the process and flatten steps of synthesis
GATE_SIM_MACRO_STUB := tests/gate_sim/macro_blackbox.sv
GATE_SIM_RTL := $(sort $(wildcard rtl/*.sv))
define gate_sim_registers
$(GATE_SIM)/registers_$(1).json: $(3) $(GATE_SIM_MACRO_STUB) sim/asap7_cells.sv
	mkdir -p $$(@D)
	yosys -q -p 'read_slang $(2) sim/asap7_cells.sv $(GATE_SIM_MACRO_STUB) --top rebun_tlp; proc; flatten; \
	  setattr -set keep 1 t:$$$$dff; opt_clean; opt_dff -nodffe; write_json $$@' > $(GATE_SIM)/registers_$(1).log 2>&1 \
	  || (tail -20 $(GATE_SIM)/registers_$(1).log; false)
endef
$(eval $(call gate_sim_registers,rev1,$(GATE_SIM_RTL),$(GATE_SIM_RTL)))
$(eval $(call gate_sim_registers,rev2,$(patsubst rtl/%,build/rtl_rev2/rtl/%,$(GATE_SIM_RTL)),build/rtl_rev2/patched))

# one layout: name, final files' stem, extra libraries, signed-off period in ns, RTL revision, scan chains, defines
# the SDF and the start state are written again on every run, so that they always follow the layout; the runs alone,
# on the files as they stand, are the target's -built form, which the faults use
define gate_sim_layout
.PHONY: $(1)-gate-sim $(1)-gate-sim-files $(1)-gate-sim-built $(1)-gate-sim-unknown
$(1)-gate-sim: $(1)-gate-sim-files
	$$(MAKE) --no-print-directory $(1)-gate-sim-built

$(1)-gate-sim-files: $(GATE_SIM_MODELS) $(GATE_SIM)/registers_$(5).json
	$$(call need,$(2).odb $(2).spef $(2).v $(6))
	mkdir -p $(GATE_SIM)/$(1)
	for corner in slow fast; do \
	  SDF_CORNER=$$$$corner SDF_LAYOUT=$(2).odb SDF_SPEF=$(2).spef SDF_OUTPUT=$(GATE_SIM)/$(1)/$$$$corner.sdf \
	    SDF_ARRIVALS=$(GATE_SIM)/$(1)/$$$${corner}_arrivals.txt SDF_LIBRARIES='$(3)' \
	    $$(call run_layout,scripts/gate_sim/write_sdf.tcl,$(GATE_SIM)/$(1)/sdf_$$$$corner.log) & \
	  jobs="$$$$jobs $$$$!"; \
	done; status=0; for job in $$$$jobs; do wait $$$$job || status=1; done; exit $$$$status
	python3 scripts/gate_sim/start_state.py --rtl $(GATE_SIM)/registers_$(5).json --netlist $(2).v --seed $(GATE_SIM_SEED) \
	  --sdf $(GATE_SIM)/$(1)/slow.sdf $(GATE_SIM)/$(1)/fast.sdf --output $(GATE_SIM)/$(1)/start.v --list $(GATE_SIM)/$(1)/start.txt

$(1)-gate-sim-built:
	$$(call need,$(GATE_SIM_MODELS) $(GATE_SIM)/$(1)/start.v $(GATE_SIM)/$(1)/start_slow.sdf $(GATE_SIM)/$(1)/start_fast.sdf)
	python3 scripts/gate_sim/run_gate_sim.py --name $(1) --work $(GATE_SIM)/$(1)/runs --netlist $(GATE_SIM)/$(1)/start.v \
	  --scan-netlist $(2).v --chains $(6) --models $(SIM_MACRO_MODELS) $(GATE_SIM_MODELS) --bench $(GATE_SIM_BENCH) \
	  --scan-bench $(SCAN_SHIFT_TB) --harness $(GATE_SIM_HARNESS) \
	  --sdf $(GATE_SIM)/$(1)/start_slow.sdf $(GATE_SIM)/$(1)/start_fast.sdf \
	  --arrivals $(GATE_SIM)/$(1)/slow_arrivals.txt $(GATE_SIM)/$(1)/fast_arrivals.txt \
	  --period $(4) $(addprefix --define ,$(7)) --synchronizers $(GATE_SIM_SYNCHRONIZERS) \
	  --simulator '$(timed_sim)' --define-flag '$(timed_sim_define_flag)' --reader '$(timed_sim_reader)' \
	  --scan-runner scripts/scan_shift_sim.py --runs $(GATE_SIM_RUNS) --jobs $(GATE_SIM_JOBS)

# reset_both and workload with every flop starting unknown, after the bench's power-up at the specified minimum
$(1)-gate-sim-unknown:
	$$(call need,$(GATE_SIM_MODELS) $(2).v $(GATE_SIM)/$(1)/slow.sdf $(GATE_SIM)/$(1)/fast.sdf)
	python3 scripts/gate_sim/run_gate_sim.py --name $(1) --work $(GATE_SIM)/$(1)/runs_unknown --netlist $(2).v \
	  --scan-netlist $(2).v --chains $(6) --models $(SIM_MACRO_MODELS) $(GATE_SIM_MODELS) --bench $(GATE_SIM_BENCH) \
	  --scan-bench $(SCAN_SHIFT_TB) --harness $(GATE_SIM_HARNESS) \
	  --sdf $(GATE_SIM)/$(1)/slow.sdf $(GATE_SIM)/$(1)/fast.sdf \
	  --arrivals $(GATE_SIM)/$(1)/slow_arrivals.txt $(GATE_SIM)/$(1)/fast_arrivals.txt \
	  --period $(4) $(addprefix --define ,$(7)) --synchronizers $(GATE_SIM_SYNCHRONIZERS) \
	  --simulator '$(timed_sim)' --define-flag '$(timed_sim_define_flag)' --reader '$(timed_sim_reader)' \
	  --scan-runner scripts/scan_shift_sim.py --runs $(GATE_SIM_UNKNOWN_RUNS) --jobs $(GATE_SIM_JOBS)
endef
$(eval $(call gate_sim_layout,base,build/final/rebun_tlp,,1.0416,rev1,build/scan/chains.txt,))
$(eval $(call gate_sim_layout,eco,build/eco/final/rebun_tlp,eco/slvt_libraries.tcl,1.0,rev1,build/scan/chains.txt,))
$(eval $(call gate_sim_layout,fast,build/fast/final/rebun_tlp,eco/slvt_libraries.tcl,0.9524,rev1,build/scan/chains.txt,))
$(eval $(call gate_sim_layout,compact,build/compact/final/rebun_tlp,,1.0416,rev1,build/compact/scan/chains.txt,))
$(eval $(call gate_sim_layout,metal,build/compact_metal/final/rebun_tlp,,1.0416,rev2,build/compact_metal/scan/chains.txt,REBUN_TLP_REVISION_2))
$(eval $(call gate_sim_layout,stepping2,build/stepping2/final/rebun_tlp,flow/rvt_libraries.tcl,1.0,rev2,build/stepping2/scan/chains.txt,REBUN_TLP_REVISION_2))

# faults of the base's runs: a path lengthened past the period at SS, and the shortest path into an SRAM input cut to
# no delay at FF, each in its corner's SDF
.PHONY: base-gate-sim-late base-gate-sim-short
base-gate-sim-late:
	$(call need,build/final/rebun_tlp.odb build/final/rebun_tlp.spef $(GATE_SIM)/base/start_slow.sdf)
	mkdir -p $(GATE_SIM)/base/faults
	FAULT_CORNER=slow FAULT_LAYOUT=build/final/rebun_tlp.odb FAULT_SPEF=build/final/rebun_tlp.spef \
	  FAULT_ENDPOINT='u_register_port.u_request_sync.data_out$$_DFF_P_/D' FAULT_PATH=$(GATE_SIM)/base/faults/late.json \
	  $(call run_layout,scripts/gate_sim/fault_path.tcl,$(GATE_SIM)/base/faults/late.log)
	python3 tests/faults/plant.py sdf-late $(GATE_SIM)/base/start_slow.sdf --path $(GATE_SIM)/base/faults/late.json --period-ps 1042

base-gate-sim-short:
	$(call need,build/final/rebun_tlp.odb build/final/rebun_tlp.spef $(GATE_SIM)/base/start_fast.sdf)
	mkdir -p $(GATE_SIM)/base/faults
	FAULT_CORNER=fast FAULT_LAYOUT=build/final/rebun_tlp.odb FAULT_SPEF=build/final/rebun_tlp.spef \
	  FAULT_PATH=$(GATE_SIM)/base/faults/short.json \
	  $(call run_layout,scripts/gate_sim/fault_path.tcl,$(GATE_SIM)/base/faults/short.log)
	python3 tests/faults/plant.py sdf-short $(GATE_SIM)/base/start_fast.sdf --path $(GATE_SIM)/base/faults/short.json

# the unknown of revision 2's register file traced: a run of the bench from an all-X start at zero delay, with a value
# dump, and every cell or flop that the simulator leaves unknown although its function is settled
X_TRACE_LIBRARIES := $(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_[LR]VT_TT_*.lib*)) $(LIB_DIR)/fakeregfile_128x64.lib
define x_trace_layout
.PHONY: $(1)-x-trace
$(1)-x-trace: $(GATE_SIM_KIT_MODELS)
	$$(call need,$(2).v)
	rm -rf $(GATE_SIM)/$(1)/x_trace && mkdir -p $(GATE_SIM)/$(1)/x_trace
	printf '%s\n' $$(abspath $(SIM_MACRO_MODELS) $(GATE_SIM_KIT_MODELS) $(2).v $(GATE_SIM_BENCH)) > $(GATE_SIM)/$(1)/x_trace/files.f
	cd $(GATE_SIM)/$(1)/x_trace && $$(call four_state_dump_sim,files.f,rebun_tlp_tb,run.vcd) $(addprefix +define+,$(4)) \
	  +test=$(6) +period_ns=$(3) > simulation.log 2>&1; grep -m1 -E '^(ERROR|BENCH)' simulation.log || true
	python3 scripts/x_trace.py --netlist $(2).v --liberty $(X_TRACE_LIBRARIES) --dump $(GATE_SIM)/$(1)/x_trace/run.vcd \
	  --scope rebun_tlp_tb.dut --flops u_register_file.enable --count 1 --sources $(5) > $(GATE_SIM)/$(1)/x_trace/trace.txt; \
	  status=$$$$?; head -40 $(GATE_SIM)/$(1)/x_trace/trace.txt; exit $$$$status
endef
# one layout: name, final files' stem, period in ns, defines, most unknown sources of a cone to enumerate, bench run
# the base and the metal revision pass from an all-X start at their own period, so they are traced at 1.0 ns; the metal
# revision's workload there fails only after 7.8 us, so its shorter control run is traced
$(eval $(call x_trace_layout,stepping2,build/stepping2/final/rebun_tlp,1.0,REBUN_TLP_REVISION_2,22,workload))
$(eval $(call x_trace_layout,metal,build/compact_metal/final/rebun_tlp,1.0,REBUN_TLP_REVISION_2,26,control))
$(eval $(call x_trace_layout,base,build/final/rebun_tlp,1.0,,22,workload))

# the trace script on a two-flop netlist whose dump holds one pessimistic flop and one pessimistic cell
.PHONY: x-trace-check
x-trace-check:
	mkdir -p build
	cd tests/x_trace && python3 ../../scripts/x_trace.py --netlist mux.v --top mux --liberty cells.lib --dump run.vcd \
	  --scope tb.dut > $(CURDIR)/build/x_trace_check.txt
	grep -q '^1500 ps  hold_reg (DFF) took an unknown state' build/x_trace_check.txt
	grep -q '^2000 ps  same_mux (AO22) Y unknown, its function gives 1' build/x_trace_check.txt
	@echo "x-trace check PASS"
