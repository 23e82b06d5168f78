include tools/eco_checks.mk

REVISION_FINAL ?= build/eco/final/rebun_tlp
FROZEN_FINAL ?= build/final/rebun_tlp
ECO_CHECKS ?= build/eco/checks
REVISION_CONFIG ?= signoff/rebun_tlp_eco.toml
REVISION_SIGNOFF ?= build/signoff_eco
REVISION_FUNC_SDC ?= constraints/func_eco.sdc
REVISION_LIBRARIES ?= eco/slvt_libraries.tcl
MAX_TOUCHED_PERCENT ?= 4
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
REVISION_GATE_SIM ?= eco
REVISION_CELL_MODELS = $(ECO_CHECKS)/sim_cells/asap7_flavours.v

.PHONY: eco-own-checks eco-touch eco-fixed eco-equiv eco-clock-check eco-vt-share eco-sram-power eco-scan-sim eco-four-state

# the targets name no layout file as a prerequisite, so a check never starts a build; a missing file fails it
need = @for file in $(1); do test -s $$file || { echo "$@ FAIL: $$file is missing"; exit 1; }; done

# the revision's own checks
eco-own-checks:
	scripts/run_steps.sh eco-touch eco-fixed eco-equiv eco-clock-check eco-vt-share eco-sram-power eco-scan-sim eco-four-state \
	  $(REVISION_GATE_SIM)-gate-sim $(REVISION_GATE_SIM)-gate-sim-unknown

# instances added, removed, resized or moved against the frozen base
eco-touch:
	$(call need,$(FROZEN_FINAL).def $(REVISION_FINAL).def)
	python3 scripts/eco_touch.py --base $(FROZEN_FINAL).def --revision $(REVISION_FINAL).def --max-share $(MAX_TOUCHED_PERCENT) \
	  --macro-lef $(MACRO_LEF)

# macros and power grid as in the base
eco-fixed:
	$(call need,$(FROZEN_FINAL).def $(REVISION_FINAL).def)
	python3 scripts/eco_fixed.py --base $(FROZEN_FINAL).def --revision $(REVISION_FINAL).def --macro-lef $(MACRO_LEF)

# netlist equivalence with the base
eco-equiv:
	$(call need,$(FROZEN_FINAL).v $(REVISION_FINAL).v)
	$(call run_revision_equivalence,$(ECO_CHECKS)/equiv,$(FROZEN_FINAL).v,$(REVISION_FINAL).v)

# clock tree at every corner and mode
eco-clock-check:
	$(call need,$(REVISION_FINAL).odb $(REVISION_FINAL).spef $(REVISION_FUNC_SDC))
	mkdir -p $(ECO_CHECKS)/clock_check
	status=0; for mode in func shift; do \
	  sdc=constraints/$$mode.sdc; [ $$mode = func ] && sdc=$(REVISION_FUNC_SDC); \
	  CLOCK_CHECK_MODE=$$mode CLOCK_CHECK_SDC=$$sdc CLOCK_CHECK_LIBRARIES='$(REVISION_LIBRARIES)' \
	  CLOCK_CHECK_LAYOUT=$(REVISION_FINAL).odb CLOCK_CHECK_SPEF=$(REVISION_FINAL).spef \
	  MAX_INSERTION_PS=$(MAX_INSERTION_PS) MAX_SKEW_PS=$(MAX_SKEW_PS) MAX_PORT_SPREAD_PS=$(MAX_PORT_SPREAD_PS) \
	    $(call run_layout,scripts/check_clock_tree.tcl,$(ECO_CHECKS)/clock_check/$$mode.log) || status=1; \
	  grep -E "^(mode|func|shift|clock check|FAIL)" $(ECO_CHECKS)/clock_check/$$mode.log; \
	done; exit $$status

eco-vt-share:
	$(call need,$(REVISION_FINAL).def)
	python3 scripts/check_vt_share.py $(REVISION_FINAL).def

# each SRAM's power from the revision's whole sign-off run
eco-sram-power:
	$(call need,$(REVISION_CONFIG) $(REVISION_SIGNOFF)/power/instances.tsv)
	python3 scripts/check_sram_power.py $(REVISION_CONFIG) $(REVISION_SIGNOFF)/power/instances.tsv

# cell models
# the kit models only the RVT cells, and the revision may hold SLVT and RVT cells beside LVT ones,
# so a run-time copy gives each model under all three names.
$(REVISION_CELL_MODELS): $(KIT_MODELS)
	mkdir -p $(@D)
	perl -0777 -ne 'print; @modules = /^module\b.*?^endmodule\b/msg;' \
	  -e 'for $$flavour ("L", "SL") { print map { s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/gr . "\n" } @modules }' $^ > $@

# scan shift and four-state runs on the revision's netlist
# the base's chain list serves, because the revision keeps its scan flops and their order.
eco-scan-sim: $(REVISION_CELL_MODELS)
	$(call need,$(REVISION_FINAL).v build/scan/chains.txt)
	python3 scripts/scan_shift_sim.py --netlist $(REVISION_FINAL).v --chains build/scan/chains.txt --work $(ECO_CHECKS)/scan_sim \
	  --simulator '$(call four_state_sim,$(ECO_CHECKS)/scan_sim/files.f,scan_shift_tb)' \
	  $(REVISION_FINAL).v $(REVISION_CELL_MODELS) $(SIM_MACRO_MODELS) $(SCAN_SHIFT_TB)

eco-four-state: $(REVISION_CELL_MODELS)
	$(call need,$(REVISION_FINAL).v)
	python3 scripts/four_state_check.py --design revision --work $(ECO_CHECKS)/four_state \
	  --simulator '$(call four_state_sim,$(ECO_CHECKS)/four_state/files.f,four_state_tb)' \
	  $(SIM_MACRO_MODELS) $(REVISION_CELL_MODELS) $(REVISION_FINAL).v $(FOUR_STATE_TB)

# the same checks on the 1.05 GHz revision
FAST_CHECKS := own-checks touch fixed equiv clock-check vt-share sram-power scan-sim four-state
FAST_SETTINGS := REVISION_FINAL=build/fast/final/rebun_tlp ECO_CHECKS=build/fast/checks \
  REVISION_CONFIG=signoff/rebun_tlp_fast.toml REVISION_SIGNOFF=build/signoff_fast REVISION_FUNC_SDC=constraints/func_fast.sdc \
  REVISION_GATE_SIM=fast
.PHONY: $(addprefix fast-,$(FAST_CHECKS))
$(addprefix fast-,$(FAST_CHECKS)): fast-%:
	@$(MAKE) --no-print-directory eco-$* $(FAST_SETTINGS)
