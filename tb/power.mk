# ==========================================================================
# power.mk -- power breakdown and load duty of the workload run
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
