# Own checks of the final layout, included after flow/flow.mk

LAYOUT_CHECK_STAGE ?= 8_2_final
LAYOUT_CHECK_DIR ?= $(FLOW_DIR)/checks
LAYOUT_CHECK_THREADS ?= 2
LAYOUT_CHECK_OUTLINE ?= $(FLOW_DIR)/outline.txt
LAYOUT_CHECK_DEF = $(FLOW_DIR)/$(LAYOUT_CHECK_STAGE).def
LAYOUT_CHECK_ODB = $(FLOW_DIR)/$(LAYOUT_CHECK_STAGE).odb
LAYOUT_CHECK_NETLIST = $(FLOW_DIR)/$(LAYOUT_CHECK_STAGE).v
LAYOUT_CHECK_MODES := func shift flow
LAYOUT_CHECK_CORNERS := slow typical fast
SLVT_LIMIT_PCT := 32

# A trunk net may leave M6 and M7 only within this many microns of one of
# its own pins, for the via stack and the short jogs that line it up with
# the lower layers' tracks (about three M6 pitches and an enclosure).
TRUNK_LANDING_UM := 0.2

# The rule proofs and the clock checks run within their time budget (scripts/budgets.mk).
RULES_CHECK = $(TIMED_RUN) --name "rule proofs" --budget $(BUDGET_LAYOUT_CHECK) -- \
    $(FLOW_PYTHON) scripts/check_rules.py --settings flow/settings.tcl $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
    --landing $(TRUNK_LANDING_UM)
ROUTED_CLOCK_CHECK = $(TIMED_RUN) --name "clock check $(2) $(3)" --budget $(BUDGET_LAYOUT_CHECK) -- \
    env $(FLOW_ENV) FLOW_SDC=$(abspath flow/constraints/ite_$(2).sdc) FLOW_CORNER=$(3) \
    FLOW_THREADS=$(LAYOUT_CHECK_THREADS) FLOW_CHECK_DB=$(abspath $(1)) FLOW_CLOCK_REPORT=$(abspath $(4)) \
    $(PNR) flow/scripts/8_4_clock_check.tcl
SLVT_CHECK = $(FLOW_PYTHON) scripts/cell_count.py --max-slvt-pct $(SLVT_LIMIT_PCT)

# One summary line from the cell counts
SLVT_SUMMARY = awk -v status=$(2) '$$1 == "standard" {cells = $$2} $$1 == "slvt_pct" {share = $$2} \
    END {if (share == "" || cells == "") {print "slvt: FAIL  no SLVT share read from $(1)"; exit} \
    printf "slvt: %s  %s %% of %s standard cells, limit $(SLVT_LIMIT_PCT) %%\n", status ? "FAIL" : "PASS", share, cells}'

.PHONY: layout-checks layout-checks-cases

# Every check runs, and the target fails at the end if any of them failed.
layout-checks: $(LAYOUT_CHECK_DEF) $(LAYOUT_CHECK_ODB) $(LAYOUT_CHECK_NETLIST)
	@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@failed=0; \
	$(RULES_CHECK) --floorplan-report $(LAYOUT_CHECK_OUTLINE) --report $(LAYOUT_CHECK_DIR)/rules.rpt $(LAYOUT_CHECK_DEF) \
	    > $(LAYOUT_CHECK_DIR)/rules.log 2>&1 || failed=1; \
	grep -E '^(trunk|padding|tracks|utilization): |^error|^time:' $(LAYOUT_CHECK_DIR)/rules.log; \
	for mode in $(LAYOUT_CHECK_MODES); do \
	    for corner in $(LAYOUT_CHECK_CORNERS); do \
	        $(call ROUTED_CLOCK_CHECK,$(LAYOUT_CHECK_ODB),$$mode,$$corner,$(LAYOUT_CHECK_DIR)/clock_$${mode}_$$corner.rpt) \
	            > $(LAYOUT_CHECK_DIR)/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	        grep '^time:' $(LAYOUT_CHECK_DIR)/clock_$${mode}_$$corner.log; \
	        grep '^clock check' $(LAYOUT_CHECK_DIR)/clock_$${mode}_$$corner.log \
	            || { echo "clock check $$mode $$corner FAILED: no result, see clock_$${mode}_$$corner.log"; failed=1; }; \
	    done; \
	done; \
	$(SLVT_CHECK) $(LAYOUT_CHECK_NETLIST) > $(LAYOUT_CHECK_DIR)/slvt.log 2>&1; status=$$?; \
	test $$status -eq 0 || failed=1; \
	$(call SLVT_SUMMARY,$(LAYOUT_CHECK_NETLIST),$$status) $(LAYOUT_CHECK_DIR)/slvt.log; \
	test $$failed -eq 0

# Each bad input must fail its own check for the planted fault: a rule
# case must end in a violation (status 1, or 2 where the input cannot be
# read) whose report names the fault, not in some other failure.
RULE_CASES := trunk_low_wire:trunk:1 padding_abutted:padding:1 tracks_signal_wire:tracks:1 tracks_supply_via:tracks:1 \
    layer_unknown:tracks:2
