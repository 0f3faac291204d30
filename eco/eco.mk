# ECO 1 on the routed database of release 1.3, for the top Makefile: the
# RTL patch applied to a copy of rtl/, its synthesis, the ECO stages on
# release 1.3's final database, and the checks and sign-off of the result.
# Release 1.3 itself is built into ECO_START_BUILD by the rest of the
# Makefile, unchanged. This runs at commit 0d3fa33, whose Makefile includes
# it. Later RTL holds the patch and is laid out afresh, so the Makefile no
# longer includes this file.

ECO_NAME := ite_eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_START_BUILD := build/ite
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_RTL := $(ECO_BUILD)/rtl
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH := $(ECO_BUILD)/synth/ite.v
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_FINAL := $(ECO_LAYOUT)/8_2_final
ECO_START_LAYOUT := $(ECO_START_BUILD)/layout
ECO_START_DB := $(ECO_START_LAYOUT)/8_2_final.odb
ECO_CONFIG := signoff/$(ECO_NAME).toml

# Release 1.3's final DEF, as make signoff rebuilds it from this checkout
RELEASE_DEF_SHA256 := 731c2ff4fa7d53256e5f7e17e331ac88c849ec82551db50d38e3de77c5a510b3

# The same Makefile runs on the patched copy, in the ECO's build folder.
# There the ECO's final database keeps the flow's final name, so that the
# views, checks and hand-off rules serve it, and FLOW_FROZEN keeps that
# make and its own sub-makes from laying the patched netlist out afresh.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)
ECO_LAYOUT_MAKE = $(ECO_MAKE) FLOW_FROZEN=1

# The rules below belong to the make that builds release 1.3.
ifneq ($(BUILD),$(ECO_BUILD))

.PHONY: eco-rtl eco-synth eco-equiv-rtl eco-bench eco-layout eco-final eco-checks eco-same-start eco-same-start-release \
    eco-signoff-run eco-ir-corners release-def handoff

