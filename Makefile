# ==========================================================================
# Makefile -- Odell-BIS flow, views and checks
# ==========================================================================

SHELL     := /bin/bash

# A stage that fails after writing its database must not leave it looking
# finished to the next make.
.DELETE_ON_ERROR:

.PHONY: FORCE ci ci-steps ci-function ci-function-top ci-function-view ci-grade-top ci-grade-view signoff view-ci view-synth view-floorplan view-gpl view-place view-spares view-cts view-route view-equiv \
        view-early view-picture view-abstract view-abstract-138 view-signoff check-floorplan check-floorplan-bad

# ==========================================================================
# Continuous integration
# ==========================================================================

# Sign-off of the sources, the bench, its coverage and its mutants at both
# levels, the bench runs that sign-off plays only after another run, a
# slice of the seed regression with every named case, resetupper on release
# 1.2's RTL and strobereset on release 1.3's, alone and inside the
# sign-off runs that hold them, which must fail, the runs of release 1.8's
# mends and the FIFO reset probe on release 1.7's RTL, which must fail too,
# the runs that must fail on
# the top's surviving mutants, the model checks of the
# crossing wrappers, the partition's flow through placement with its proof
# against the RTL and its floorplan checks, the early sign-off of both
# levels' constraints, the project's own checks on their bad
# inputs, the bench's refusal of clock periods that the specification does
# not allow, the crossing run on a copy of the RTL with a fault that only
# the first fall of rst_n shows, and speed grade 138's sources, design
# descriptions and bench at both levels.
#
# The steps are independent but for the builds they share, so they run
# CI_JOBS at a time, each with its own threads pinned (4 for the simulator,
# the router and the timer). Each step's output is printed whole when it ends.
CI_JOBS ?= 4

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-steps
	@echo "ci: every step passed"

ci-steps: ci-function-top ci-function-view bench-signoff-list bench-ci seeds-ci resetupper-bad strobereset-bad \
    waitstop-resetupper-bad drift-strobereset-bad release-1.7-bad mutants-bad formal formal-bad lib-sim lib-sim-bad view-ci view-abstract \
    top-early checks-bad grade-designs-check grade-designs-check-bad bench-periods-bad \
    powerup-reset-bad ci-grade-top ci-grade-view bench-signoff-list-138

ci-function: ci-function-top ci-function-view

ci-function-top:
	signoff run signoff/odell_bis.toml --only lock,design,bench,coverage,mutants --out build/signoff/odell_bis.function

ci-function-view:
	signoff run signoff/bis_view.toml --only lock,design,bench,coverage,mutants --out build/signoff/bis_view.function

# Speed grade 138: its sources and its bench at the grade's periods
ci-grade-top:
	signoff run signoff/odell_bis_138.toml --only lock,design,bench --out build/signoff/odell_bis_138.ci

ci-grade-view:
	signoff run signoff/bis_view_138.toml --only lock,design,bench --out build/signoff/bis_view_138.ci

# ==========================================================================
# Speed grade 138
# ==========================================================================

# The grade's design descriptions are made from the 115.2 MHz grade's by
# scripts/grade_design.py. The check fails when a committed one differs
# from the script's output, and its bad case changes one period in a copy.
GRADE_DESIGNS     := designs/odell_bis_138.json designs/bis_view_138.json
GRADE_BENCH_ARGS  := +cam_period_ns=10.850 +host_period_ns=8.333
GRADE_BAD_DIR     := build/checks/bad/grade_designs

.PHONY: grade-designs grade-designs-check grade-designs-check-bad bench-signoff-list-138

grade-designs:
	python3 scripts/grade_design.py

grade-designs-check:
	@python3 scripts/grade_design.py --check

grade-designs-check-bad:
	@rm -rf $(GRADE_BAD_DIR) && mkdir -p $(GRADE_BAD_DIR)/designs
	@cp $(GRADE_DESIGNS) $(GRADE_BAD_DIR)/designs/
	@sed -i '0,/"period_ns": 7.233/s//"period_ns": 7.5/' $(GRADE_BAD_DIR)/designs/odell_bis_138.json
	@python3 scripts/grade_design.py --check --target $(GRADE_BAD_DIR) > $(GRADE_BAD_DIR)/check.log 2>&1; \
	$(call check_refused,$@,$(GRADE_BAD_DIR)/check.log,FAIL $(GRADE_BAD_DIR)/designs/odell_bis_138.json differs)

