COMPACT := build/compact
COMPACT_FINAL = $(COMPACT)/final/rebun_tlp
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_CONFIG := signoff/rebun_tlp_compact.toml
compact_make = $(MAKE) --no-print-directory B=$(COMPACT) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
  SIGNOFF_CONFIG=$(COMPACT_CONFIG) SIGNOFF_OUT=build/signoff_compact

.PHONY: compact-place compact-route compact-final compact-gds compact-picture

# the derivative runs the base's stages on the base's netlist, with its own settings and build folder
compact-place: build/synth/rebun_tlp.v
	$(compact_make) place picture timing

compact-route: build/synth/rebun_tlp.v
	$(compact_make) build/compact/route/global.odb

compact-final: build/synth/rebun_tlp.v
	$(compact_make) final

compact-gds: build/synth/rebun_tlp.v
	$(compact_make) final gds

compact-picture: compact-final
	$(compact_make) picture-final

# the base's own checks on the derivative, with its outline target, and the check of its spare cells
COMPACT_FLOORPLAN_TARGETS := --utilization 0.60 --max-die-area 20000
.PHONY: compact-own-checks compact-floorplan-check compact-spare-check compact-clock-check compact-vt-share \
  compact-sram-power compact-scan-sim compact-four-state
compact-own-checks:
	scripts/run_steps.sh compact-floorplan-check compact-spare-check compact-clock-check compact-vt-share compact-sram-power \
	  compact-scan-sim compact-four-state compact-gate-sim compact-gate-sim-unknown

compact-floorplan-check:
	python3 scripts/check_floorplan.py --def $(COMPACT)/place/placed.def --chains $(COMPACT)/scan/chains.txt $(COMPACT_FLOORPLAN_TARGETS)

# no prerequisites, so that a copy of the build with new file dates is checked as it stands
compact-spare-check:
	python3 scripts/check_spares.py --def $(COMPACT_FINAL).def --chains $(COMPACT)/scan/chains.txt

compact-clock-check:
	$(compact_make) clock-check

compact-vt-share:
	$(compact_make) vt-share

compact-sram-power:
	$(compact_make) sram-power

compact-scan-sim:
	$(compact_make) scan-sim-final

compact-four-state:
	$(compact_make) four-state-final

# setup slack of the derivative at 1000 ps, for information: sign-off's slack check with the 1.0 GHz revision's
# functional constraints, from a copy of the derivative's configuration written here
.PHONY: compact-probe-1000
compact-probe-1000:
	mkdir -p $(COMPACT)/probe
	sed -e 's#constraints/func.sdc#constraints/func_eco.sdc#' -e 's#^name = "rebun_tlp_compact"#name = "rebun_tlp_compact_1000"#' \
	  $(COMPACT_CONFIG) > $(COMPACT)/probe/rebun_tlp_compact_1000.toml
	signoff run $(COMPACT)/probe/rebun_tlp_compact_1000.toml --only slack --out build/signoff_compact_1000
