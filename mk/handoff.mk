REVISIONS ?= base eco
VIEW_CORNERS := SS TT FF
CORNER_NAME_SS := slow
CORNER_NAME_TT := typical
CORNER_NAME_FF := fast
PORT_TIMING_BOUND ?= 5

LAYOUT_base := build/final/rebun_tlp
LAYOUT_eco := build/eco/final/rebun_tlp
FUNCTIONAL_SDC_base := constraints/func.sdc
FUNCTIONAL_SDC_eco := constraints/func_eco.sdc
EXTRA_LIBRARIES_eco := eco/slvt_libraries.tcl
EXTRA_LEF_eco = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# content stamps of each revision's views and parent check
STAMP_views_base := flow/views.tcl flow/corners.tcl constraints/func.sdc constraints/common.sdc
STAMP_views_eco := flow/views.tcl flow/corners.tcl $(EXTRA_LIBRARIES_eco) constraints/func_eco.sdc constraints/common.sdc
PARENT_SOURCES := scripts/parent_check.tcl flow/corners.tcl tests/parent/rebun_tlp_parent.v tests/parent/common.sdc \
  constraints/common.sdc
STAMP_parent_base := $(PARENT_SOURCES) constraints/func.sdc
STAMP_parent_eco := $(PARENT_SOURCES) $(EXTRA_LIBRARIES_eco) constraints/func_eco.sdc

.PHONY: views handoff parent-check

views: $(addprefix views-,$(REVISIONS))
handoff: $(addprefix handoff-,$(REVISIONS))
parent-check: $(addprefix parent-check-,$(REVISIONS))

# the rules of one revision
# each Liberty view is written in a session with its corner alone, because a session with several corners
# gives every view the slow clock-to-output. The abstract comes with the SS view.
define revision_rules
.PHONY: views-$(1) handoff-$(1) parent-check-$(1)

views-$(1): $(foreach corner,$(VIEW_CORNERS),build/views/$(1)/rebun_tlp_$(corner).lib) build/views/$(1)/rebun_tlp.lef

build/views/$(1)/rebun_tlp_%.lib: $(LAYOUT_$(1)).odb $(LAYOUT_$(1)).spef build/stamps/views_$(1).sha
	mkdir -p build/views/$(1)
	VIEW_CORNER=$$(CORNER_NAME_$$*) VIEW_LAYOUT=$(LAYOUT_$(1)).odb VIEW_SPEF=$(LAYOUT_$(1)).spef \
	  VIEW_SDC=$(FUNCTIONAL_SDC_$(1)) VIEW_LIBRARIES="$(EXTRA_LIBRARIES_$(1))" VIEW_DIR=build/views/$(1) \
	  $$(call run_layout,flow/views.tcl,build/views/$(1)/views_$$*.log)

build/views/$(1)/rebun_tlp.lef: build/views/$(1)/rebun_tlp_SS.lib
	test -s $$@

# hand-off folder
# ASAP7 has one set of extraction rules, so the three SPEF files are copies of one extraction.
handoff-$(1): build/handoff/$(1)/SHA256SUMS

build/handoff/$(1)/SHA256SUMS: $(addprefix $(LAYOUT_$(1)).,gds odb def v spef) \
  $(foreach corner,$(VIEW_CORNERS),build/views/$(1)/rebun_tlp_$(corner).lib) build/views/$(1)/rebun_tlp.lef \
  $(FUNCTIONAL_SDC_$(1)) constraints/shift.sdc constraints/common.sdc
	rm -rf build/handoff/$(1)
	mkdir -p build/handoff/$(1)
	cp $(addprefix $(LAYOUT_$(1)).,gds odb def v) build/handoff/$(1)/
	$(foreach corner,$(VIEW_CORNERS),cp $(LAYOUT_$(1)).spef build/handoff/$(1)/rebun_tlp_$(corner).spef;)
	cp build/views/$(1)/rebun_tlp.lef $(foreach corner,$(VIEW_CORNERS),build/views/$(1)/rebun_tlp_$(corner).lib) build/handoff/$(1)/
	cp $(FUNCTIONAL_SDC_$(1)) constraints/shift.sdc constraints/common.sdc build/handoff/$(1)/
	cd build/handoff/$(1) && sha256sum $$$$(ls | grep -v '^SHA256SUMS') > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	cat $$@

# parent check: the block's flat timing first, whose reference arrivals the parent then takes
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),build/parent/$(1)/flat_$(corner).tsv)

build/parent/$(1)/flat_%.tsv: $(LAYOUT_$(1)).v $(LAYOUT_$(1)).spef build/stamps/parent_$(1).sha
	mkdir -p build/parent/$(1)
	PARENT_CHECK_SIDE=flat PARENT_CHECK_CORNER=$$(CORNER_NAME_$$*) PARENT_CHECK_LAYOUT=$(LAYOUT_$(1)) \
	  PARENT_CHECK_SDC=$(FUNCTIONAL_SDC_$(1)) PARENT_CHECK_DIR=build/parent/$(1) \
	  PARENT_CHECK_LIBRARIES="$(EXTRA_LIBRARIES_$(1))" PARENT_CHECK_LEF="$(EXTRA_LEF_$(1))" \
	  $$(call run_layout,scripts/parent_check.tcl,build/parent/$(1)/flat_$$*.log)

build/parent/$(1)/view_%.tsv: build/parent/$(1)/flat_%.tsv build/views/$(1)/rebun_tlp_%.lib build/views/$(1)/rebun_tlp.lef
	PARENT_CHECK_SIDE=view PARENT_CHECK_CORNER=$$(CORNER_NAME_$$*) PARENT_CHECK_SDC=$(FUNCTIONAL_SDC_$(1)) \
	  PARENT_CHECK_VIEWS=build/views/$(1) PARENT_CHECK_DIR=build/parent/$(1) \
	  PARENT_CHECK_LIBRARIES="$(EXTRA_LIBRARIES_$(1))" PARENT_CHECK_LEF="$(EXTRA_LEF_$(1))" \
	  $$(call run_layout,scripts/parent_check.tcl,build/parent/$(1)/view_$$*.log)

parent-check-$(1): $(foreach corner,$(VIEW_CORNERS),build/parent/$(1)/view_$(corner).tsv)
	python3 scripts/compare_port_timing.py build/parent/$(1) --bound $(PORT_TIMING_BOUND) > build/parent/$(1)/compare.txt; \
	  status=$$$$?; cat build/parent/$(1)/compare.txt; exit $$$$status
endef

$(foreach revision,base eco,$(eval $(call revision_rules,$(revision))))
