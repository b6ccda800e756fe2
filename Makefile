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
# The checks on the placed design judge constraints, supply, macros, scan chains and the outline, which a plain
# global placement serves as well. The timing- and routability-driven modes took 10 of the stage's 13 minutes
# in run R5.
CI_GLOBAL_PLACE_MODE = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

ci:
	$(MAKE) --no-print-directory --keep-going -j $(CI_SLOTS) --output-sync=target PLACED_STAGE=global_place EARLY_JOBS=$(CI_EARLY_JOBS) \
	  GLOBAL_PLACE_MODE="$(CI_GLOBAL_PLACE_MODE)" ci-function ci-mutants ci-placed ci-cases

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/ci -j $(CI_FUNCTION_JOBS)

ci-mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/ci_mutants -j $(CI_MUTANT_JOBS)

ci-placed: early check-floorplan measure-placed scan-shift-placed

ci-cases: four-state check-floorplan-bad four-state-bad four-state-netlist-bad measure-bad scan-shift-bad drc-summary-bad \
  split-rail-vias split-rail-vias-bad check-guides check-guides-bad spef-filter spef-filter-bad b0-compare-bad \
  hold-causes-bad restore-ndrs restore-ndrs-bad bump-feed bump-feed-bad b0-macros-bad

# SIGN-OFF CONFIGURATIONS
# Both revisions take their IR drop sources from the bump plan, through scripts/bump_feed.py.
.PHONY: bump-feed bump-feed-bad
bump-feed:
	python3 scripts/bump_feed.py $(CONFIG) --check
	python3 scripts/bump_feed.py $(B0_CONFIG) --check

# The case holds the feed of one strap a bump, from before the supply mesh was widened.
bump-feed-bad:
	$(call check_fails,bump_feed_bad,python3 scripts/bump_feed.py tests/cases/bump_feed_one_strap.toml --check,sources differ from the bump plan)

# FULL SIGN-OFF
# A0 is rebuilt to GDS first, and B0 is then derived from it by the ECO. Every later step runs even when an
# earlier one fails, and the summary at the end gives each step's result, with a missing verdict counted as a
# failure. Each revision's sign-off writes a folder of its own. The steps start through STEP and not $(MAKE), so
# that make -n lists this recipe instead of running sign-off.
SIGNOFF_LOG = build/signoff/$(TOP).log
B0_SIGNOFF_LOG = build/signoff/$(TOP)_b0.log
B0_DERIVE_LOG = build/signoff/$(TOP)_b0_derive.log
OWN_CHECKS = scan-shift four-state four-state-netlist measure hold-causes check-floorplan scan-shift-bad four-state-bad \
  four-state-netlist-bad measure-bad hold-causes-bad split-rail-vias split-rail-vias-bad check-guides check-guides-bad \
  spef-filter spef-filter-bad b0-compare-bad restore-ndrs restore-ndrs-bad bump-feed bump-feed-bad b0-macros-bad
B0_OWN_CHECKS = scan-shift-b0 four-state-b0 b0-macros
STEP = $(MAKE) --no-print-directory

# $(1) configuration, $(2) log, $(3) result name, then the variables of the configuration
define signoff_step
signoff run $(1) $(4) -j $(JOBS) --record --out $(basename $(2)) 2>&1 | tee $(2); \
[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
verdict=$$(sed -n '$$ s/^SIGNOFF \([A-Z]*\) .*/\1/p' $(2)); \
[ -n "$$verdict" ] || { verdict=FAIL; status=1; }; \
results="$$results $(3) $$verdict";
endef

signoff: gds
	@mkdir -p build/signoff
	@status=0; results=""; \
	if $(STEP) b0 > $(B0_DERIVE_LOG) 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	tail -5 $(B0_DERIVE_LOG); \
	results="$$results b0-derive $$result"; \
	$(call signoff_step,$(CONFIG),$(SIGNOFF_LOG),signoff,-D flow=$(FLOW_WORK)) \
	for check in $(OWN_CHECKS); do \
	  if $(STEP) $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  results="$$results $$check $$result"; \
	done; \
	$(call signoff_step,$(B0_CONFIG),$(B0_SIGNOFF_LOG),signoff-b0,-D flow=$(B0_FLOW) -D start=$(B0_START)) \
	for check in $(B0_OWN_CHECKS); do \
	  if $(STEP) $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  results="$$results $$check $$result"; \
	done; \
	printf '%-16s %s\n' $$results; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/model
