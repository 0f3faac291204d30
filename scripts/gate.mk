# Same-start comparison of the RTL and the gate netlists in the four-state
# simulator, for the top Makefile (scripts/gate_same_start.py). GATE_RTL_RUN,
# GATE_NETLIST_RUN and XPROP_RANDOM_START, the simulator's command lines,
# come from tools/tools.mk.

# Each run has one thread, since more do not make it faster (scripts/budgets.mk),
# and GATE_JOBS run side by side. The budgets are per design.
GATE_DIR ?= $(BUILD)/gate_same_start
GATE_JOBS ?= 6
GATE_MODELS := $(wildcard rtl/models/*.sv)
GATE_BUDGETS := --budget rtl=$(BUDGET_GATE_RTL) --budget synth=$(BUDGET_GATE_SYNTH) --budget final=$(BUDGET_GATE_FINAL)
GATE_ARGS = --design $(DESIGN_JSON) --models $(GATE_MODELS) --trace tb/ite_port_trace.sv \
    --simulator "$(GATE_RTL_RUN)" --netlist-simulator "$(GATE_NETLIST_RUN)" \
    --random-start "$(XPROP_RANDOM_START)" --jobs $(GATE_JOBS) $(GATE_BUDGETS)

# every test of the bench, as design.json lists them
GATE_ALL_TESTS := $(shell $(PYTHON) -c 'import json; print(",".join(a.split("=", 1)[1] for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if a.startswith("+test=")))')
# the tests with the throughput windows
GATE_WINDOW_TESTS := mixed_lines,early_lines

# The fault that sign-off's gate-level runs showed (runs/gatesim_same_start.rst):
# the decode of ch_in_side[59:58] for the fill's lane pick, held at its value for
# 11, which it kept there. Release 1.2's netlist had it in two cells. In this
# synthesis the decode is two OR2 cells and the two inputs' inverters, which
# other cells also read, so all four are held. The names are those of
# this synthesis of the RTL, and each cell must read the nets named after @.
GATE_CASE_STUCK := _17680_@_12685_,ch_in_side[58] Y 1 _17605_@_13025_,ch_in_side[59] Y 1 \
    _15762_@ch_in_side[59] Y 0 _16163_@ch_in_side[58] Y 0

.PHONY: gate-same-start gate-same-start-case gate-same-start-final sim-stale-case time-budget-case

# CI: the synthesized netlist against the RTL on the window tests, from an
# unknown start and from a random one
gate-same-start: $(SYNTH_NETLIST)
	$(PYTHON) scripts/gate_same_start.py $(GATE_ARGS) --netlist synth=$(SYNTH_NETLIST) \
	    --tests $(GATE_WINDOW_TESTS) --starts x,random:1 --out $(GATE_DIR)/synth \
	    2>&1 | tee $(GATE_DIR).synth.txt; test $${PIPESTATUS[0]} -eq 0

# the bad input: a copy of the synthesized netlist with that fault, which
# has to differ from the RTL on the late-line window
gate-same-start-case: $(SYNTH_NETLIST)
	@mkdir -p $(GATE_DIR)/case
	$(PYTHON) scripts/netlist_stuck.py $(SYNTH_NETLIST) $(GATE_CASE_STUCK) > $(GATE_DIR)/case/stuck.v
	@$(PYTHON) scripts/gate_same_start.py $(GATE_ARGS) --budget stuck=$(BUDGET_GATE_SYNTH) --netlist stuck=$(GATE_DIR)/case/stuck.v \
	    --tests mixed_lines --starts x --out $(GATE_DIR)/case > $(GATE_DIR).case.txt 2>&1; status=$$?; \
	    cat $(GATE_DIR).case.txt; \
	    if test $$status -ne 1 || ! grep -q 'differs from the RTL at clk' $(GATE_DIR).case.txt; then \
	        echo "case gate-same-start stuck decode was not caught: status $$status"; exit 1; fi; \
	    echo "case gate-same-start stuck decode caught"

# The bad input of the time budgets: runs that a budget too short stops have
# to fail. The synthesized netlist's run of test=mixed_lines from an unknown
# start (8 s in CI) gets 2 s in the same-start comparison, and a Verilator
# build of the simulator fault's case gets 1 s from scripts/timed_run.py.
BUDGET_CASE_DIR := $(BUILD)/time_budget_case
time-budget-case: $(SYNTH_NETLIST)
	rm -rf $(BUDGET_CASE_DIR)
	mkdir -p $(BUDGET_CASE_DIR)
	@$(PYTHON) scripts/gate_same_start.py $(GATE_ARGS) --budget synth=2 --netlist synth=$(SYNTH_NETLIST) \
	    --tests mixed_lines --starts x --out $(BUDGET_CASE_DIR)/gate > $(BUDGET_CASE_DIR)/gate.txt 2>&1; status=$$?; \
	    cut -c1-200 $(BUDGET_CASE_DIR)/gate.txt; \
	    if test $$status -ne 1 || ! grep -q '^mixed_lines    synth .* FAIL ' $(BUDGET_CASE_DIR)/gate.txt \
	        || ! grep -q 'ended with time-out, stopped at its budget of 2 s' $(BUDGET_CASE_DIR)/gate.txt; then \
	        echo "case time budget of the same-start comparison was not caught: status $$status"; exit 1; fi; \
	    echo "case time budget of the same-start comparison caught"
	@$(TIMED_RUN) --name "Verilator build of the simulator fault's case" --budget 1 --log $(BUDGET_CASE_DIR)/build.log -- \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ite_tb --Mdir $(BUDGET_CASE_DIR)/obj \
	    -o bench -j 1 $(SIM_CASE_FILES) > $(BUDGET_CASE_DIR)/run.txt 2>&1; status=$$?; \
	    cat $(BUDGET_CASE_DIR)/run.txt; \
	    if test $$status -ne 124 || ! grep -q 'time-out, stopped at its budget of 1 s' $(BUDGET_CASE_DIR)/run.txt; then \
	        echo "case time budget of a timed command was not caught: status $$status"; exit 1; fi; \
	    echo "case time budget of a timed command caught"

# sign-off: the synthesized and the final netlist against the RTL on every
# test, those of scripts/bench_extra.mk at four lanes too, from an unknown
# start and from random values
GATE_FINAL_JOBS ?= 12
GATE_FINAL_TESTS = $(GATE_ALL_TESTS),$(subst $(eval) ,$(comma),$(BENCH_RULE_TESTS))
comma := ,
gate-same-start-final: $(SYNTH_NETLIST) $(FLOW_DIR)/8_2_final.v
	$(PYTHON) scripts/gate_same_start.py $(GATE_ARGS) --jobs $(GATE_FINAL_JOBS) --netlist synth=$(SYNTH_NETLIST) \
	    --netlist final=$(FLOW_DIR)/8_2_final.v --tests $(GATE_FINAL_TESTS) --starts x,random:1 --out $(GATE_DIR)/all \
	    2>&1 | tee $(GATE_DIR).all.txt; test $${PIPESTATUS[0]} -eq 0

# The smallest case of a fault of Verilator 5.046 (doc/design_review.rst, case 22):
# the bench around nine gates of the lane pick, started from random values (seed 2).
# With the engine's ports connected straight to the bench's interface
# (ITE_TB_PORTS_FROM_INTERFACE), Verilator keeps the decode of ch_in_side[59:58]
# at its start value: stale edges are expected. With the bench's own drive, a
# process of the bench module for each input, none are expected. The four-state
# simulator runs both as a control and shows none. The target fails when a run
# prints no count or when any count leaves what is expected.
VERILATOR ?= verilator
SIM_CASE_DIR := $(BUILD)/sim_stale_case
SIM_CASE_FILES := tb/ite_tb_pkg.sv tb/ite_tb.sv tests/cases/ite_stale_case.v tests/cases/ite_stale_probe.sv
SIM_CASE_LINE := STALE checked 2000 falling edges,
SIM_CASE_STRAIGHT := +define+ITE_TB_PORTS_FROM_INTERFACE

sim-stale-case:
	rm -rf $(SIM_CASE_DIR)
	mkdir -p $(SIM_CASE_DIR)/straight $(SIM_CASE_DIR)/drive
	$(VERILATOR) --version | tee $(SIM_CASE_DIR)/version.txt
	for variant in straight drive; do \
	    defines=; if test $$variant = straight; then defines=$(SIM_CASE_STRAIGHT); fi; \
	    $(TIMED_RUN) --name "$$variant: Verilator build" --budget $(BUDGET_SIM_CASE) --log $(SIM_CASE_DIR)/$$variant/build.log -- \
	        $(VERILATOR) --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style $$defines \
	        --top-module ite_tb --Mdir $(SIM_CASE_DIR)/$$variant/obj -o bench -j 4 $(SIM_CASE_FILES) \
	        || { tail -n 20 $(SIM_CASE_DIR)/$$variant/build.log; exit 1; }; \
	    $(TIMED_RUN) --name "$$variant: Verilator run" --budget $(BUDGET_SIM_CASE) --log $(SIM_CASE_DIR)/$$variant/verilator.log -- \
	        $(SIM_CASE_DIR)/$$variant/obj/bench +test=directed +verilator+rand+reset+2 +verilator+seed+2 \
	        || { tail -n 20 $(SIM_CASE_DIR)/$$variant/verilator.log; exit 1; }; \
	    { echo $$defines; for f in $(SIM_CASE_FILES); do realpath $$f; done; } > $(SIM_CASE_DIR)/$$variant/files.f; \
	    $(TIMED_RUN) --name "$$variant: four-state run" --budget $(BUDGET_SIM_CASE) --log $(SIM_CASE_DIR)/$$variant/four_state.log -- \
	        $(SIM_CASE_RUN) $(SIM_CASE_DIR)/$$variant/files.f --top ite_tb +test=directed \
	        || { tail -n 20 $(SIM_CASE_DIR)/$$variant/four_state.log; exit 1; }; \
	done
	@count() { sed -n 's/^$(SIM_CASE_LINE) \([0-9]*\) with a stale decode$$/\1/p' $(SIM_CASE_DIR)/$$1; }; \
	    straight=$$(count straight/verilator.log); drive=$$(count drive/verilator.log); \
	    control_straight=$$(count straight/four_state.log); control_drive=$$(count drive/four_state.log); \
	    if test -z "$$straight" || test -z "$$drive" || test -z "$$control_straight" || test -z "$$control_drive"; then \
	        echo "sim-stale-case: a run printed no count of stale decodes"; exit 1; fi; \
	    echo "sim-stale-case: ports straight from the interface: Verilator $$straight stale of 2000, four-state simulator $$control_straight"; \
	    echo "sim-stale-case: ports from the bench's drive: Verilator $$drive stale of 2000, four-state simulator $$control_drive"; \
	    if test "$$straight" -eq 0; then \
	        echo "sim-stale-case: Verilator no longer shows the fault with the ports straight from the interface; try the direct connection again"; exit 1; fi; \
	    if test "$$drive" -ne 0 || test "$$control_straight" -ne 0 || test "$$control_drive" -ne 0; then \
	        echo "sim-stale-case: stale decodes where none are expected"; exit 1; fi

# The bench's drive of the engine's inputs against the drive of release 1.1
# (BENCH_BEFORE, taken from the repository's history): every test of that
# bench on the RTL with both benches, in Verilator from random values (seed 1)
# and in the four-state simulator from an unknown start, port and input
# traces compared (scripts/bench_drive_compare.py). The port monitors that
# release 1.1's bench lacks print figures that are left out of the report
# comparison.
BENCH_BEFORE := 4f6b07d
BENCH_BEFORE_TESTS := directed,tamper,victims,early_lines,worst,config,init,workload,mixed_lines,reset,reset_access,random
BENCH_AFTER_ONLY := ch_in_stall_cycles,reg_ack_cycles,fe_req_ready_low_cycles
BENCH_COMPARE_DIR := $(BUILD)/bench_drive
BENCH_COMPARE_MONITORS := tb/ite_port_trace.sv tb/ite_input_trace.sv
BENCH_COMPARE_VERILATOR := $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module {top} --Mdir {dir} -o bench -j 4 -f {files}
BENCH_COMPARE_ARGS = --design $(DESIGN_JSON) --models $(GATE_MODELS) --monitors $(BENCH_COMPARE_MONITORS) \
    --before $(BENCH_COMPARE_DIR)/before/ite_tb_pkg.sv $(BENCH_COMPARE_DIR)/before/ite_tb.sv

.PHONY: bench-drive-compare bench-drive-compare-case
$(BENCH_COMPARE_DIR)/before/ite_tb.sv:
	rm -rf $(BENCH_COMPARE_DIR)/before
	mkdir -p $(BENCH_COMPARE_DIR)/before
	git show $(BENCH_BEFORE):tb/ite_tb_pkg.sv > $(BENCH_COMPARE_DIR)/before/ite_tb_pkg.sv
	git show $(BENCH_BEFORE):tb/ite_tb.sv > $(BENCH_COMPARE_DIR)/before/ite_tb.sv.part
	mv $(BENCH_COMPARE_DIR)/before/ite_tb.sv.part $@

bench-drive-compare: $(BENCH_COMPARE_DIR)/before/ite_tb.sv
	rm -rf $(BENCH_COMPARE_DIR)/all
	$(PYTHON) scripts/bench_drive_compare.py $(BENCH_COMPARE_ARGS) --tests $(BENCH_BEFORE_TESTS) --after-only $(BENCH_AFTER_ONLY) \
	    --verilator-build "$(BENCH_COMPARE_VERILATOR)" --verilator-start "+verilator+rand+reset+2 +verilator+seed+1" \
	    --simulator "$(GATE_RTL_RUN)" --jobs $(GATE_JOBS) --build-budget $(BUDGET_BENCH_BUILD) --run-budget $(BUDGET_BENCH_RUN) \
	    --out $(BENCH_COMPARE_DIR)/all \
	    2>&1 | tee $(BENCH_COMPARE_DIR).txt; test $${PIPESTATUS[0]} -eq 0

# the bad input: the bench with each input driven 1 ps after its member
# changes, which has to differ from release 1.1's drive
bench-drive-compare-case: $(BENCH_COMPARE_DIR)/before/ite_tb.sv
	rm -rf $(BENCH_COMPARE_DIR)/case
	mkdir -p $(BENCH_COMPARE_DIR)/case
	sed 's/@(bench_if.name); pin_/@(bench_if.name); #0.001 pin_/' tb/ite_tb.sv > $(BENCH_COMPARE_DIR)/case/ite_tb.sv
	! cmp -s tb/ite_tb.sv $(BENCH_COMPARE_DIR)/case/ite_tb.sv
	@$(PYTHON) scripts/bench_drive_compare.py $(BENCH_COMPARE_ARGS) --after tb/ite_tb_pkg.sv $(BENCH_COMPARE_DIR)/case/ite_tb.sv \
	    --tests directed --after-only $(BENCH_AFTER_ONLY) --simulator "$(GATE_RTL_RUN)" --build-budget $(BUDGET_BENCH_BUILD) --run-budget $(BUDGET_BENCH_RUN) \
	    --out $(BENCH_COMPARE_DIR)/case > $(BENCH_COMPARE_DIR).case.txt 2>&1; \
	    status=$$?; cut -c1-300 $(BENCH_COMPARE_DIR).case.txt; \
	    if test $$status -ne 1 || ! grep -q '^  input .* differs at change' $(BENCH_COMPARE_DIR).case.txt; then \
	        echo "case bench-drive-compare late drive was not caught: status $$status"; exit 1; fi; \
	    echo "case bench-drive-compare late drive caught"
