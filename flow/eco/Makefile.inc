# ==========================================================================
# Makefile.inc -- odell_bis functional ECO on an earlier routed top
# ==========================================================================

# The start is the routed top of ECO_START_COMMIT, or, with ECO_START_DIR,
# a routed top folder of this tree, whose synth.v must be the netlist that
# its layout was built from. A folder start is patched under eco_local,
# which leaves the release's ECO and its stamps alone.
ifdef ECO_START_DIR
ECO_START := $(patsubst %/,%,$(ECO_START_DIR))
ECO_DIR   := $(TOP_DIR)/eco_local
else
ECO_START := $(ECO_START_TOP)
ECO_DIR   := $(TOP_DIR)/eco
endif

ECO_CONFIG := flow/top/config.tcl
ECO_BASE   := flow/eco/settings.tcl flow/top/scenes.tcl $(TOP_BASE)

# Partition views of the start, which must equal the current ones
ECO_VIEWS       := build/bis_view/abstract/bis_view.lef \
                   $(foreach corner,slow typ fast,build/bis_view/abstract/bis_view_$(corner).lib) \
                   build/bis_view/final/bis_view.gds
ECO_START_VIEWS := $(patsubst build/%,$(dir $(ECO_START))%,$(ECO_VIEWS))

# Netlists are compared with the slow cell library's functions and the
# blocks' pin directions.
ECO_LIBERTY   = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LEFS      = $(foreach sram,$(TOP_SRAMS),$(PDK_REF)/sg13g2_sram/lef/$(sram).lef) build/bis_view/abstract/bis_view.lef
ECO_CELLS     = --liberty $(ECO_LIBERTY) $(foreach lef,$(ECO_LEFS),--lef $(lef))
ECO_FUNCTIONS = flow/eco/netlist.py flow/eco/diff.py

# The new netlist is the current RTL's synthesis, with the partition's
# current views.
ECO_NEW_NETLIST := $(TOP_DIR)/synth.v

# A patch written for the spare islands is mapped onto them and changes
# metal alone. The spares that a patched start already took keep their
# names, and are read under their RTL names as this patch's are. With ECO_PATCH empty, the new netlist's cones are copied in
# as new cells instead.
ECO_PATCH ?= flow/eco/strobe_patch.txt
ECO_RENAME = $(if $(ECO_PATCH),--rename $(ECO_DIR)/eco_3_rename.txt)

.PHONY: eco eco-patch eco-diff-bad

# With no changed point there is nothing to patch, so the steps after the
# change search do not run.
eco: $(ECO_DIR)/eco_2_cones.txt
	@if grep -q '^point ' $(ECO_DIR)/eco_2_cones.txt; then \
	  $(MAKE) --no-print-directory eco-patch; \
	else \
	  echo "eco: the current synthesis has no changed point against $(ECO_START)/synth.v; nothing was patched"; \
	fi

eco-patch: $(ECO_DIR)/final/odell_bis.gds $(ECO_DIR)/reports/eco_7_summary.txt
	@cat $(ECO_DIR)/reports/eco_7_final_slack.txt $(ECO_DIR)/reports/eco_7_final_changed.txt
	@cat $(ECO_DIR)/reports/eco_7_summary.txt

# ECO stage: $(call eco_stage,SCRIPT,LOG)
eco_stage = mkdir -p $(ECO_DIR)/logs && \
	{ ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) $(call pnr_stage,$(ECO_CONFIG),flow/eco/$(1).tcl,$(ECO_DIR)/logs/$(2).log) \
	  || { tail -30 $(ECO_DIR)/logs/$(2).log; exit 1; }; } && \
	$(call check_matches,$(ECO_DIR)/logs/$(2).log)

# ==========================================================================
# Content stamps
# ==========================================================================

# A step reruns when the content of its inputs changes, not their dates, so
# a rebuilt start with the same content reruns nothing. Each stamp holds the
# sums of the step's own inputs and of the stamps before it.
# $(call eco_stamp,STEP,INPUTS,STAMPS)
define eco_stamp
$(ECO_DIR)/$(1).md5: $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$(notdir $$@)"; fi
endef

