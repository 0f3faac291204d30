# The bench's late_pads run at each lane count, for the top Makefile.
# BENCH_LANES_RUN, the simulator's command line for one lane count, comes
# from tools/tools.mk, and BUDGET_BENCH_LANES from scripts/budgets.mk.

BENCH_LANES_DIR ?= $(BUILD)/bench_lanes
BENCH_LANE_COUNTS ?= 3 4 5
BENCH_LANES_FILES := $(RTL_FILES) $(wildcard rtl/models/*.sv) tb/ite_tb_pkg.sv tb/ite_tb.sv

# A missing command line or budget fails the target rather than skipping it.
define bench_lanes_setup
test -n '$(strip $(call BENCH_LANES_RUN,x,3))' || { echo "$@: BENCH_LANES_RUN is not set"; exit 1; }; \
test -n '$(BUDGET_BENCH_LANES)' || { echo "$@: BUDGET_BENCH_LANES is not set"; exit 1; }; \
mkdir -p $(BENCH_LANES_DIR); \
printf '%s\n' $(abspath $(BENCH_LANES_FILES)) > $(BENCH_LANES_DIR)/files.f
endef

.PHONY: bench-lanes bench-lanes-case

# Each run must end in BENCH PASS, within the ch_in bound of the bench.
bench-lanes:
	@$(bench_lanes_setup)
	@failed=0; \
	for lanes in $(BENCH_LANE_COUNTS); do \
	    log=$(BENCH_LANES_DIR)/late_pads_$$lanes.log; \
	    $(TIMED_RUN) --name "late_pads at $$lanes lanes" --budget $(BUDGET_BENCH_LANES) --log $$log -- \
	        $(call BENCH_LANES_RUN,$(BENCH_LANES_DIR)/files.f,$$lanes) +test=late_pads; \
	    status=$$?; \
	    echo "$$lanes lanes: $$(grep -m 1 '^FIGURE ch_in_stall_cycles' $$log) $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	    if test $$status -ne 0 || test "$$(tail -n 1 $$log)" != "BENCH PASS"; then \
	        echo "bench-lanes: late_pads at $$lanes lanes FAILED, see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# The bad case: three lanes with ch_in_ready allowed low for one cycle at
# most. Their stalls last longer, so the run must fail on that bound.
bench-lanes-case:
	@$(bench_lanes_setup)
	@log=$(BENCH_LANES_DIR)/late_pads_case.log; \
	$(TIMED_RUN) --name "late_pads at 3 lanes, ch_in bound 1" --budget $(BUDGET_BENCH_LANES) --log $$log -- \
	    $(call BENCH_LANES_RUN,$(BENCH_LANES_DIR)/files.f,3) +test=late_pads +ch_in_stall_bound=1; \
	status=$$?; \
	if test $$status -eq 0 || ! grep -q '^BENCH FAIL: .*ch_in_ready low for 2 cycles with a beat waiting, above the bound of 1' $$log; then \
	    echo "case ch_in bound of 1 was not caught: status $$status, see $$log"; exit 1; fi; \
	echo "case ch_in bound of 1 caught: $$(grep -m 1 'above the bound of 1' $$log)"
