# Hand-off folder for chip integration, from the final database of a make
# signoff run. Included after flow/final.mk and flow/checks.mk, whose views
# and check reports it collects.

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_VIEW_CORNERS := $(VIEW_CORNERS) typical
.SECONDARY: $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(VIEWS_DIR)/ite_$(corner).lib $(VIEWS_DIR)/ite_$(corner).spef)

# A build without a whole sign-off run is handed off with a manifest that
# says so. HANDOFF_REQUIRE_SIGNOFF=1 makes that a failure, for a release.
HANDOFF_REQUIRE_SIGNOFF ?=
HANDOFF_SIGNOFF_REPORT = $(SIGNOFF_OUT)/report.json

# The written SDC read back on the hand-off netlist and SPEF must give the
# flow's worst slacks and TNS to within this, in ps. The two sessions
# differ in netlist against database, and in the driving cell, which the
# SDC no longer ties to the slow library.
SDC_READBACK_TOLERANCE_PS := 2.0

HANDOFF_FILES := ite.gds ite.odb ite.def ite.lef ite.v ite_physical.v notch_pins.csv floorplan_check.rpt \
    $(foreach corner,$(HANDOFF_VIEW_CORNERS),ite_$(corner).lib ite_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),ite_$(mode).sdc timing_$(mode).rpt \
        $(foreach corner,$(HANDOFF_CORNERS),timing_$(mode)_$(corner)_paths.rpt clock_$(mode)_$(corner).rpt \
            readback_$(mode)_$(corner).rpt)) \
    sdc_readback.rpt \
    $(foreach corner,$(HANDOFF_CORNERS),ir_$(corner).rpt ir_$(corner).png) \
    rules.rpt cell_counts.txt scan_chains.rpt scan_chains_ordered.rpt scan_chains_ordered.order integration.rst
HANDOFF_PATHS := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

.PHONY: handoff handoff-folder handoff-files handoff-cases

handoff: handoff-folder

# copies of the final layout, the views and the check reports
HANDOFF_COPY = @mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/ite.gds: $(FLOW_DIR)/ite.gds
	$(HANDOFF_COPY)
$(HANDOFF_DIR)/ite.odb: $(FLOW_DIR)/8_2_final.odb
	$(HANDOFF_COPY)
$(HANDOFF_DIR)/ite.def: $(FLOW_DIR)/8_2_final.def
	$(HANDOFF_COPY)
$(HANDOFF_DIR)/ite.v: $(FLOW_DIR)/8_2_final.v
	$(HANDOFF_COPY)
$(HANDOFF_DIR)/ite_physical.v: $(FLOW_DIR)/8_2_final_pg.v
	$(HANDOFF_COPY)
$(HANDOFF_DIR)/ite_%.lib: $(VIEWS_DIR)/ite_%.lib
	$(HANDOFF_COPY)
$(HANDOFF_DIR)/ite_%.spef: $(VIEWS_DIR)/ite_%.spef
	$(HANDOFF_COPY)
$(HANDOFF_DIR)/ir_%: $(FLOW_DIR)/ir_%
	$(HANDOFF_COPY)

# The layout checks are a target of their own, so a report older than the
# final database is refused rather than handed off.
HANDOFF_CHECK_COPY = @test $< -nt $(FLOW_DIR)/8_2_final.odb \
    || { echo "$<: older than $(FLOW_DIR)/8_2_final.odb, run make layout-checks"; exit 1; }; mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/clock_%.rpt: $(LAYOUT_CHECK_DIR)/clock_%.rpt $(FLOW_DIR)/8_2_final.odb
	$(HANDOFF_CHECK_COPY)
$(HANDOFF_DIR)/rules.rpt: $(LAYOUT_CHECK_DIR)/rules.rpt $(FLOW_DIR)/8_2_final.odb
	$(HANDOFF_CHECK_COPY)
$(HANDOFF_DIR)/cell_counts.txt: $(LAYOUT_CHECK_DIR)/slvt.log $(FLOW_DIR)/8_2_final.odb
	$(HANDOFF_CHECK_COPY)
$(HANDOFF_DIR)/scan_chains%: $(FLOW_DIR)/scan_chains%
	$(HANDOFF_COPY)

# the integration notes
$(HANDOFF_DIR)/integration.rst: doc/integration.rst
	$(HANDOFF_COPY)

# The router's abstract covers the whole bounding box on every layer, so the
# hand-off abstract redraws the obstructions over the L, and fails if any
# metal of the final DEF lies where it leaves room for the chip.
$(HANDOFF_DIR)/ite.lef: $(FLOW_DIR)/8_2_final.lef $(FLOW_DIR)/8_2_final.def scripts/abstract_lef.py scripts/check_rules.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) scripts/abstract_lef.py --lef $(FLOW_DIR)/8_2_final.lef --def $(FLOW_DIR)/8_2_final.def \
	    --tech-lef $(firstword $(FLOW_LEFS)) $(foreach lef,$(FLOW_LEFS),--cell-lef $(lef)) --out $@

