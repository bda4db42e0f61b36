# ==========================================================================
# power.mk -- power breakdown, load duty and clock gate duty
# ==========================================================================

.PHONY: power-breakdown power-duty

POWER_DIR     := build/power
POWER_SIGNOFF ?= build/signoff
POWER_LEVELS  := $(POWER_SIGNOFF)/bis_view.full $(POWER_SIGNOFF)/odell_bis.full
POWER_BIN     := $(POWER_DIR)/obj/Vodell_bis_tb
POWER_LOG     := $(POWER_DIR)/workload.log
POWER_TABLES  ?= runs
POWER_JOIN    := $(if $(filter 2,$(words $(wildcard $(POWER_LEVELS)))),power-breakdown)

# ==========================================================================
# Sign-off power by group, unit and clock
# ==========================================================================

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_LEVELS) --out $(POWER_DIR)/breakdown > /dev/null
	@echo "power-breakdown: $(POWER_DIR)/breakdown/power_breakdown.txt"

# ==========================================================================
# Load duty
# ==========================================================================

# The bench of `make bench` with the probe bound in, run as sign-off runs
# its workload. The power columns come from the sign-off folders when both
# are there.
$(POWER_BIN): $(BENCH_DEPS) tb/power_duty.sv
	mkdir -p $(POWER_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(POWER_DIR)/obj -f $(BENCH_RTL) $(BENCH_SRC) tb/power_duty.sv \
	  > $(POWER_DIR)/build.log 2>&1 || (tail -40 $(POWER_DIR)/build.log; exit 1)
	touch $@

power-duty: $(POWER_BIN) $(POWER_JOIN)
	$(POWER_BIN) $(BENCH_ARGS_workload) +period_ns=$(BENCH_PERIOD) > $(POWER_LOG) 2>&1 \
	  || (tail -20 $(POWER_LOG); exit 1)
	@grep -qx 'BENCH PASS' $(POWER_LOG) && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(POWER_LOG) \
	  || { tail -20 $(POWER_LOG); echo "power-duty: the workload run failed"; exit 1; }
	python3 tb/power_duty.py $(POWER_LOG) --out $(POWER_TABLES) --run "$(BENCH_ARGS_workload)" \
	  $(if $(POWER_JOIN),--breakdown $(POWER_DIR)/breakdown)

# ==========================================================================
# Clock gate duty over the sign-off runs
# ==========================================================================

# Every sign-off run of design.json and the three runs of `make bench` that
# sign-off does not take yet, each with the probe bound in. The table has
# one row per gate and run. A failed run, a gate without a row, a probe
# line that does not parse or a sign-off run left out fails the target.
.PHONY: gate-duty gate-duty-bad

GATE_DIR   := build/gates
GATE_COUNT := 123
GATE_RUNS  := $(BENCH_SIGNOFF_RUNS)
GATE_TABLE  = python3 tb/power_duty.py --gates "$(GATE_RUNS)" --args $(BENCH_DIR)/run-args.txt \
              --signoff design.json --count $(GATE_COUNT)

gate-duty: $(POWER_BIN) $(BENCH_DIR)/run-args.txt
	@mkdir -p $(GATE_DIR)
	@status=0; \
	for run in $(GATE_RUNS); do \
	  args=$$(sed -n "s/^$$run //p" $(BENCH_DIR)/run-args.txt); \
	  $(POWER_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(GATE_DIR)/$$run.log 2>&1 \
	    || { echo "gate-duty: $$run stopped ($(GATE_DIR)/$$run.log)"; status=1; }; \
	done; \
	exit $$status
	@$(GATE_TABLE) --logs $(GATE_DIR) --out $(POWER_TABLES) > $(GATE_DIR)/summary.txt; \
	status=$$?; cat $(GATE_DIR)/summary.txt; exit $$status

# The table must refuse a run that failed, a gate without a row and a
# probe line cut short.
gate-duty-bad: $(POWER_BIN) $(BENCH_DIR)/run-args.txt
	@test -s $(GATE_DIR)/workload.log || { echo "gate-duty-bad: run make gate-duty first"; exit 1; }
	@rm -rf $(GATE_DIR)/bad && mkdir -p $(GATE_DIR)/bad/failed $(GATE_DIR)/bad/missing $(GATE_DIR)/bad/cut
	@sed 's/^BENCH PASS$$/BENCH FAIL/' $(GATE_DIR)/workload.log > $(GATE_DIR)/bad/failed/workload.log
	@sed '/^GATE duty .*u_view2\.u_warp\.u_gate_far /d' $(GATE_DIR)/workload.log > $(GATE_DIR)/bad/missing/workload.log
	@sed '/^GATE duty .*u_row_out\.u_gate_state /s/ | .*//' $(GATE_DIR)/workload.log > $(GATE_DIR)/bad/cut/workload.log
	@for bad in failed missing cut; do \
	  if python3 tb/power_duty.py --gates workload --args $(BENCH_DIR)/run-args.txt --count $(GATE_COUNT) \
	       --logs $(GATE_DIR)/bad/$$bad --out $(GATE_DIR)/bad/$$bad; then \
	    echo "gate-duty-bad: the $$bad log was taken"; exit 1; \
	  fi; \
	done
	@echo "gate-duty-bad: every bad log refused"
