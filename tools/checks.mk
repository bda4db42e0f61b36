# ==========================================================================
# checks.mk -- simulator command of the project's own checks
# ==========================================================================

# Four-state run: $(call four_state_run,FILE_LIST,TOP,LOG)
# Every register starts at X, the kit models run untimed, and the run exits
# 1 on $error or a failed assertion.
four_state_run = poppy sim -f $(1) --top $(2) -nospecify --seed 1 --threads 1 > $(3) 2>&1
