# layout stages write below B, the base's build folder unless a derivative names its own
B ?= build
LAYOUT_SETTINGS ?=
export LAYOUT_BUILD = $(B)
export LAYOUT_SETTINGS
# a layout built from another netlist or against other functional constraints names them in its settings too
LAYOUT_NETLIST ?= build/synth/rebun_tlp.v
LAYOUT_SDC ?=

include tools/tools.mk
include mk/backend.mk
include mk/checks.mk
include mk/handoff.mk
include mk/eco_checks.mk
include mk/eco.mk
include mk/fast.mk
include mk/compact.mk
include mk/compact_metal.mk
include mk/stepping2.mk
include mk/power.mk
include mk/clock_study.mk
include mk/formal.mk
include mk/gate_sim.mk

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
LIBRARIES := flow/libraries.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)
BUILD_REAL = $(realpath $(B))
SIGNOFF_CONFIG ?= signoff/rebun_tlp.toml

.PHONY: all synth floorplan place timing picture equiv early floorplan-check ci-flow ci-checks runtimes clean
.DELETE_ON_ERROR:

all: timing picture

# content stamps
# A stamp is rewritten only when the content of its sources changes, so a fresh
# checkout with new file dates reuses the stages already in build/.
STAMP_synth := tools/synth.tcl $(CONSTRAINTS) $(RTL)
STAMP_floorplan := flow/floorplan.tcl $(LIBRARIES) $(CONSTRAINTS)
STAMP_scan_swap := flow/scan_swap.tcl $(LIBRARIES)
STAMP_global_place := flow/global_place.tcl $(LIBRARIES) $(CONSTRAINTS)
STAMP_scan_stitch := flow/scan_stitch.tcl $(LIBRARIES)
STAMP_detail_place := flow/detail_place.tcl flow/spare_cells.tcl $(LIBRARIES) $(CONSTRAINTS)

define stamp_rule
$(1)/stamps/%.sha: FORCE
	@mkdir -p $(1)/stamps
	@new=$$@.$$$$$$$$; sha256sum $$(STAMP_$$*) > $$$$new; if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; fi
endef
$(foreach folder,$(sort build $(B)),$(eval $(call stamp_rule,$(folder))))

FORCE:

# synthesis
synth: build/synth/rebun_tlp.v
build/synth/rebun_tlp.v: build/stamps/synth.sha
	mkdir -p build/synth
	$(call run_synthesis,build/synth,constraints/func.sdc,$(RTL))

# floorplan, scan swap, placement
floorplan: $(B)/floorplan/floorplan.odb
$(B)/floorplan/floorplan.odb: $(LAYOUT_NETLIST) $(B)/stamps/floorplan.sha
	mkdir -p $(B)/floorplan
	$(call run_layout,flow/floorplan.tcl,$(B)/floorplan/floorplan.log)

$(B)/scan/swapped.odb: $(B)/floorplan/floorplan.odb $(B)/stamps/scan_swap.sha
	mkdir -p $(B)/scan
	$(call run_layout,flow/scan_swap.tcl,$(B)/scan/scan_swap.log)

$(B)/place/global.odb: $(B)/scan/swapped.odb $(B)/stamps/global_place.sha
	mkdir -p $(B)/place
	$(call run_layout,flow/global_place.tcl,$(B)/place/global_place.log)

$(B)/scan/stitched.odb: $(B)/place/global.odb $(B)/stamps/scan_stitch.sha
	$(call run_layout,flow/scan_stitch.tcl,$(B)/scan/scan_stitch.log)

place: $(B)/place/placed.odb
$(B)/place/placed.odb: $(B)/scan/stitched.odb $(B)/stamps/detail_place.sha
	$(call run_layout,flow/detail_place.tcl,$(B)/place/detail_place.log)

# timing at the slow corner, ideal clocks, at the base period and at the 1.0 GHz revision's
timing: $(B)/timing/func/summary.rpt $(B)/timing/func_1000/summary.rpt
$(B)/timing/func/summary.rpt: flow/timing.tcl $(B)/place/placed.odb $(LIBRARIES) $(CONSTRAINTS)
	mkdir -p $(B)/timing
	$(call run_layout,flow/timing.tcl,$(B)/timing/func.log)
$(B)/timing/func_1000/summary.rpt: flow/timing.tcl $(B)/place/placed.odb $(LIBRARIES) $(CONSTRAINTS)
	mkdir -p $(B)/timing
	CORE_PERIOD=1000 $(call run_layout,flow/timing.tcl,$(B)/timing/func_1000.log)

# picture of the placed layout
picture: $(B)/picture/placed.png
$(B)/picture/placed.png: flow/picture.tcl $(B)/place/placed.odb
	mkdir -p $(B)/picture
	PICTURE_DEF=$(B)/place/placed.def PICTURE_PNG=$@ PICTURE_LEF='$(LAYOUT_FLAVOUR_LEF)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl \
	  > $(B)/picture/picture.log 2>&1 || (tail -20 $(B)/picture/picture.log; false)

# equivalence of the placed netlist with the RTL
equiv: $(B)/equiv/result.txt
$(B)/equiv/result.txt: $(B)/place/placed.odb tools/tools.mk $(RTL)
	$(call run_equivalence,$(BUILD_REAL)/equiv,$(B)/place/placed.v,$(RTL))

# constraints and taps before routing
early: $(B)/place/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/place/placed.def --out $(B)/signoff_early

# floorplan and scan targets
floorplan-check: $(B)/place/placed.odb
	python3 scripts/check_floorplan.py --def $(B)/place/placed.def --chains $(B)/scan/chains.txt

