STEPPING := build/stepping2
STEPPING_FINAL = $(STEPPING)/final/rebun_tlp
STEPPING_SETTINGS := flow/stepping2.tcl
STEPPING_CONFIG := signoff/rebun_tlp_stepping2.toml
STEPPING_NETLIST := build/synth_stepping2/rebun_tlp.v
stepping_make = $(MAKE) --no-print-directory B=$(STEPPING) LAYOUT_SETTINGS=$(STEPPING_SETTINGS) \
  LAYOUT_NETLIST=$(STEPPING_NETLIST) LAYOUT_SDC=constraints/func_eco.sdc LAYOUT_FLAVOURS=R FINISH_FROM=close/closed.odb \
  SIGNOFF_CONFIG=$(STEPPING_CONFIG) SIGNOFF_OUT=build/signoff_stepping2

# the measurement: the derivative's flow and settings, unchanged, at 1000 ps on revision 2
STEPPING_MEASURE := build/stepping2_measure
measure_make = $(MAKE) --no-print-directory B=$(STEPPING_MEASURE) LAYOUT_SETTINGS=flow/stepping2_measure.tcl \
  LAYOUT_NETLIST=$(STEPPING_NETLIST) LAYOUT_SDC=constraints/func_eco.sdc

STAMP_synth_stepping2 = tools/synth.tcl constraints/func_eco.sdc constraints/common.sdc

.PHONY: synth-stepping2 stepping2-measure stepping2-place stepping2-route stepping2-final stepping2-gds \
  stepping2-picture

# revision 2 synthesized with the frozen script against the 1.0 GHz constraints
synth-stepping2: $(STEPPING_NETLIST)
$(STEPPING_NETLIST): build/rtl_rev2/patched build/stamps/synth_stepping2.sha
	mkdir -p build/synth_stepping2
	$(call run_synthesis,build/synth_stepping2,constraints/func_eco.sdc,$(REVISION_2_RTL))

stepping2-measure: $(STEPPING_NETLIST)
	$(measure_make) $(STEPPING_MEASURE)/route/global.odb

stepping2-place: $(STEPPING_NETLIST)
	$(stepping_make) place picture

stepping2-route: $(STEPPING_NETLIST)
	$(stepping_make) $(STEPPING)/route/global.odb

# the last violations, closed by a scripted stage on the routed database
STAMP_close = eco/close.tcl eco/close_extract.tcl flow/corners.tcl $(STEPPING_SETTINGS) flow/compact.tcl \
  constraints/func_eco.sdc constraints/common.sdc
$(STEPPING)/close/closed.odb: $(STEPPING)/route/routed.odb build/stamps/close.sha
	mkdir -p $(STEPPING)/close
	LAYOUT_BUILD=$(STEPPING) LAYOUT_SETTINGS=$(STEPPING_SETTINGS) \
	  $(call run_layout,eco/close_extract.tcl,$(STEPPING)/close/extract.log)
	LAYOUT_BUILD=$(STEPPING) LAYOUT_SETTINGS=$(STEPPING_SETTINGS) \
	  $(call run_layout,eco/close.tcl,$(STEPPING)/close/close.log)
	grep "^close:" $(STEPPING)/close/close.log

stepping2-final: $(STEPPING_NETLIST)
	$(stepping_make) final

stepping2-gds: $(STEPPING_NETLIST)
	$(stepping_make) final gds

stepping2-picture: stepping2-final
	$(stepping_make) picture-final

# the stepping's own checks
# the targets name no layout file as a prerequisite, so that a check never starts a build
STEPPING_FLOORPLAN_TARGETS := --utilization 0.60 --max-die-area 20000
STEPPING_CHECKS := floorplan-check spare-check clock-check vt-share sram-power scan-sim four-state equiv equiv-rtl \
  leakage gate-sim gate-sim-unknown
.PHONY: stepping2-own-checks $(addprefix stepping2-,$(STEPPING_CHECKS))
stepping2-own-checks:
	scripts/run_steps.sh $(addprefix stepping2-,$(STEPPING_CHECKS))

stepping2-floorplan-check:
	python3 scripts/check_floorplan.py --def $(STEPPING)/place/placed.def --chains $(STEPPING)/scan/chains.txt \
	  $(STEPPING_FLOORPLAN_TARGETS)