$(HANDOFF_DIR)/notch_pins.csv: flow/pins/notch_pins.tcl flow/settings.tcl scripts/notch_pin_table.py
	@mkdir -p $(@D)
	$(NOTCH_TABLE) --csv $@

# the final DEF against the floorplan targets and the notch pin table
$(HANDOFF_DIR)/floorplan_check.rpt: $(FLOW_DIR)/8_2_final.def scripts/check_floorplan.py scripts/notch_pin_table.py \
    $(NOTCH_TABLE_DOC) flow/settings.tcl
	@mkdir -p $(@D)
	$(FLOORPLAN_CHECK) $(FLOW_DIR)/8_2_final.def > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@grep -E 'cipher pins|passed' $@

# SDC, timing summary and worst paths of each mode
$(HANDOFF_DIR)/ite_%.sdc $(HANDOFF_DIR)/timing_%.rpt $(HANDOFF_DIR)/timing_%_slow_paths.rpt $(HANDOFF_DIR)/timing_%_fast_paths.rpt: \
    $(FLOW_DIR)/8_2_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/ite_$(corner).spef) \
    flow/scripts/9_1_mode_timing.tcl $(FLOW_CORNERS_TCL) $(SDC_FILES)
	$(call FLOW_RUN,9_1_mode_timing_$*,FLOW_SDC=$(abspath flow/constraints/ite_$*.sdc) FLOW_THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_SPEF_DIR=$(abspath $(VIEWS_DIR)),flow/scripts/9_1_mode_timing.tcl)

# each written SDC read back at each corner on the hand-off files alone,
# again whenever the timer's command changes
$(eval $(call content_stamp,handoff_timer,flow/scripts/9_2_sdc_readback.tcl,$(HANDOFF_TIMER)))

define readback_rule
$(HANDOFF_DIR)/readback_$(1)_$(2).rpt: $(HANDOFF_DIR)/ite_$(1).sdc $(HANDOFF_DIR)/ite.v $(HANDOFF_DIR)/ite_$(2).spef \
    $(STAMPS)/handoff_timer
	@test -n "$(HANDOFF_TIMER)" || { echo "HANDOFF_TIMER is not set"; exit 1; }
	@echo "layout: readback_$(1)_$(2)"
	@FLOW_THREADS=$(HANDOFF_THREADS) FLOW_CORNER=$(2) HANDOFF_SDC=$$(abspath $(HANDOFF_DIR)/ite_$(1).sdc) \
	    HANDOFF_NETLIST=$$(abspath $(HANDOFF_DIR)/ite.v) HANDOFF_SPEF=$$(abspath $(HANDOFF_DIR)/ite_$(2).spef) \
	    HANDOFF_REPORT=$$(abspath $$@) $(HANDOFF_TIMER) flow/scripts/9_2_sdc_readback.tcl \
	    > $(FLOW_DIR)/9_2_readback_$(1)_$(2).log 2>&1 || { tail -n 20 $(FLOW_DIR)/9_2_readback_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call readback_rule,$(mode),$(corner)))))

READBACK_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/readback_$(mode)_$(corner).rpt))
SDC_READBACK = $(FLOW_PYTHON) scripts/sdc_readback.py --tolerance $(SDC_READBACK_TOLERANCE_PS)

$(HANDOFF_DIR)/sdc_readback.rpt: $(READBACK_REPORTS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/timing_$(mode).rpt) \
    scripts/sdc_readback.py
	$(SDC_READBACK) $(foreach mode,$(HANDOFF_MODES),--flow $(HANDOFF_DIR)/timing_$(mode).rpt) \
	    $(foreach report,$(READBACK_REPORTS),--readback $(report)) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@cat $@

handoff-files: $(HANDOFF_PATHS)

HANDOFF_MANIFEST = $(FLOW_PYTHON) scripts/handoff_manifest.py --final-def $(FLOW_DIR)/8_2_final.def

HANDOFF_CHECK = $(FLOW_PYTHON) scripts/handoff_check.py $(HANDOFF_DIR) $(foreach file,$(HANDOFF_FILES) manifest.txt,--file $(file)) \
    $(foreach mode,$(HANDOFF_MODES),--sdc ite_$(mode).sdc) --lef ite.lef --def $(HANDOFF_DIR)/ite.def \
    --settings flow/settings.tcl --manifest manifest.txt --rules-report rules.rpt \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--clock-report clock_$(mode)_$(corner).rpt))

# Every file is made that can be, then the manifest is written, the whole
# folder checked and the check's bad cases run, so that one run lists all
# that is missing.
handoff-folder:
	@start=$$(date +%s); failed=0; mkdir -p $(HANDOFF_DIR); \
	$(MAKE) --no-print-directory -k handoff-files || failed=1; \
	$(HANDOFF_MANIFEST) $(HANDOFF_DIR) $(HANDOFF_FILES) --out manifest.txt --final-db $(FLOW_DIR)/8_2_final.odb \
	    --signoff-report $(HANDOFF_SIGNOFF_REPORT) $(if $(filter 1,$(HANDOFF_REQUIRE_SIGNOFF)),--require-signoff) || failed=1; \
	$(HANDOFF_CHECK) | tee $(HANDOFF_DIR)/check.log; test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	$(MAKE) --no-print-directory handoff-cases || failed=1; \
	echo "handoff: $(HANDOFF_DIR) in $$(( $$(date +%s) - start )) s"; \
	ls -l $(HANDOFF_DIR); \
	test $$failed -eq 0

