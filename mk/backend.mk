PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
FINAL = build/final/rebun_tlp
CORNER_LIBRARIES := flow/corners.tcl

# content stamps of each stage's scripts and constraints
STAMP_clock_tree := flow/clock_tree.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_post_cts := flow/post_cts.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_global_route := flow/global_route.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_detail_route := flow/detail_route.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_finish := flow/finish.tcl $(CORNER_LIBRARIES) $(CONSTRAINTS)
STAMP_gds := flow/gds.py

.PHONY: cts route final gds picture-final clock-check vt-share sram-power

# clock tree, then repair against the built tree
cts: build/cts/repaired.odb
build/cts/clock_tree.odb: build/place/placed.odb build/stamps/clock_tree.sha
	mkdir -p build/cts
	$(call run_layout,flow/clock_tree.tcl,build/cts/clock_tree.log)
build/cts/repaired.odb: build/cts/clock_tree.odb build/stamps/post_cts.sha
	$(call run_layout,flow/post_cts.tcl,build/cts/post_cts.log)

# global route, repair, fill and detailed route
route: build/route/routed.odb
build/route/global.odb: build/cts/repaired.odb build/stamps/global_route.sha
	mkdir -p build/route
	$(call run_layout,flow/global_route.tcl,build/route/global_route.log)
build/route/routed.odb: build/route/global.odb build/stamps/detail_route.sha
	$(call run_layout,flow/detail_route.tcl,build/route/detail_route.log)

# database, DEF, netlist, parasitics and timing of the routed layout
final: $(FINAL).odb
$(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef &: build/route/routed.odb build/stamps/finish.sha
	mkdir -p build/final
	$(call run_layout,flow/finish.tcl,build/final/finish.log)
	@test ! -s build/final/drc.rpt || (echo "final: the router's checker left markers in build/final/drc.rpt"; false)

# the register file has no layout and stays an empty cell, a black box to the decks
gds: $(FINAL).gds
$(FINAL).gds: $(FINAL).def build/stamps/gds.sha
	/usr/bin/time -f %e -o build/final/runtime_gds.txt $(PYTHON_EXE) flow/gds.py --def $(FINAL).def --top rebun_tlp \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	  --allow-empty '^fakeregfile_' --output $@ > build/final/gds.log 2>&1 || (tail -20 build/final/gds.log; false)

picture-final: build/picture/final.png
build/picture/final.png: flow/picture_final.tcl $(FINAL).def
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_final.tcl > build/picture/picture_final.log 2>&1 || (tail -20 build/picture/picture_final.log; false)

# insertion delay, skew and port registers of clk_core at every corner and mode; the limits can be given on the command line
clock-check: $(FINAL).odb $(FINAL).spef
	mkdir -p build/clock_check
	for mode in func shift; do \
	  CLOCK_CHECK_MODE=$$mode MAX_INSERTION_PS=$(MAX_INSERTION_PS) MAX_SKEW_PS=$(MAX_SKEW_PS) MAX_PORT_SPREAD_PS=$(MAX_PORT_SPREAD_PS) \
	    $(call run_layout,scripts/check_clock_tree.tcl,build/clock_check/$$mode.log) || exit 1; \
	  grep -E "^(mode|func|shift|clock check|FAIL)" build/clock_check/$$mode.log; \
	done

vt-share: $(FINAL).def
	python3 scripts/check_vt_share.py $(FINAL).def

sram-power:
	python3 scripts/check_sram_power.py signoff/rebun_tlp.toml build/signoff/power/instances.tsv
