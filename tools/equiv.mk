# ==========================================================================
# equiv.mk -- proofs against the RTL of the previous release
# ==========================================================================

# Each level's new synthesis is proved equal to release 1.4's RTL at every
# output and register, in two proofs. Release 1.4's RTL, synthesized by this
# script, is proved equal to that RTL with the synthesis hints. The new
# netlist is then proved equal to it register by register, where a library
# clock gate may stand for the enable that its registers keep. The new
# netlist against the new RTL is sign-off's own equivalence check. A copy of
# the RTL with one gate enable inverted must fail the second proof.
EQ_BASE_COMMIT := ee9c630
EQ_ROOT        := build/equiv-$(EQ_BASE_COMMIT)
EQ_BAD_VIEW    := rtl/view/warp.sv
EQ_BAD_TOP     := rtl/top/seam_search.sv

EQ_CELL_LIB  = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SRAM_LIBS = $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist,$(PDK_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
EQ_LIBS      = $(EQ_CELL_LIB) $(EQ_SRAM_LIBS)

.PHONY: equiv-1.4 view-equiv-1.4 top-equiv-1.4 equiv-1.4-bad view-equiv-1.4-bad top-equiv-1.4-bad

equiv-1.4: view-equiv-1.4 top-equiv-1.4
equiv-1.4-bad: view-equiv-1.4-bad top-equiv-1.4-bad

# Release 1.4's sources, unpacked by git
$(EQ_ROOT)/src/view.f $(EQ_ROOT)/src/top.f &:
	@rm -rf $(@D) && mkdir -p $(@D)
	git archive $(EQ_BASE_COMMIT) rtl | tar -x -C $(@D)
	ls $(@D)/rtl/bis_pkg.sv $(@D)/rtl/lib/*.sv $(@D)/rtl/view/*.sv > $(@D)/view.f
	ls $(@D)/rtl/bis_pkg.sv $(@D)/rtl/lib/*.sv $(@D)/rtl/top/*.sv > $(@D)/top.f

# $(call eq_job,DIR,TOP,CLOCKS,GOLDEN,CLAIM) writes the job file. CLAIM is
# either the synthesis hints or the register pairing.
comma := ,
eq_list = $(subst $(eval) ,$(comma) ,$(1))
define eq_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(4)', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(call eq_list,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  $(5) \
	  "clock: [$(call eq_list,$(3))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)/job.yaml
endef
EQ_HINTS   = "mode: replace" "golden_x: $(EQ_X_$(9))" "coarse_cells: true" "hints: ['in/stages', 'in/hints']"
EQ_PAIRED := "registers: paired" "clock_gates: as_enables"

# $(call eq_run,DIR,EXPECTED) runs the proof in the real folder, since the
# checker refuses a path through a link, and wants exit status EXPECTED:
# 0 for a proof, 1 for a found difference. No answer (2) or a refusal fails
# both.
define eq_run
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log | cut -c1-300; \
	  if [ $$status -ne $(2) ]; then echo "equivalence: exit $$status in $(1), wanted $(2)"; exit 1; fi
endef

# $(call eq_level,FOLDER,TOP,SCRIPT,NETLIST,REF_FILES,REF_OPTIONS,CLOCKS,EXPECTED,LEVEL)
# The first proof: release 1.4's RTL against its synthesis by SCRIPT. The
# second: that netlist against this release's NETLIST, which must end with
# exit status EXPECTED.
EQ_NETLIST_view := bis_view.v
EQ_NETLIST_top  := synth.v

# The top's RTL has a full_case in view_ctrl, whose x the synthesis may
# fill with any value, so an x of the reference may take any value there.
EQ_X_view := free
EQ_X_top  := dont_care

define eq_level
	@rm -rf $(EQ_ROOT)/$(1) && mkdir -p $(EQ_ROOT)/$(1)/old/in $(EQ_ROOT)/$(1)/old/synth $(EQ_ROOT)/$(1)/new/in
	$(SYNTH) $(3) $(EQ_ROOT)/$(1)/old/synth $(EQ_ROOT)/src/$(9).f > $(EQ_ROOT)/$(1)/old/synth.log 2>&1 \
	  || (tail -20 $(EQ_ROOT)/$(1)/old/synth.log; exit 1)
	$(SYNTH) ref --top $(2) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(6) --ignore-assertions \
	  --findings $(EQ_ROOT)/$(1)/old/in/ref.found -o $(EQ_ROOT)/$(1)/old/in/ref.v $(5) > $(EQ_ROOT)/$(1)/old/ref.log 2>&1 \
	  || (tail -20 $(EQ_ROOT)/$(1)/old/ref.log; exit 1)
	cp $(EQ_ROOT)/$(1)/old/synth/$(EQ_NETLIST_$(9)) $(EQ_ROOT)/$(1)/old/in/net.v
	cp -r $(EQ_ROOT)/$(1)/old/synth/stages $(EQ_ROOT)/$(1)/old/synth/hints $(EQ_ROOT)/$(1)/old/in/
	@$(call eq_job,$(EQ_ROOT)/$(1)/old,$(2),$(7),ref.v,$(EQ_HINTS))
	$(call eq_run,$(EQ_ROOT)/$(1)/old,0)
	cp $(EQ_ROOT)/$(1)/old/synth/$(EQ_NETLIST_$(9)) $(EQ_ROOT)/$(1)/new/in/old.v
	cp $(EQ_ROOT)/$(1)/old/in/ref.v.boxes $(EQ_ROOT)/$(1)/new/in/
	cp $(4) $(EQ_ROOT)/$(1)/new/in/net.v
	@$(call eq_job,$(EQ_ROOT)/$(1)/new,$(2),$(7),old.v,$(EQ_PAIRED))
	$(call eq_run,$(EQ_ROOT)/$(1)/new,$(8))
endef

# $(call eq_bad_rtl,LEVEL,FILE,SUBFOLDER) copies this release's RTL with the
# first gate enable of FILE inverted, and lists it.
define eq_bad_rtl
	@rm -rf $(EQ_ROOT)/$(1)_bad && mkdir -p $(EQ_ROOT)/$(1)_bad/synth
	cp -r rtl $(EQ_ROOT)/$(1)_bad/rtl
	perl -0pi -e 's/(\.enable\s*\()\s*([^()]+?)\s*\)/$$1!($$2))/ or die "no gate enable\n"' $(EQ_ROOT)/$(1)_bad/$(2)
	ls $(EQ_ROOT)/$(1)_bad/rtl/bis_pkg.sv $(EQ_ROOT)/$(1)_bad/rtl/lib/*.sv $(EQ_ROOT)/$(1)_bad/rtl/$(3)/*.sv \
	  > $(EQ_ROOT)/$(1)_bad/rtl.f
endef

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

VIEW_EQ14_CLOCKS := core_clk cam_clk scan_clk

view-equiv-1.4: $(VIEW_DIR)/1_synth.v $(EQ_ROOT)/src/view.f
	$(call eq_level,view,bis_view,tools/synth_view.tcl,$(VIEW_DIR)/1_synth.v,$$(cat $(EQ_ROOT)/src/view.f),,$(VIEW_EQ14_CLOCKS),0,view)

view-equiv-1.4-bad: $(EQ_ROOT)/src/view.f
	$(call eq_bad_rtl,view,$(EQ_BAD_VIEW),view)
	$(SYNTH) tools/synth_view.tcl $(EQ_ROOT)/view_bad/synth $(EQ_ROOT)/view_bad/rtl.f > $(EQ_ROOT)/view_bad/synth.log 2>&1 \
	  || (tail -20 $(EQ_ROOT)/view_bad/synth.log; exit 1)
	$(call eq_level,view_bad/proof,bis_view,tools/synth_view.tcl,$(EQ_ROOT)/view_bad/synth/bis_view.v,$$(cat $(EQ_ROOT)/src/view.f),,$(VIEW_EQ14_CLOCKS),1,view)
	@echo "view-equiv-1.4-bad: the proof fails with an inverted gate enable in $(EQ_BAD_VIEW)"

# --------------------------------------------------------------------------
# Top level
# --------------------------------------------------------------------------

# The partition is a box of its abstract in both netlists, and of its ports
# in the reference.
TOP_EQ14_CLOCKS := core_clk cam0_clk cam1_clk cam2_clk cam3_clk host_clk scan_clk
TOP_EQ14_REF     = $$(cat $(EQ_ROOT)/src/top.f) $(EQ_ROOT)/src/rtl/view/bis_view.sv

top-equiv-1.4: $(TOP_DIR)/synth.v $(EQ_ROOT)/src/top.f
	$(call eq_level,top,odell_bis,tools/synth_top.tcl,$(TOP_DIR)/synth.v,$(TOP_EQ14_REF),--blackbox bis_view,$(TOP_EQ14_CLOCKS),0,top)

top-equiv-1.4-bad: $(TOP_DIR)/synth.v $(EQ_ROOT)/src/top.f
	$(call eq_bad_rtl,top,$(EQ_BAD_TOP),top)
	$(SYNTH) tools/synth_top.tcl $(EQ_ROOT)/top_bad/synth $(EQ_ROOT)/top_bad/rtl.f > $(EQ_ROOT)/top_bad/synth.log 2>&1 \
	  || (tail -20 $(EQ_ROOT)/top_bad/synth.log; exit 1)
	$(call eq_level,top_bad/proof,odell_bis,tools/synth_top.tcl,$(EQ_ROOT)/top_bad/synth/synth.v,$(TOP_EQ14_REF),--blackbox bis_view,$(TOP_EQ14_CLOCKS),1,top)
	@echo "top-equiv-1.4-bad: the proof fails with an inverted gate enable in $(EQ_BAD_TOP)"