# Each bad input in tests/cases must fail its own check for its own fault:
# $(call handoff_case,NAME,COMMAND,PATTERNS) needs every pattern in the log.
HANDOFF_CASES_DIR := $(BUILD)/handoff_cases
define handoff_case
	@$(2) > $(HANDOFF_CASES_DIR)/$(1).log 2>&1; status=$$?; \
	    for pattern in $(3); do \
	        if test $$status -eq 0 || ! grep -q -F -e "$$pattern" $(HANDOFF_CASES_DIR)/$(1).log; then \
	            echo "case $(1) was not caught on '$$pattern'"; cat $(HANDOFF_CASES_DIR)/$(1).log; exit 1; fi; \
	        echo "case $(1) caught: $$(grep -m 1 -F -e "$$pattern" $(HANDOFF_CASES_DIR)/$(1).log | cut -c 1-150)"; \
	    done
endef
HANDOFF_CASE_CHECK = $(FLOW_PYTHON) scripts/handoff_check.py tests/cases

handoff-cases: $(HANDOFF_DIR)/ite.def
	@mkdir -p $(HANDOFF_CASES_DIR)
	$(call handoff_case,handoff_files,$(HANDOFF_CASE_CHECK) --file handoff_empty.txt --file handoff_absent.txt,\
	    'FAIL  handoff_empty.txt: empty' 'FAIL  handoff_absent.txt: missing')
	$(call handoff_case,handoff_helper,$(HANDOFF_CASE_CHECK) --file handoff_helper.sdc --sdc handoff_helper.sdc,\
	    'calls the sign-off helper' 'holds a variable')
	$(call handoff_case,handoff_full_obs,$(HANDOFF_CASE_CHECK) --file handoff_full_obs.lef --lef handoff_full_obs.lef \
	    --def $(HANDOFF_DIR)/ite.def --settings flow/settings.tcl,\
	    'FAIL  nothing of the abstract inside the notch' 'FAIL  reserved M6 tracks open' 'FAIL  cipher pins and their gaps')
	$(call handoff_case,handoff_window_metal,$(FLOW_PYTHON) scripts/abstract_lef.py --lef tests/cases/handoff_full_obs.lef \
	    --def tests/cases/handoff_window_metal.def --tech-lef $(firstword $(FLOW_LEFS)) \
	    $(foreach lef,$(FLOW_LEFS),--cell-lef $(lef)) --out $(HANDOFF_CASES_DIR)/handoff_window_metal.lef,\
	    'shapes of the block inside the opened windows' 'first: stray M6')
	$(call handoff_case,handoff_layout_failed,$(HANDOFF_CASE_CHECK) --file handoff_clock_failed.rpt \
	    --clock-report handoff_clock_failed.rpt --file handoff_rules_failed.rpt --rules-report handoff_rules_failed.rpt,\
	    'FAIL  handoff_clock_failed.rpt: clock check passed: clk: skew 96.0 ps over 80 ps' \
	    'FAIL  handoff_rules_failed.rpt: tracks rule passed: 1 shapes on M6/M7')
	$(call handoff_case,handoff_signoff_required,$(HANDOFF_MANIFEST) $(HANDOFF_CASES_DIR) ite.gds --out manifest_none.txt \
	    --final-db $(FLOW_DIR)/8_2_final.odb --signoff-report tests/cases/handoff_signoff_absent.json --require-signoff,\
	    'FAIL  no make signoff run in this build' 'HANDOFF_REQUIRE_SIGNOFF is set')
	$(call handoff_case,handoff_signoff_other,$(HANDOFF_MANIFEST) $(HANDOFF_CASES_DIR) ite.gds --out manifest_other.txt \
	    --final-db $(FLOW_DIR)/8_2_final.odb --signoff-report tests/cases/handoff_signoff_other.json --require-signoff,\
	    'FAIL  the sign-off run judged another final DEF' 'HANDOFF_REQUIRE_SIGNOFF is set')
	$(call handoff_case,handoff_no_final,$(HANDOFF_MANIFEST) $(HANDOFF_CASES_DIR) ite.gds --out manifest_no_final.txt \
	    --final-db tests/cases/handoff_absent.odb --signoff-report $(HANDOFF_SIGNOFF_REPORT),'FAIL  no final database')
	$(call handoff_case,handoff_readback_off,$(SDC_READBACK) --flow tests/cases/handoff_readback_flow.rpt \
	    --readback tests/cases/handoff_readback_off.rpt,'-11.0  FAIL')
