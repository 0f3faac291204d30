# Layout stages of ite after detailed route: filler, the final database,
# the GDS and the hand-off views. Included after flow/flow.mk and
# flow/cts.mk, whose stamp scheme, FLOW_RUN and corner script it uses.

$(eval $(call flow_stage,8_1_fill,$(FLOW_DIR)/7_3_setup_eco.odb))
$(eval $(call flow_stage,8_2_final,$(FLOW_DIR)/8_1_fill.odb $(FLOW_CORNERS_TCL)))

FINAL_OUTPUTS := $(foreach suffix,.def .v _pg.v .sdc .lef,$(FLOW_DIR)/8_2_final$(suffix))
$(FINAL_OUTPUTS): $(FLOW_DIR)/8_2_final.odb

.PHONY: final views gds-merge-cases

# The timing models are written from the final constraints without the
# input driving cells, since the model would count the clock port's driver
# into every arc and the top would read hold from the block too kindly.
$(FLOW_DIR)/8_2_views.sdc: $(FLOW_DIR)/8_2_final.sdc
	grep -v '^set_driving_cell' $< > $@

VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow fast

$(VIEWS_DIR)/ite_%.lib $(VIEWS_DIR)/ite_%.spef: $(FLOW_DIR)/8_2_final.odb $(FLOW_DIR)/8_2_views.sdc flow/scripts/8_3_views.tcl $(FLOW_CORNERS_TCL)
	$(call FLOW_RUN,8_3_views_$*,FLOW_CORNER=$* FLOW_SDC=$(abspath $(FLOW_DIR)/8_2_views.sdc),flow/scripts/8_3_views.tcl)

# GDS from the final DEF and the cells' layouts. The platform ships no
# layout for the SRAM macros, so they stay empty cells in the GDS.
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
GDS_LAYOUTS = $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_EMPTY_MACROS := fake(ram7?|regfile)_.*
GDS_MERGE = $(GDS_PYTHON) scripts/gds_merge.py --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
    $(foreach gds,$(GDS_LAYOUTS),--gds $(gds))

$(FLOW_DIR)/ite.gds: $(FLOW_DIR)/8_2_final.odb scripts/gds_merge.py
	$(GDS_MERGE) $(foreach lef,$(FLOW_LEFS),--lef $(lef)) --allow-empty '$(GDS_EMPTY_MACROS)' \
	    --def $(FLOW_DIR)/8_2_final.def --top ite --out $@ > $(FLOW_DIR)/gds_merge.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/gds_merge.log; exit 1; }
	@grep '^gds:' $(FLOW_DIR)/gds_merge.log

# Each case must stop the merge with its own fault: the stock pattern of
# empty macros, which misses the register file, and a merge without the
# technology LEF, whose vias the reader then drops.
GDS_CASE_DEF := tests/cases/gds_merge_small.def
GDS_CASE_LEFS := $(filter-out %/asap7_tech_1x_201209.lef,$(FLOW_LEFS))
gds-merge-cases:
	@mkdir -p $(FLOW_CASES)
	@if $(GDS_MERGE) $(foreach lef,$(FLOW_LEFS),--lef $(lef)) --allow-empty 'fakeram.*' --def $(GDS_CASE_DEF) --top gds_case \
	    --out $(FLOW_CASES)/gds_empty_macro.gds > $(FLOW_CASES)/gds_empty_macro.log 2>&1; then \
	    echo "case gds_empty_macro passed the merge"; exit 1; fi
	@grep -q 'FAIL cell fakeregfile_128x64' $(FLOW_CASES)/gds_empty_macro.log || { cat $(FLOW_CASES)/gds_empty_macro.log; exit 1; }
	@grep 'FAIL' $(FLOW_CASES)/gds_empty_macro.log
	@if $(GDS_MERGE) $(foreach lef,$(GDS_CASE_LEFS),--lef $(lef)) --allow-empty '$(GDS_EMPTY_MACROS)' --def $(GDS_CASE_DEF) --top gds_case \
	    --out $(FLOW_CASES)/gds_lost_vias.gds > $(FLOW_CASES)/gds_lost_vias.log 2>&1; then \
	    echo "case gds_lost_vias passed the merge"; exit 1; fi
	@grep -q 'FAIL the GDS holds 0' $(FLOW_CASES)/gds_lost_vias.log || { cat $(FLOW_CASES)/gds_lost_vias.log; exit 1; }
	@grep 'FAIL' $(FLOW_CASES)/gds_lost_vias.log

# hand-off views
VIEWS := $(VIEWS_DIR)/ite.gds $(VIEWS_DIR)/ite.lef $(VIEWS_DIR)/ite.v $(VIEWS_DIR)/ite.sdc \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ite_$(corner).lib $(VIEWS_DIR)/ite_$(corner).spef)

$(VIEWS_DIR)/ite.gds: $(FLOW_DIR)/ite.gds
$(VIEWS_DIR)/ite.lef: $(FLOW_DIR)/8_2_final.lef
$(VIEWS_DIR)/ite.v: $(FLOW_DIR)/8_2_final.v
$(addprefix $(VIEWS_DIR)/ite.,gds lef v):
	@mkdir -p $(@D)
	cp $< $@

# The written driving cells name the slow library, which a session at the
# fast corner doesn't have, so the hand-off copy names the cell alone.
$(VIEWS_DIR)/ite.sdc: $(FLOW_DIR)/8_2_final.sdc
	@mkdir -p $(@D)
	sed -E 's/ -library [^ ]+//' $< > $@

views: $(VIEWS)
	@ls -l $(VIEWS)

final: views gds-merge-cases
	@grep -E 'DPL-' $(FLOW_DIR)/8_1_fill.log
