METAL := build/compact_metal
METAL_FINAL = $(METAL)/final/rebun_tlp
METAL_CONFIG := signoff/rebun_tlp_compact_metal.toml
REVISION_2_RTL = $(patsubst rtl/%,build/rtl_rev2/rtl/%,$(RTL))
metal_layout = LAYOUT_BUILD=$(METAL) LAYOUT_SETTINGS=$(COMPACT_SETTINGS)
metal_make = $(MAKE) --no-print-directory B=$(METAL) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
  SIGNOFF_CONFIG=$(METAL_CONFIG) SIGNOFF_OUT=build/signoff_compact_metal

# content stamps
STAMP_rtl_rev2 = $(RTL) eco/revision2.patch
STAMP_synth_rev2 = tools/synth.tcl $(CONSTRAINTS)
STAMP_metal_cone = scripts/metal_cone.py tools/changed_registers.py
STAMP_metal = eco/metal.tcl flow/corners.tcl flow/libraries.tcl $(COMPACT_SETTINGS) constraints/func.sdc constraints/common.sdc
STAMP_metal_finish = eco/finish.tcl eco/slvt_libraries.tcl flow/corners.tcl constraints/func.sdc constraints/common.sdc
STAMP_metal_gds = flow/gds.py

.PHONY: rtl-rev2 synth-rev2 metal-cone metal-round metal-final metal-gds metal-picture metal-equiv

# revision 2 of the RTL: the frozen RTL stays as it is, and a copy takes the revision's patch
rtl-rev2: build/rtl_rev2/patched
build/rtl_rev2/patched: build/stamps/rtl_rev2.sha
	rm -rf build/rtl_rev2
	mkdir -p build/rtl_rev2/rtl
	cp $(RTL) build/rtl_rev2/rtl/
	cd build/rtl_rev2 && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/eco/revision2.patch
	touch $@

# revision 2 synthesized with the base's script and constraints
synth-rev2: build/synth_rev2/rebun_tlp.v
build/synth_rev2/rebun_tlp.v: build/rtl_rev2/patched build/stamps/synth_rev2.sha
	mkdir -p build/synth_rev2
	$(call run_synthesis,build/synth_rev2,constraints/func.sdc,$(REVISION_2_RTL))

# the derivative's routed layout, built in its own folder
ifneq ($(B),$(COMPACT))
$(COMPACT_FINAL).odb $(COMPACT_FINAL).def $(COMPACT_FINAL).v $(COMPACT_FINAL).spef &: build/synth/rebun_tlp.v
	$(compact_make) final
endif

# a copy of the derivative's routed layout and scan chains, which the metal round starts from
$(METAL)/start/rebun_tlp.odb $(METAL)/start/rebun_tlp.spef &: $(COMPACT_FINAL).odb $(COMPACT_FINAL).spef
	mkdir -p $(METAL)/start $(METAL)/scan
	cp $(COMPACT_FINAL).odb $(COMPACT_FINAL).spef $(METAL)/start/
	cp $(COMPACT)/scan/chains.txt $(METAL)/scan/chains.txt

# the changed cone: registers whose next state differs between revision 2's synthesis and the derivative's
# netlist, then the nets that the patch reads, found by function
metal-cone: $(METAL)/cone/cone.tcl
$(METAL)/cone/registers.txt: build/synth_rev2/rebun_tlp.v $(COMPACT_FINAL).v build/stamps/metal_cone.sha
	mkdir -p $(METAL)/cone
	$(call changed_registers,$(realpath build)/compact_metal/cone/check,build/synth_rev2/rebun_tlp.v,$(COMPACT_FINAL).v,$@)
	cat $@

$(METAL)/cone/cone.tcl: $(METAL)/cone/registers.txt $(COMPACT_FINAL).v build/stamps/metal_cone.sha
	python3 scripts/metal_cone.py --routed $(COMPACT_FINAL).v --points $< --liberty $(SLOW_LIBS) --output $@ \
	  > $(METAL)/cone/cone.log 2>&1 || (cat $(METAL)/cone/cone.log; false)
	cat $(METAL)/cone/cone.log

# the metal round: spares connected, touched nets rerouted, extracted
metal-round: $(METAL)/metal/rebun_tlp.odb
$(METAL)/metal/rebun_tlp.odb: $(METAL)/start/rebun_tlp.odb $(METAL)/start/rebun_tlp.spef $(METAL)/cone/cone.tcl \
  build/stamps/metal.sha
	mkdir -p $(METAL)/metal
	$(metal_layout) $(call run_layout,eco/metal.tcl,$(METAL)/metal/metal.log)

