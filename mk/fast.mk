FAST_FINAL = build/fast/final/rebun_tlp
FAST_CONSTRAINTS := constraints/func_fast.sdc constraints/common.sdc
FAST_ROUND_SOURCES := eco/fast_start.tcl eco/fast_route.tcl $(ECO_LIBRARIES) $(FAST_CONSTRAINTS)
FAST_LAST_ROUND = build/fast/round2/rebun_tlp

# content stamps of the 1.05 GHz revision's scripts
STAMP_fast_round1 := eco/fast_round1.tcl $(FAST_ROUND_SOURCES)
STAMP_fast_round2 := eco/fast_round2.tcl $(FAST_ROUND_SOURCES)
STAMP_fast_finish := eco/finish.tcl $(ECO_LIBRARIES) $(FAST_CONSTRAINTS)
STAMP_fast_gds := flow/gds.py
STAMP_fast_picture := flow/picture_eco.tcl

.PHONY: fast-round1 fast-round2 fast-final fast-gds fast-picture fast-budget

# the rounds start from the 1.0 GHz revision, so the faster grade holds its round too
build/fast/start/rebun_tlp.odb build/fast/start/rebun_tlp.spef &: $(ECO_FINAL).odb $(ECO_FINAL).spef
	mkdir -p build/fast/start
	cp $(ECO_FINAL).odb $(ECO_FINAL).spef build/fast/start/

# endpoints under 20 ps at 952.4 ps by group, and the cells that their paths share, before the rounds and after
fast-budget: build/fast/budget/start/summary.txt build/fast/budget/final/summary.txt
build/fast/budget/start/summary.txt: build/fast/start/rebun_tlp.odb
build/fast/budget/final/summary.txt: $(FAST_FINAL).odb
build/fast/budget/%/summary.txt: scripts/endpoint_budget.tcl $(ECO_LIBRARIES) $(FAST_CONSTRAINTS)
	mkdir -p $(@D)
	BUDGET_LAYOUT=$(filter %.odb,$^) BUDGET_SPEF=$(patsubst %.odb,%.spef,$(filter %.odb,$^)) BUDGET_SDC=constraints/func_fast.sdc \
	  BUDGET_DIR=$(@D) $(call run_layout,scripts/endpoint_budget.tcl,$(@D)/budget.log)

# a round: its script, its start, its folder
# after each round the instances touched against the frozen base are counted on the round's DEF.
define fast_round
build/fast/$(1)/rebun_tlp.odb build/fast/$(1)/rebun_tlp.spef build/fast/$(1)/rebun_tlp.def &: $(2).odb $(2).spef build/stamps/fast_$(1).sha
	mkdir -p build/fast/$(1)
	ROUND_NAME=fast_$(1) ROUND_START=$(2) ROUND_DIR=build/fast/$(1) $$(call run_layout,eco/fast_$(1).tcl,build/fast/$(1)/$(1).log)
	python3 scripts/eco_touch.py --base $(FROZEN_BASE).def --revision build/fast/$(1)/rebun_tlp.def --max-share $(MAX_TOUCHED_PERCENT) \
	  --macro-lef $(MACRO_LEF) > build/fast/$(1)/touch.txt || (cat build/fast/$(1)/touch.txt; false)
	cat build/fast/$(1)/touch.txt
endef
$(eval $(call fast_round,round1,build/fast/start/rebun_tlp))
$(eval $(call fast_round,round2,build/fast/round1/rebun_tlp))
fast-round1: build/fast/round1/rebun_tlp.odb
fast-round2: build/fast/round2/rebun_tlp.odb

fast-final: $(FAST_FINAL).odb
$(FAST_FINAL).odb $(FAST_FINAL).def $(FAST_FINAL).v $(FAST_FINAL).spef &: $(FAST_LAST_ROUND).odb build/stamps/fast_finish.sha
	mkdir -p build/fast/final
	ECO_LAST_ROUND=$(FAST_LAST_ROUND).odb ECO_FINAL_DIR=build/fast/final ECO_SDC=constraints/func_fast.sdc \
	  $(call run_layout,eco/finish.tcl,build/fast/final/finish.log)
	@test ! -s build/fast/final/drc.rpt || (echo "fast-final: the router's checker left markers in build/fast/final/drc.rpt"; false)

fast-gds: $(FAST_FINAL).gds
$(FAST_FINAL).gds: $(FAST_FINAL).def build/stamps/fast_gds.sha
	/usr/bin/time -f %e -o build/fast/final/runtime_gds.txt $(PYTHON_EXE) flow/gds.py --def $(FAST_FINAL).def --top rebun_tlp \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_LEF) --gds $(ECO_GDS) \
	  --allow-empty '^fakeregfile_' --output $@ > build/fast/final/gds.log 2>&1 || (tail -20 build/fast/final/gds.log; false)

fast-picture: build/picture/fast_final.png
build/picture/fast_final.png: $(FAST_FINAL).def build/stamps/fast_picture.sha
	mkdir -p build/picture
	PICTURE_DEF=$(FAST_FINAL).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_eco.tcl \
	  > build/picture/picture_fast.log 2>&1 || (tail -20 build/picture/picture_fast.log; false)