stepping2-spare-check:
	python3 scripts/check_spares.py --def $(STEPPING_FINAL).def --chains $(STEPPING)/scan/chains.txt

stepping2-clock-check:
	$(stepping_make) clock-check-built

stepping2-vt-share:
	python3 scripts/check_vt_share.py $(STEPPING_FINAL).def

stepping2-sram-power:
	python3 scripts/check_sram_power.py $(STEPPING_CONFIG) build/signoff_stepping2/power/instances.tsv

stepping2-scan-sim: $(SIM_CELL_MODELS_RVT)
	python3 scripts/scan_shift_sim.py --netlist $(STEPPING_FINAL).v --chains $(STEPPING)/scan/chains.txt \
	  --work $(STEPPING)/scan_sim --simulator '$(call four_state_sim,$(STEPPING)/scan_sim/files.f,scan_shift_tb)' \
	  $(STEPPING_FINAL).v $(SIM_CELL_MODELS_RVT) $(SIM_MACRO_MODELS) $(SCAN_SHIFT_TB)

stepping2-four-state: $(SIM_CELL_MODELS_RVT)
	python3 scripts/four_state_check.py --design stepping --work $(STEPPING)/four_state \
	  --simulator '$(call four_state_sim,$(STEPPING)/four_state/files.f,four_state_tb)' \
	  $(SIM_MACRO_MODELS) $(SIM_CELL_MODELS_RVT) $(STEPPING_FINAL).v $(FOUR_STATE_TB)

# the routed netlist against the stepping's synthesis, register by register, and that synthesis against revision 2's RTL
stepping2-equiv:
	$(call paired_equivalence,$(realpath build)/stepping2/equiv_final,$(STEPPING_NETLIST),$(STEPPING_FINAL).v,$(RVT_SLOW_LIBS))

stepping2-equiv-rtl:
	$(call run_equivalence,$(realpath build)/stepping2/equiv_rtl,$(STEPPING_NETLIST),$(REVISION_2_RTL),build/synth_stepping2/stages)

# leakage at each corner, one session a corner, for the compact derivative and the stepping
LEAKAGE_CORNERS := slow typical fast
stepping2-leakage:
	mkdir -p build/power/leakage
	for corner in $(LEAKAGE_CORNERS); do \
	  LEAKAGE_LAYOUT=$(COMPACT_FINAL).odb LEAKAGE_CORNER=$$corner LEAKAGE_OUT=build/power/leakage/compact_$$corner.tsv \
	    $(call run_layout,scripts/power/leakage_corners.tcl,build/power/leakage/compact_$$corner.log) || exit 1; \
	  LAYOUT_SETTINGS=$(STEPPING_SETTINGS) LEAKAGE_LAYOUT=$(STEPPING_FINAL).odb LEAKAGE_CORNER=$$corner \
	    LEAKAGE_OUT=build/power/leakage/stepping2_$$corner.tsv \
	    $(call run_layout,scripts/power/leakage_corners.tcl,build/power/leakage/stepping2_$$corner.log) || exit 1; \
	done
	cat build/power/leakage/*.tsv | awk 'NR == 1 || $$1 != "corner"'

# workload power by group on global routes: the derivative at 960 MHz, the measurement and the stepping at 1.0 GHz
.PHONY: stepping2-power compact-power stepping2-measure-power
compact-power:
	$(MAKE) --no-print-directory power-estimate POWER_LAYOUT=$(COMPACT)/route/global.odb POWER_OUT=build/power/compact_global

stepping2-measure-power:
	$(MAKE) --no-print-directory power-estimate POWER_LAYOUT=$(STEPPING_MEASURE)/route/global.odb \
	  POWER_SDC=constraints/func_eco.sdc POWER_PERIOD=1.0 POWER_DEFINES=REBUN_TLP_REVISION_2 \
	  POWER_OUT=build/power/measure_global

stepping2-power:
	$(MAKE) --no-print-directory power-estimate POWER_LAYOUT=$(STEPPING)/route/global.odb \
	  POWER_SDC=constraints/func_eco.sdc POWER_PERIOD=1.0 POWER_DEFINES=REBUN_TLP_REVISION_2 \
	  POWER_OUT=build/power/stepping2_global
