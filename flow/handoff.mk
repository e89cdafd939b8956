# ============================================================================
# handoff.mk
# Hand-off views of dcs_top for chip integration
# ============================================================================

# Included by the root Makefile after its settings, whose FLOW, OPENROAD,
# SDC and FORCE it uses. The views are written from the database and GDS as
# they stand: make handoff never rebuilds a flow stage, and it fails when
# either is missing. Each view is checked as it is written.

# The final design, release 1.3: the select ECO's database and GDS
# (flow/select_eco.mk). make handoff-1.2 writes release 1.2's views.
HANDOFF_DB  ?= build/select_eco/final.odb
HANDOFF_GDS ?= build/select_eco/final.gds
HANDOFF_DIR ?= build/handoff

HANDOFF_STA     := sta -no_init -no_splash -exit
HANDOFF_CHECK   := scripts/handoff_check.tcl
HANDOFF_KIT     := flow/kit.tcl flow/backend.tcl
HANDOFF_SIGNOFF := /opt/signoff/sdc.tcl

HANDOFF_MODES   := func_hi func_lo scan_shift
HANDOFF_MODELS  := func_hi func_lo
HANDOFF_CORNERS := ss tt ff

HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS), \
                     $(HANDOFF_DIR)/dcs_top_$(mode)_$(corner).lib))
HANDOFF_REPORTS := $(foreach mode,$(HANDOFF_MODELS), \
                     $(HANDOFF_DIR)/reports/insertion_$(mode).rpt $(HANDOFF_DIR)/reports/skew_$(mode).rpt)
HANDOFF_VIEWS   := $(HANDOFF_DIR)/dcs_top.odb $(HANDOFF_DIR)/dcs_top.gds \
                   $(HANDOFF_DIR)/dcs_top.lef $(HANDOFF_DIR)/dcs_top.v $(HANDOFF_DIR)/dcs_top_sim.v \
                   $(HANDOFF_DIR)/dcs_top.spef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dcs_top_$(corner).spef) \
                   $(HANDOFF_LIBERTY) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/dcs_top_$(mode).sdc) \
                   $(HANDOFF_REPORTS) $(HANDOFF_DIR)/east_pin_order.txt

.PHONY: handoff clean-handoff

handoff: $(HANDOFF_VIEWS)
	HANDOFF_CHECK=views HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/check_views.log $(HANDOFF_CHECK)
	@{ echo "# dcs_top hand-off from $(HANDOFF_DB) and $(HANDOFF_GDS)"; \
	   cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); \
	 } > $(HANDOFF_DIR)/manifest.txt
	@cd $(HANDOFF_DIR) && ls -lhL $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS))

clean-handoff:
	rm -rf $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Hashed rather than dated, so that a database named by HANDOFF_DB that is
# older than the last copy still replaces it
define handoff_source
	@mkdir -p $(@D)/logs
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
	@sha256sum $(1) > $@.$$$$ && \
	 if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(HANDOFF_DIR)/db.stamp: FORCE
	$(call handoff_source,$(HANDOFF_DB))

$(HANDOFF_DIR)/gds.stamp: FORCE
	$(call handoff_source,$(HANDOFF_GDS))

$(HANDOFF_DIR)/dcs_top.odb: $(HANDOFF_DIR)/db.stamp
	cp $(HANDOFF_DB) $@
	cmp $(HANDOFF_DB) $@

# The check places every instance of the database in the GDS top cell
$(HANDOFF_DIR)/dcs_top.gds: $(HANDOFF_DIR)/gds.stamp $(HANDOFF_DIR)/dcs_top.odb $(HANDOFF_CHECK)
	cp $(HANDOFF_GDS) $@
	cmp $(HANDOFF_GDS) $@
	HANDOFF_CHECK=gds HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/check_gds.log $(HANDOFF_CHECK)

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/dcs_top.lef $(HANDOFF_DIR)/dcs_top.v $(HANDOFF_DIR)/dcs_top_sim.v &: \
    $(HANDOFF_DIR)/dcs_top.odb scripts/handoff_layout.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) -log $(HANDOFF_DIR)/logs/layout.log scripts/handoff_layout.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's extraction rules hold a single process corner, so one
# extraction serves SS, TT and FF and the corner files link to it.
$(HANDOFF_DIR)/dcs_top.spef: $(HANDOFF_DIR)/dcs_top.odb flow/extract.tcl flow/kit.tcl $(HANDOFF_CHECK)
	EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) -log $(HANDOFF_DIR)/logs/extract.log flow/extract.tcl
	HANDOFF_CHECK=spef HANDOFF_DIR=$(HANDOFF_DIR) tclsh $(HANDOFF_CHECK)

$(HANDOFF_DIR)/dcs_top_%.spef: $(HANDOFF_DIR)/dcs_top.spef
	ln -sf $(notdir $<) $@

# ----------------------------------------------------------------------------
# Timing models and constraints
# ----------------------------------------------------------------------------

HANDOFF_TIMING := $(HANDOFF_DIR)/dcs_top.odb $(HANDOFF_DIR)/dcs_top.spef \
                  $(HANDOFF_CHECK) $(HANDOFF_KIT) $(SDC) $(HANDOFF_SIGNOFF)

define handoff_liberty
$(HANDOFF_DIR)/dcs_top_$(1)_$(2).lib: $(HANDOFF_TIMING) scripts/handoff_liberty.tcl scripts/typical_liberty.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/liberty_$(1)_$(2).log scripts/handoff_liberty.tcl
	HANDOFF_CHECK=liberty HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(HANDOFF_STA) $(HANDOFF_CHECK)
endef

$(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_liberty,$(mode),$(corner)))))

$(HANDOFF_DIR)/dcs_top_%.sdc: $(HANDOFF_TIMING) scripts/handoff_sdc.tcl
	HANDOFF_MODE=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/sdc_$*.log scripts/handoff_sdc.tcl
	HANDOFF_CHECK=sdc HANDOFF_MODE=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -log $(HANDOFF_DIR)/logs/check_sdc_$*.log $(HANDOFF_CHECK)

# ----------------------------------------------------------------------------
# Clock reports and pin order
# ----------------------------------------------------------------------------

# clock_insertion.tcl fails when a limit is missed, which the reports only
# record. The check fails when a mode was not measured.
$(HANDOFF_REPORTS) &: $(HANDOFF_TIMING) scripts/clock_insertion.tcl
	@mkdir -p $(HANDOFF_DIR)/reports
	INSERTION_DB=$(HANDOFF_DIR)/dcs_top.odb INSERTION_SPEF=$(HANDOFF_DIR)/dcs_top.spef \
	  INSERTION_REPORTS=$(HANDOFF_DIR)/reports \
	  $(OPENROAD) scripts/clock_insertion.tcl > $(HANDOFF_DIR)/logs/clock_insertion.log 2>&1 || true
	HANDOFF_CHECK=insertion HANDOFF_DIR=$(HANDOFF_DIR) tclsh $(HANDOFF_CHECK)

$(HANDOFF_DIR)/east_pin_order.txt: $(HANDOFF_DIR)/dcs_top.odb scripts/pin_order.tcl $(HANDOFF_CHECK)
	PIN_DB=$< PIN_ORDER=$@ $(OPENROAD) -log $(HANDOFF_DIR)/logs/pin_order.log scripts/pin_order.tcl
	HANDOFF_CHECK=pins HANDOFF_DIR=$(HANDOFF_DIR) tclsh $(HANDOFF_CHECK)
