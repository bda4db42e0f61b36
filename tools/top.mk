# ==========================================================================
# top.mk -- odell_bis synthesis, floorplan and placement targets
# ==========================================================================

TOP_DIR    := build/odell_bis
TOP_CONFIG := flow/top/config.tcl
TOP_RTL    := rtl/bis_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC    := constraints/odell_bis_func.sdc constraints/odell_bis_shift.sdc constraints/odell_bis_common.sdc
TOP_VIEW   := rtl/view/bis_view.sv build/bis_view/abstract/bis_view.lef \
              $(foreach corner,slow typ fast,build/bis_view/abstract/bis_view_$(corner).lib \
                build/bis_view/abstract/bis_view_$(corner)_insertion.tcl)
VIEW_CHAINS := build/bis_view/3_2_scan_chains.txt
TOP_BASE   := flow/common/platform.tcl flow/common/load.tcl tools/pnr_hooks.tcl $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW)

# Layouts that the top's GDS takes in: the kit's cells and SRAMs, and the
# routed partition.
TOP_PDK_REF   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_SRAMS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_GDS_CELLS = $(TOP_PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(foreach sram,$(TOP_SRAMS),$(TOP_PDK_REF)/sg13g2_sram/gds/$(sram).gds) \
                $(abspath build/bis_view/final/bis_view.gds)
TOP_GDS_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                $(TOP_PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(foreach sram,$(TOP_SRAMS),$(TOP_PDK_REF)/sg13g2_sram/lef/$(sram).lef) \
                $(abspath build/bis_view/abstract/bis_view.lef)
TOP_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

.PHONY: top-synth top-place top-spares top-cts top-route top-signoff top-early top-picture top-picture-route

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the sums of the stage's own inputs and of the stamp
# before it, and is rewritten only when they differ.
define top_stamp
$(TOP_DIR)/$(1).md5: $(3) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$(notdir $$@)"; fi
endef

$(TOP_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_RTL) | tr ' ' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call top_stamp,synth,$(TOP_RTL) tools/synth_top.tcl $(TOP_BASE),$(TOP_DIR)/rtl.f))
$(eval $(call top_stamp,2_1_floorplan,flow/top/floorplan.tcl $(TOP_BASE),$(TOP_DIR)/synth.md5))
$(eval $(call top_stamp,2_2_scan,flow/common/scan_replace.tcl $(TOP_BASE),$(TOP_DIR)/2_1_floorplan.md5))
$(eval $(call top_stamp,2_3_pdn,flow/top/pdn.tcl $(TOP_BASE),$(TOP_DIR)/2_2_scan.md5))
$(eval $(call top_stamp,3_1_gpl,flow/top/global_place.tcl $(TOP_BASE),$(TOP_DIR)/2_3_pdn.md5))
$(eval $(call top_stamp,3_2_stitch,flow/top/stitch.tcl flow/top/check_endpoints.tcl $(VIEW_CHAINS) $(TOP_BASE),$(TOP_DIR)/3_1_gpl.md5))
$(eval $(call top_stamp,3_3_place,flow/top/place.tcl flow/common/scan_enable_tree.tcl flow/top/check_endpoints.tcl flow/common/report_timing.tcl $(TOP_BASE),$(TOP_DIR)/3_2_stitch.md5))
$(eval $(call top_stamp,3_4_spares,flow/common/spares.tcl $(TOP_BASE),$(TOP_DIR)/3_3_place.md5))

# From the clock tree on, every stage reads both modes at both corners.
TOP_SCENES := flow/top/scenes.tcl flow/top/report.tcl $(TOP_BASE)

$(eval $(call top_stamp,4_1_cts,flow/top/cts.tcl flow/top/scan_clock.tcl $(TOP_SCENES),$(TOP_DIR)/3_4_spares.md5))
$(eval $(call top_stamp,4_2_repair,flow/top/cts_repair.tcl flow/top/check_endpoints.tcl $(TOP_SCENES),$(TOP_DIR)/4_1_cts.md5))
$(eval $(call top_stamp,5_1_grt,flow/top/global_route.tcl flow/top/scan_clock.tcl $(TOP_SCENES),$(TOP_DIR)/4_2_repair.md5))
$(eval $(call top_stamp,5_2_route,flow/top/detail_route.tcl $(TOP_SCENES),$(TOP_DIR)/5_1_grt.md5))
$(eval $(call top_stamp,6_1_final,flow/top/finish.tcl $(TOP_SCENES),$(TOP_DIR)/5_2_route.md5))
$(eval $(call top_stamp,gds,flow/common/merge_gds.py $(TOP_GDS_CELLS),$(TOP_DIR)/6_1_final.md5))

