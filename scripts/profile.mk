# Lane and ch_in profile of the throughput runs, for the top Makefile. The
# profiling monitor is bound into the design here only, never in the bench's
# own file list, so the bench and its verdicts stay as sign-off runs them.

# PROFILE_SIM, the simulator's command line, comes from tools/tools.mk.
PROFILE_DIR ?= $(BUILD)/profile
PROFILE_TESTS ?= workload mixed_lines
PROFILE_FILES := $(RTL_FILES) $(wildcard rtl/models/*.sv) tb/ite_tb_pkg.sv tb/ite_tb.sv tb/ite_lane_profile.sv

.PHONY: profile

# Each run must pass and print at least one window, or the target fails.
profile:
	@mkdir -p $(PROFILE_DIR)
	@printf '%s\n' $(PROFILE_FILES) > $(PROFILE_DIR)/files.f
	@for test in $(PROFILE_TESTS); do \
	    $(PROFILE_SIM) -f $(PROFILE_DIR)/files.f --top ite_tb +test=$$test +profile +period_ns=1.111 \
	        > $(PROFILE_DIR)/$$test.log 2>&1; \
	    tail -n 1 $(PROFILE_DIR)/$$test.log | grep -q '^BENCH PASS' \
	        || { echo "profile: $$test did not pass"; exit 1; }; \
	    grep -q '^PROFILE pass 1:' $(PROFILE_DIR)/$$test.log \
	        || { echo "profile: $$test formed no window"; exit 1; }; \
	    echo "=== $$test"; grep -E '^(PROFILE|FIGURE)' $(PROFILE_DIR)/$$test.log; \
	done
