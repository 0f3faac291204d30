# Layout stages of ite after detailed placement: scan chains, gated groups,
# scan order and enable tree, clock tree, repair, global route and detailed
# route. Included after flow/flow.mk, whose stamp scheme and FLOW_RUN it
# uses. SCAN_SIM is the simulator command of the scan shift simulation, with
# {files} for its file list and {top} for the top module.

SCAN_SIM ?=
FLOW_CORNERS_TCL := flow/scripts/5_corners.tcl

$(eval $(call flow_stage,4_1_scan_stitch,$(FLOW_DIR)/3_2_detail_place.odb))
$(eval $(call flow_stage,5_1_clock_gates,$(FLOW_DIR)/4_1_scan_stitch.odb))
$(eval $(call flow_stage,5_2_scan_order,$(FLOW_DIR)/5_1_clock_gates.odb))
$(eval $(call flow_stage,5_3_clock_tree,$(FLOW_DIR)/5_2_scan_order.odb $(FLOW_CORNERS_TCL)))
$(eval $(call flow_stage,5_4_repair,$(FLOW_DIR)/5_3_clock_tree.odb $(FLOW_CORNERS_TCL)))
$(eval $(call flow_stage,6_1_global_route,$(FLOW_DIR)/5_4_repair.odb $(FLOW_CORNERS_TCL)))
$(eval $(call flow_stage,7_1_detail_route,$(FLOW_DIR)/6_1_global_route.odb $(FLOW_CORNERS_TCL)))
$(eval $(call flow_stage,7_2_eco,$(FLOW_DIR)/7_1_detail_route.odb $(FLOW_CORNERS_TCL)))
$(eval $(call flow_stage,7_3_setup_eco,$(FLOW_DIR)/7_2_eco.odb $(FLOW_CORNERS_TCL)))

$(FLOW_DIR)/5_2_scan_order.v: $(FLOW_DIR)/5_2_scan_order.odb

.PHONY: scan-stitch scan-sim scan-sim-cases clock-tree clock-check-cases global-route cts detail-route

# stitched chains against the floorplan and scan targets
scan-stitch: $(FLOW_DIR)/4_1_scan_stitch.odb
	$(FLOORPLAN_CHECK) --stitched $(FLOW_DIR)/4_1_scan_stitch.def

