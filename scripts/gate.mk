# Same-start comparison of the RTL and the gate netlists in the four-state
# simulator, for the top Makefile (scripts/gate_same_start.py). GATE_RTL_RUN,
# GATE_NETLIST_RUN and XPROP_RANDOM_START, the simulator's command lines,
# come from tools/tools.mk.

GATE_DIR ?= $(BUILD)/gate_same_start
GATE_JOBS ?= 4
GATE_MODELS := $(wildcard rtl/models/*.sv)
GATE_ARGS = --design design.json --models $(GATE_MODELS) --trace tb/ite_port_trace.sv \
    --simulator "$(GATE_RTL_RUN)" --netlist-simulator "$(GATE_NETLIST_RUN)" \
    --random-start "$(XPROP_RANDOM_START)" --jobs $(GATE_JOBS)

# every test of the bench, as design.json lists them
GATE_ALL_TESTS := $(shell $(PYTHON) -c 'import json; print(",".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=")))')
# the tests with the throughput windows
GATE_WINDOW_TESTS := mixed_lines,early_lines

# The fault that sign-off's gate-level runs showed (runs/gatesim_same_start.rst):
# the two cells that decode ch_in_side[59:58] for the fill's lane pick, held at
# the values they kept there. The names are those of this synthesis of the RTL.
GATE_CASE_STUCK := _17743_ Y 1 _17744_ Y 0

.PHONY: gate-same-start gate-same-start-case gate-same-start-final sim-stale-case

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
	@$(PYTHON) scripts/gate_same_start.py $(GATE_ARGS) --netlist stuck=$(GATE_DIR)/case/stuck.v \
	    --tests mixed_lines --starts x --out $(GATE_DIR)/case > $(GATE_DIR).case.txt 2>&1; status=$$?; \
	    cat $(GATE_DIR).case.txt; \
	    if test $$status -ne 1 || ! grep -q 'differs from the RTL at clk' $(GATE_DIR).case.txt; then \
	        echo "case gate-same-start stuck decode was not caught: status $$status"; exit 1; fi; \
	    echo "case gate-same-start stuck decode caught"

# sign-off: the synthesized and the final netlist against the RTL on every
# test from a random start, and on the window tests from an unknown one too.
# From an unknown start the netlists' gates carry unknowns further than the
# RTL does (test=config: the lane pick's mux of the counter flags passes on
# the flags of entries not yet taken), so every test runs from random values.
GATE_FINAL_JOBS ?= 6
gate-same-start-final: $(SYNTH_NETLIST) $(FLOW_DIR)/8_2_final.v
	$(PYTHON) scripts/gate_same_start.py $(GATE_ARGS) --jobs $(GATE_FINAL_JOBS) --netlist synth=$(SYNTH_NETLIST) \
	    --netlist final=$(FLOW_DIR)/8_2_final.v --tests $(GATE_ALL_TESTS) --starts random:1 --out $(GATE_DIR)/all_random \
	    2>&1 | tee $(GATE_DIR).all_random.txt; status=$${PIPESTATUS[0]}; \
	$(PYTHON) scripts/gate_same_start.py $(GATE_ARGS) --jobs $(GATE_FINAL_JOBS) --netlist synth=$(SYNTH_NETLIST) \
	    --netlist final=$(FLOW_DIR)/8_2_final.v --tests $(GATE_WINDOW_TESTS) --starts x \
	    --out $(GATE_DIR)/windows_x 2>&1 | tee $(GATE_DIR).windows_x.txt; \
	    test $$status -eq 0 && test $${PIPESTATUS[0]} -eq 0

# The smallest case of the simulator fault behind the tool: rows of
# signoff/pending: the bench around nine gates of the lane pick, built by
# Verilator and started from random values (seed 2), and in the four-state
# simulator as a control. It passes while Verilator keeps the decode at its
# start value and the control does not; once the fault stops showing, the
# gate-level rows of signoff/pending are to be tried again.
VERILATOR ?= verilator
SIM_CASE_DIR := $(BUILD)/sim_stale_case
SIM_CASE_FILES := tb/ite_tb_pkg.sv tb/ite_tb.sv tests/cases/ite_stale_case.v tests/cases/ite_stale_probe.sv
SIM_CASE_LINE := STALE checked 2000 falling edges,
sim-stale-case:
	rm -rf $(SIM_CASE_DIR)
	mkdir -p $(SIM_CASE_DIR)
	$(VERILATOR) --version | tee $(SIM_CASE_DIR)/version.txt
	$(VERILATOR) --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module ite_tb --Mdir $(SIM_CASE_DIR)/obj -o bench -j 4 $(SIM_CASE_FILES) > $(SIM_CASE_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(SIM_CASE_DIR)/build.log; exit 1; }
	$(SIM_CASE_DIR)/obj/bench +test=directed +verilator+rand+reset+2 +verilator+seed+2 > $(SIM_CASE_DIR)/verilator.log 2>&1 \
	    || { tail -n 20 $(SIM_CASE_DIR)/verilator.log; exit 1; }
	for f in $(SIM_CASE_FILES); do realpath $$f; done > $(SIM_CASE_DIR)/files.f
	$(SIM_CASE_RUN) $(SIM_CASE_DIR)/files.f --top ite_tb +test=directed > $(SIM_CASE_DIR)/four_state.log 2>&1 \
	    || { tail -n 20 $(SIM_CASE_DIR)/four_state.log; exit 1; }
	@grep -h 'STALE' $(SIM_CASE_DIR)/verilator.log $(SIM_CASE_DIR)/four_state.log
	@verilator_stale=$$(sed -n 's/^$(SIM_CASE_LINE) \([0-9]*\) with a stale decode$$/\1/p' $(SIM_CASE_DIR)/verilator.log); \
	    control_stale=$$(sed -n 's/^$(SIM_CASE_LINE) \([0-9]*\) with a stale decode$$/\1/p' $(SIM_CASE_DIR)/four_state.log); \
	    if test -z "$$verilator_stale" || test -z "$$control_stale"; then \
	        echo "sim-stale-case: a run printed no count of stale decodes"; exit 1; fi; \
	    echo "sim-stale-case: Verilator $$verilator_stale stale of 2000, four-state simulator $$control_stale of 2000"; \
	    if test "$$verilator_stale" -eq 0 || test "$$control_stale" -ne 0; then \
	        echo "sim-stale-case: the fault no longer shows as recorded; try the gate-level rows of signoff/pending again"; exit 1; fi