$(eval $(call eco_stamp,eco_1_start,$(ECO_START)/6_1_final.odb $(ECO_START_VIEWS) $(ECO_VIEWS) flow/eco/start.tcl $(ECO_BASE)))
$(eval $(call eco_stamp,eco_2_diff,$(ECO_START)/synth.v $(ECO_NEW_NETLIST) $(ECO_FUNCTIONS) $(ECO_LIBERTY) $(ECO_LEFS)))
$(eval $(call eco_stamp,eco_3_plan,flow/eco/plan.py flow/eco/spare_plan.py flow/eco/netlist.py $(ECO_PATCH) $(ECO_START)/final/odell_bis.def $(ECO_LIBERTY) $(ECO_LEFS),$(ECO_DIR)/eco_1_start.md5 $(ECO_DIR)/eco_2_diff.md5))
$(eval $(call eco_stamp,eco_3_patch,flow/eco/patch.tcl $(ECO_BASE) $(ECO_FUNCTIONS),$(ECO_DIR)/eco_3_plan.md5))
$(eval $(call eco_stamp,eco_4_place,flow/eco/place.tcl $(ECO_BASE),$(ECO_DIR)/eco_3_patch.md5))
$(eval $(call eco_stamp,eco_5_route,flow/eco/route.tcl $(ECO_BASE),$(ECO_DIR)/eco_4_place.md5))
$(eval $(call eco_stamp,eco_6_check,flow/eco/check.tcl flow/top/report.tcl $(ECO_BASE),$(ECO_DIR)/eco_5_route.md5))
$(eval $(call eco_stamp,eco_7_final,flow/eco/final.tcl flow/top/report.tcl $(ECO_BASE) $(ECO_FUNCTIONS),$(ECO_DIR)/eco_6_check.md5))
$(eval $(call eco_stamp,eco_7_gds,flow/common/merge_gds.py $(TOP_GDS_CELLS),$(ECO_DIR)/eco_7_final.md5))
$(eval $(call eco_stamp,eco_7_summary,flow/eco/summary.py $(ECO_START)/final/odell_bis.def,$(ECO_DIR)/eco_7_final.md5))

# ==========================================================================
# Start and difference
# ==========================================================================

# The start database, once the partition views are found equal to the
# start's own
$(ECO_DIR)/eco_1_start.odb: $(ECO_DIR)/eco_1_start.md5
	@$(call eco_stage,start,eco_1_start)
	@grep -h '^Start:' $(ECO_DIR)/logs/eco_1_start.log

$(ECO_DIR)/eco_1_start.v: $(ECO_DIR)/eco_1_start.odb

# Registers whose next state changed, by proof on both synthesized
# netlists, with the new netlist's cone of each. No changed point gives a
# cone file that lists none.
$(ECO_DIR)/eco_2_cones.txt: $(ECO_DIR)/eco_2_diff.md5
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	python3 flow/eco/diff.py --old $(ECO_START)/synth.v --new $(ECO_NEW_NETLIST) $(ECO_CELLS) --added \
	  --work $(ECO_DIR)/diff/synth --cones $@ --report $(ECO_DIR)/reports/eco_2_diff.json \
	  > $(ECO_DIR)/logs/eco_2_diff.log 2>&1 || (rm -f $@; tail -20 $(ECO_DIR)/logs/eco_2_diff.log; exit 1)
	@head -1 $(ECO_DIR)/logs/eco_2_diff.log

# ==========================================================================
# Patch, placement and routes
# ==========================================================================

# The patched netlist must differ from the start at the changed points
# alone, and equal the new netlist there.
ifdef ECO_PATCH
$(ECO_DIR)/eco_3_plan.txt: $(ECO_DIR)/eco_3_plan.md5 $(ECO_DIR)/eco_2_cones.txt $(ECO_DIR)/eco_1_start.v
	python3 flow/eco/spare_plan.py --patch $(ECO_PATCH) --netlist $(ECO_DIR)/eco_1_start.v \
	  --def $(ECO_START)/final/odell_bis.def $(ECO_CELLS) --plan $@ --rename $(ECO_DIR)/eco_3_rename.txt \
	  --report $(ECO_DIR)/reports/eco_3_plan.json --text $(ECO_DIR)/reports/eco_3_spares.txt \
	  > $(ECO_DIR)/logs/eco_3_plan.log 2>&1 || (rm -f $@; tail -20 $(ECO_DIR)/logs/eco_3_plan.log; exit 1)
	@if [ -f $(ECO_START)/rename.txt ]; then cat $(ECO_START)/rename.txt >> $(ECO_DIR)/eco_3_rename.txt; fi
	@cat $(ECO_DIR)/logs/eco_3_plan.log
else
$(ECO_DIR)/eco_3_plan.txt: $(ECO_DIR)/eco_3_plan.md5 $(ECO_DIR)/eco_2_cones.txt $(ECO_DIR)/eco_1_start.v
	python3 flow/eco/plan.py --cones $(ECO_DIR)/eco_2_cones.txt --netlist $(ECO_DIR)/eco_1_start.v $(ECO_CELLS) \
	  --plan $@ --report $(ECO_DIR)/reports/eco_3_plan.json > $(ECO_DIR)/logs/eco_3_plan.log 2>&1 \
	  || (rm -f $@; tail -20 $(ECO_DIR)/logs/eco_3_plan.log; exit 1)
	@cat $(ECO_DIR)/logs/eco_3_plan.log
endif

$(ECO_DIR)/eco_3_patch.odb: $(ECO_DIR)/eco_3_patch.md5 $(ECO_DIR)/eco_3_plan.txt $(ECO_DIR)/eco_1_start.odb
	@$(call eco_stage,patch,eco_3_patch)
	@grep -h '^Patch:' $(ECO_DIR)/logs/eco_3_patch.log
	$(call eco_compare,$(ECO_DIR)/eco_3_patch.v,eco_3)