# Shift through every chain of a stage's netlist: by default the one
# written after the chains are reordered by gated group and the scan enable
# tree is built, and in make signoff the final one.
SCAN_SIM_STAGE ?= 5_2_scan_order
SCAN_SIM_DIR := $(FLOW_DIR)/scan_sim_$(SCAN_SIM_STAGE)
SCAN_SIM_RUN = $(FLOW_PYTHON) scripts/scan_shift_sim.py --netlist $(FLOW_DIR)/$(SCAN_SIM_STAGE).v \
    --chains $(FLOW_DIR)/scan_chains_ordered.rpt --order $(FLOW_DIR)/scan_chains_ordered.order \
    --models $(wildcard rtl/models/*.sv) --simulator "$(SCAN_SIM)" --budget $(BUDGET_SCAN_SIM)

$(SCAN_SIM_DIR)/pass: $(FLOW_DIR)/$(SCAN_SIM_STAGE).v scripts/scan_shift_sim.py scripts/scan_shift_sim.sv
	@test -n "$(SCAN_SIM)" || { echo "SCAN_SIM is not set"; exit 1; }
	rm -rf $(SCAN_SIM_DIR)
	$(SCAN_SIM_RUN) --out $(SCAN_SIM_DIR)/stitched | tee $(SCAN_SIM_DIR).log; test $${PIPESTATUS[0]} -eq 0
	touch $@

scan-sim: $(SCAN_SIM_DIR)/pass

# Each case breaks chains in a copy of the netlist; the run passes only if
# exactly those chains fail.
scan-sim-cases: $(FLOW_DIR)/$(SCAN_SIM_STAGE).v
	@test -n "$(SCAN_SIM)" || { echo "SCAN_SIM is not set"; exit 1; }
	@for case in tests/cases/scan_chain_*.txt; do \
	    name=$$(basename $$case .txt); \
	    $(SCAN_SIM_RUN) --case $$case --out $(SCAN_SIM_DIR)/$$name > $(SCAN_SIM_DIR)_$$name.log 2>&1 \
	        || { tail -n 20 $(SCAN_SIM_DIR)_$$name.log; echo "case $$name was not caught"; exit 1; }; \
	    grep -E 'simulator run|FAIL|broken chains' $(SCAN_SIM_DIR)_$$name.log; \
	done

# skew and insertion delay at each corner, after repair and after global route
CLOCK_CHECK = $(TIMED_RUN) --name "clock check $(4) $(2)" --budget $(BUDGET_LAYOUT_CHECK) -- \
    env $(FLOW_ENV) FLOW_CHECK_DB=$(abspath $(1)) FLOW_CORNER=$(2) FLOW_CHECK_ROUTED=$(3) \
    FLOW_CLOCK_REPORT=$(abspath $(FLOW_DIR))/clock_$(4)_$(2).rpt $(PNR) flow/scripts/5_5_clock_check.tcl

$(FLOW_DIR)/clock_%.pass: $(FLOW_DIR)/5_4_repair.odb $(FLOW_DIR)/6_1_global_route.odb flow/scripts/5_5_clock_check.tcl $(FLOW_CORNERS_TCL)
	@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	$(call CLOCK_CHECK,$(FLOW_DIR)/$(firstword $(subst -, ,$*)).odb,$(lastword $(subst -, ,$*)),$(if $(filter 6_%,$*),1,0),$(firstword $(subst -, ,$*))) \
	    > $(FLOW_DIR)/clock_$*.log 2>&1 || { grep -E '^check:|Error|^time:' $(FLOW_DIR)/clock_$*.log; exit 1; }
	@grep -E '^(clk|reg_clk) +registers|^trunk|^time:' $(FLOW_DIR)/clock_$*.log
	@touch $@

CLOCK_PASSES := $(foreach stage,5_4_repair 6_1_global_route,$(foreach corner,slow fast,$(FLOW_DIR)/clock_$(stage)-$(corner).pass))

clock-tree: $(FLOW_DIR)/5_4_repair.odb $(filter $(FLOW_DIR)/clock_5_4_%,$(CLOCK_PASSES))
	@cat $(FLOW_DIR)/timing_cts.rpt

clock-check-cases: $(FLOW_DIR)/5_4_repair.odb
	@mkdir -p $(FLOW_CASES)
	$(FLOW_ENV) FLOW_CASE_FROM=$(abspath $(FLOW_DIR)/5_4_repair.odb) FLOW_CHECK_DB=$(abspath $(FLOW_CASES))/clock_late_register.odb \
	    $(PNR) tests/cases/clock_late_register.tcl > $(FLOW_CASES)/clock_late_register.edit.log 2>&1 \
	    || { tail -n 5 $(FLOW_CASES)/clock_late_register.edit.log; exit 1; }
	@if $(call CLOCK_CHECK,$(FLOW_CASES)/clock_late_register.odb,slow,0,case) > $(FLOW_CASES)/clock_late_register.log 2>&1; then \
	    echo "case clock_late_register passed the clock check"; exit 1; fi
	@grep -E '^check:|^time:' $(FLOW_CASES)/clock_late_register.log

# demand picture from the guides
$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/6_1_global_route.odb flow/scripts/6_2_congestion_map.tcl
	$(FLOW_ENV) tclsh flow/scripts/6_2_congestion_map.tcl > $(FLOW_DIR)/6_2_congestion_map.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/6_2_congestion_map.log; exit 1; }

global-route: $(FLOW_DIR)/6_1_global_route.odb $(filter $(FLOW_DIR)/clock_6_1_%,$(CLOCK_PASSES)) $(FLOW_DIR)/congestion.png
	@grep -E 'GRT-0096' -A 11 $(FLOW_DIR)/6_1_global_route.log
	@cat $(FLOW_DIR)/congestion_map.rpt $(FLOW_DIR)/timing_grt.rpt

cts: scan-stitch scan-sim scan-sim-cases clock-tree clock-check-cases global-route

# Detailed route and timing on extracted wires; not part of cts, since it
# is run only once the clock and timing targets hold at global route.
detail-route: $(FLOW_DIR)/7_1_detail_route.odb
	@grep -E 'DRT-|violations' $(FLOW_DIR)/7_1_detail_route.log | tail -n 5
	@cat $(FLOW_DIR)/timing_route.rpt