# The bench runs of the grade's designs, which carry the grade's periods.
bench-signoff-list-138:
	@$(MAKE) --no-print-directory bench-signoff-list SIGNOFF_DESIGNS="$(GRADE_DESIGNS)" SIGNOFF_EXTRA_ARGS="$(GRADE_BENCH_ARGS)"

# ==========================================================================
# Sign-off of every level
# ==========================================================================

# From a clean checkout: the partition to GDS and its whole sign-off, then
# the top with the routed partitions and its whole sign-off, then the
# project's own checks on the routed views. It runs outside CI.
# SIGNOFF_FLAGS=--record writes each level's main figures to runs/.
SIGNOFF_FLAGS ?=

# The checks run in a make of their own, which finds the routed views that
# the sign-off runs have just built.
signoff: view-signoff top-signoff
	$(MAKE) checks
	@echo "signoff: every level and check has run"

# The partition's part: the flow through global placement and its proof
# against the RTL, the placed partition against the floorplan targets, and
# the early sign-off of its constraints.

view-ci: view-gpl view-equiv view-place check-floorplan check-floorplan-bad view-early

# ==========================================================================
# Start of the top's ECO
# ==========================================================================

# The ECO patches an earlier routed top. That commit is unpacked by
# `git archive` into a folder named by its hash and built there with its own
# Makefile, so the repository's history must reach it. The folder gets a
# .git file that leads to this repository, since a commit whose make builds
# a patched release in turn (ee9c630 builds 1.3, which builds 1.2) points
# GIT_DIR at its own .git. Release 1.0 and 1.2
# are the routed tops that `make top-route` leaves in build/odell_bis.
# Release 1.3 is release 1.2 patched by that commit's own `make eco`, which
# builds release 1.2 from c321fc2 in turn. The start of this release is 1.3.
ECO_START_COMMIT := 8c3df5e
ECO_START_ROOT   := build/eco-start

# A name that git does not know keeps its own folder, whose rule then fails.
eco_commit     = $(or $(shell git rev-parse --verify --quiet '$(1)^{commit}' 2> /dev/null),$(1))
ECO_START_SHA := $(call eco_commit,$(ECO_START_COMMIT))

RELEASE_1_0_SHA := $(call eco_commit,6b0bc20)
RELEASE_1_2_SHA := $(call eco_commit,c321fc2)
RELEASE_1_3_SHA := $(call eco_commit,8c3df5e)
RELEASE_1_4_SHA := $(call eco_commit,ee9c630)

# The routed top and the partition views it was built with
ECO_START_FILES := odell_bis/6_1_final.odb odell_bis/final/odell_bis.def odell_bis/final/odell_bis.gds \
                   odell_bis/synth.v bis_view/abstract/bis_view.lef \
                   $(foreach corner,slow typ fast,bis_view/abstract/bis_view_$(corner).lib) bis_view/final/bis_view.gds

.PHONY: eco-start release-1.0 release-1.2 release-1.3 release-1.4 release-1.4-views
.PRECIOUS: $(ECO_START_ROOT)/%/src/Makefile

$(ECO_START_ROOT)/%/src/Makefile:
	@git rev-parse --verify --quiet '$*^{commit}' > /dev/null \
	  || { echo "eco start: $* is no commit of this repository"; exit 1; }
	rm -rf $(@D) $(@D).new && mkdir -p $(@D).new
	git archive $* | tar -x -m -C $(@D).new
	echo "gitdir: $$(git rev-parse --absolute-git-dir)" > $(@D).new/.git
	mv $(@D).new $(@D)

# The commit's own content stamps decide what its make redoes, and it takes
# no settings from this make.
$(addprefix $(ECO_START_ROOT)/%/src/build/,$(ECO_START_FILES)): $(ECO_START_ROOT)/%/src/Makefile
	MAKEFLAGS= MFLAGS= $(MAKE) -C $(ECO_START_ROOT)/$*/src top-route > $(ECO_START_ROOT)/$*/build.log 2>&1 \
	  || (tail -30 $(ECO_START_ROOT)/$*/build.log; exit 1)
	@tail -4 $(ECO_START_ROOT)/$*/build.log

# A patched release is built by its own `make view-route eco`, which unpacks
# its start with git, so GIT_DIR points it at this repository. Its ECO reads
# the partition's GDS, which its own make signoff had built before. Its routed top is then
# laid out under patched/ as a routed top folder: the final database,
# synth.v, final/ and the partition's build, with the spares that it renamed.
PATCHED_FILES := odell_bis/6_1_final.odb odell_bis/synth.v odell_bis/final odell_bis/rename.txt bis_view