# The partition's views are built first, from a clean checkout too. Its
# chain lengths set the top's segments ahead of its chains.
$(TOP_DIR)/synth.md5: $(TOP_VIEW)
$(TOP_DIR)/3_2_stitch.md5: $(VIEW_CHAINS)
$(TOP_DIR)/gds.md5: build/bis_view/final/bis_view.gds

# ==========================================================================
# Synthesis
# ==========================================================================

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.md5 $(TOP_DIR)/rtl.f
	@rm -rf $(TOP_DIR)/synth
	@mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	$(SYNTH) tools/synth_top.tcl $(TOP_DIR)/synth $(TOP_DIR)/rtl.f > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/synth.log; exit 1)
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(TOP_DIR)/logs/synth.log || true
	cp $(TOP_DIR)/synth/synth.v $@

top-synth: $(TOP_DIR)/synth.v

# ==========================================================================
# Floorplan, scan, power grid and placement
# ==========================================================================

# Stage rule: $(call top_stage,OUTPUT,SCRIPT,INPUT)
define top_stage
$(TOP_DIR)/$(1): $(TOP_DIR)/$(basename $(1)).md5 $(TOP_DIR)/$(3)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$$(call pnr_stage,$(TOP_CONFIG),$(2),$(TOP_DIR)/logs/$(basename $(1)).log) \
	  || (tail -30 $(TOP_DIR)/logs/$(basename $(1)).log; exit 1)
	@$$(call check_matches,$(TOP_DIR)/logs/$(basename $(1)).log)
endef

$(eval $(call top_stage,2_1_floorplan.odb,flow/top/floorplan.tcl,synth.v))
$(eval $(call top_stage,2_2_scan.odb,flow/common/scan_replace.tcl,2_1_floorplan.odb))
$(eval $(call top_stage,2_3_pdn.odb,flow/top/pdn.tcl,2_2_scan.odb))
$(eval $(call top_stage,3_1_gpl.odb,flow/top/global_place.tcl,2_3_pdn.odb))
$(eval $(call top_stage,3_2_stitch.odb,flow/top/stitch.tcl,3_1_gpl.odb))
$(eval $(call top_stage,3_3_place.odb,flow/top/place.tcl,3_2_stitch.odb))
$(eval $(call top_stage,3_4_spares.odb,flow/common/spares.tcl,3_3_place.odb))

$(eval $(call top_stage,4_1_cts.odb,flow/top/cts.tcl,3_4_spares.odb))
$(eval $(call top_stage,4_2_repair.odb,flow/top/cts_repair.tcl,4_1_cts.odb))
$(eval $(call top_stage,5_1_grt.odb,flow/top/global_route.tcl,4_2_repair.odb))
$(eval $(call top_stage,5_2_route.odb,flow/top/detail_route.tcl,5_1_grt.odb))
$(eval $(call top_stage,6_1_final.odb,flow/top/finish.tcl,5_2_route.odb))

$(TOP_DIR)/3_2_stitch.v: $(TOP_DIR)/3_2_stitch.odb
$(TOP_DIR)/3_3_place.def: $(TOP_DIR)/3_3_place.odb
$(TOP_DIR)/3_4_spares.def: $(TOP_DIR)/3_4_spares.odb
$(TOP_DIR)/final/odell_bis.def: $(TOP_DIR)/6_1_final.odb

top-place: $(TOP_DIR)/3_3_place.odb
	@cat $(TOP_DIR)/reports/3_3_place_slack.txt $(TOP_DIR)/reports/3_3_place_cells.txt

top-spares: $(TOP_DIR)/3_4_spares.odb
	@grep -v '^island ' $(TOP_DIR)/reports/3_4_spares.txt

top-cts: $(TOP_DIR)/4_2_repair.odb
	@cat $(TOP_DIR)/reports/4_2_repair_slack.txt

