# Layout stages of ite, from the synthesized netlist to detailed placement.
# tools/tools.mk gives PNR, the place-and-route command that runs a Tcl
# script, and LAYOUT_VIEW, the open viewer that runs one headless.
# FLOW_THREADS overrides the thread count of flow/settings.tcl; the layout
# is repeatable only at one thread count.

FLOW_DIR ?= $(if $(BUILD),$(BUILD)/layout,build/F2)
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= flow/constraints/ite_flow.sdc
FLOW_PYTHON ?= python3
FLOW_SHARED := flow/settings.tcl flow/scripts/common.tcl flow/pins/notch_pins.tcl $(wildcard flow/constraints/*.sdc)
FLOW_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

FLOW_ENV = FLOW_BUILD=$(abspath $(FLOW_DIR)) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
    $(if $(FLOW_THREADS),FLOW_THREADS=$(FLOW_THREADS))
# A fourth argument, the time budget of a check's run, makes it a timed run
# (scripts/timed_run.py) that prints its time against the budget.
FLOW_RUN = @test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }; \
    mkdir -p $(FLOW_DIR) && echo "layout: $(1)" && \
    start=$$(date +%s) && \
    { $(if $(4),$(TIMED_RUN) --name $(1) --budget $(4) --log $(FLOW_DIR)/$(1).log -- env $(FLOW_ENV) $(2) $(PNR) $(3),\
        $(FLOW_ENV) $(2) $(PNR) $(3) > $(FLOW_DIR)/$(1).log 2>&1) || { tail -n 30 $(FLOW_DIR)/$(1).log; exit 1; }; } && \
    echo "layout: $(1) took $$(( $$(date +%s) - start )) s"

flow-force:
.PHONY: flow-force floorplan place place-ci floorplan-check place-ci-cases ir-cases

# A stage runs again when the content of its script, the shared settings
# or its input changes: its .sum holds their hashes and changes date only
# when they differ. A build whose layout another make writes (an ECO's,
# eco/eco.mk) sets FLOW_FROZEN=1, which passes down to every sub-make: its
# stages then have no rules, and their results are used as they stand.
FLOW_FROZEN ?=
define flow_stage
ifeq ($(FLOW_FROZEN),)
$(FLOW_DIR)/$(1).sum: flow-force $(2)
	@mkdir -p $$(@D)
	@sha256sum flow/scripts/$(1).tcl $(FLOW_SHARED) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	$$(call FLOW_RUN,$(1),,flow/scripts/$(1).tcl)
endif
endef

$(eval $(call flow_stage,1_1_floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,1_2_scan_swap,$(FLOW_DIR)/1_1_floorplan.odb))
$(eval $(call flow_stage,1_3_macros,$(FLOW_DIR)/1_2_scan_swap.odb))
$(eval $(call flow_stage,1_4_pins,$(FLOW_DIR)/1_3_macros.odb))
$(eval $(call flow_stage,2_1_rules,$(FLOW_DIR)/1_4_pins.odb))
$(eval $(call flow_stage,2_2_power,$(FLOW_DIR)/2_1_rules.odb))
$(eval $(call flow_stage,3_1_global_place,$(FLOW_DIR)/2_2_power.odb))
$(eval $(call flow_stage,3_2_detail_place,$(FLOW_DIR)/3_1_global_place.odb))

# gate on a stage: constraints, endpoints, macros and supplies
$(FLOW_DIR)/%.check: $(FLOW_DIR)/%.odb flow/scripts/check_stage.tcl
	$(call FLOW_RUN,check_$*,FLOW_CHECK_DB=$(abspath $<) FLOW_CHECK_GRID=$(if $(filter 3_1_%,$*),floorplan,placed),flow/scripts/check_stage.tcl,$(BUDGET_LAYOUT_CHECK))
	@touch $@

# static IR drop of the placed grid at each corner's supply, and its map
IR_CORNERS := slow typical fast
IR_REPORTS := $(foreach corner,$(IR_CORNERS),$(FLOW_DIR)/ir_$(corner).rpt)
IR_MAPS := $(IR_REPORTS:.rpt=.png)

ifeq ($(FLOW_FROZEN),)
$(FLOW_DIR)/ir_%.rpt: $(FLOW_DIR)/3_2_detail_place.odb flow/scripts/ir_drop.tcl $(FLOW_SHARED)
	$(call FLOW_RUN,ir_$*,FLOW_CORNER=$*,flow/scripts/ir_drop.tcl,$(BUDGET_LAYOUT_CHECK))

$(FLOW_DIR)/ir_%.png: $(FLOW_DIR)/ir_%.rpt scripts/ir_map.py
	$(FLOW_PYTHON) scripts/ir_map.py $(FLOW_DIR)/ir_$*_shapes.csv --out $@
endif

$(FLOW_DIR)/bump_sources.toml: $(FLOW_DIR)/ir_typical.rpt

$(FLOW_DIR)/3_2_detail_place.png: $(FLOW_DIR)/3_2_detail_place.odb flow/scripts/picture.tcl
	@test -n "$(LAYOUT_VIEW)" || { echo "LAYOUT_VIEW is not set"; exit 1; }
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEW) flow/scripts/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

# floorplan and scan targets of a placed DEF, and the cipher pins against
# the table in the integration notes, which the pin script generates
NOTCH_TABLE_DOC := doc/integration.rst
FLOORPLAN_CHECK = $(FLOW_PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --pending signoff/pending $(foreach lef,$(FLOW_LEFS),--lef $(lef)) \
    --notch-table $(NOTCH_TABLE_DOC)
NOTCH_TABLE = $(FLOW_PYTHON) scripts/notch_pin_table.py $(NOTCH_TABLE_DOC) --settings flow/settings.tcl \
    --tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl --tech-lef $(firstword $(FLOW_LEFS)) --rtl rtl/ite.sv

floorplan: $(FLOW_DIR)/2_2_power.odb

place-ci: $(FLOW_DIR)/3_1_global_place.check

place: $(FLOW_DIR)/3_2_detail_place.check $(IR_REPORTS) $(IR_MAPS) $(FLOW_DIR)/3_2_detail_place.png
	$(FLOORPLAN_CHECK) $(FLOW_DIR)/3_2_detail_place.def
	@cat $(FLOW_DIR)/timing_place.rpt | head -n 4
	@cat $(IR_REPORTS)

# The swapped case must fail on the two cipher pins and nothing else.
NOTCH_SWAP := cph_nonce[5] cph_nonce[6]
floorplan-check: $(FLOW_DIR)/3_1_global_place.odb
	$(NOTCH_TABLE) --check
	$(FLOORPLAN_CHECK) --global-placement $(FLOW_DIR)/3_1_global_place.def
	! $(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def > $(FLOW_DIR)/floorplan_bad.log 2>&1
	@echo "floorplan check: tests/cases/floorplan_bad.def fails as it must"
	@if grep -q '^floorplan_utilization ' signoff/pending; then \
	    $(FLOORPLAN_CHECK) --pending /dev/null --global-placement $(FLOW_DIR)/3_1_global_place.def > $(FLOW_DIR)/floorplan_unlisted.log 2>&1; \
	    if test $$? -eq 0 || ! grep -q '^FAIL  utilization over the L' $(FLOW_DIR)/floorplan_unlisted.log; then \
	        echo "floorplan check: the utilization miss passed without its pending row"; exit 1; fi; \
	    echo "floorplan check: the utilization miss fails without its pending row"; fi
	$(FLOW_PYTHON) tests/cases/notch_pin_swap.py $(FLOW_DIR)/3_1_global_place.def $(FLOW_DIR)/notch_pins_swapped.def $(NOTCH_SWAP)
	@$(FLOORPLAN_CHECK) --global-placement $(FLOW_DIR)/notch_pins_swapped.def > $(FLOW_DIR)/notch_pins_swapped.log 2>&1; \
	    status=$$?; rm -f $(FLOW_DIR)/notch_pins_swapped.def; \
	    faults=$$(grep '^FAIL' $(FLOW_DIR)/notch_pins_swapped.log); \
	    if test $$status -eq 0 || grep -v 'cipher pins' <<< "$$faults" | grep -q . \
	        || ! grep -F 'cipher pins as the table' <<< "$$faults" | grep -F '$(word 1,$(NOTCH_SWAP)) offset' | grep -q -F '$(word 2,$(NOTCH_SWAP)) offset'; then \
	        echo "case notch_pin_swap was not caught on its two pins"; cat $(FLOW_DIR)/notch_pins_swapped.log; exit 1; fi; \
	    echo "case notch_pin_swap caught: $$(grep -F 'cipher pins as the table' $(FLOW_DIR)/notch_pins_swapped.log)"

# Each bad case must make the gate fail.
FLOW_CASES := $(FLOW_DIR)/cases
place-ci-cases: $(FLOW_DIR)/3_1_global_place.check
	@mkdir -p $(FLOW_CASES)
	@for sdc in layout_unmatched layout_unconstrained; do \
	    if $(TIMED_RUN) --name "gate case $$sdc" --budget $(BUDGET_LAYOUT_CHECK) -- \
	        env $(FLOW_ENV) FLOW_SDC=$(abspath tests/cases/$$sdc.sdc) FLOW_CHECK_DB=$(abspath $(FLOW_DIR)/3_1_global_place.odb) \
	        FLOW_CHECK_GRID=floorplan $(PNR) flow/scripts/check_stage.tcl > $(FLOW_CASES)/$$sdc.log 2>&1; then \
	        echo "case $$sdc passed the gate"; exit 1; fi; \
	    grep -E '^time:' $(FLOW_CASES)/$$sdc.log; \
	    grep -q '^check:' $(FLOW_CASES)/$$sdc.log || { tail -n 5 $(FLOW_CASES)/$$sdc.log; echo "case $$sdc failed without a finding"; exit 1; }; \
	    grep '^check:' $(FLOW_CASES)/$$sdc.log | head -n 3; \
	done
	@for edit in layout_bad_macro layout_open_supply; do \
	    $(FLOW_ENV) FLOW_CASE_FROM=$(abspath $(FLOW_DIR)/3_1_global_place.odb) FLOW_CHECK_DB=$(abspath $(FLOW_CASES))/$$edit.odb \
	        $(PNR) tests/cases/$$edit.tcl > $(FLOW_CASES)/$$edit.edit.log 2>&1 || { tail -n 5 $(FLOW_CASES)/$$edit.edit.log; exit 1; }; \
	    if $(TIMED_RUN) --name "gate case $$edit" --budget $(BUDGET_LAYOUT_CHECK) -- \
	        env $(FLOW_ENV) FLOW_CHECK_DB=$(abspath $(FLOW_CASES))/$$edit.odb FLOW_CHECK_GRID=floorplan \
	        $(PNR) flow/scripts/check_stage.tcl > $(FLOW_CASES)/$$edit.log 2>&1; then \
	        echo "case $$edit passed the gate"; exit 1; fi; \
	    grep -E '^time:' $(FLOW_CASES)/$$edit.log; \
	    grep -q '^check:' $(FLOW_CASES)/$$edit.log || { tail -n 5 $(FLOW_CASES)/$$edit.log; echo "case $$edit failed without a finding"; exit 1; }; \
	    grep '^check:' $(FLOW_CASES)/$$edit.log | head -n 3; \
	done

# The grid check must fail at the slow corner on a grid whose VDD straps
# lost their M7 to M8 vias over the west strip.
ir-cases: $(FLOW_DIR)/3_2_detail_place.odb
	@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	@mkdir -p $(FLOW_CASES)
	@$(FLOW_ENV) FLOW_CASE_FROM=$(abspath $(FLOW_DIR)/3_2_detail_place.odb) FLOW_CHECK_DB=$(abspath $(FLOW_CASES))/ir_cut_vias.odb \
	    $(PNR) tests/cases/ir_cut_vias.tcl > $(FLOW_CASES)/ir_cut_vias.edit.log 2>&1 \
	    || { tail -n 5 $(FLOW_CASES)/ir_cut_vias.edit.log; exit 1; }
	@grep '^case:' $(FLOW_CASES)/ir_cut_vias.edit.log
	@if $(TIMED_RUN) --name "grid case ir_cut_vias" --budget $(BUDGET_LAYOUT_CHECK) -- \
	    env $(FLOW_ENV) FLOW_CORNER=slow FLOW_CHECK_DB=$(abspath $(FLOW_CASES))/ir_cut_vias.odb \
	    $(PNR) flow/scripts/ir_drop.tcl > $(FLOW_CASES)/ir_cut_vias.log 2>&1; then \
	    echo "case ir_cut_vias passed the grid check"; exit 1; fi
	@grep -q 'IR drop over' $(FLOW_CASES)/ir_cut_vias.log && grep -q ': FAIL$$' $(FLOW_CASES)/ir_slow.rpt \
	    || { tail -n 5 $(FLOW_CASES)/ir_cut_vias.log; echo "case ir_cut_vias failed for another reason"; exit 1; }
	@grep -E '^VDD|^budget' $(FLOW_CASES)/ir_slow.rpt
	@grep '^time:' $(FLOW_CASES)/ir_cut_vias.log

# results that the top Makefile reads
PLACE_TARGET ?= place-ci
PLACED_DEF ?= $(FLOW_DIR)/3_1_global_place.def
PLACED_NETLIST ?= $(FLOW_DIR)/3_1_global_place.v
FLOORPLAN_CHECK_TARGET ?= floorplan-check

$(FLOW_DIR)/3_1_global_place.def $(FLOW_DIR)/3_1_global_place.v: $(FLOW_DIR)/3_1_global_place.odb
$(FLOW_DIR)/3_2_detail_place.def $(FLOW_DIR)/3_2_detail_place.v: $(FLOW_DIR)/3_2_detail_place.odb
