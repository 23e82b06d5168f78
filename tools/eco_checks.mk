REVISION_EQUIVALENCE_LIBS = $(foreach flavour,LVT RVT SLVT,$(subst _LVT_,_$(flavour)_,$(SLOW_LIBS))) \
  $(LIB_DIR)/fakeregfile_128x64.lib

# equivalence of the revision's netlist with the frozen base's: folder, base netlist, revision netlist
# both sides carry the same scan chains, so registers pair by name with scan_enable free and scan_out compared,
# which proves the shift paths along with the function. the revision may swap flavours, so every flavour's Liberty is read.
# the checker refuses inputs behind a link or in its working folder, so it runs in the real folder with its inputs one level down.
define run_revision_equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp $(2) $(1)/in/base.v
cp $(3) $(1)/in/revision.v
printf '%s\n' \
  "input_paths: ['in/base.v', 'in/revision.v']" \
  "verilog_design1_top: 'rebun_tlp'" \
  "verilog_design2_top: 'rebun_tlp'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(REVISION_EQUIVALENCE_LIBS)))]" \
  "registers: paired" \
  "mode: strict" \
  "no_guess: true" \
  "clock: ['clk_core', 'clk_reg']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json" \
  "log_file: equiv.log" > $(1)/job.yaml
cd $$(realpath $(1)) && /usr/bin/time -f %e -o runtime.txt eqcheck --config job.yaml > result.txt 2>&1; status=$$?; \
  tail -5 result.txt; \
  if [ $$status -eq 0 ]; then echo "$@ PASS: the revision's netlist equals the base's, scan included"; \
  else echo "$@ FAIL: exit $$status (1 differs, 2 undecided, 3 to 5 refused or not run), see $(1)/result.txt"; fi; \
  exit $$status
endef
