# The hash lane's multiplier proof and unit bench, for the top Makefile.
# run_clmul_proof and HASH_LANE_RUN, the equivalence checker's and the
# simulator's command lines, come from tools/tools.mk.

.PHONY: clmul-proof hash-lane-test

# Yosys's reading of one lane file: $(1) the file, $(2) its top, $(3) the output
CLMUL_DIR := $(BUILD)/clmul
CLMUL_READ = sed -e "s|@LIBS@|$(CLMUL_LIBS)|" -e "s|@FILES@|$(1) rtl/ite_clock_gate.sv|" -e "s|@TOP@|$(2)|" -e "s|@OUT@|$(3)|" \
    scripts/hash_lane_read.ys.in > $(3).ys && \
    yosys -q -l $(3).log -s $(3).ys > /dev/null 2>&1 || { tail -n 20 $(3).log; exit 1; }

# The Karatsuba product of the lane against the schoolbook copy at 86289ce.
# With every register paired, the product register's input is compared for
# every value of operand and key_operand, so a pass covers all 2^128 of them.
# The bad case is the lane with one term left out of clmul8, which must be
# shown to differ at the product register.
clmul-proof:
	rm -rf $(CLMUL_DIR)
	mkdir -p $(CLMUL_DIR)/lane/in $(CLMUL_DIR)/fault/in
	$(call CLMUL_READ,tests/cases/hash_lane_schoolbook.sv,ite_hash_lane_schoolbook,$(CLMUL_DIR)/lane/in/golden.v)
	cp $(CLMUL_DIR)/lane/in/golden.v $(CLMUL_DIR)/fault/in/golden.v
	$(call CLMUL_READ,rtl/ite_hash_lane.sv,ite_hash_lane,$(CLMUL_DIR)/lane/in/lane.v)
	$(call CLMUL_READ,tests/cases/hash_lane_clmul_fault.sv,ite_hash_lane_clmul_fault,$(CLMUL_DIR)/fault/in/lane.v)
	@$(call run_clmul_proof,$(CLMUL_DIR)/lane,ite_hash_lane_schoolbook,ite_hash_lane); \
	    if test $$status -ne 0; then echo "clmul-proof: the lane's product is not proved equal to the schoolbook product"; exit 1; fi; \
	    echo "clmul-proof: the lane's product equals the schoolbook product for every operand and key"
	@$(call run_clmul_proof,$(CLMUL_DIR)/fault,ite_hash_lane_schoolbook,ite_hash_lane_clmul_fault); \
	    if test $$status -ne $(CLMUL_DIFFERS) || ! $(call clmul_differs_at,$(CLMUL_DIR)/fault,product_reg); then \
	        echo "case hash_lane_clmul_fault was not caught at the product register: status $$status"; exit 1; fi; \
	    echo "case hash_lane_clmul_fault caught"

# The lane's unit bench on a few seeds, each of which must end in BENCH PASS.
# The bad case gives the bench a key K that is not H^2, which must end in
# BENCH FAIL on a hash that differs from the reference.
HASH_LANE_DIR := $(BUILD)/hash_lane
HASH_LANE_SEEDS ?= 1 2 3 4
HASH_LANE_FILES := tests/cases/hash_lane_tb.sv rtl/ite_hash_lane.sv rtl/ite_clock_gate.sv rtl/models/ICGx1_ASAP7_75t_L.sv

hash-lane-test:
	rm -rf $(HASH_LANE_DIR)
	mkdir -p $(HASH_LANE_DIR)
	printf '%s\n' $(abspath $(HASH_LANE_FILES)) > $(HASH_LANE_DIR)/files.f
	@failed=0; \
	for seed in $(HASH_LANE_SEEDS); do \
	    log=$(HASH_LANE_DIR)/seed_$$seed.log; \
	    $(TIMED_RUN) --name "hash lane bench, seed $$seed" --budget $(BUDGET_HASH_LANE) --log $$log -- \
	        $(call HASH_LANE_RUN,$(HASH_LANE_DIR)/files.f,$$seed) +seed=$$seed; \
	    status=$$?; grep '^hash lane:' $$log; \
	    if test $$status -ne 0 || test "$$(tail -n 1 $$log)" != "BENCH PASS"; then \
	        echo "hash-lane-test: seed $$seed FAILED, see $$log"; failed=1; fi; \
	done; \
	log=$(HASH_LANE_DIR)/corrupt_key.log; \
	$(TIMED_RUN) --name "hash lane bench, corrupt key" --budget $(BUDGET_HASH_LANE) --log $$log -- \
	    $(call HASH_LANE_RUN,$(HASH_LANE_DIR)/files.f,1) +seed=1 +corrupt_key=1; \
	status=$$?; \
	if test $$status -eq 0 || test "$$(tail -n 1 $$log)" != "BENCH FAIL" || ! grep -q 'hash [0-9a-f]*, expected' $$log; then \
	    echo "case corrupt_key was not caught: status $$status, see $$log"; failed=1; \
	else \
	    echo "case corrupt_key caught: $$(grep -m 1 '^hash lane:' $$log)"; \
	fi; \
	test $$failed -eq 0
