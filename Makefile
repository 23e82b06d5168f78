include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
LIBRARIES := flow/libraries.tcl
BUILD_REAL = $(realpath build)

.PHONY: all synth floorplan place timing picture equiv early floorplan-check ci-flow ci-checks runtimes clean
.DELETE_ON_ERROR:

all: timing picture

# synthesis
synth: build/synth/rebun_tlp.v
build/synth/rebun_tlp.v: tools/synth.tcl $(CONSTRAINTS) $(RTL)
	mkdir -p build/synth
	$(call run_synthesis,build/synth,constraints/func.sdc,$(RTL))

# floorplan, scan swap, placement
floorplan: build/floorplan/floorplan.odb
build/floorplan/floorplan.odb: flow/floorplan.tcl build/synth/rebun_tlp.v $(LIBRARIES) $(CONSTRAINTS)
	mkdir -p build/floorplan
	$(call run_layout,flow/floorplan.tcl,build/floorplan/floorplan.log)

build/scan/swapped.odb: flow/scan_swap.tcl build/floorplan/floorplan.odb $(LIBRARIES)
	mkdir -p build/scan
	$(call run_layout,flow/scan_swap.tcl,build/scan/scan_swap.log)

build/place/global.odb: flow/global_place.tcl build/scan/swapped.odb $(LIBRARIES) $(CONSTRAINTS)
	mkdir -p build/place
	$(call run_layout,flow/global_place.tcl,build/place/global_place.log)

build/scan/stitched.odb: flow/scan_stitch.tcl build/place/global.odb $(LIBRARIES)
	$(call run_layout,flow/scan_stitch.tcl,build/scan/scan_stitch.log)

place: build/place/placed.odb
build/place/placed.odb: flow/detail_place.tcl build/scan/stitched.odb $(LIBRARIES) $(CONSTRAINTS)
	$(call run_layout,flow/detail_place.tcl,build/place/detail_place.log)

# timing at the slow corner, ideal clocks, at the base period and at the 1.0 GHz revision's
timing: build/timing/func/summary.rpt build/timing/func_1000/summary.rpt
build/timing/func/summary.rpt: flow/timing.tcl build/place/placed.odb $(LIBRARIES) $(CONSTRAINTS)
	mkdir -p build/timing
	$(call run_layout,flow/timing.tcl,build/timing/func.log)
build/timing/func_1000/summary.rpt: flow/timing.tcl build/place/placed.odb $(LIBRARIES) $(CONSTRAINTS)
	mkdir -p build/timing
	CORE_PERIOD=1000 $(call run_layout,flow/timing.tcl,build/timing/func_1000.log)

# picture of the placed layout
picture: build/picture/placed.png
build/picture/placed.png: flow/picture.tcl build/place/placed.odb
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > build/picture/picture.log 2>&1 || (tail -20 build/picture/picture.log; false)

# equivalence of the placed netlist with the RTL
equiv: build/equiv/result.txt
build/equiv/result.txt: build/place/placed.odb tools/tools.mk $(RTL)
	$(call run_equivalence,$(BUILD_REAL)/equiv,build/place/placed.v,$(RTL))

# constraints and taps before routing
early: build/place/placed.odb
	signoff run signoff/rebun_tlp.toml --early build/place/placed.def --out build/signoff_early

# floorplan and scan targets
floorplan-check: build/place/placed.odb
	python3 scripts/check_floorplan.py --def build/place/placed.def --chains build/scan/chains.txt

# unconstrained endpoints, unmatched constraints, illegal macros, open supplies
ci-checks: build/place/placed.odb flow/ci_checks.tcl
	$(call run_layout,flow/ci_checks.tcl,build/place/ci_checks.log)

# global placement, stitching and legalization, then the checks
ci-flow: build/place/placed.odb
	$(MAKE) ci-checks
	$(MAKE) floorplan-check
	$(MAKE) early
	$(MAKE) equiv

runtimes:
	@for file in build/*/runtime*.txt; do printf '%-48s %s s\n' $$file "$$(tail -1 $$file)"; done

clean:
	rm -rf build/synth build/floorplan build/scan build/place build/timing build/picture build/equiv build/signoff_early
