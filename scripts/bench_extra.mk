# Runs of the bench outside design.json's list, for the top Makefile.
# Sign-off's bench check takes at most 12 runs, and design.json lists 12, so
# the tests of the interface rules and the lane counts run here on the RTL.
# BENCH_RUN and BENCH_LANES_RUN, the simulator's command lines, come from
# tools/tools.mk, and BUDGET_BENCH_LANES from scripts/budgets.mk.

BENCH_EXTRA_DIR ?= $(BUILD)/bench_extra
BENCH_RULE_TESTS := idle_rules reset_commit reset_read
BENCH_LANE_COUNTS ?= 3 4 5
BENCH_EXTRA_FILES := $(RTL_FILES) $(wildcard rtl/models/*.sv) tb/ite_tb_pkg.sv tb/ite_tb.sv

# A missing command line or budget fails the target rather than skipping it.
define bench_extra_setup
test -n '$(strip $(call BENCH_RUN,x))' || { echo "$@: BENCH_RUN is not set"; exit 1; }; \
test -n '$(strip $(call BENCH_LANES_RUN,x,3))' || { echo "$@: BENCH_LANES_RUN is not set"; exit 1; }; \
test -n '$(BUDGET_BENCH_LANES)' || { echo "$@: BUDGET_BENCH_LANES is not set"; exit 1; }; \
mkdir -p $(BENCH_EXTRA_DIR); \
printf '%s\n' $(abspath $(BENCH_EXTRA_FILES)) > $(BENCH_EXTRA_DIR)/files.f
endef

# $(call bench_extra_run,NAME,COMMAND) runs one test into NAME.log and
# fails it unless the log ends in BENCH PASS.
define bench_extra_run
log=$(BENCH_EXTRA_DIR)/$(1).log; \
$(TIMED_RUN) --name "$(1)" --budget $(BUDGET_BENCH_LANES) --log $$log -- $(2); \
status=$$?; \
echo "$(1): $$(grep '^FIGURE ch_in_stall_cycles\|^FIGURE reg_ack_cycles' $$log | tr '\n' ' ')$$(grep -m 1 '^BENCH FAIL' $$log)"; \
if test $$status -ne 0 || test "$$(tail -n 1 $$log)" != "BENCH PASS"; then \
    echo "$(1) FAILED, see $$log"; failed=1; fi
endef

.PHONY: bench-rules bench-lanes bench-lanes-case bench-release-case

# the tests of the idle rules, of idle after reset and of a register read
# cut by rst_n, at four lanes
bench-rules:
	@$(bench_extra_setup)
	@failed=0; \
	for test in $(BENCH_RULE_TESTS); do \
	    $(call bench_extra_run,$$test,$(call BENCH_RUN,$(BENCH_EXTRA_DIR)/files.f) +test=$$test); \
	done; \
	test $$failed -eq 0

# late_pads at each lane count, within the ch_in bound of the bench
bench-lanes:
	@$(bench_extra_setup)
	@failed=0; \
	for lanes in $(BENCH_LANE_COUNTS); do \
	    $(call bench_extra_run,late_pads_$$lanes,$(call BENCH_LANES_RUN,$(BENCH_EXTRA_DIR)/files.f,$$lanes) +test=late_pads); \
	done; \
	test $$failed -eq 0

# The bad case: three lanes with ch_in_ready allowed low for one cycle at
# most. Their stalls last longer, so the run must fail on that bound.
bench-lanes-case:
	@$(bench_extra_setup)
	@log=$(BENCH_EXTRA_DIR)/late_pads_case.log; \
	$(TIMED_RUN) --name "late_pads at 3 lanes, ch_in bound 1" --budget $(BUDGET_BENCH_LANES) --log $$log -- \
	    $(call BENCH_LANES_RUN,$(BENCH_EXTRA_DIR)/files.f,3) +test=late_pads +ch_in_stall_bound=1; \
	status=$$?; \
	if test $$status -eq 0 || ! grep -q '^BENCH FAIL: .*ch_in_ready low for 2 cycles with a beat waiting, above the bound of 1' $$log; then \
	    echo "case ch_in bound of 1 was not caught: status $$status, see $$log"; exit 1; fi; \
	echo "case ch_in bound of 1 caught: $$(grep -m 1 'above the bound of 1' $$log)"

# The faults that these tests were written for, on release 1.4's RTL: the
# RTL of RELEASE_14 (release 1.3's sources) with ECO 1's patch applied, taken
# from the repository's history. Each test must fail there for its own
# fault. Outside CI, since a checkout for CI may hold no history.
RELEASE_14 := 0d3fa33
RELEASE_14_DIR := $(BENCH_EXTRA_DIR)/release_14
bench-release-case:
	@$(bench_extra_setup)
	@rm -rf $(RELEASE_14_DIR) && mkdir -p $(RELEASE_14_DIR)/rtl/models
	@for file in $$(git ls-tree --name-only -r $(RELEASE_14) rtl); do \
	    git show $(RELEASE_14):$$file > $(RELEASE_14_DIR)/$$file || exit 1; done
	@patch --no-backup-if-mismatch --forward --reject-file=- -d $(RELEASE_14_DIR) -p1 < eco/ite_eco1.patch
	@git show $(RELEASE_14):design.json | $(PYTHON) -c 'import json, sys; \
	    print("\n".join("$(abspath $(RELEASE_14_DIR))/" + f for f in json.load(sys.stdin)["files"]))' > $(RELEASE_14_DIR)/files.f
	@ls $(abspath $(RELEASE_14_DIR))/rtl/models/*.sv >> $(RELEASE_14_DIR)/files.f
	@printf '%s\n' $(abspath tb/ite_tb_pkg.sv tb/ite_tb.sv) >> $(RELEASE_14_DIR)/files.f
	@failed=0; \
	for case in "idle_rules@refused initialize of .* wrote its node" \
	    "reset_commit@the first STATUS read that shows ready shows idle 0" \
	    "reset_read@cut by rst_n .* returned 00000000, expected .* and aborted is clear" \
	    "late_pads@ch_in_ready low for .* cycles with a beat waiting, above the bound of 16"; do \
	    test=$${case%%@*}; pattern=$${case#*@}; log=$(RELEASE_14_DIR)/$$test.log; \
	    if test $$test = late_pads; then command="$(call BENCH_LANES_RUN,$(RELEASE_14_DIR)/files.f,3)"; \
	    else command="$(call BENCH_RUN,$(RELEASE_14_DIR)/files.f)"; fi; \
	    $(TIMED_RUN) --name "$$test on release 1.4" --budget $(BUDGET_BENCH_LANES) --log $$log -- $$command +test=$$test; \
	    status=$$?; \
	    if test $$status -ne 0 && grep -q "^BENCH FAIL: .*$$pattern" $$log; then \
	        echo "case $$test on release 1.4 caught: $$(grep -m 1 "$$pattern" $$log | cut -c1-200)"; \
	    else \
	        echo "case $$test on release 1.4 was not caught: status $$status, see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0