# $(call eco_compare,NETLIST,STAGE)
eco_compare = \
	python3 flow/eco/diff.py --old $(ECO_DIR)/eco_1_start.v --new $(1) $(ECO_CELLS) $(ECO_RENAME) --work $(ECO_DIR)/diff/$(2)_start \
	  --expect $(ECO_DIR)/eco_2_cones.txt > $(ECO_DIR)/logs/$(2)_start_diff.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/$(2)_start_diff.log; exit 1; }; \
	head -1 $(ECO_DIR)/logs/$(2)_start_diff.log; \
	python3 flow/eco/diff.py --old $(ECO_NEW_NETLIST) --new $(1) $(ECO_CELLS) $(ECO_RENAME) --work $(ECO_DIR)/diff/$(2)_synth \
	  --only $(ECO_DIR)/eco_2_cones.txt --expect none > $(ECO_DIR)/logs/$(2)_synth_diff.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/$(2)_synth_diff.log; exit 1; }; \
	head -1 $(ECO_DIR)/logs/$(2)_synth_diff.log

$(ECO_DIR)/eco_4_place.odb: $(ECO_DIR)/eco_4_place.md5 $(ECO_DIR)/eco_3_patch.odb
	@$(call eco_stage,place,eco_4_place)
	@grep -h '^Place:' $(ECO_DIR)/logs/eco_4_place.log

$(ECO_DIR)/eco_5_route.odb: $(ECO_DIR)/eco_5_route.md5 $(ECO_DIR)/eco_4_place.odb
	@$(call eco_stage,route,eco_5_route)
	@grep -h '^Route:' $(ECO_DIR)/logs/eco_5_route.log

# ==========================================================================
# Timing and final views
# ==========================================================================

$(ECO_DIR)/eco_6_check.odb: $(ECO_DIR)/eco_6_check.md5 $(ECO_DIR)/eco_5_route.odb
	@$(call eco_stage,check,eco_6_check)
	@grep -h '^Check:' $(ECO_DIR)/logs/eco_6_check.log

ECO_FINAL_VIEWS := $(ECO_DIR)/eco_7_final.odb \
                   $(foreach name,def v spef slow.spef fast.spef,$(ECO_DIR)/final/odell_bis$(if $(filter def v spef,$(name)),.,_)$(name))

$(ECO_FINAL_VIEWS) &: $(ECO_DIR)/eco_7_final.md5 $(ECO_DIR)/eco_6_check.odb
	@$(call eco_stage,final,eco_7_final)
	$(call eco_compare,$(ECO_DIR)/final/odell_bis.v,eco_7)

# The GDS takes the current partition GDS, equal to the start's.
$(ECO_DIR)/final/odell_bis.gds: $(ECO_DIR)/eco_7_gds.md5 $(ECO_DIR)/final/odell_bis.def
	$(KLAYOUT) -r flow/common/merge_gds.py -rd def_file=$(ECO_DIR)/final/odell_bis.def \
	  -rd "lefs=$(TOP_GDS_LEFS)" -rd "cells=$(TOP_GDS_CELLS)" -rd layer_map=$(TOP_LAYER_MAP) \
	  -rd design=odell_bis -rd gds_file=$@ > $(ECO_DIR)/logs/eco_7_gds.log 2>&1 || (tail -20 $(ECO_DIR)/logs/eco_7_gds.log; exit 1)
	@tail -1 $(ECO_DIR)/logs/eco_7_gds.log

$(ECO_DIR)/reports/eco_7_summary.txt: $(ECO_DIR)/eco_7_summary.md5 $(ECO_DIR)/final/odell_bis.def
	python3 flow/eco/summary.py --start $(ECO_START)/final/odell_bis.def --final $(ECO_DIR)/final/odell_bis.def \
	  --fill 'sg13g2_fill_*' --report $(ECO_DIR)/reports/eco_7_summary.json --text $@ > /dev/null

# ==========================================================================
# Check on a bad input
# ==========================================================================

# The start's own netlist against the new one at the changed points must
# fail, since it still holds the old cones. Without a changed point there
# is no such input, and the check fails.
eco-diff-bad: $(ECO_DIR)/eco_2_cones.txt $(ECO_DIR)/eco_1_start.v $(if $(ECO_PATCH),$(ECO_DIR)/eco_3_plan.txt)
	@grep -q '^point ' $(ECO_DIR)/eco_2_cones.txt \
	  || { echo "eco-diff-bad: no changed point against the start, so no unpatched netlist to refuse"; exit 1; }
	@if python3 flow/eco/diff.py --old $(ECO_NEW_NETLIST) --new $(ECO_DIR)/eco_1_start.v $(ECO_CELLS) $(ECO_RENAME) \
	    --work $(ECO_DIR)/diff/bad --only $(ECO_DIR)/eco_2_cones.txt --expect none \
	    > $(ECO_DIR)/logs/eco_diff_bad.log 2>&1; then \
	  echo "eco-diff-bad: the comparison passed the unpatched netlist"; exit 1; \
	else \
	  tail -1 $(ECO_DIR)/logs/eco_diff_bad.log; echo "eco-diff-bad: the comparison refused it"; \
	fi