$(addprefix $(ECO_START_ROOT)/%/patched/,$(PATCHED_FILES)) &: $(ECO_START_ROOT)/%/src/Makefile
	GIT_DIR=$(abspath .git) MAKEFLAGS= MFLAGS= $(MAKE) -C $(ECO_START_ROOT)/$*/src view-route eco \
	  > $(ECO_START_ROOT)/$*/build.log 2>&1 || (tail -30 $(ECO_START_ROOT)/$*/build.log; exit 1)
	@tail -4 $(ECO_START_ROOT)/$*/build.log
	rm -rf $(ECO_START_ROOT)/$*/patched && mkdir -p $(ECO_START_ROOT)/$*/patched/odell_bis
	ln -s ../../src/build/odell_bis/eco/eco_7_final.odb $(ECO_START_ROOT)/$*/patched/odell_bis/6_1_final.odb
	ln -s ../../src/build/odell_bis/synth.v $(ECO_START_ROOT)/$*/patched/odell_bis/synth.v
	ln -s ../../src/build/odell_bis/eco/final $(ECO_START_ROOT)/$*/patched/odell_bis/final
	ln -s ../../src/build/odell_bis/eco/eco_3_rename.txt $(ECO_START_ROOT)/$*/patched/odell_bis/rename.txt
	ln -s ../src/build/bis_view $(ECO_START_ROOT)/$*/patched/bis_view

# Sign-off's frozen check and the layer comparison read release 1.3's
# routed top under build/release-1.3, which links to the patched folder of
# its commit. `make release-1.0` and `make release-1.2` link the folders of
# their commits likewise. A folder left there by an older make is removed.
# $(call release_link,NAME,TARGET)
release_link = @if [ "$$(readlink build/$(1))" != $(2) ]; then \
	  rm -rf build/$(1) && ln -s $(2) build/$(1); fi

release-1.0: $(addprefix $(ECO_START_ROOT)/$(RELEASE_1_0_SHA)/src/build/,$(ECO_START_FILES))
	$(call release_link,release-1.0,eco-start/$(RELEASE_1_0_SHA))

release-1.2: $(addprefix $(ECO_START_ROOT)/$(RELEASE_1_2_SHA)/src/build/,$(ECO_START_FILES))
	$(call release_link,release-1.2,eco-start/$(RELEASE_1_2_SHA))

release-1.3: $(addprefix $(ECO_START_ROOT)/$(RELEASE_1_3_SHA)/patched/,$(PATCHED_FILES))
	$(call release_link,release-1.3,eco-start/$(RELEASE_1_3_SHA)/patched)

# Release 1.4 is release 1.3 patched by ee9c630's own `make eco`, which
# builds release 1.3 and 1.2 in turn. Its top GDS must be the one that
# release 1.4 handed off, and the views table that the layout of this
# release keeps (flow/views_1_4.txt) is written again from it and must equal
# the committed one. RELEASE_1_4_DIR can name another build of the release.
RELEASE_1_4_DIR        ?= build/release-1.4
RELEASE_1_4_GDS_SHA256 := 25970b3ef72c5065c8e16ab1d3f230833127cc0946eb3e29dfaac7581d59eae9
RELEASE_1_4_VIEWS      := build/checks/views_1_4.txt

release-1.4: $(addprefix $(ECO_START_ROOT)/$(RELEASE_1_4_SHA)/patched/,$(PATCHED_FILES))
	$(call release_link,release-1.4,eco-start/$(RELEASE_1_4_SHA)/patched)
	$(MAKE) --no-print-directory release-1.4-views

release-1.4-views:
	@echo "$(RELEASE_1_4_GDS_SHA256)  $(RELEASE_1_4_DIR)/odell_bis/final/odell_bis.gds" | sha256sum --check --quiet \
	  || { echo "release-1.4: $(RELEASE_1_4_DIR)/odell_bis/final/odell_bis.gds is not release 1.4's top GDS"; exit 1; }
	@echo "release-1.4: top GDS SHA-256 $(RELEASE_1_4_GDS_SHA256)"
	@mkdir -p $(dir $(RELEASE_1_4_VIEWS))
	@$(call views_run,--top-def $(RELEASE_1_4_DIR)/odell_bis/final/odell_bis.def \
	  --view-def $(RELEASE_1_4_DIR)/bis_view/final/bis_view.def --write $(RELEASE_1_4_VIEWS) $(VIEWS_HEADER))
	@diff $(VIEWS_TABLE) $(RELEASE_1_4_VIEWS) > $(RELEASE_1_4_VIEWS).diff \
	  || { head -20 $(RELEASE_1_4_VIEWS).diff; echo "release-1.4: $(VIEWS_TABLE) differs from the table written anew"; exit 1; }
	@echo "release-1.4: $(VIEWS_TABLE) equals the table written anew from $(RELEASE_1_4_DIR)"

