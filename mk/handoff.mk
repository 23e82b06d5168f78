REVISIONS ?= base eco fast compact compact_metal stepping2
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
CORNER_NAME_SS := slow
CORNER_NAME_TT := typical
CORNER_NAME_FF := fast
PORT_TIMING_BOUND ?= 5

LAYOUT_base := build/final/rebun_tlp
LAYOUT_eco := build/eco/final/rebun_tlp
LAYOUT_fast := build/fast/final/rebun_tlp
LAYOUT_compact := build/compact/final/rebun_tlp
LAYOUT_compact_metal := build/compact_metal/final/rebun_tlp
LAYOUT_stepping2 := build/stepping2/final/rebun_tlp
FUNCTIONAL_SDC_base := constraints/func.sdc
FUNCTIONAL_SDC_eco := constraints/func_eco.sdc
FUNCTIONAL_SDC_fast := constraints/func_fast.sdc
FUNCTIONAL_SDC_compact := constraints/func.sdc
FUNCTIONAL_SDC_compact_metal := constraints/func.sdc
FUNCTIONAL_SDC_stepping2 := constraints/func_eco.sdc
EXTRA_LIBRARIES_eco := eco/slvt_libraries.tcl
EXTRA_LIBRARIES_fast := eco/slvt_libraries.tcl
EXTRA_LIBRARIES_stepping2 := flow/rvt_libraries.tcl
EXTRA_LEF_eco = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
EXTRA_LEF_fast = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
EXTRA_LEF_stepping2 = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# the modes: the constraints of each, the names of its Liberty views (rebun_tlp_SS.lib in func,
# rebun_tlp_shift_SS.lib in shift) and the folder of its parent check below build/parent/REVISION
SHIFT_SDC := constraints/shift.sdc
mode_sdc = $(if $(filter func,$(2)),$(FUNCTIONAL_SDC_$(1)),$(SHIFT_SDC))
VIEW_PREFIX_func := rebun_tlp_
VIEW_PREFIX_shift := rebun_tlp_shift_
mode_views = $(foreach corner,$(VIEW_CORNERS),build/views/$(1)/$(VIEW_PREFIX_$(2))$(corner).lib)
parent_dir = build/parent/$(1)$(if $(filter func,$(2)),,/$(2))
STAMP_SUFFIX_func :=
STAMP_SUFFIX_shift := _shift

# a revision's layout files, named by their absolute paths: no rule of the flow has those names, so make takes
# them as they are and never rebuilds a layout from here, and a missing one stops the rule
layout_files = $(foreach extension,$(2),$(abspath $(LAYOUT_$(1))).$(extension))

# content stamps of each revision's views and parent check, by mode
STAMP_views_base := flow/views.tcl flow/corners.tcl constraints/func.sdc constraints/common.sdc
STAMP_views_eco := flow/views.tcl flow/corners.tcl $(EXTRA_LIBRARIES_eco) constraints/func_eco.sdc constraints/common.sdc
STAMP_views_fast := flow/views.tcl flow/corners.tcl $(EXTRA_LIBRARIES_fast) constraints/func_fast.sdc constraints/common.sdc
STAMP_views_compact := $(STAMP_views_base)
STAMP_views_compact_metal := $(STAMP_views_base)
STAMP_views_stepping2 := flow/views.tcl flow/corners.tcl $(EXTRA_LIBRARIES_stepping2) constraints/func_eco.sdc constraints/common.sdc
STAMP_views_base_shift := flow/views.tcl flow/corners.tcl $(SHIFT_SDC) constraints/common.sdc
STAMP_views_eco_shift := flow/views.tcl flow/corners.tcl $(EXTRA_LIBRARIES_eco) $(SHIFT_SDC) constraints/common.sdc
STAMP_views_fast_shift := flow/views.tcl flow/corners.tcl $(EXTRA_LIBRARIES_fast) $(SHIFT_SDC) constraints/common.sdc
STAMP_views_compact_shift := $(STAMP_views_base_shift)
STAMP_views_compact_metal_shift := $(STAMP_views_base_shift)
STAMP_views_stepping2_shift := flow/views.tcl flow/corners.tcl $(EXTRA_LIBRARIES_stepping2) $(SHIFT_SDC) constraints/common.sdc
PARENT_SOURCES := scripts/parent_check.tcl flow/corners.tcl tests/parent/rebun_tlp_parent.v tests/parent/common.sdc \
  constraints/common.sdc
