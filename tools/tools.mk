# Synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck) for the top Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -n 1)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -n 1)
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# The layout stages of flow/flow.mk run their Tcl scripts with PNR. laypnr
# draws no pictures, so OpenROAD renders those from the DEF.
PNR ?= laypnr -exit -no_init
LAYOUT_VIEW ?= openroad -exit -no_init

# Read-back of the hand-off SDCs, a fresh session on the hand-off files.
# OpenROAD drops the clock gates' rising arc under the modes' constants, so
# it can't serve here (README.rst).
HANDOFF_TIMER ?= laypnr -exit -no_init

# The four-state simulator runs the scan shift check of flow/cts.mk and the
# reset check of scripts/xprop.mk; those scripts fill in the braces.
SIM ?= poppy sim
SIM_THREADS ?= 2
SCAN_SIM ?= $(SIM) --threads $(SIM_THREADS) -f {files} --top {top} -nospecify
XPROP_RUN ?= $(SIM) --threads $(SIM_THREADS) -f {files} --top {top} --seed {seed}
XPROP_RANDOM_START ?= --two-state=random:{seed} --two-state-module ite
XPROP_NETLIST_RUN ?= $(XPROP_RUN) -nospecify

# The same-start comparison of the RTL and the netlists (scripts/gate.mk):
# the bench with the port trace bound in, one seed for every run. poppy runs
# these as fast on one thread as on two or four, and its port traces are the
# same on each (scripts/budgets.mk).
GATE_RTL_RUN ?= $(SIM) --threads 1 -f {files} --top {top} --seed 1
GATE_NETLIST_RUN ?= $(GATE_RTL_RUN) -nospecify
# the control run of the simulator fault's smallest case (scripts/gate.mk)
SIM_CASE_RUN ?= $(SIM) --threads 1 --seed 2 -f

# the bench with the profiling monitor bound in (scripts/profile.mk)
PROFILE_SIM ?= $(SIM) --threads 1

# the bench's runs outside design.json's list (scripts/bench_extra.mk): $(1)
# the file list, $(2) LANES
BENCH_RUN = $(SIM) --threads 1 -f $(1) --top ite_tb
BENCH_LANES_RUN = $(SIM) --threads 1 -f $(1) --top ite_tb +define+ITE_TB_LANES=$(2)

SYNTH_THREADS ?= 4
EQ_THREADS ?= 4
EQ_WALL_S ?= $(BUDGET_EQUIV)

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeram7_128x64 fakeregfile_128x64,$(ASAP7_LIB_DIR)/$(macro).lib)
CELL_LIBS := $(foreach flavour,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))

# synthesis at the slow corner, LANES as the RTL sets it
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/ite.v
SYNTH_INPUTS := $(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(SDC_FILES) scripts/cell_count.py
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(GATESYN_VERSION) $(SYNTH_THREADS)))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR) default $(SYNTH_THREADS) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	$(PYTHON) scripts/cell_count.py --max-slvt-pct 32 --units $(foreach lef,$(filter %_1x_220121a.lef,$(FLOW_LEFS)),--lef $(lef)) \
	    $(SYNTH_DIR)/ite.v | tee $(SYNTH_DIR)/counts.txt

# first-synthesis cell counts for each lane count
LANE_COUNTS := 3 4 5
LANES_DIR := $(BUILD)/lanes
$(eval $(call content_stamp,lanes,$(SYNTH_INPUTS),$(GATESYN_VERSION) $(SYNTH_THREADS) $(LANE_COUNTS)))

synth-lanes: $(LANES_DIR)/summary.txt

$(LANES_DIR)/summary.txt: $(STAMPS)/lanes
	rm -rf $(LANES_DIR)
	for lanes in $(LANE_COUNTS); do \
	    mkdir -p $(LANES_DIR)/$$lanes; \
	    $(GATESYN) $(TOOLS_DIR)/synth.tcl $(LANES_DIR)/$$lanes $$lanes $(SYNTH_THREADS) $(SDC_FUNC) $(RTL_FILES) \
	        > $(LANES_DIR)/$$lanes/synth.log 2>&1 || { tail -n 30 $(LANES_DIR)/$$lanes/synth.log; exit 1; }; \
	done
	$(PYTHON) scripts/cell_count.py --table $(foreach lanes,$(LANE_COUNTS),$(lanes)=$(LANES_DIR)/$(lanes)/ite.v) > $@
	cat $@

