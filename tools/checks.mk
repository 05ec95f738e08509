# ============================================================================
# checks.mk -- tool commands for the project's own checks
# ============================================================================
ifndef check_simulate

# Each is one shell command, so that a rule can follow it with its own
# failure line. All run on at most CHECK_THREADS threads.
CHECK_THREADS ?= 3

# $(call check_simulate,FILELIST,TOP,LOG): four-state simulation with the
# cells' path delays and timing checks off
check_simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
                 --build-threads $(CHECK_THREADS) -nospecify > $(3) 2>&1

# $(call check_layout,SCRIPT,LOG): a script of OpenROAD commands
check_layout = $(LAYOUT) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1

endif
