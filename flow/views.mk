# HAND-OFF VIEWS
# make views builds A0's views from the final database of the routed ECO stage, and make views-b0 builds B0's from the ECO's.
# Other revisions take VIEWS_ODB, VIEWS_GDS and VIEWS_DIR on the command line.
# B0_RESULTS is the folder that make b0 writes, set in eco/b0.mk.
VIEWS_ROOT = $(FLOW_ROOT)/build/views
A0_ODB ?= $(A0_FINAL)/6_final.odb
A0_GDS ?= $(A0_FINAL)/6_final.gds
B0_ODB ?= $(B0_RESULTS)/6_final.odb
B0_GDS ?= $(B0_RESULTS)/6_final.gds

VIEWS_ODB ?= $(A0_ODB)
VIEWS_GDS ?= $(A0_GDS)
VIEWS_DIR ?= $(VIEWS_ROOT)/a0
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_THREADS ?= 2
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit

# CORNERS
# ASAP7 ships one set of extraction rules, so every corner extracts with it.
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift
VIEWS_RC_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_PRINT = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile $(FLOW_VARIABLES) \
  print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
# Each list is asked of the flow once, on first use.
VIEWS_LIBS_ss = $(eval VIEWS_LIBS_ss := $(call VIEWS_PRINT,SLOW_LIB_FILES))$(VIEWS_LIBS_ss)
VIEWS_LIBS_tt = $(eval VIEWS_LIBS_tt := $(call VIEWS_PRINT,TC_NLDM_LIB_FILES) $(call VIEWS_PRINT,ADDITIONAL_LIBS))$(VIEWS_LIBS_tt)
VIEWS_LIBS_ff = $(eval VIEWS_LIBS_ff := $(call VIEWS_PRINT,FAST_LIB_FILES))$(VIEWS_LIBS_ff)

VIEWS_FILES = $(addprefix $(VIEWS_DIR)/backstay_mmu, .gds .lef .v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

.PHONY: views views-b0 views-files views-check views-check-bad
views: views-files
	$(VIEWS_CHECK_RUN)

views-b0:
	$(if $(B0_RESULTS),,$(error B0_RESULTS is not set: eco/b0.mk must be included))
	$(MAKE) --no-print-directory views VIEWS_ODB=$(B0_ODB) VIEWS_GDS=$(B0_GDS) VIEWS_DIR=$(VIEWS_ROOT)/b0

views-files: $(VIEWS_FILES)

$(VIEWS_ODB) $(VIEWS_GDS):
	@echo "$@ does not exist: build the revision's final database first"; exit 1

# GDS
$(VIEWS_DIR)/backstay_mmu.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLIST
$(VIEWS_DIR)/backstay_mmu.lef $(VIEWS_DIR)/backstay_mmu.v &: $(VIEWS_ODB) $(FLOW_MK_DIR)/views_abstract.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) $(FLOW_MK_DIR)/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# PARASITICS AND TIMING MODELS
# write_timing_model counts an input's driving cell into every arc from it, the clock ports' included, so the
# models are written from a copy of the constraints without set_driving_cell. One corner a session, because
# with several loaded the fast model takes the slow clock-to-output.
$(VIEWS_WORK)/timing_model.sdc: $(FLOW_ROOT)/constraints/backstay_mmu.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@test "$$(diff $< $@ | grep -c '^<')" -eq 1 || { echo "expected exactly one set_driving_cell line in $<"; rm $@; exit 1; }

$(VIEWS_DIR)/backstay_mmu_%.lib $(VIEWS_DIR)/backstay_mmu_%.spef: $(VIEWS_ODB) $(VIEWS_WORK)/timing_model.sdc \
  $(FLOW_MK_DIR)/views_corner.tcl
	VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
	  VIEWS_RC_RULES=$(VIEWS_RC_RULES) VIEWS_SDC=$(VIEWS_WORK)/timing_model.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(VIEWS_OPENROAD) $(FLOW_MK_DIR)/views_corner.tcl > $(VIEWS_WORK)/corner_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/corner_$*.log; exit 1; }

# CONSTRAINTS BY MODE
# Written at the slow corner, whose parasitics pick the reference registers of the port budgets.
$(VIEWS_DIR)/backstay_mmu_%.sdc: $(VIEWS_DIR)/backstay_mmu_ss.spef $(FLOW_ROOT)/constraints/%.sdc \
  $(FLOW_ROOT)/constraints/backstay_mmu.sdc $(FLOW_MK_DIR)/views_mode.tcl
	VIEWS_MODE=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS="$(VIEWS_LIBS_ss)" \
	  VIEWS_SPEF=$(VIEWS_DIR)/backstay_mmu_ss.spef VIEWS_SDC_SOURCE=$(FLOW_ROOT)/constraints/$*.sdc \
	  $(VIEWS_OPENROAD) $(FLOW_MK_DIR)/views_mode.tcl > $(VIEWS_WORK)/mode_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/mode_$*.log; exit 1; }

# CHECK
VIEWS_CHECK = $(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_views.py --views $(VIEWS_DIR) \
  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --cell-lefs "$(FLOW_LEFS)" \
  --libs "$(VIEWS_LIBS_ss)"

VIEWS_CHECK_RUN = $(VIEWS_CHECK) --work $(VIEWS_WORK)/check | tee $(VIEWS_DIR)/check.txt; exit $${PIPESTATUS[0]}

views-check:
	$(VIEWS_CHECK_RUN)

# The slow model given as the fast one must fail the corner order.
VIEWS_CHECK_BAD_FAULT = clock to output max:core ff against ss
views-check-bad: $(VIEWS_DIR)/backstay_mmu_ss.lib $(VIEWS_DIR)/backstay_mmu_tt.lib
	$(call check_fails,views_check_bad,$(VIEWS_CHECK) --work $(VIEWS_WORK)/check_bad --timing-only \
	  --lib ff=$(VIEWS_DIR)/backstay_mmu_ss.lib,$(VIEWS_CHECK_BAD_FAULT))