STAMP_parent_base := $(PARENT_SOURCES) constraints/func.sdc
STAMP_parent_eco := $(PARENT_SOURCES) $(EXTRA_LIBRARIES_eco) constraints/func_eco.sdc
STAMP_parent_fast := $(PARENT_SOURCES) $(EXTRA_LIBRARIES_fast) constraints/func_fast.sdc
STAMP_parent_compact := $(STAMP_parent_base)
STAMP_parent_compact_metal := $(STAMP_parent_base)
STAMP_parent_stepping2 := $(PARENT_SOURCES) $(EXTRA_LIBRARIES_stepping2) constraints/func_eco.sdc
STAMP_parent_base_shift := $(PARENT_SOURCES) $(SHIFT_SDC)
STAMP_parent_eco_shift := $(PARENT_SOURCES) $(EXTRA_LIBRARIES_eco) $(SHIFT_SDC)
STAMP_parent_fast_shift := $(PARENT_SOURCES) $(EXTRA_LIBRARIES_fast) $(SHIFT_SDC)
STAMP_parent_compact_shift := $(STAMP_parent_base_shift)
STAMP_parent_compact_metal_shift := $(STAMP_parent_base_shift)
STAMP_parent_stepping2_shift := $(PARENT_SOURCES) $(EXTRA_LIBRARIES_stepping2) $(SHIFT_SDC)

.PHONY: views handoff parent-check

views: $(addprefix views-,$(REVISIONS))
handoff: $(addprefix handoff-,$(REVISIONS))
parent-check: $(addprefix parent-check-,$(REVISIONS))

# the rules of one revision in one mode
# each Liberty view is written in a session with its corner alone, because a session with several corners
# gives every view the slow clock-to-output. The abstract comes with the functional SS view.
define mode_rules
$(call mode_views,$(1),$(2)): build/views/$(1)/$(VIEW_PREFIX_$(2))%.lib: \
  $(call layout_files,$(1),odb spef) build/stamps/views_$(1)$(STAMP_SUFFIX_$(2)).sha
	mkdir -p build/views/$(1)
	VIEW_CORNER=$$(CORNER_NAME_$$*) VIEW_MODE=$(2) VIEW_LAYOUT=$(LAYOUT_$(1)).odb VIEW_SPEF=$(LAYOUT_$(1)).spef \
	  VIEW_SDC=$(call mode_sdc,$(1),$(2)) VIEW_LIBRARIES="$(EXTRA_LIBRARIES_$(1))" VIEW_DIR=build/views/$(1) \
	  $$(call run_layout,flow/views.tcl,build/views/$(1)/views_$(VIEW_PREFIX_$(2):rebun_tlp_%=%)$$*.log)

# parent check: the block's flat timing first, whose reference arrivals the parent then takes
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(call parent_dir,$(1),$(2))/flat_$(corner).tsv)

$(foreach corner,$(VIEW_CORNERS),$(call parent_dir,$(1),$(2))/flat_$(corner).tsv): $(call parent_dir,$(1),$(2))/flat_%.tsv: \
  $(call layout_files,$(1),v spef) build/stamps/parent_$(1)$(STAMP_SUFFIX_$(2)).sha
	mkdir -p $(call parent_dir,$(1),$(2))
	PARENT_CHECK_SIDE=flat PARENT_CHECK_MODE=$(2) PARENT_CHECK_CORNER=$$(CORNER_NAME_$$*) \
	  PARENT_CHECK_LAYOUT=$(LAYOUT_$(1)) PARENT_CHECK_SDC=$(call mode_sdc,$(1),$(2)) \
	  PARENT_CHECK_DIR=$(call parent_dir,$(1),$(2)) \
	  PARENT_CHECK_LIBRARIES="$(EXTRA_LIBRARIES_$(1))" PARENT_CHECK_LEF="$(EXTRA_LEF_$(1))" \
	  $$(call run_layout,scripts/parent_check.tcl,$(call parent_dir,$(1),$(2))/flat_$$*.log)

