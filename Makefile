SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PYTHON ?= python3
BUILD := build
NUM_BEAMS ?= 12
RTL := $(shell scripts/rtl_files.sh)
# the first seed is the committed one; the summary judges it and the next
# three, and reports the rest
SEEDS ?= 1 2 3 4 5 6 7 8
SPEED ?= 8

.PHONY: docs ci ci-tests ci-top ci-build ci-faults lint test-model test-unit test-top synth pack faults \
        model convergence full-sim pnr images test-unit-long engine-equivalence release clean

# CI runs four lanes side by side: the short tests then the unit folders,
# the top-level list, synthesis then pack, and the planted faults. Each
# stage writes its own log, and the logs are printed in stage order once
# every lane has ended
CI_TEST_STAGES := docs lint test-model test-unit
CI_TOP_STAGES := test-top
CI_BUILD_STAGES := synth pack
CI_FAULT_STAGES := faults
CI_STAGES := $(CI_TEST_STAGES) $(CI_TOP_STAGES) $(CI_BUILD_STAGES) $(CI_FAULT_STAGES)
CI_CORES ?= $(shell nproc)
CI_FAULT_JOBS ?= 4
CI_TEST_JOBS ?= $(shell jobs=$$(( $(CI_CORES) - 1 - $(CI_FAULT_JOBS) )); echo $$(( jobs > 2 ? jobs : 2 )))
FAULT_JOBS ?= 1

# the unit folders and the top-level scenarios share the test jobs in
# proportion to their lists
CI_UNIT_COUNT := $(words $(wildcard tests/unit/*/run.sh))
CI_TOP_COUNT := $(or $(shell grep -cvE '^[[:space:]]*(\#|$$)' tests/top/short.txt 2>/dev/null),0)
CI_UNIT_JOBS := $(shell lists=$$(( $(CI_UNIT_COUNT) + $(CI_TOP_COUNT) )); \
  jobs=$$(( ($(CI_TEST_JOBS) * $(CI_UNIT_COUNT) + lists / 2) / (lists > 0 ? lists : 1) )); \
  echo $$(( jobs < 1 ? 1 : jobs < $(CI_TEST_JOBS) ? jobs : $(CI_TEST_JOBS) - 1 )))
CI_TOP_JOBS := $(shell echo $$(( $(CI_TEST_JOBS) - $(CI_UNIT_JOBS) )))

# one stage, named by $$stage, into its log
define ci_stage
started=$$(date +%s); \
if $(MAKE) --no-print-directory $$stage > $(BUILD)/ci/$$stage.log 2>&1; \
then echo 0 > $(BUILD)/ci/$$stage.status; else echo $$? > $(BUILD)/ci/$$stage.status; fi; \
echo "stage $$stage: exit $$(cat $(BUILD)/ci/$$stage.status) after $$(( $$(date +%s) - started )) s"
endef

ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory -k -j 4 ci-tests ci-top ci-build ci-faults || true
	@passed=0; failed=0; \
	for stage in $(CI_STAGES); do \
	  echo "== $$stage"; \
	  cat $(BUILD)/ci/$$stage.log 2>/dev/null || echo "$$stage: no log"; \
	  if [ "$$(cat $(BUILD)/ci/$$stage.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "$$stage: FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "stages: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# a failed test stage does not stop the later ones
ci-tests:
	@export UNIT_JOBS=$(CI_UNIT_JOBS); \
	for stage in $(CI_TEST_STAGES); do $(ci_stage); done

ci-top:
	@export TOP_JOBS=$(CI_TOP_JOBS); \
	for stage in $(CI_TOP_STAGES); do $(ci_stage); done

# pack reads the netlist of synth, so a failed build stage stops the lane
ci-build:
	@blocked=; \
	for stage in $(CI_BUILD_STAGES); do \
	  if [ -n "$$blocked" ]; then echo "$$stage: not run, $$blocked failed" > $(BUILD)/ci/$$stage.log; continue; fi; \
	  $(ci_stage); \
	  [ "$$(cat $(BUILD)/ci/$$stage.status)" = 0 ] || blocked=$$stage; \
	done

ci-faults:
	@export FAULT_JOBS=$(CI_FAULT_JOBS); \
	for stage in $(CI_FAULT_STAGES); do $(ci_stage); done

docs:
	$(PYTHON) scripts/check_docs.py

lint:
	scripts/lint.sh

test-model:
	$(PYTHON) -m pytest -q -m "not slow" tests/model
	$(PYTHON) -m pytest -q tests/host tests/flow

test-unit:
	scripts/run_unit_tests.sh

test-top:
	scripts/run_top_tests.sh short

synth: $(BUILD)/synth/wairoa_$(NUM_BEAMS).json

$(BUILD)/synth/wairoa_$(NUM_BEAMS).json: $(RTL) scripts/synth.sh
	scripts/synth.sh $(NUM_BEAMS)

pack: synth
	scripts/pack.sh $(NUM_BEAMS)

faults:
	$(PYTHON) scripts/faults/run_faults.py --table faults/table.csv --jobs $(FAULT_JOBS)

# outside CI

model:
	$(MAKE) -C protocol

convergence:
	PYTHONPATH=model $(PYTHON) -m wairoa_model.convergence --record runs/convergence --float

full-sim:
	scripts/run_top_tests.sh full

pnr: synth
	scripts/pnr.sh $(NUM_BEAMS) $(SPEED) $(SEEDS)

# the engine against an earlier revision of itself, which is meaningful only
# while the two are meant to compute the same function
ENGINE_REFERENCE ?= f84645a
ENGINE_DELAY ?= 8

engine-equivalence:
	$(PYTHON) rtl/engine/smoke/equivalence.py --reference $(ENGINE_REFERENCE) --delay $(ENGINE_DELAY)

images:
	scripts/pack.sh $(NUM_BEAMS) images $(SPEED) $(firstword $(SEEDS))

test-unit-long:
	LONG=1 tests/unit/flash/run.sh

release: docs lint test-model test-unit test-top synth pack faults model convergence full-sim pnr images \
         test-unit-long engine-equivalence
	@echo "release: all stages passed"

clean:
	rm -rf $(BUILD)/*
