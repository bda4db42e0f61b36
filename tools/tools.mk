# ==========================================================================
# tools.mk -- tool commands, options and their rules
# ==========================================================================

# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------

SYNTH    := gatesyn
PNR      := laypnr -no_splash -threads 4 -exit
EQUIV    := eqcheck
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit
PICTURE  := $(OPENROAD)

# The place-and-route tool's own commands and options, which the stage
# scripts call by proc
export PNR_HOOKS := tools/pnr_hooks.tcl

# Flow stage: $(call pnr_stage,CONFIG,SCRIPT,LOG)
pnr_stage = FLOW_CONFIG=$(1) $(PNR) -log $(3) $(2) > /dev/null

# A constraint that matches nothing is only a warning in the router's timer,
# so a stage log that holds one fails here.
check_matches = ! grep -E '\[WARNING STA-[0-9]+\] .* not found' $(1)

# --------------------------------------------------------------------------
# Partition synthesis
# --------------------------------------------------------------------------

$(VIEW_DIR)/1_synth.v: $(VIEW_DIR)/1_synth.md5 $(VIEW_DIR)/rtl.f
	@rm -rf $(VIEW_DIR)/synth
	@mkdir -p $(VIEW_DIR)/synth $(VIEW_DIR)/logs
	$(SYNTH) tools/synth_view.tcl $(VIEW_DIR)/synth $(VIEW_DIR)/rtl.f > $(VIEW_DIR)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(VIEW_DIR)/logs/1_synth.log; exit 1)
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(VIEW_DIR)/logs/1_synth.log || true
	cp $(VIEW_DIR)/synth/bis_view.v $@

# --------------------------------------------------------------------------
# Partition equivalence
# --------------------------------------------------------------------------

# eqcheck refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs one level below. The scan outputs
# leave the reference and a copy of the netlist, and scan_en holds at 0.
VIEW_EQ_DIR = $(realpath build)/bis_view/eqcheck

view-equiv: $(VIEW_DIR)/3_2_stitch.v $(VIEW_DIR)/rtl.f
	@rm -rf $(VIEW_EQ_DIR) && mkdir -p $(VIEW_EQ_DIR)/in
	$(SYNTH) ref --top bis_view --lib $(VIEW_CELL_LIB) --lib $(VIEW_SRAM_LIB) --remove-port scan_out \
	  --ignore-assertions --findings $(VIEW_EQ_DIR)/in/ref.found -o $(VIEW_EQ_DIR)/in/ref.v \
	  $$(cat $(VIEW_DIR)/rtl.f) > $(VIEW_EQ_DIR)/ref.log 2>&1 || (tail -20 $(VIEW_EQ_DIR)/ref.log; exit 1)
	FLOW_CONFIG=$(VIEW_CONFIG) NETLIST_IN=$(VIEW_DIR)/3_2_stitch.v NETLIST_OUT=$(VIEW_EQ_DIR)/in/net.v \
	  $(PNR) -log $(VIEW_EQ_DIR)/strip.log flow/common/remove_scan_out.tcl > /dev/null
	cp -r $(VIEW_DIR)/synth/stages $(VIEW_DIR)/synth/hints $(VIEW_EQ_DIR)/in/
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'bis_view'" \
	  "verilog_design2_top: 'bis_view'" \
	  "liberty_files: ['$(VIEW_CELL_LIB)', '$(VIEW_SRAM_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, cam_clk, scan_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages', 'in/hints']" \
	  "threads: 4" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(VIEW_EQ_DIR)/job.yaml
	cd $(VIEW_EQ_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
