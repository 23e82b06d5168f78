THREADS ?= 8
comma := ,
empty :=
space := $(empty) $(empty)
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RVT_SLOW_LIBS := $(addprefix $(LIB_DIR)/asap7sc7p5t_,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz \
  SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz)
SLOW_LIBS := \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

# synthesis: output folder, constraints, sources
run_synthesis = /usr/bin/time -f %e -o $(1)/runtime.txt gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; false)

# layout stage: script, log
run_layout = /usr/bin/time -f %e -o $(dir $(2))runtime_$(notdir $(basename $(2))).txt laypnr -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)

# equivalence of a netlist with the RTL in functional mode
# the checker refuses inputs behind a link, so it runs in the real build folder with its inputs one level down.
# scan_out is taken off both sides, because the RTL ties it low and the netlist drives it from the chains.
# an x of the RTL (the operand buffer's read past its fifth entry) may take any value in the netlist.
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp -r $(if $(4),$(4),build/synth/stages) $(1)/in/stages
perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' $(2) > $(1)/in/net.v
gatesyn ref --top rebun_tlp $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --lib $(LIB_DIR)/fakeregfile_128x64.lib \
  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; false)
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'rebun_tlp'" \
  "verilog_design2_top: 'rebun_tlp'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib))]" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: ['clk_core', 'clk_reg']" \
  "control_rule: off" \
  "constants: {scan_enable: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(1)/job.yaml
cd $(1) && /usr/bin/time -f %e -o runtime.txt eqcheck --config job.yaml > result.txt 2>&1; status=$$?; tail -5 result.txt; exit $$status
endef

# four-state simulation: file list, top module
# timing checks and cell delays are off, so a gate-level netlist runs from an all-X start with zero delay.
SIM_THREADS ?= 2
four_state_sim = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -f $(1) --top $(2)

# registers whose next state differs between two netlists: folder, reference netlist, changed netlist, list
# the registers are paired by name and compared one by one; the checker lists those that differ and then stops
# short of a verdict (exit 2), so that exit passes here only when no point is left undecided.
define changed_registers
rm -rf $(1) && mkdir -p $(1)/in
perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' $(2) > $(1)/in/reference.v
perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' $(3) > $(1)/in/changed.v
printf '%s\n' \
  "input_paths: [in/reference.v, in/changed.v]" \
  "verilog_design1_top: rebun_tlp" \
  "verilog_design2_top: rebun_tlp" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib))]" \
  "registers: paired" \
  "clock: [clk_core, clk_reg]" \
  "constants: {scan_enable: 0}" \
  "search: points" \
  "max_reported_differences: 1000" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml > result.txt 2>&1; status=$$?; tail -3 result.txt; \
  python3 $(CURDIR)/tools/changed_registers.py report.json $$status > $(abspath $(4))
endef

# the flow's clock step on a placement, with one option added to its run over the tap nets: folder, placement,
# settings, option
define tree_trial
mkdir -p $(1)/place
ln -sf $(abspath $(2)) $(1)/place/placed.odb
LAYOUT_BUILD=$(1) LAYOUT_SETTINGS=$(3) TREE_TRIAL_OPTION=$(4) \
  $(call run_layout,scripts/clock_study/tree_trial.tcl,$(1)/clock_tree.log)
rm -rf $(1)/cts $(1)/place
endef

# buffers that the tree builder reports for the four tap nets of each trial: folder, trials
define tap_buffers
for name in $(2); do \
  printf '%s' "$$name"; \
  awk '/Clock net "clk_core_tap_[0-3]" has/ {tap = 1} /Created [0-9]+ clock buffers/ && tap {printf " %s", $$4; sum += $$4; tap = 0} \
    END {printf ", %d in all\n", sum}' $(1)/$$name/clock_tree.log; \
done > $(1)/tap_buffers.txt
cat $(1)/tap_buffers.txt
endef

# equivalence of two netlists register by register, the registers paired by name: folder, reference, netlist, and the
# Liberty files of other threshold flavours that the netlist holds
# glitches are not looked for (control_rule off), since the routed netlist has hold buffers on clock-gate enables
# that the synthesized one lacks
define paired_equivalence
rm -rf $(1) && mkdir -p $(1)/in
perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' $(2) > $(1)/in/reference.v
perl -0pe 's/,\s*scan_out\);/);/; s/output \[11:0\] scan_out;/wire [11:0] scan_out;/' $(3) > $(1)/in/netlist.v
printf '%s\n' \
  "input_paths: [in/reference.v, in/netlist.v]" \
  "verilog_design1_top: rebun_tlp" \
  "verilog_design2_top: rebun_tlp" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(4) $(LIB_DIR)/fakeregfile_128x64.lib))]" \
  "registers: paired" \
  "clock: [clk_core, clk_reg]" \
  "constants: {scan_enable: 0}" \
  "control_rule: off" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(1)/job.yaml
cd $(1) && /usr/bin/time -f %e -o runtime.txt eqcheck --config job.yaml > result.txt 2>&1; status=$$?; tail -3 result.txt; exit $$status
endef

# the bench's workload on a netlist for the power estimate: file list, tops
# the registers start from random values instead of X, as in the sign-off's two-state simulation, because a few
# cells' models keep an X after reset that the real circuit resolves
power_sim = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) \
  --two-state=random:1 --two-state-module rebun_tlp

# one run of the bench on the RTL with zero delay: file list, top module
# the design's registers start from random values, as in the sign-off's own runs of the bench
bench_sim = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) \
  --two-state=random:1 --two-state-module rebun_tlp

# gate-level run with extracted delays: a template that the run script fills for each run
# the SDF of a corner is read with its late delays at SS and its early ones at FF; the SRAM model, which has no
# specify block, takes its paths and checks at its pins; negative check limits act; violations go to a report and
# leave the flops' state alone, so that one violation shows as itself and not as unknowns spreading after it
TIMED_SIM_THREADS ?= 2
timed_sim = poppy sim --threads $(TIMED_SIM_THREADS) --build-threads $(TIMED_SIM_THREADS) -f {files} --top {bench} \
  --top gate_sim_clocks {defines} -sdf {delays}:{scope}={sdf} -sdf_macro fakeregfile_128x64 -sdf_port_wires +neg_tchk \
  -tchk_report {report}
timed_sim_define_flag = +define+
timed_sim_reader = python3 tools/timing_report.py

# four-state run with a value dump of the whole design: file list, top module, dump
four_state_dump_sim = $(four_state_sim) -vcd $(3)
