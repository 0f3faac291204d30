# Reference model tests and the Murphi protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/M
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_PYTHON ?= python3
MODEL_CC ?= gcc
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --colour off

# Each run is a model at one size: name, source, then constant=value pairs.
MODEL_RUNS := messages:ite_messages \
              messages_reuse:ite_messages:NID=1:NREQ=3 \
              pipeline:ite_pipeline \
              pipeline_reuse:ite_pipeline:NID=1:NREQ=3:MAXC=3 \
              pipeline_buffers:ite_pipeline:NLANE=1:NSLOT=4:NONCE_CREDITS=1

# Each fault run switches one fix off and must end in the error named after it.
MODEL_FAULTS := \
  fault_write_levels:ite_messages:WRITE_ALL_LEVELS=false:write~finds~no~row \
  fault_release:ite_messages:RELEASE_AFTER_FILLS=false:fill~into~a~row \
  fault_free:ite_messages:FREE_AFTER_FILLS=false:owned~by~one~fetch \
  fault_pin:ite_messages:PIN_WRITE_ROWS=false:holds~another~node|no~longer~holds \
  fault_pipeline_write_levels:ite_pipeline:WRITE_ALL_LEVELS=false:write~finds~no~row \
  fault_pipeline_pin:ite_pipeline:PIN_WRITE_ROWS=false:holds~another~node|no~longer~holds \
  fault_pipeline_starts:ite_pipeline:ONE_START_PER_CYCLE=false:different~objects|hash~queue \
  fault_pipeline_direct:ite_pipeline:DIRECT_ONLY_UNBEGUN=false:buffer~that~has~lost~its~object \
  fault_pipeline_second:ite_pipeline:START_AFTER_SECOND=false:beat~that~has~not~arrived \
  fault_pipeline_from_buffer:ite_pipeline:START_FROM_BUFFER=false:word~that~the~write~port~has~not~written \
  fault_pipeline_free_read:ite_pipeline:FREE_AFTER_READ=false:holds~an~object~in~a~slot~of~its~own \
  fault_pipeline_fill:ite_pipeline:FREE_AFTER_WRITE=false:NLANE=1:NSLOT=4:NONCE_CREDITS=1:ch_in~takes~a~waiting~beat.~violated \
  fault_pipeline_hold:ite_pipeline:WRITE_AFTER_REFUSAL=false:NLANE=1:NSLOT=4:NONCE_CREDITS=1:ch_in~takes~a~waiting~beat.~violated

.PHONY: model model-test model-faults

model-test:
	$(TIMED_RUN) --name "model tests" --budget $(BUDGET_MODEL_TEST) -- $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(firstword $(subst :, ,$(run))).log)

model-faults: $(foreach run,$(MODEL_FAULTS),$(MODEL_BUILD)/$(firstword $(subst :, ,$(run))).log)

model_fields = $(subst :, ,$(filter $(1):%,$(MODEL_RUNS) $(MODEL_FAULTS)))
model_pairs = $(foreach word,$(call model_fields,$(1)),$(if $(findstring =,$(word)),$(word)))
model_source = $(MODEL_DIR)/murphi/$(word 2,$(call model_fields,$(1))).m
model_edits = $(foreach pair,$(call model_pairs,$(1)),\
  -e 's/^\(  $(word 1,$(subst =, ,$(pair))):\) .*;/\1 $(word 2,$(subst =, ,$(pair)));/')
model_expect = $(subst ~, ,$(lastword $(call model_fields,$(1))))

# A run passes only when the verifier exits 0 within the time limit and says
# that it found no error. A fault run passes only when it finds its error.
$(MODEL_BUILD)/%.log: $(MODEL_DIR)/murphi/ite_messages.m $(MODEL_DIR)/murphi/ite_pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed $(or $(call model_edits,$*),-e '') $(call model_source,$*) > $(MODEL_BUILD)/$*.m
	@for pair in $(call model_pairs,$*); do \
	  grep -q "^  $${pair%%=*}: $${pair#*=};" $(MODEL_BUILD)/$*.m || { echo "$*: $$pair not set"; exit 1; }; \
	done
	rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@case $* in fault_*) \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.tmp 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out"; exit 1; fi; \
	  grep -q -E "$(call model_expect,$*)" $@.tmp || { tail -n 40 $@.tmp; echo "$*: expected error not found"; exit 1; } ;; \
	*) \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $@.tmp 2>&1 || { tail -n 60 $@.tmp; echo "$*: failed"; exit 1; }; \
	  grep -q "No error found" $@.tmp || { tail -n 60 $@.tmp; echo "$*: no pass line"; exit 1; } ;; \
	esac
	@mv $@.tmp $@
	@grep -E "states, .* rules fired" $@ | tail -n 1 | sed 's/^[[:space:]]*/$*: /'
