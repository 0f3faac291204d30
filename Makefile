# Kanazawa-ITE build: synthesis, layout, equivalence, sign-off and CI

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD ?= build/ite
STAMPS := $(BUILD)/stamps
PYTHON ?= python3
SIGNOFF ?= signoff

# sources, in the order that design.json gives them, or the patched copy
# of an ECO (eco/eco.mk)
DESIGN_JSON ?= design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := $(wildcard flow/constraints/*.sdc)
SDC_FUNC := flow/constraints/ite_func.sdc

# A stage is redone when the content of its inputs changes, not their dates.
# $(call content_stamp,NAME,FILES,WORDS) makes $(STAMPS)/NAME, whose date
# moves only when the sha256 of FILES, or WORDS, differ from the last run.
FORCE:
.PHONY: FORCE

define content_stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# CI lays the design out through detailed placement, so the later steps
# read the legalized DEF and netlist.
FLOW_DIR := $(BUILD)/layout
PLACE_TARGET := place
PLACED_DEF := $(FLOW_DIR)/3_2_detail_place.def
PLACED_NETLIST := $(FLOW_DIR)/3_2_detail_place.v

# Yosys's reading of the RTL, the golden of equiv-rtl (made below)
RTL_GOLDEN_DIR := $(BUILD)/eq/golden
RTL_GOLDEN := $(RTL_GOLDEN_DIR)/ite.v

# time budgets of the own checks' runs, then the tools, the layout stages,
# the reference model and the reset check
include scripts/budgets.mk
include tools/tools.mk
-include flow/flow.mk
-include flow/cts.mk
-include flow/final.mk
-include flow/checks.mk
-include flow/handoff.mk
MODEL_BUILD ?= $(BUILD)/model
-include model/model.mk
-include scripts/xprop.mk
-include scripts/profile.mk
-include scripts/gate.mk
-include scripts/hash_lane.mk
-include scripts/bench_extra.mk

FLOORPLAN_CHECK_TARGET ?= floorplan-check

.PHONY: all synth synth-lanes equiv equiv-place equiv-rtl early signoff-bench ci signoff signoff-run ir-corners xprop-final bumps \
    output-registers

all: synth synth-lanes equiv equiv-rtl place equiv-place early xprop model final

synth: $(SYNTH_NETLIST)

equiv: $(EQ_SYNTH_PASS)

equiv-place: $(EQ_PLACE_PASS)

equiv-rtl: $(EQ_RTL_PASS)

# An independent reading of the RTL by Yosys, for equiv-rtl: the other two
# checks compare with the reference that synthesis writes of its own reading.
RTL_GOLDEN_LIBS := $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib) $(SRAM_LIBS)
$(eval $(call content_stamp,rtl_golden,$(RTL_FILES) scripts/rtl_golden.ys.in,$(shell yosys -V 2>/dev/null)))

$(RTL_GOLDEN): $(STAMPS)/rtl_golden
	rm -rf $(RTL_GOLDEN_DIR)
	mkdir -p $(RTL_GOLDEN_DIR)
	sed -e "s|@LIBS@|$(RTL_GOLDEN_LIBS)|" -e "s|@FILES@|$(RTL_FILES)|" -e "s|@OUT@|$@|" scripts/rtl_golden.ys.in \
	    > $(RTL_GOLDEN_DIR)/golden.ys
	yosys -q -l $(RTL_GOLDEN_DIR)/yosys.log -s $(RTL_GOLDEN_DIR)/golden.ys > /dev/null 2>&1 \
	    || { tail -n 20 $(RTL_GOLDEN_DIR)/yosys.log; exit 1; }
	grep -A3 'Number of cells' $(RTL_GOLDEN_DIR)/yosys.log | head -n 4

# The wide data outputs leave the synthesized netlist straight from flops,
# through buffers and inverters only. Bits 56:48 of ch_mreq_desc are tied 0.
# The bad case must fail on its selected bit.
OUTPUT_REGISTER_PORTS := ch_wb_data ch_mreq_desc fe_rsp_data cph_nonce rp_rdata
OUTPUT_REGISTER_CHECK = $(PYTHON) scripts/check_output_registers.py --liberty $(CELL_LIBS) $(SRAM_LIBS)
output-registers: $(SYNTH_NETLIST)
	$(OUTPUT_REGISTER_CHECK) --require $(OUTPUT_REGISTER_PORTS) --constant 'ch_mreq_desc[56:48]' \
	    --netlist $(SYNTH_NETLIST) \
	    2>&1 | tee $(SYNTH_DIR)/output_registers.txt; test $${PIPESTATUS[0]} -eq 0
	@$(OUTPUT_REGISTER_CHECK) --require data word --netlist tests/cases/output_registers_bad.v \
	    > $(SYNTH_DIR)/output_registers_bad.txt 2>&1; status=$$?; \
	    if test $$status -ne 1 || ! grep -q 'first data\[0\]: OAI22' $(SYNTH_DIR)/output_registers_bad.txt; then \
	        echo "case output_registers_bad was not caught: status $$status"; exit 1; fi; \
	    echo "case output_registers_bad caught: $$(grep -m 1 '^FAIL' $(SYNTH_DIR)/output_registers_bad.txt)"

# constraints and taps of the placed design in every mode and corner
EARLY_OUT ?= $(BUILD)/so_early
early: $(PLACED_DEF)
	@mkdir -p $(BUILD)
	$(SIGNOFF) run signoff/ite.toml --early $(PLACED_DEF) --out $(EARLY_OUT) 2>&1 | tee $(BUILD)/early.log; \
	    status=$${PIPESTATUS[0]}; \
	    tail -n 1 $(BUILD)/early.log | grep -q '^SIGNOFF PARTIAL' && test $$status -eq 0

# testbench, design, mutant and coverage checks of sign-off, as CI runs them
SIGNOFF_CI_OUT ?= build/ci/so
signoff-bench:
	@mkdir -p $(dir $(SIGNOFF_CI_OUT))
	$(SIGNOFF) run signoff/ite.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI_OUT) 2>&1 | tee $(dir $(SIGNOFF_CI_OUT))so.log; \
	    status=$${PIPESTATUS[0]}; \
	    ! tail -n 1 $(dir $(SIGNOFF_CI_OUT))so.log | grep -q '^SIGNOFF \(FAIL\|ERROR\)' && test $$status -eq 0

# Each step runs in its own make, and one that can't run counts as failed.
CI_STEPS := signoff-bench model-test xprop synth output-registers equiv-rtl gate-same-start gate-same-start-case time-budget-case \
    sim-stale-case place-ci place-ci-cases $(PLACE_TARGET) ir-cases equiv-place early $(FLOORPLAN_CHECK_TARGET) \
    clmul-proof hash-lane-test bench-rules bench-lanes bench-lanes-case
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The grid's bump sources for sign-off's IR analysis come from the placed
# outline, and the committed copy must match.
bumps: $(FLOW_DIR)/bump_sources.toml
	@cat $(FLOW_DIR)/ir_typical.rpt
	@cmp $(FLOW_DIR)/bump_sources.toml signoff/ite_bumps.toml \
	    || { echo "bumps: signoff/ite_bumps.toml differs from $(FLOW_DIR)/bump_sources.toml"; exit 1; }
	@echo "bumps: signoff/ite_bumps.toml matches the placed outline"

# four-state reset check of the final netlist
xprop-final: $(FLOW_DIR)/8_2_final.v
	$(MAKE) --no-print-directory xprop-netlist XPROP_NETLIST=$(FLOW_DIR)/8_2_final.v XPROP_DIR=$(BUILD)/xprop_final \
	    XPROP_NETLIST_FLAGS="--chain-outputs scan_out"

# The whole sign-off run on this build's final layout. After a change that
# moves the main figures, SIGNOFF_FLAGS=--record renews runs/signoff.csv,
# which is then committed.
SIGNOFF_OUT ?= $(BUILD)/so
SIGNOFF_FLAGS ?=
signoff-run: $(FLOW_DIR)/8_2_final.def $(FLOW_DIR)/ite.gds $(SYNTH_NETLIST)
	@mkdir -p $(BUILD)
	$(SIGNOFF) run signoff/ite.toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff.log; \
	    test $${PIPESTATUS[0]} -eq 0

# Sign-off's power and IR drop at the slow and fast corners, each in its own
# run beside the whole run at the typical corner. The two corners run side
# by side, and the target fails if either of them did.
IR_SIGNOFF_CORNERS := SS FF
IR_SIGNOFF_OUT ?= $(BUILD)/so_ir
IR_SIGNOFF_FLAGS ?=
ir-corners: $(FLOW_DIR)/8_2_final.def $(SYNTH_NETLIST)
	@for corner in $(IR_SIGNOFF_CORNERS); do \
	    $(SIGNOFF) run signoff/ite.toml -v --only power,ir $(IR_SIGNOFF_FLAGS) -D build=$(BUILD) -D ir_corner=$$corner \
	        --out $(IR_SIGNOFF_OUT)_$$corner > $(BUILD)/signoff_ir_$$corner.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for corner in $(IR_SIGNOFF_CORNERS); do \
	    log=$(BUILD)/signoff_ir_$$corner.log; \
	    grep -E '^ *(PASS|FAIL|ERROR) +(power|ir) |drop/|total|^figures' $$log; \
	    if ! tail -n 1 $$log | grep -q '^SIGNOFF PARTIAL'; then \
	        echo "ir-corners: $$corner FAILED, see $$log"; failed=1; \
	    else \
	        echo "ir-corners: $$corner passed"; \
	    fi; \
	done; \
	test $$failed -eq 0

# From a clean checkout to GDS and the hand-off views, then the project's
# own checks on the final layout and the whole sign-off run. Outside CI.
# Every step runs, and the target fails if any of them did.
SIGNOFF_STEPS := bench-drive-compare bench-drive-compare-case bench-release-case final scan-sim scan-sim-cases layout-checks layout-checks-cases xprop-final gate-same-start-final bumps signoff-run \
    ir-corners
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step SCAN_SIM_STAGE=8_2_final; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
