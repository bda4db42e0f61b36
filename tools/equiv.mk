# ==========================================================================
# equiv.mk -- proofs against the RTL of the previous release
# ==========================================================================

# Each level's new synthesis is proved equal to release 1.4's RTL at every
# output and register. The clock gates of this release stand for the enables
# that their registers keep, so the proof may read a library clock gate as
# an enable. A copy of the RTL with one gate's enable inverted must fail.
EQ_BASE_COMMIT := ee9c630
EQ_ROOT        := build/equiv-$(EQ_BASE_COMMIT)
EQ_BAD_FILE    := rtl/view/warp.sv
EQ_BAD_TOP     := rtl/top/seam_search.sv

EQ_CELL_LIB  = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SRAM_LIBS = $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: equiv-1.4 view-equiv-1.4 top-equiv-1.4 equiv-1.4-bad view-equiv-1.4-bad top-equiv-1.4-bad

equiv-1.4: view-equiv-1.4 top-equiv-1.4
equiv-1.4-bad: view-equiv-1.4-bad top-equiv-1.4-bad

# Release 1.4's sources, unpacked by git
$(EQ_ROOT)/src/view.f $(EQ_ROOT)/src/top.f &:
	@rm -rf $(@D) && mkdir -p $(@D)
	git archive $(EQ_BASE_COMMIT) rtl | tar -x -C $(@D)
	ls $(@D)/rtl/bis_pkg.sv $(@D)/rtl/lib/*.sv $(@D)/rtl/view/*.sv > $(@D)/view.f
	ls $(@D)/rtl/bis_pkg.sv $(@D)/rtl/lib/*.sv $(@D)/rtl/top/*.sv $(@D)/rtl/view/bis_view.sv > $(@D)/top.f

# $(call eq_job,DIR,TOP,CLOCKS,LIBS)
define eq_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(3))]" \
	  "control_rule: off" \
	  "clock_gates: as_enables" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef
comma := ,

# $(call eq_ref,DIR,TOP,FILES,EXTRA)
define eq_ref
	$(SYNTH) ref --top $(2) --lib $(EQ_CELL_LIB) $(foreach lib,$(EQ_SRAM_LIBS),--lib $(lib)) $(4) \
	  --ignore-assertions --findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
	  || (tail -20 $(1)/ref.log; exit 1)
endef

# $(call eq_run,DIR,EXPECTED) runs the proof in the real folder, since the
# checker refuses a path through a link, and wants exit status EXPECTED:
# 0 for a proof, 1 for a found difference. No answer (2) or a refusal fails
# both.
define eq_run
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	  if [ $$status -ne $(2) ]; then echo "equivalence: exit $$status in $(1), wanted $(2)"; exit 1; fi
endef

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

VIEW_EQ14 = $(EQ_ROOT)/bis_view
VIEW_EQ14_CLOCKS := core_clk cam_clk scan_clk

view-equiv-1.4: $(VIEW_DIR)/1_synth.v $(EQ_ROOT)/src/view.f
	@rm -rf $(VIEW_EQ14) && mkdir -p $(VIEW_EQ14)/in
	$(call eq_ref,$(VIEW_EQ14),bis_view,$$(cat $(EQ_ROOT)/src/view.f),)
	cp $(VIEW_DIR)/1_synth.v $(VIEW_EQ14)/in/net.v
	@$(call eq_job,$(VIEW_EQ14),bis_view,$(VIEW_EQ14_CLOCKS),$(EQ_CELL_LIB) $(EQ_SRAM_LIBS))
	$(call eq_run,$(VIEW_EQ14),0)

# The bad copy: this release's RTL with the first gate enable of
# EQ_BAD_FILE inverted, synthesized by the partition's own script
VIEW_EQ14_BAD = $(EQ_ROOT)/bis_view_bad

view-equiv-1.4-bad: $(EQ_ROOT)/src/view.f
	@rm -rf $(VIEW_EQ14_BAD) && mkdir -p $(VIEW_EQ14_BAD)/in $(VIEW_EQ14_BAD)/synth
	cp -r rtl $(VIEW_EQ14_BAD)/rtl
	perl -0pi -e 's/(\.enable\s*\()\s*([^()]+?)\s*\)/$$1!($$2))/ or die "no gate enable\n"' \
	  $(VIEW_EQ14_BAD)/$(EQ_BAD_FILE)
	ls $(VIEW_EQ14_BAD)/rtl/bis_pkg.sv $(VIEW_EQ14_BAD)/rtl/lib/*.sv $(VIEW_EQ14_BAD)/rtl/view/*.sv > $(VIEW_EQ14_BAD)/rtl.f
	$(SYNTH) tools/synth_view.tcl $(VIEW_EQ14_BAD)/synth $(VIEW_EQ14_BAD)/rtl.f > $(VIEW_EQ14_BAD)/synth.log 2>&1 \
	  || (tail -20 $(VIEW_EQ14_BAD)/synth.log; exit 1)
	$(call eq_ref,$(VIEW_EQ14_BAD),bis_view,$$(cat $(EQ_ROOT)/src/view.f),)
	cp $(VIEW_EQ14_BAD)/synth/bis_view.v $(VIEW_EQ14_BAD)/in/net.v
	@$(call eq_job,$(VIEW_EQ14_BAD),bis_view,$(VIEW_EQ14_CLOCKS),$(EQ_CELL_LIB) $(EQ_SRAM_LIBS))
	$(call eq_run,$(VIEW_EQ14_BAD),1)
	@echo "view-equiv-1.4-bad: the proof fails with an inverted gate enable in $(EQ_BAD_FILE)"

# --------------------------------------------------------------------------
# Top level
# --------------------------------------------------------------------------

# The partition is a box in both designs.
TOP_EQ14 = $(EQ_ROOT)/odell_bis
TOP_EQ14_CLOCKS := core_clk cam0_clk cam1_clk cam2_clk cam3_clk host_clk scan_clk

top-equiv-1.4: $(TOP_DIR)/synth.v $(EQ_ROOT)/src/top.f
	@rm -rf $(TOP_EQ14) && mkdir -p $(TOP_EQ14)/in
	$(call eq_ref,$(TOP_EQ14),odell_bis,$$(cat $(EQ_ROOT)/src/top.f),--blackbox bis_view)
	cp $(TOP_DIR)/synth.v $(TOP_EQ14)/in/net.v
	@$(call eq_job,$(TOP_EQ14),odell_bis,$(TOP_EQ14_CLOCKS),$(EQ_CELL_LIB) $(EQ_SRAM_LIBS))
	$(call eq_run,$(TOP_EQ14),0)

TOP_EQ14_BAD = $(EQ_ROOT)/odell_bis_bad

top-equiv-1.4-bad: $(TOP_DIR)/synth.v $(EQ_ROOT)/src/top.f
	@rm -rf $(TOP_EQ14_BAD) && mkdir -p $(TOP_EQ14_BAD)/in $(TOP_EQ14_BAD)/synth
	cp -r rtl $(TOP_EQ14_BAD)/rtl
	perl -0pi -e 's/(\.enable\s*\()\s*([^()]+?)\s*\)/$$1!($$2))/ or die "no gate enable\n"' \
	  $(TOP_EQ14_BAD)/$(EQ_BAD_TOP)
	ls $(TOP_EQ14_BAD)/rtl/bis_pkg.sv $(TOP_EQ14_BAD)/rtl/lib/*.sv $(TOP_EQ14_BAD)/rtl/top/*.sv > $(TOP_EQ14_BAD)/rtl.f
	$(SYNTH) tools/synth_top.tcl $(TOP_EQ14_BAD)/synth $(TOP_EQ14_BAD)/rtl.f > $(TOP_EQ14_BAD)/synth.log 2>&1 \
	  || (tail -20 $(TOP_EQ14_BAD)/synth.log; exit 1)
	$(call eq_ref,$(TOP_EQ14_BAD),odell_bis,$$(cat $(EQ_ROOT)/src/top.f),--blackbox bis_view)
	cp $(TOP_EQ14_BAD)/synth/synth.v $(TOP_EQ14_BAD)/in/net.v
	@$(call eq_job,$(TOP_EQ14_BAD),odell_bis,$(TOP_EQ14_CLOCKS),$(EQ_CELL_LIB) $(EQ_SRAM_LIBS))
	$(call eq_run,$(TOP_EQ14_BAD),1)
	@echo "top-equiv-1.4-bad: the proof fails with an inverted gate enable in $(EQ_BAD_TOP)"
