# HAND-OFF VIEWS
# The SPEF files are sign-off's own extraction, so that the views handed off are those that were signed off, and the
# target fails if the sign-off run of a level did not read the database that is handed off.
HANDOFF ?= build/handoff
HANDOFF_TOP_DIR ?= $(TOP)
HANDOFF_BANK_DIR ?= $(BANK)
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_TOP)
HANDOFF_BANK_SIGNOFF ?= $(SIGNOFF_BANK)
MODES := func shift

HANDOFF_TOP_SETTINGS := DESIGN=pce_top BANK_DIR=$(HANDOFF) HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_TOP_DIR)/6_final.odb
HANDOFF_BANK_SETTINGS := DESIGN=pce_bank HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_BANK_DIR)/6_final.odb

HANDOFF_VIEWS := $(foreach level,pce_top pce_bank,$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/$(level).$(mode).sdc))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@echo "hand-off views in $(HANDOFF):"
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS))

# LAYOUT, NETLISTS AND THE BANK'S VIEWS
# The top's GDS holds the eight bank instances with the bank's own layout merged in (flow/stream.py).
$(HANDOFF)/pce_top.gds: $(HANDOFF_TOP_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/pce_bank.gds: $(HANDOFF_BANK_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/pce_top.v: $(HANDOFF_TOP_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/pce_bank.v: $(HANDOFF_BANK_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/pce_bank.lef: $(HANDOFF_BANK_DIR)/pce_bank.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/pce_bank_%.lib: $(HANDOFF_BANK_DIR)/pce_bank_%.lib
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# Sign-off extracts from its own copy of the final database. The copy must be the database handed off, or the SPEF
# belongs to another layout.
define copy_spef
	@mkdir -p $(@D)
	@test -f $(1)/layout/final.odb || (echo "no $(1)/layout/final.odb: run the level's sign-off first"; exit 1)
	@cmp -s $(1)/layout/final.odb $(2)/6_final.odb \
	  || (echo "$(1) was run on another database than $(2)/6_final.odb: run the level's sign-off again"; exit 1)
	cp $(1)/parasitics/$(3).spef $@
endef
$(HANDOFF)/pce_top_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef $(HANDOFF_TOP_DIR)/6_final.odb
	$(call copy_spef,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_DIR),$*)
$(HANDOFF)/pce_bank_%.spef: $(HANDOFF_BANK_SIGNOFF)/parasitics/%.spef $(HANDOFF_BANK_DIR)/6_final.odb
	$(call copy_spef,$(HANDOFF_BANK_SIGNOFF),$(HANDOFF_BANK_DIR),$*)

$(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef:
	@echo "no $@: the SPEF comes from sign-off's extraction, run make signoff first"; exit 1
$(HANDOFF_BANK_SIGNOFF)/parasitics/%.spef:
	@echo "no $@: the SPEF comes from sign-off's extraction, run make signoff first"; exit 1

# TOP TIMING VIEWS AND ABSTRACT
# One session a corner, as for the bank, and the abstract with the SS view.
$(HANDOFF)/pce_top_%.lib: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF)/pce_top_%.spef $(HANDOFF)/pce_bank_%.lib \
  flow/abstract_top.tcl sdc/pce_top.func.sdc $(LIBRARIES)
	$(call run_openroad,$(HANDOFF),$(HANDOFF_TOP_SETTINGS) CORNER=$* HANDOFF_SPEF=$(HANDOFF)/pce_top_$*.spef,flow/abstract_top.tcl,_$*)

$(HANDOFF)/pce_top.lef: $(HANDOFF)/pce_top_SS.lib

# CONSTRAINTS BY MODE
# Written by the timer after the SDC has placed its budgets, so that they read without sign-off's own procedures.
$(HANDOFF)/pce_top.%.sdc: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF)/pce_top_SS.spef $(HANDOFF)/pce_bank_SS.lib \
  flow/handoff_sdc.tcl sdc/pce_top.%.sdc $(LIBRARIES)
	$(call run_openroad,$(HANDOFF),$(HANDOFF_TOP_SETTINGS) HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF)/pce_top_SS.spef,flow/handoff_sdc.tcl,_pce_top_$*)

$(HANDOFF)/pce_bank.%.sdc: $(HANDOFF_BANK_DIR)/6_final.odb $(HANDOFF)/pce_bank_SS.spef flow/handoff_sdc.tcl \
  sdc/pce_bank.%.sdc $(LIBRARIES)
	$(call run_openroad,$(HANDOFF),$(HANDOFF_BANK_SETTINGS) HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF)/pce_bank_SS.spef,flow/handoff_sdc.tcl,_pce_bank_$*)

# PIN ORDER
# The pin order of each level is committed in doc/, written from its final database. RUN names the run that built
# the top's database and BANK_RUN the bank's, which is RUN unless given: make pin-order RUN=019 BANK_RUN=014.
PIN_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
.PHONY: pin-order pin-order-fails
pin-order: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_BANK_DIR)/6_final.odb flow/pin_order.tcl
	@test -n "$(RUN)" || (echo "name the run of the final databases: make pin-order RUN=... [BANK_RUN=...]"; exit 1)
	@mkdir -p $(HANDOFF)/logs
	@status=0; for level in pce_bank pce_top; do \
	  db=$(HANDOFF_BANK_DIR)/6_final.odb; run=$(or $(BANK_RUN),$(RUN)); \
	  [ $$level = pce_top ] && db=$(HANDOFF_TOP_DIR)/6_final.odb && run=$(RUN); \
	  env PIN_DB=$$db PIN_RUN=$$run PIN_REPORT=doc/pin_order_$$level.rst $(PIN_OPENROAD) flow/pin_order.tcl \
	    > $(HANDOFF)/logs/pin_order_$$level.log 2>&1 || status=1; \
	  grep -E "ports, |^Error" $(HANDOFF)/logs/pin_order_$$level.log; \
	done; exit $$status

# The pin order must fail on a bank with one broadcast pin moved to the far edge.
pin-order-fails: $(BANK)/5_place.odb
	$(call run_openroad,$(BANK),$(BANK_SETTINGS),tests/cases/floorplan_damage.tcl)
	@if env PIN_DB=$(BANK)/damaged.odb PIN_RUN=damaged PIN_REPORT=$(BANK)/reports/pin_order_damaged.rst \
	    $(PIN_OPENROAD) flow/pin_order.tcl > $(BANK)/logs/pin_order_damaged.log 2>&1; then \
	  echo "pin_order passed a bank with a pin on the far edge"; exit 1; \
	fi
	@grep "broadcast_data\[0\]" $(BANK)/reports/pin_order_damaged.rst