# database, DEF, netlist, parasitics and timing of the metal revision
metal-final: $(METAL_FINAL).odb
$(METAL_FINAL).odb $(METAL_FINAL).def $(METAL_FINAL).v $(METAL_FINAL).spef &: $(METAL)/metal/rebun_tlp.odb \
  build/stamps/metal_finish.sha
	mkdir -p $(METAL)/final
	$(metal_layout) ECO_LAST_ROUND=$(METAL)/metal/rebun_tlp.odb ECO_FINAL_DIR=$(METAL)/final ECO_SDC=constraints/func.sdc \
	  $(call run_layout,eco/finish.tcl,$(METAL)/final/finish.log)
	@test ! -s $(METAL)/final/drc.rpt || (echo "metal-final: the router's checker left markers in $(METAL)/final/drc.rpt"; false)

metal-gds: $(METAL_FINAL).gds
$(METAL_FINAL).gds: $(METAL_FINAL).def build/stamps/metal_gds.sha
	/usr/bin/time -f %e -o $(METAL)/final/runtime_gds.txt $(PYTHON_EXE) flow/gds.py --def $(METAL_FINAL).def --top rebun_tlp \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ECO_LEF) --gds $(ECO_GDS) \
	  --allow-empty '^fakeregfile_' --output $@ > $(METAL)/final/gds.log 2>&1 || (tail -20 $(METAL)/final/gds.log; false)

metal-picture: $(METAL)/picture/final.png $(METAL)/picture/patch.png
$(METAL)/picture/final.png: flow/picture_final.tcl $(METAL_FINAL).def
	mkdir -p $(METAL)/picture
	PICTURE_DEF=$(METAL_FINAL).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_final.tcl \
	  > $(METAL)/picture/picture_final.log 2>&1 || (tail -20 $(METAL)/picture/picture_final.log; false)

# the register file's corner with only the rerouted nets' wires
$(METAL)/picture/patch.png: flow/picture_metal.tcl $(METAL_FINAL).def
	mkdir -p $(METAL)/picture
	PICTURE_DEF=$(METAL_FINAL).def PICTURE_PNG=$@ PICTURE_NETS=$(METAL)/metal/nets.txt QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture_metal.tcl > $(METAL)/picture/picture_patch.log 2>&1 \
	  || (tail -20 $(METAL)/picture/picture_patch.log; false)

# equivalence of the changed layout's netlist with revision 2's synthesis, register by register
.PHONY: metal-equiv-synth
metal-equiv-synth: $(METAL_FINAL).v build/synth_rev2/rebun_tlp.v
	$(call paired_equivalence,$(realpath build)/compact_metal/equiv_synth,build/synth_rev2/rebun_tlp.v,$(METAL_FINAL).v)

# equivalence of the changed layout's netlist with revision 2's RTL
metal-equiv: $(METAL_FINAL).v build/synth_rev2/rebun_tlp.v
	$(call run_equivalence,$(realpath build)/compact_metal/equiv,$(METAL_FINAL).v,$(REVISION_2_RTL),build/synth_rev2/stages)

# own checks of the metal revision
# the base's checks on the changed layout, the spares against the round's list, and the equivalence with the RTL
.PHONY: metal-own-checks metal-spare-check metal-clock-check metal-vt-share metal-sram-power metal-scan-sim \
  metal-four-state
metal-own-checks:
	scripts/run_steps.sh metal-spare-check metal-layers metal-nets metal-clock-check metal-vt-share metal-sram-power \
	  metal-scan-sim metal-four-state metal-equiv metal-equiv-synth metal-gate-sim metal-gate-sim-unknown

# the masks of a metal-only respin: the layers whose shapes differ from the derivative's GDS
.PHONY: metal-layers metal-nets
metal-layers:
	$(PYTHON_EXE) scripts/gds_layers.py --before $(COMPACT_FINAL).gds --after $(METAL_FINAL).gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --output $(METAL)/final/layers.txt

# no prerequisites, so that a copy of the build with new file dates is checked as it stands
metal-spare-check:
	python3 scripts/check_spares.py --def $(METAL_FINAL).def --chains $(METAL)/scan/chains.txt --used $(METAL)/metal/spares.txt

metal-clock-check:
	$(metal_make) clock-check-built

metal-vt-share:
	$(metal_make) -o $(METAL_FINAL).def vt-share

metal-sram-power:
	$(metal_make) sram-power

metal-scan-sim:
	$(metal_make) scan-sim-built

metal-four-state:
	$(metal_make) -o $(METAL)/place/placed.odb four-state-netlist PLACED_NETLIST=$(METAL_FINAL).v

# nets whose wiring differs from the derivative's, against the round's list of the nets it rerouted
metal-nets:
	python3 scripts/def_nets_changed.py --before $(COMPACT_FINAL).def --after $(METAL_FINAL).def \
	  --rerouted $(METAL)/metal/nets.txt --output $(METAL)/final/nets_changed.txt
