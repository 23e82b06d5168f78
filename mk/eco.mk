FROZEN_BASE := build/final/rebun_tlp
ECO_FINAL = build/eco/final/rebun_tlp
ECO_CONSTRAINTS := constraints/func_eco.sdc constraints/common.sdc
ECO_LIBRARIES := flow/corners.tcl eco/slvt_libraries.tcl
ECO_LAST_ROUND = build/eco/round1/rebun_tlp.odb
ECO_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# content stamps of the revision's scripts and constraints
STAMP_eco_round1 := eco/round1.tcl $(ECO_LIBRARIES) $(ECO_CONSTRAINTS)
STAMP_eco_finish := eco/finish.tcl $(ECO_LIBRARIES) $(ECO_CONSTRAINTS)
STAMP_eco_gds := flow/gds.py
STAMP_eco_picture := flow/picture_eco.tcl

.PHONY: eco-round1 eco-final eco-gds eco-picture eco-check

# a copy of the frozen base, so that no round writes next to it
build/eco/start/rebun_tlp.odb build/eco/start/rebun_tlp.spef &: $(FROZEN_BASE).odb $(FROZEN_BASE).spef
	mkdir -p build/eco/start
	cp $(FROZEN_BASE).odb $(FROZEN_BASE).spef build/eco/start/

# round 1: every setup endpoint within 20 ps of a miss at 1000 ps
eco-round1: build/eco/round1/rebun_tlp.odb
build/eco/round1/rebun_tlp.odb: build/eco/start/rebun_tlp.odb build/eco/start/rebun_tlp.spef build/stamps/eco_round1.sha
	mkdir -p build/eco/round1
	$(call run_layout,eco/round1.tcl,build/eco/round1/round1.log)

# database, DEF, netlist, parasitics and timing of the last round
eco-final: $(ECO_FINAL).odb
$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef &: $(ECO_LAST_ROUND) build/stamps/eco_finish.sha
	mkdir -p build/eco/final
	ECO_LAST_ROUND=$(ECO_LAST_ROUND) $(call run_layout,eco/finish.tcl,build/eco/final/finish.log)
	@test ! -s build/eco/final/drc.rpt || (echo "eco-final: the router's checker left markers in build/eco/final/drc.rpt"; false)

# the SLVT cells take their layouts from the kit's SLVT library
eco-gds: $(ECO_FINAL).gds
$(ECO_FINAL).gds: $(ECO_FINAL).def build/stamps/eco_gds.sha
	/usr/bin/time -f %e -o build/eco/final/runtime_gds.txt $(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL).def --top rebun_tlp \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_LEF) --gds $(ECO_GDS) \
	  --allow-empty '^fakeregfile_' --output $@ > build/eco/final/gds.log 2>&1 || (tail -20 build/eco/final/gds.log; false)

eco-picture: build/picture/eco_final.png
build/picture/eco_final.png: $(ECO_FINAL).def build/stamps/eco_picture.sha
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_eco.tcl > build/picture/picture_eco.log 2>&1 || (tail -20 build/picture/picture_eco.log; false)

# sign-off's timing, electrical, frozen and clock checks on the revision
eco-check: $(ECO_FINAL).def $(ECO_FINAL).gds
	signoff run signoff/rebun_tlp_eco.toml --only slack,electrical,frozen,clocks --out build/eco/signoff_check