LAYOUT_CASE_DIR = $(LAYOUT_CHECK_DIR)/cases

layout-checks-cases: $(LAYOUT_CHECK_DEF) $(LAYOUT_CHECK_ODB)
	@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	@mkdir -p $(LAYOUT_CASE_DIR)
	@for entry in $(RULE_CASES); do \
	    IFS=: read name rule expected <<< "$$entry"; \
	    $(FLOW_PYTHON) tests/cases/layout_rule_case.py $$name $(LAYOUT_CHECK_DEF) $(LAYOUT_CASE_DIR)/$$name.def \
	        $(foreach lef,$(FLOW_LEFS),--lef $(lef)) > $(LAYOUT_CASE_DIR)/$$name.marker || exit 1; \
	    $(RULES_CHECK) --rules $$rule --report $(LAYOUT_CASE_DIR)/$$name.rpt $(LAYOUT_CASE_DIR)/$$name.def \
	        > $(LAYOUT_CASE_DIR)/$$name.log 2>&1; status=$$?; \
	    rm -f $(LAYOUT_CASE_DIR)/$$name.def; \
	    if test $$status -ne $$expected || ! grep -q -F -f $(LAYOUT_CASE_DIR)/$$name.marker $(LAYOUT_CASE_DIR)/$$name.rpt; then \
	        echo "case $$name was not caught: status $$status, expected $$expected and '$$(cat $(LAYOUT_CASE_DIR)/$$name.marker)'"; \
	        exit 1; fi; \
	    echo "case $$name caught: $$(grep -m 1 -F -f $(LAYOUT_CASE_DIR)/$$name.marker $(LAYOUT_CASE_DIR)/$$name.rpt | cut -c 1-160)"; \
	    grep '^time:' $(LAYOUT_CASE_DIR)/$$name.log; \
	done
	@$(RULES_CHECK) --rules utilization --floorplan-report tests/cases/outline_other_core.txt \
	    --report $(LAYOUT_CASE_DIR)/outline_other_core.rpt $(LAYOUT_CHECK_DEF) > $(LAYOUT_CASE_DIR)/outline_other_core.log 2>&1; \
	    status=$$?; \
	    if test $$status -ne 1 || ! grep -q 'um2 at the floorplan' $(LAYOUT_CASE_DIR)/outline_other_core.rpt; then \
	        echo "case outline_other_core was not caught: status $$status"; exit 1; fi; \
	    echo "case outline_other_core caught: $$(grep -m 1 'um2 at the floorplan' $(LAYOUT_CASE_DIR)/outline_other_core.rpt)"; \
	    grep '^time:' $(LAYOUT_CASE_DIR)/outline_other_core.log
	@$(FLOW_ENV) FLOW_CASE_FROM=$(abspath $(LAYOUT_CHECK_ODB)) FLOW_CHECK_DB=$(abspath $(LAYOUT_CASE_DIR))/clock_late_register.odb \
	    $(PNR) tests/cases/clock_late_register.tcl > $(LAYOUT_CASE_DIR)/clock_late_register.edit.log 2>&1 \
	    || { tail -n 5 $(LAYOUT_CASE_DIR)/clock_late_register.edit.log; exit 1; }
	@register=$$(sed -n 's/^case: \(.*\) behind .*/\1/p' $(LAYOUT_CASE_DIR)/clock_late_register.edit.log | tr -d '\\'); \
	    test -n "$$register" || { echo "case clock_late_register: no register named by the edit"; exit 1; }; \
	    if $(call ROUTED_CLOCK_CHECK,$(LAYOUT_CASE_DIR)/clock_late_register.odb,func,slow,$(LAYOUT_CASE_DIR)/clock_late_register.rpt) \
	        > $(LAYOUT_CASE_DIR)/clock_late_register.log 2>&1; then \
	        echo "case clock_late_register passed the clock check"; exit 1; fi; \
	    if ! grep -q -F "latest $$register/CLK" $(LAYOUT_CASE_DIR)/clock_late_register.log \
	        || ! grep -q '^check: clk: skew' $(LAYOUT_CASE_DIR)/clock_late_register.log; then \
	        echo "case clock_late_register failed, but not on the late register's skew"; exit 1; fi; \
	    echo "case clock_late_register caught: $$(grep '^check: clk: skew' $(LAYOUT_CASE_DIR)/clock_late_register.log)"; \
	    grep '^time:' $(LAYOUT_CASE_DIR)/clock_late_register.log; \
	    rm -f $(LAYOUT_CASE_DIR)/clock_late_register.odb
	@$(SLVT_CHECK) tests/cases/slvt_heavy.v > $(LAYOUT_CASE_DIR)/slvt_heavy.log 2>&1; status=$$?; \
	    if test $$status -ne 1; then echo "case slvt_heavy was not caught: status $$status"; exit 1; fi; \
	    echo "case slvt_heavy caught: $$($(call SLVT_SUMMARY,tests/cases/slvt_heavy.v,$$status) $(LAYOUT_CASE_DIR)/slvt_heavy.log)"