# Equivalence against the RTL. eqcheck refuses paths through a link and
# inputs in its own folder, so each job runs in the real folder with its
# inputs in in/. Only exit 0 passes; 2 is no answer.
space := $() $()
comma := ,
EQ_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),'$(lib)')))
EQ_JOB = sed -e "s|@LIBS@|$(EQ_LIB_LIST)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" $(TOOLS_DIR)/eqcheck.yaml.in

# eqcheck stops at budget_wall_s of the job; the timed run gives it one
# more minute to say so before it is stopped from outside.
define run_eqcheck
$(TIMED_RUN) --name "equivalence $(notdir $(1))" --budget $$(( $(EQ_WALL_S) + 60 )) --cwd $$(realpath $(1)) --log $$(realpath $(1))/eqcheck.out -- \
    $(EQCHECK) --config job.yaml; \
    status=$$?; grep -E 'Verdict|error' $(1)/eqcheck.out | tail -n 5; \
    test $$status -eq 0 || { echo "eqcheck exit $$status"; exit 1; }
endef

# synthesized netlist, guided by the synthesis stages
EQ_SYNTH_DIR := $(BUILD)/eq/synth
EQ_SYNTH_PASS := $(EQ_SYNTH_DIR)/pass

$(eval $(call content_stamp,eq_synth,$(SYNTH_NETLIST) $(SYNTH_DIR)/ref.v $(TOOLS_DIR)/eqcheck.yaml.in,$(EQCHECK_VERSION) $(EQ_THREADS) $(EQ_WALL_S)))

$(STAMPS)/eq_synth: $(SYNTH_NETLIST)

$(EQ_SYNTH_PASS): $(SYNTH_NETLIST) $(STAMPS)/eq_synth
	rm -rf $(EQ_SYNTH_DIR)
	mkdir -p $(EQ_SYNTH_DIR)/in
	cp $(SYNTH_DIR)/ite.v $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQ_SYNTH_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQ_SYNTH_DIR)/in/stages
	{ $(EQ_JOB); echo "hints: ['in/stages']"; } > $(EQ_SYNTH_DIR)/job.yaml
	$(call run_eqcheck,$(EQ_SYNTH_DIR))
	touch $@

# Synthesized netlist against an independent reading of the RTL (the
# Makefile's RTL_GOLDEN, by Yosys), guided by the synthesis stages, which
# guide the search and are not believed. Only exit 0 passes: no answer (2)
# fails, as a point that the proof leaves open would.
EQ_RTL_DIR := $(BUILD)/eq/rtl
EQ_RTL_PASS := $(EQ_RTL_DIR)/pass
EQ_RTL_NETLIST ?= $(SYNTH_NETLIST)
$(eval $(call content_stamp,eq_rtl,$(EQ_RTL_NETLIST) $(RTL_GOLDEN) $(TOOLS_DIR)/eqcheck.yaml.in,$(EQCHECK_VERSION) $(EQ_THREADS) $(EQ_WALL_S)))

$(STAMPS)/eq_rtl: $(EQ_RTL_NETLIST) $(RTL_GOLDEN)

$(EQ_RTL_PASS): $(EQ_RTL_NETLIST) $(RTL_GOLDEN) $(STAMPS)/eq_rtl
	rm -rf $(EQ_RTL_DIR)
	mkdir -p $(EQ_RTL_DIR)/in
	cp $(RTL_GOLDEN) $(EQ_RTL_DIR)/in/ref.v
	: > $(EQ_RTL_DIR)/in/ref.v.boxes
	cp $(EQ_RTL_NETLIST) $(EQ_RTL_DIR)/in/ite.v
	cp -r $(SYNTH_DIR)/stages $(EQ_RTL_DIR)/in/stages
	{ $(EQ_JOB); echo "hints: ['in/stages']"; } > $(EQ_RTL_DIR)/job.yaml
	$(call run_eqcheck,$(EQ_RTL_DIR))
	touch $@