ifeq ($(ECO_START_SHA),$(RELEASE_1_3_SHA))
ECO_START_TOP := $(ECO_START_ROOT)/$(ECO_START_SHA)/patched/odell_bis
eco-start: release-1.3
else
ECO_START_TOP := $(ECO_START_ROOT)/$(ECO_START_SHA)/src/build/odell_bis
eco-start: $(addprefix $(ECO_START_ROOT)/$(ECO_START_SHA)/src/build/,$(ECO_START_FILES))
endif

ifndef ECO_START_DIR
eco: eco-start
endif

# ==========================================================================
# View partition: files
# ==========================================================================

VIEW_DIR    := build/bis_view
VIEW_CONFIG := flow/view/config.tcl
VIEW_RTL    := rtl/bis_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/view/*.sv))
VIEW_SDC    := constraints/bis_view_func.sdc constraints/bis_view_shift.sdc constraints/bis_view_common.sdc
VIEW_BASE   := flow/common/platform.tcl flow/common/load.tcl flow/common/modes.tcl tools/pnr_hooks.tcl $(VIEW_CONFIG) $(VIEW_SDC)

PDK_REF       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_CELL_LIB = $(PDK_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEW_SRAM_LIB = $(PDK_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The routed top that sign-off, the checks and the hand-off read. Release
# 1.5 lays both levels out again, so it is the whole flow's own routed top.
# The ECO of flow/eco still patches the routed top of ECO_START_COMMIT.
TOP_FINAL    := build/odell_bis/final
TOP_FINAL_DB := build/odell_bis/6_1_final.odb

include tools/tools.mk
-include tools/top.mk
-include tools/equiv.mk
-include tb/Makefile.inc
-include tb/power.mk
-include formal/Makefile.inc
-include scripts/Makefile.inc
-include flow/handoff/Makefile.inc
-include flow/eco/Makefile.inc

# ==========================================================================
# Content stamps
# ==========================================================================

# A stage reruns when the content of its inputs changes, not their dates,
# since a fresh checkout dates every file anew. Each stamp holds the sums of
# the stage's own inputs and of the stamp before it.
define content_stamp
$(1): $(3) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$(notdir $$@)"; fi
endef

$(VIEW_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@echo $(VIEW_RTL) | tr ' ' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,$(VIEW_DIR)/1_synth.md5,$(VIEW_RTL) tools/synth_view.tcl $(VIEW_BASE),$(VIEW_DIR)/rtl.f))
$(eval $(call content_stamp,$(VIEW_DIR)/2_1_floorplan.md5,flow/view/floorplan.tcl $(VIEW_BASE),$(VIEW_DIR)/1_synth.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/2_2_scan.md5,flow/common/scan_replace.tcl $(VIEW_BASE),$(VIEW_DIR)/2_1_floorplan.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/2_3_pdn.md5,flow/view/pdn.tcl $(VIEW_BASE),$(VIEW_DIR)/2_2_scan.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/3_1_gpl.md5,flow/common/global_place.tcl $(VIEW_BASE),$(VIEW_DIR)/2_3_pdn.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/3_2_stitch.md5,flow/common/scan_stitch.tcl flow/common/check_stage.tcl $(VIEW_BASE),$(VIEW_DIR)/3_1_gpl.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/3_3_place.md5,flow/common/detail_place.tcl flow/common/scan_enable_tree.tcl flow/common/report_timing.tcl flow/common/check_stage.tcl $(VIEW_BASE),$(VIEW_DIR)/3_2_stitch.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/3_4_spares.md5,flow/common/spares.tcl $(VIEW_BASE),$(VIEW_DIR)/3_3_place.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/4_1_cts.md5,flow/view/clock_tree.tcl flow/common/report_timing.tcl flow/common/check_stage.tcl $(VIEW_BASE),$(VIEW_DIR)/3_4_spares.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/5_1_grt.md5,flow/common/global_route.tcl flow/common/report_timing.tcl $(VIEW_BASE),$(VIEW_DIR)/4_1_cts.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/5_2_route.md5,flow/common/detail_route.tcl flow/common/check_route.tcl $(VIEW_BASE),$(VIEW_DIR)/5_1_grt.md5))
$(eval $(call content_stamp,$(VIEW_DIR)/6_final.md5,flow/common/final.tcl flow/common/report_timing.tcl $(VIEW_BASE),$(VIEW_DIR)/5_2_route.md5))

# ==========================================================================
# View partition: stages
# ==========================================================================

# Stage rule: $(call view_stage,OUTPUT,SCRIPT,INPUT)
define view_stage
$(VIEW_DIR)/$(1): $(VIEW_DIR)/$(basename $(1)).md5 $(VIEW_DIR)/$(3)
	@mkdir -p $(VIEW_DIR)/logs
	$$(call pnr_stage,$(VIEW_CONFIG),$(2),$(VIEW_DIR)/logs/$(basename $(1)).log) \
	  || (tail -30 $(VIEW_DIR)/logs/$(basename $(1)).log; exit 1)
	@$$(call check_matches,$(VIEW_DIR)/logs/$(basename $(1)).log)
endef

$(eval $(call view_stage,2_1_floorplan.odb,flow/view/floorplan.tcl,1_synth.v))
$(eval $(call view_stage,2_2_scan.odb,flow/common/scan_replace.tcl,2_1_floorplan.odb))
$(eval $(call view_stage,2_3_pdn.odb,flow/view/pdn.tcl,2_2_scan.odb))
$(eval $(call view_stage,3_1_gpl.odb,flow/common/global_place.tcl,2_3_pdn.odb))
$(eval $(call view_stage,3_2_stitch.odb,flow/common/scan_stitch.tcl,3_1_gpl.odb))
$(eval $(call view_stage,3_3_place.odb,flow/common/detail_place.tcl,3_2_stitch.odb))
$(eval $(call view_stage,3_4_spares.odb,flow/common/spares.tcl,3_3_place.odb))
$(eval $(call view_stage,4_1_cts.odb,flow/view/clock_tree.tcl,3_4_spares.odb))
$(eval $(call view_stage,5_1_grt.odb,flow/common/global_route.tcl,4_1_cts.odb))
$(eval $(call view_stage,5_2_route.odb,flow/common/detail_route.tcl,5_1_grt.odb))

$(VIEW_DIR)/3_2_stitch.v: $(VIEW_DIR)/3_2_stitch.odb
$(VIEW_DIR)/3_2_scan_chains.txt: $(VIEW_DIR)/3_2_stitch.odb
$(VIEW_DIR)/3_3_place.def: $(VIEW_DIR)/3_3_place.odb
$(VIEW_DIR)/3_4_spares.def: $(VIEW_DIR)/3_4_spares.odb

# Routed views: database, DEF, netlist, constraints and parasitics by corner
VIEW_FINAL := $(VIEW_DIR)/final

$(VIEW_FINAL)/bis_view.odb $(VIEW_FINAL)/bis_view.def $(VIEW_FINAL)/bis_view.v &: $(VIEW_DIR)/6_final.md5 $(VIEW_DIR)/5_2_route.odb
	@mkdir -p $(VIEW_DIR)/logs $(@D)
	$(call pnr_stage,$(VIEW_CONFIG),flow/common/final.tcl,$(VIEW_DIR)/logs/6_final.log) \
	  || (tail -30 $(VIEW_DIR)/logs/6_final.log; exit 1)
	@$(call check_matches,$(VIEW_DIR)/logs/6_final.log)

# The GDS takes every cell's and SRAM's drawn layout from the kit.
KLAYOUT       := klayout -zz
PLATFORM_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PDK_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                 $(PDK_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
VIEW_LAYOUTS   = $(PDK_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(PDK_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

$(VIEW_FINAL)/bis_view.gds: $(VIEW_FINAL)/bis_view.def flow/common/merge_gds.py
	$(KLAYOUT) -r flow/common/merge_gds.py -rd design=bis_view -rd def_file=$< -rd gds_file=$@ \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(VIEW_LEFS)" -rd cells="$(VIEW_LAYOUTS)" \
	  > $(VIEW_DIR)/logs/6_gds.log 2>&1 || (tail -20 $(VIEW_DIR)/logs/6_gds.log; exit 1)
	@tail -1 $(VIEW_DIR)/logs/6_gds.log

view-synth:     $(VIEW_DIR)/1_synth.v
view-floorplan: $(VIEW_DIR)/2_3_pdn.odb
view-gpl:       $(VIEW_DIR)/3_2_stitch.odb
view-place:     $(VIEW_DIR)/3_3_place.odb
	@cat $(VIEW_DIR)/reports/3_3_place_slack.txt $(VIEW_DIR)/reports/3_3_place_cells.txt
view-spares:    $(VIEW_DIR)/3_4_spares.odb
	@grep -v '^island ' $(VIEW_DIR)/reports/3_4_spares.txt
view-cts:       $(VIEW_DIR)/4_1_cts.odb
view-route:     $(VIEW_FINAL)/bis_view.gds
	@cat $(VIEW_DIR)/reports/6_final_slack.txt

# ==========================================================================
# View partition: checks and views
# ==========================================================================

view-early: $(VIEW_DIR)/3_3_place.def
	signoff run signoff/bis_view.toml --early $< --out build/signoff/bis_view.early

# The whole sign-off of the routed partition, about 7 minutes on this size.
# Its decks and gate-level runs take much memory, so only one whole run may
# go at a time on a machine.
view-signoff: view-route
	@if pgrep -af "signoff run" | grep -v -e pgrep -e --only -e --early > /dev/null; then \
	  echo "view-signoff: another whole sign-off run is going; start this one after it"; exit 1; \
	fi
	signoff run signoff/bis_view.toml $(SIGNOFF_FLAGS) --out build/signoff/bis_view.full

view-picture: $(VIEW_FINAL)/bis_view.def
	FLOW_CONFIG=$(VIEW_CONFIG) DEF_IN=$< PICTURE_OUT=doc/bis_view_route.png \
	  $(PICTURE) -gui flow/common/picture.tcl > $(VIEW_DIR)/logs/picture.log 2>&1 || (tail -20 $(VIEW_DIR)/logs/picture.log; exit 1)
	@tail -2 $(VIEW_DIR)/logs/picture.log

VIEW_ABSTRACT := $(foreach corner,slow typ fast,$(VIEW_DIR)/abstract/bis_view_$(corner).lib)

view-abstract: $(VIEW_ABSTRACT)

$(VIEW_DIR)/abstract/bis_view_%.lib: $(VIEW_FINAL)/bis_view.odb flow/common/abstract.tcl constraints/bis_view_abstract.sdc constraints/bis_view_common.sdc
	@mkdir -p $(@D)
	ABSTRACT_CORNER=$* $(call pnr_stage,$(VIEW_CONFIG),flow/common/abstract.tcl,$(VIEW_DIR)/logs/abstract_$*.log)

# The partition's timing views at grade 138, written from the grade's
# abstract constraints for comparison with the 115.2 MHz views
VIEW_ABSTRACT_138 := $(foreach corner,slow typ fast,$(VIEW_DIR)/abstract_138/bis_view_$(corner).lib)

view-abstract-138: $(VIEW_ABSTRACT_138)

$(VIEW_DIR)/abstract_138/bis_view_%.lib: $(VIEW_FINAL)/bis_view.odb flow/common/abstract.tcl constraints/bis_view_138_abstract.sdc constraints/bis_view_common.sdc
	@mkdir -p $(@D)
	ABSTRACT_GRADE=138 ABSTRACT_CORNER=$* $(call pnr_stage,$(VIEW_CONFIG),flow/common/abstract.tcl,$(VIEW_DIR)/logs/abstract_138_$*.log)

$(VIEW_DIR)/abstract/bis_view.lef: $(VIEW_DIR)/abstract/bis_view_slow.lib
$(foreach corner,slow typ fast,$(VIEW_DIR)/abstract/bis_view_$(corner)_insertion.tcl): \
  $(VIEW_DIR)/abstract/bis_view_%_insertion.tcl: $(VIEW_DIR)/abstract/bis_view_%.lib
	@test -f $@ || { echo "$@: not written with $<"; exit 1; }

# Floorplan check: the placed partition and its settings against the targets.
check-floorplan: $(VIEW_DIR)/3_3_place.def
	CHECK_CONFIG=$(VIEW_CONFIG) CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL)|passed'; \
	  exit $${PIPESTATUS[0]}

# The same check on settings with a wrong floorplan must fail.
check-floorplan-bad: $(VIEW_DIR)/3_3_place.def
	@if CHECK_CONFIG=tests/cases/floorplan_bad/config.tcl CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(VIEW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a wrong floorplan"; exit 1; \
	else \
	  grep -E '^FAIL' $(VIEW_DIR)/logs/check_floorplan_bad.log; echo "check-floorplan-bad: the check refused it"; \
	fi
