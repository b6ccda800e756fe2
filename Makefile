SHELL := /bin/bash
TOP := backstay_mmu
CONFIG := signoff/$(TOP).toml
JOBS ?= 4
EARLY_JOBS ?= $(JOBS)

.PHONY: all lint bench mutants coverage early ci ci-function ci-mutants ci-placed ci-cases signoff model clean

all: place

include flow/flow.mk
include flow/measure.mk
include flow/views.mk
include model/model.mk
include eco/b0.mk

# FRONT END
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module $(TOP) \
	  $$(python3 scripts/design_files.py rtl) $$(python3 scripts/design_files.py models) tb/cells/ICGx1_ASAP7_75t_L.sv

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants -j $(JOBS)

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage -j $(JOBS)

# CHECKS ON THE PLACED DESIGN
early: $(PLACED_STAGE)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(EARLY_JOBS)

# CONTINUOUS INTEGRATION
# The function checks run beside the flow, which stops at global placement, and the checks on the placed design
# then read that database. Threads are pinned: the flow stages 4 (NUM_CORES), mutants 2, the other function
# checks 2, early sign-off 4 once the flow is done, and every other step 1. Make runs at most four steps at
# once, so at most 9 threads are busy. The function checks end well before global placement does.
CI_SLOTS = 4
CI_FUNCTION_JOBS = 2
CI_MUTANT_JOBS = 2
CI_EARLY_JOBS = 4

ci:
	$(MAKE) --no-print-directory --keep-going -j $(CI_SLOTS) --output-sync=target PLACED_STAGE=global_place EARLY_JOBS=$(CI_EARLY_JOBS) \
	  ci-function ci-mutants ci-placed ci-cases

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/ci -j $(CI_FUNCTION_JOBS)

ci-mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/ci_mutants -j $(CI_MUTANT_JOBS)

ci-placed: early check-floorplan measure-placed scan-shift-placed

ci-cases: four-state check-floorplan-bad four-state-bad measure-bad scan-shift-bad drc-summary-bad

# FULL SIGN-OFF
# Every step runs even when an earlier one fails, and the summary at the end gives each step's result. The own
# checks start through OWN_CHECK and not $(MAKE), so that make -n lists this recipe instead of running sign-off.
SIGNOFF_LOG = build/signoff/$(TOP).log
OWN_CHECKS = scan-shift four-state measure check-floorplan scan-shift-bad four-state-bad measure-bad
OWN_CHECK = $(MAKE) --no-print-directory

signoff: gds
	@mkdir -p build/signoff
	@status=0; \
	signoff run $(CONFIG) -D flow=$(FLOW_WORK) -j $(JOBS) --record 2>&1 | tee $(SIGNOFF_LOG); \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	verdict=$$(sed -n '$$ s/^SIGNOFF \([A-Z]*\) .*/\1/p' $(SIGNOFF_LOG)); \
	[ -n "$$verdict" ] || { verdict=FAIL; status=1; }; \
	results="signoff $$verdict"; \
	for check in $(OWN_CHECKS); do \
	  if $(OWN_CHECK) $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  results="$$results $$check $$result"; \
	done; \
	printf '%-16s %s\n' $$results; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/model
