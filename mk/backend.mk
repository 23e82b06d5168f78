PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FINAL = $(B)/final/rebun_tlp
CORNER_LIBRARIES := flow/corners.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC)
# cells of other threshold flavours, where a layout's settings allow them (R for RVT)
LAYOUT_FLAVOURS ?=
LAYOUT_FLAVOUR_LEF = $(foreach flavour,$(LAYOUT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
LAYOUT_FLAVOUR_GDS = $(foreach flavour,$(LAYOUT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# content stamps of each stage's scripts and constraints
STAMP_clock_tree := flow/clock_tree.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_post_cts := flow/post_cts.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_global_route := flow/global_route.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_detail_route := flow/detail_route.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_finish := flow/finish.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_gds := flow/gds.py

.PHONY: cts route final gds picture-final clock-check vt-share sram-power

# clock tree, then repair against the built tree
cts: $(B)/cts/repaired.odb
$(B)/cts/clock_tree.odb: $(B)/place/placed.odb $(B)/stamps/clock_tree.sha
	mkdir -p $(B)/cts
	$(call run_layout,flow/clock_tree.tcl,$(B)/cts/clock_tree.log)
$(B)/cts/repaired.odb: $(B)/cts/clock_tree.odb $(B)/stamps/post_cts.sha
	$(call run_layout,flow/post_cts.tcl,$(B)/cts/post_cts.log)

# global route, repair, fill and detailed route
route: $(B)/route/routed.odb
$(B)/route/global.odb: $(B)/cts/repaired.odb $(B)/stamps/global_route.sha
	mkdir -p $(B)/route
	$(call run_layout,flow/global_route.tcl,$(B)/route/global_route.log)
$(B)/route/routed.odb: $(B)/route/global.odb $(B)/stamps/detail_route.sha
	$(call run_layout,flow/detail_route.tcl,$(B)/route/detail_route.log)

# database, DEF, netlist, parasitics and timing of the routed layout
FINISH_FROM ?= route/routed.odb
final: $(FINAL).odb
$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef &: $(B)/$(FINISH_FROM) $(B)/stamps/finish.sha
	mkdir -p $(B)/final
	$(call run_layout,flow/finish.tcl,$(B)/final/finish.log)
	@test ! -s $(B)/final/drc.rpt || (echo "final: the router's checker left markers in $(B)/final/drc.rpt"; false)

# the register file has no layout and stays an empty cell, a black box to the decks
gds: $(FINAL).gds
$(FINAL).gds: $(FINAL).def $(B)/stamps/gds.sha
	/usr/bin/time -f %e -o $(B)/final/runtime_gds.txt $(PYTHON_EXE) flow/gds.py --def $(FINAL).def --top rebun_tlp \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LAYOUT_FLAVOUR_LEF) \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(LAYOUT_FLAVOUR_GDS) \
	  --allow-empty '^fakeregfile_' --output $@ > $(B)/final/gds.log 2>&1 || (tail -20 $(B)/final/gds.log; false)

picture-final: $(B)/picture/final.png
$(B)/picture/final.png: flow/picture_final.tcl $(FINAL).def
	mkdir -p $(B)/picture
	PICTURE_DEF=$(FINAL).def PICTURE_PNG=$@ PICTURE_LEF='$(LAYOUT_FLAVOUR_LEF)' QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture_final.tcl \
	  > $(B)/picture/picture_final.log 2>&1 || (tail -20 $(B)/picture/picture_final.log; false)

# insertion delay, skew and port registers of clk_core at every corner and mode; the limits can be given on the command line
clock-check: $(FINAL).odb $(FINAL).spef
	mkdir -p $(B)/clock_check
	for mode in func shift; do \
	  sdc=constraints/$$mode.sdc; [ $$mode = func ] && sdc=$(or $(LAYOUT_SDC),constraints/func.sdc); \
	  CLOCK_CHECK_MODE=$$mode CLOCK_CHECK_SDC=$$sdc CLOCK_CHECK_LAYOUT=$(FINAL).odb CLOCK_CHECK_SPEF=$(FINAL).spef MAX_INSERTION_PS=$(MAX_INSERTION_PS) MAX_SKEW_PS=$(MAX_SKEW_PS) MAX_PORT_SPREAD_PS=$(MAX_PORT_SPREAD_PS) \
	    $(call run_layout,scripts/check_clock_tree.tcl,$(B)/clock_check/$$mode.log) || exit 1; \
	  grep -E "^(mode|func|shift|clock check|FAIL)" $(B)/clock_check/$$mode.log; \
	done

vt-share: $(FINAL).def
	python3 scripts/check_vt_share.py $(FINAL).def

SIGNOFF_OUT ?= build/signoff
sram-power:
	python3 scripts/check_sram_power.py $(SIGNOFF_CONFIG) $(SIGNOFF_OUT)/power/instances.tsv
