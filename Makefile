SHELL := /bin/bash
TOP := backstay_mmu
CONFIG := signoff/$(TOP).toml
JOBS ?= 4

.PHONY: all lint bench mutants coverage early check-floorplan ci signoff model clean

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
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(JOBS)

# CONTINUOUS INTEGRATION
ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j $(JOBS)
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) four-state four-state-bad
	$(MAKE) measure-placed measure-bad
	$(MAKE) scan-shift-placed scan-shift-bad
	$(MAKE) drc-summary-bad

# FULL SIGN-OFF
# Every step runs even when an earlier one fails, and the summary at the end gives each step's result. The own
# checks start through OWN_CHECK and not $(MAKE), so that make -n lists this recipe instead of running sign-off.
SIGNOFF_LOG = build/signoff/$(TOP).log
OWN_CHECKS = scan-shift four-state measure scan-shift-bad four-state-bad measure-bad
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