# Placed netlist, with scan held off and the scan outputs taken off both
# sides. The reference is the one that synthesis wrote from the same RTL,
# so its names fit the synthesis stages that guide the search. A reference
# written again, without the stages, gave no answer in 20 minutes.
EQ_PLACE_DIR := $(BUILD)/eq/place
EQ_PLACE_PASS := $(EQ_PLACE_DIR)/pass
$(eval $(call content_stamp,eq_place,$(PLACED_NETLIST) $(SYNTH_DIR)/ref.v $(TOOLS_DIR)/eqcheck.yaml.in scripts/drop_outputs.py,$(EQCHECK_VERSION) $(EQ_THREADS) $(EQ_WALL_S)))

$(STAMPS)/eq_place: $(PLACED_NETLIST) $(SYNTH_NETLIST)

$(EQ_PLACE_PASS): $(PLACED_NETLIST) $(STAMPS)/eq_place
	rm -rf $(EQ_PLACE_DIR)
	mkdir -p $(EQ_PLACE_DIR)/in
	$(PYTHON) scripts/drop_outputs.py scan_out < $(SYNTH_DIR)/ref.v > $(EQ_PLACE_DIR)/in/ref.v
	cp $(SYNTH_DIR)/ref.v.boxes $(EQ_PLACE_DIR)/in/
	$(PYTHON) scripts/drop_outputs.py scan_out < $(PLACED_NETLIST) > $(EQ_PLACE_DIR)/in/ite.v
	cp -r $(SYNTH_DIR)/stages $(EQ_PLACE_DIR)/in/stages
	{ $(EQ_JOB); echo "constants: {scan_en: 0}"; echo "hints: ['in/stages']"; } > $(EQ_PLACE_DIR)/job.yaml
	$(call run_eqcheck,$(EQ_PLACE_DIR))
	touch $@

# The hash lane's multiplier proof (scripts/hash_lane.mk). Folder $(1) holds
# in/golden.v and in/lane.v, two readings of a lane with the tops $(2) and
# $(3), and eqcheck pairs their registers by name. The status is eqcheck's,
# CLMUL_DIFFERS for a difference found, and 2 is no answer. The job stops at
# the budget, and the timed run gives it one more minute to say so.
# clmul_differs_at holds when folder $(1)'s job found a difference at a
# register whose name starts with $(2).
CLMUL_DIFFERS := 1
clmul_differs_at = grep -q 'Found difference for PO: $(2)' $(1)/eqcheck.out
CLMUL_LIBS := $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib)

define run_clmul_proof
sed -e "s|@LIBS@|$(foreach lib,$(CLMUL_LIBS),'$(lib)')|" -e "s|@GOLDEN_TOP@|$(2)|" -e "s|@TOP@|$(3)|" \
    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(BUDGET_CLMUL_PROOF)|" $(TOOLS_DIR)/clmul.yaml.in > $(1)/job.yaml; \
$(TIMED_RUN) --name "equivalence $(3)" --budget $$(( $(BUDGET_CLMUL_PROOF) + 60 )) --cwd $$(realpath $(1)) \
    --log $$(realpath $(1))/eqcheck.out -- $(EQCHECK) --config job.yaml; \
status=$$?; grep -E -m 1 'Found difference for PO' $(1)/eqcheck.out | cut -c1-300; \
grep -E 'diagnosis: points|Verdict|error' $(1)/eqcheck.out | tail -n 5 | cut -c1-300
endef

# the hash lane's unit bench, one seed a run (scripts/hash_lane.mk)
HASH_LANE_RUN = $(SIM) --threads 1 -f $(1) --top hash_lane_tb --seed $(2)