# The patched copy is made again when the RTL, design.json or the patch change.
ECO_RTL_INPUTS := $(wildcard rtl/*.sv rtl/models/*.sv) design.json $(ECO_PATCH) scripts/patched_design.py
$(ECO_STAMPS)/rtl: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_STAMPS)/rtl
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	patch --no-backup-if-mismatch --forward --reject-file=- -d $(ECO_BUILD) -p1 < $(ECO_PATCH)
	$(PYTHON) scripts/patched_design.py design.json $(ECO_RTL) --out $@

eco-rtl: $(ECO_DESIGN)

# synthesis of the patched RTL: files.synth of the ECO's sign-off
eco-synth: $(ECO_DESIGN)
	$(ECO_MAKE) synth

eco-equiv-rtl: $(ECO_DESIGN)
	$(ECO_MAKE) equiv-rtl

# CI: the design and the locked bench on the patched RTL
ECO_CI_OUT ?= build/ci/so_$(ECO_NAME)
eco-bench: $(ECO_DESIGN)
	@mkdir -p $(dir $(ECO_CI_OUT))
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_CI_OUT) 2>&1 | tee $(ECO_CI_OUT).log; \
	    status=$${PIPESTATUS[0]}; \
	    ! tail -n 1 $(ECO_CI_OUT).log | grep -q '^SIGNOFF \(FAIL\|ERROR\)' && test $$status -eq 0

# make signoff rebuilds release 1.3 byte for byte before the ECO starts from it
release-def: $(ECO_START_LAYOUT)/8_2_final.def
	@echo "$(RELEASE_DEF_SHA256)  $<" | sha256sum --check

# The ECO stages on release 1.3's final database: the registers of the
# signals that the patch resets, found by name, get their reset gates and
# the touched nets are routed again; then filler, and the final database,
# netlists, constraints and abstract.
ECO_SIGNALS := u_dispatch.e_ctr_valid
ECO_ENV = FLOW_BUILD=$(abspath $(ECO_LAYOUT)) FLOW_SDC=$(abspath $(FLOW_SDC)) $(if $(FLOW_THREADS),FLOW_THREADS=$(FLOW_THREADS))

# $(call eco_stage,NAME,SCRIPT,INPUTS,ENV): a stage of the ECO that writes
# NAME.odb, run again when the content of its script, the shared settings
# or its inputs change
define eco_stage
$(ECO_LAYOUT)/$(1).sum: FORCE $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(FLOW_SHARED) $(FLOW_CORNERS_TCL) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).sum
	@test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	    env $(ECO_ENV) $(4) $(PNR) $(2) > $(ECO_LAYOUT)/$(1).log 2>&1 || { tail -n 30 $(ECO_LAYOUT)/$(1).log; exit 1; }; \
	    echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call eco_stage,9_1_reset_eco,eco/$(ECO_NAME)_route.tcl,$(ECO_START_DB) $(ECO_SYNTH),\
    ECO_START_DB=$(abspath $(ECO_START_DB)) ECO_SYNTH=$(abspath $(ECO_SYNTH)) ECO_SIGNALS="$(ECO_SIGNALS)"))
$(eval $(call eco_stage,8_2_final,eco/$(ECO_NAME)_final.tcl,$(ECO_LAYOUT)/9_1_reset_eco.odb,))

# Reports of release 1.3 that the ECO leaves true, for the checks and the
# hand-off: the scan chains, the floorplan's outline and the placed grid's
# IR drop. make signoff's build of release 1.3 makes only the typical
# corner's IR report, so the others are made here.
ECO_KEPT := scan_chains.rpt scan_chains_ordered.rpt scan_chains_ordered.order outline.txt \
    $(foreach corner,$(IR_CORNERS),ir_$(corner).rpt ir_$(corner).png)

eco-layout: eco-synth $(addprefix $(ECO_START_LAYOUT)/,$(ECO_KEPT))
	$(MAKE) --no-print-directory $(ECO_FINAL).odb
	cd $(ECO_START_LAYOUT) && cp $(ECO_KEPT) $(abspath $(ECO_LAYOUT))/
	@cat $(ECO_LAYOUT)/9_1_reset_eco.rpt

# views and GDS of the ECO's final database
eco-final: eco-layout
	$(ECO_LAYOUT_MAKE) views

# the project's own checks of the ECO's layout and netlist
eco-checks: eco-layout
	@failed=0; \
	for step in scan-sim scan-sim-cases layout-checks layout-checks-cases xprop-final; do \
	    echo "=== eco: $$step"; \
	    $(ECO_LAYOUT_MAKE) $$step SCAN_SIM_STAGE=8_2_final || { echo "=== eco: $$step FAILED"; failed=1; }; \
	done; \
	test $$failed -eq 0

# The same-start comparison of the patched RTL and the ECO's netlists:
# every test from an unknown start and from a random one.
ECO_GATE_DIR := $(ECO_BUILD)/gate_same_start
eco-same-start: DESIGN_JSON := $(ECO_DESIGN)
eco-same-start: eco-layout
	$(PYTHON) scripts/gate_same_start.py $(GATE_ARGS) --jobs $(GATE_FINAL_JOBS) --netlist synth=$(ECO_SYNTH) \
	    --netlist final=$(ECO_FINAL).v --tests $(GATE_ALL_TESTS) --starts x,random:1 --out $(ECO_GATE_DIR)/all \
	    2>&1 | tee $(ECO_GATE_DIR).all.txt; test $${PIPESTATUS[0]} -eq 0

# The failing case, on release 1.3's final netlist against its own RTL:
# test=config from an unknown start must still differ from the RTL, with
# ch_in_ready unknown from edge 21085 of the RTL's trace.
ECO_RELEASE_CASE_EDGE := 21085
eco-same-start-release: $(ECO_START_LAYOUT)/8_2_final.v
	@mkdir -p $(ECO_GATE_DIR)
	@$(PYTHON) scripts/gate_same_start.py $(GATE_ARGS) --netlist final=$(ECO_START_LAYOUT)/8_2_final.v \
	    --tests config --starts x --out $(ECO_GATE_DIR)/release > $(ECO_GATE_DIR).release.txt 2>&1; status=$$?; \
	    cut -c1-300 $(ECO_GATE_DIR).release.txt; \
	    if test $$status -ne 1 || ! grep -q 'differs from the RTL at clk .*(edge $(ECO_RELEASE_CASE_EDGE) of the RTL.s trace): .*ch_in.ready x against' \
	        $(ECO_GATE_DIR).release.txt; then \
	        echo "eco: release 1.3's netlist did not fail test=config at edge $(ECO_RELEASE_CASE_EDGE) on ch_in_ready"; exit 1; fi; \
	    echo "eco: release 1.3's netlist fails test=config from an unknown start at edge $(ECO_RELEASE_CASE_EDGE), as before the ECO"

# the whole sign-off run of the ECO, and its power and IR drop at the slow
# and fast corners beside it
ECO_SIGNOFF_OUT ?= $(ECO_BUILD)/so
eco-signoff-run: eco-final
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_BUILD)/signoff.log; \
	    test $${PIPESTATUS[0]} -eq 0

eco-ir-corners: eco-final
	@for corner in $(IR_SIGNOFF_CORNERS); do \
	    $(SIGNOFF) run $(ECO_CONFIG) -v --only power,ir $(IR_SIGNOFF_FLAGS) -D ir_corner=$$corner \
	        --out $(ECO_SIGNOFF_OUT)_ir_$$corner > $(ECO_BUILD)/signoff_ir_$$corner.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for corner in $(IR_SIGNOFF_CORNERS); do \
	    log=$(ECO_BUILD)/signoff_ir_$$corner.log; \
	    grep -E '^ *(PASS|FAIL|ERROR) +(power|ir) |drop/|total|^figures' $$log; \
	    if ! tail -n 1 $$log | grep -q '^SIGNOFF PARTIAL'; then \
	        echo "eco-ir-corners: $$corner FAILED, see $$log"; failed=1; \
	    else \
	        echo "eco-ir-corners: $$corner passed"; \
	    fi; \
	done; \
	test $$failed -eq 0

# The hand-off of release 1.4 is the ECO's; release 1.3's folder is made
# with make handoff-folder.
handoff: eco-final
	$(ECO_LAYOUT_MAKE) handoff-folder

endif
