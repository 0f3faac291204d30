# Reset check of the top in the four-state simulator, for the top Makefile

# XPROP_RUN, XPROP_RANDOM_START and XPROP_NETLIST_RUN, the simulator's
# command lines with {files}, {top} and {seed} for the script to fill in,
# come from tools/tools.mk.
XPROP_SEEDS ?= 1 2 3

XPROP_DIR ?= $(BUILD)/xprop
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_MODELS := $(wildcard rtl/models/*.sv)
XPROP_ARGS = --design $(DESIGN_JSON) --models $(XPROP_MODELS) --bench tests/cases/xprop_tb.sv \
    --random-start "$(XPROP_RANDOM_START)" --seeds $(XPROP_SEEDS) --budget $(BUDGET_XPROP)

.PHONY: xprop xprop-netlist

# RTL from an unknown and from three random starts, then the bad input,
# which must fail on its unreset flag alone
xprop:
	$(PYTHON) scripts/xprop_check.py $(XPROP_ARGS) --simulator "$(XPROP_RUN)" \
	    --bad-input tests/cases/xprop_unreset.sv --bad-top xprop_unreset --bad-port cph_nonce_valid \
	    --out $(XPROP_DIR)/rtl

# A stitched netlist passes XPROP_NETLIST_FLAGS = --chain-outputs scan_out,
# since its scan outputs then carry the chains' last flops.
XPROP_NETLIST_FLAGS ?=
xprop-netlist: $(XPROP_NETLIST)
	$(PYTHON) scripts/xprop_check.py $(XPROP_ARGS) --simulator "$(XPROP_NETLIST_RUN)" \
	    --netlist $(XPROP_NETLIST) $(XPROP_NETLIST_FLAGS) --out $(XPROP_DIR)/netlist