# ==========================================================================
# Routing and GDS
# ==========================================================================

# The LEF paths are absolute, since the DEF reader finds relative ones from
# the DEF's folder.
$(TOP_DIR)/final/odell_bis.gds: $(TOP_DIR)/gds.md5 $(TOP_DIR)/6_1_final.odb
	klayout -zz -r flow/common/merge_gds.py -rd def_file=$(TOP_DIR)/final/odell_bis.def \
	  -rd "lefs=$(TOP_GDS_LEFS)" -rd "cells=$(TOP_GDS_CELLS)" -rd layer_map=$(TOP_LAYER_MAP) \
	  -rd design=odell_bis -rd gds_file=$@ > $(TOP_DIR)/logs/gds.log 2>&1 || (tail -20 $(TOP_DIR)/logs/gds.log; exit 1)
	@tail -1 $(TOP_DIR)/logs/gds.log

top-route: $(TOP_DIR)/final/odell_bis.gds
	@cat $(TOP_DIR)/reports/6_1_final_slack.txt $(TOP_DIR)/reports/6_1_final_cells.txt
	@grep -h "violations" $(TOP_DIR)/logs/5_2_route.log | tail -1

# ==========================================================================
# Sign-off
# ==========================================================================

# One whole sign-off runs on the machine at a time, so this waits for any
# other to end. It needs the partition's own whole run, which the check
# levels reads under build/signoff. Without a passing run on the current
# partition GDS, the top's DRC checks all four partitions flat inside the
# top, and its latch-up rules then take four to five times as long.
VIEW_SIGNOFF_REPORT := build/signoff/bis_view.full/report.json

# Sign-off judges the whole flow's routed top.
top-signoff: top-route
	@python3 -c "import hashlib, json, sys; report = json.load(open('$(VIEW_SIGNOFF_REPORT)')); \
	  gds = 'build/bis_view/final/bis_view.gds'; digest = hashlib.sha256(open(gds, 'rb').read()).hexdigest(); \
	  sys.exit(report['verdict'] != 'PASS' or report['inputs'].get(gds) != digest)" \
	  || { echo "top-signoff: no passing whole run of bis_view on its current GDS; run make view-signoff first"; exit 1; }
	@while pgrep -fa '[s]ignoff run' | grep -v -e '--only' -e '--early' | grep -q .; do \
	  echo "top-signoff: waiting for another whole sign-off run"; sleep 60; done
	signoff run signoff/odell_bis.toml $(SIGNOFF_FLAGS) --out build/signoff/odell_bis.full

# ==========================================================================
# Early sign-off and picture
# ==========================================================================

top-early: $(TOP_DIR)/synth.v
	signoff run signoff/odell_bis.toml --early $(TOP_DIR)/synth.v --out build/signoff/odell_bis.early

# The pictures are drawn by the hidden GUI, which alone draws labels. The
# routed picture's layout and the partition's LEF can be set on the command
# line, and so can its log.
TOP_PICTURE_LEF ?= build/bis_view/abstract/bis_view.lef
TOP_PICTURE_DEF ?= $(TOP_FINAL)/odell_bis.def
TOP_PICTURE_LOG ?= $(TOP_DIR)/logs/picture_route.log

# $(call top_picture,DEF,PNG,WIDTH,LOG[,AREA])
top_picture = mkdir -p $(dir $(4)) && \
	FLOW_CONFIG=$(TOP_CONFIG) VIEW_LEF=$(TOP_PICTURE_LEF) DEF_IN=$(1) PICTURE_OUT=$(2) PICTURE_WIDTH=$(3) PICTURE_AREA="$(5)" \
	  $(PICTURE) -gui flow/top/picture.tcl > $(4) 2>&1 || (tail -20 $(4); exit 1)

top-picture: $(TOP_DIR)/3_4_spares.def
	@$(call top_picture,$<,$(TOP_DIR)/reports/odell_bis_place.png,2400,$(TOP_DIR)/logs/picture.log)

top-picture-route: $(TOP_PICTURE_DEF)
	@$(call top_picture,$<,doc/odell_bis_route.png,1400,$(TOP_PICTURE_LOG))
	@tail -1 $(TOP_PICTURE_LOG)