# unconstrained endpoints, unmatched constraints, illegal macros, open supplies
ci-checks: $(B)/place/placed.odb flow/ci_checks.tcl
	$(call run_layout,flow/ci_checks.tcl,$(B)/place/ci_checks.log)

# global placement, stitching and legalization, then the checks
ci-flow: $(B)/place/placed.odb
	$(MAKE) ci-checks
	$(MAKE) floorplan-check
	$(MAKE) early
	$(MAKE) equiv

runtimes:
	@for file in build/*/runtime*.txt; do printf '%-48s %s s\n' $$file "$$(tail -1 $$file)"; done

clean:
	rm -rf build/synth $(B)/floorplan $(B)/scan $(B)/place $(B)/timing $(B)/picture $(B)/equiv $(B)/signoff_early

# continuous integration
# The function checks run on the RTL and bench alone; the flow goes to stitched
# placement and is then held to equivalence, early sign-off and the floorplan.
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci model-check signoff-function signoff-function-rev2

ci:
	scripts/run_steps.sh model-check x-trace-check signoff-function signoff-function-rev2 ci-flow scan-sim four-state

model-check:
	python3 model/check_model.py
	python3 model/check_model.py --revision 2

signoff-function:
	signoff run signoff/rebun_tlp.toml --only $(SIGNOFF_CI_CHECKS) --out $(B)/signoff_ci

# revision 2 of the register file: its design, bench, coverage and mutants on the patched copy of the RTL
signoff-function-rev2: build/rtl_rev2/patched
	signoff run signoff/rebun_tlp_compact_metal.toml --only $(SIGNOFF_CI_CHECKS) --out $(B)/signoff_ci_rev2

# small pictures for the documents, scaled from the layout pictures
.PHONY: doc-images
doc-images: build/picture/placed.png build/picture/final.png build/picture/eco_final.png build/picture/fast_final.png \
  build/compact/picture/placed.png build/compact/picture/final.png build/compact_metal/picture/final.png \
  build/compact_metal/picture/patch.png build/stepping2/picture/final.png
	mkdir -p doc/images
	convert build/picture/placed.png -resize 700x -colors 64 PNG8:doc/images/placed.png
	convert build/picture/final.png -resize 700x -colors 64 PNG8:doc/images/final.png
	convert build/picture/eco_final.png -resize 700x -colors 64 PNG8:doc/images/eco_final.png
	convert build/picture/fast_final.png -resize 700x -colors 64 PNG8:doc/images/fast_final.png
	convert build/compact/picture/placed.png -resize 700x -colors 64 PNG8:doc/images/compact_placed.png
	convert build/compact/picture/final.png -resize 700x -colors 64 PNG8:doc/images/compact_final.png
	convert build/compact_metal/picture/final.png -resize 700x -colors 64 PNG8:doc/images/compact_metal_final.png
	convert build/compact_metal/picture/patch.png -resize 900x -colors 64 PNG8:doc/images/compact_metal_patch.png
	convert build/stepping2/picture/final.png -resize 700x -colors 64 PNG8:doc/images/stepping2_final.png

# sign-off of the six layouts
# the base, the 1.0 GHz and the 1.05 GHz revisions, the derivative, its metal revision and the second stepping are built
# to GDS, then each gets the whole sign-off and the own checks, the hand-off views of all six are timed in a parent
# against flat timing in both modes, and the mutant survivors' proofs rerun. SIGNOFF_FLAGS passes --record or --release
# to the six runs. The base's and the stepping's SDF files and start states come first, because the sign-off faults of
# their gate-level runs plant their delays in them or run on them before the layouts' own checks write them.
.PHONY: signoff signoff-run signoff-run-eco signoff-run-fast signoff-run-compact signoff-run-compact-metal signoff-run-stepping2
SIGNOFF_FLAGS ?=
signoff: $(FINAL).def $(FINAL).gds $(ECO_FINAL).def $(ECO_FINAL).gds $(FAST_FINAL).def $(FAST_FINAL).gds compact-gds \
  metal-gds stepping2-gds
	$(MAKE) --no-print-directory base-gate-sim-files stepping2-gate-sim-files
	scripts/run_steps.sh signoff-run clock-check vt-share sram-power scan-sim-final four-state-final base-gate-sim base-gate-sim-unknown \
	  signoff-run-eco eco-own-checks signoff-run-fast fast-own-checks signoff-run-compact compact-own-checks \
	  signoff-run-compact-metal metal-own-checks signoff-run-stepping2 stepping2-own-checks parent-check formal-survivors

signoff-run:
	signoff run signoff/rebun_tlp.toml $(SIGNOFF_FLAGS) --out build/signoff

signoff-run-eco:
	signoff run signoff/rebun_tlp_eco.toml $(SIGNOFF_FLAGS) --out build/signoff_eco

signoff-run-fast:
	signoff run signoff/rebun_tlp_fast.toml $(SIGNOFF_FLAGS) --out build/signoff_fast

signoff-run-compact:
	signoff run signoff/rebun_tlp_compact.toml $(SIGNOFF_FLAGS) --out build/signoff_compact

signoff-run-compact-metal:
	signoff run signoff/rebun_tlp_compact_metal.toml $(SIGNOFF_FLAGS) --out build/signoff_compact_metal

signoff-run-stepping2:
	signoff run signoff/rebun_tlp_stepping2.toml $(SIGNOFF_FLAGS) --out build/signoff_stepping2