$(foreach corner,$(VIEW_CORNERS),$(call parent_dir,$(1),$(2))/view_$(corner).tsv): $(call parent_dir,$(1),$(2))/view_%.tsv: \
  $(call parent_dir,$(1),$(2))/flat_%.tsv build/views/$(1)/$(VIEW_PREFIX_$(2))%.lib build/views/$(1)/rebun_tlp.lef
	PARENT_CHECK_SIDE=view PARENT_CHECK_MODE=$(2) PARENT_CHECK_CORNER=$$(CORNER_NAME_$$*) \
	  PARENT_CHECK_SDC=$(call mode_sdc,$(1),$(2)) PARENT_CHECK_VIEWS=build/views/$(1) \
	  PARENT_CHECK_DIR=$(call parent_dir,$(1),$(2)) \
	  PARENT_CHECK_LIBRARIES="$(EXTRA_LIBRARIES_$(1))" PARENT_CHECK_LEF="$(EXTRA_LEF_$(1))" \
	  $$(call run_layout,scripts/parent_check.tcl,$(call parent_dir,$(1),$(2))/view_$$*.log)
endef

# the rules of one revision
define revision_rules
.PHONY: views-$(1) handoff-$(1) parent-check-$(1)

$(foreach mode,$(VIEW_MODES),$(eval $(call mode_rules,$(1),$(mode))))

views-$(1): $(foreach mode,$(VIEW_MODES),$(call mode_views,$(1),$(mode))) build/views/$(1)/rebun_tlp.lef

build/views/$(1)/rebun_tlp.lef: build/views/$(1)/rebun_tlp_SS.lib
	test -s $$@

# hand-off folder
# ASAP7 has one set of extraction rules, so the three SPEF files are copies of one extraction.
handoff-$(1): build/handoff/$(1)/SHA256SUMS

build/handoff/$(1)/SHA256SUMS: $(call layout_files,$(1),gds odb def v spef) \
  $(foreach mode,$(VIEW_MODES),$(call mode_views,$(1),$(mode))) build/views/$(1)/rebun_tlp.lef \
  $(FUNCTIONAL_SDC_$(1)) $(SHIFT_SDC) constraints/common.sdc
	rm -rf build/handoff/$(1)
	mkdir -p build/handoff/$(1)
	cp $(addprefix $(LAYOUT_$(1)).,gds odb def v) build/handoff/$(1)/
	$(foreach corner,$(VIEW_CORNERS),cp $(LAYOUT_$(1)).spef build/handoff/$(1)/rebun_tlp_$(corner).spef;)
	cp build/views/$(1)/rebun_tlp.lef $(foreach mode,$(VIEW_MODES),$(call mode_views,$(1),$(mode))) build/handoff/$(1)/
	cp $(FUNCTIONAL_SDC_$(1)) $(SHIFT_SDC) constraints/common.sdc build/handoff/$(1)/
	cd build/handoff/$(1) && sha256sum $$$$(ls | grep -v '^SHA256SUMS') > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	cat $$@

# parent check of both modes: each comparison runs and prints, and the check fails if either fails.
# Shift mode must time the scan ports, which functional mode leaves untimed.
parent-check-$(1): $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call parent_dir,$(1),$(mode))/view_$(corner).tsv))
	status=0; \
	python3 scripts/compare_port_timing.py $(call parent_dir,$(1),func) --bound $(PORT_TIMING_BOUND) \
	  > $(call parent_dir,$(1),func)/compare.txt || status=1; \
	cat $(call parent_dir,$(1),func)/compare.txt; \
	python3 scripts/compare_port_timing.py $(call parent_dir,$(1),shift) --bound $(PORT_TIMING_BOUND) \
	  --name "$(1) shift" --timed "scan inputs" --timed "scan outputs" \
	  > $(call parent_dir,$(1),shift)/compare.txt || status=1; \
	cat $(call parent_dir,$(1),shift)/compare.txt; \
	exit $$$$status
endef

$(foreach revision,base eco fast compact compact_metal stepping2,$(eval $(call revision_rules,$(revision))))
