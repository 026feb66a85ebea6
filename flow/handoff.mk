# ============================================================================
# handoff.mk: views of the routed block for the chip
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB)))
HANDOFF_MODES   := func scan_shift
HANDOFF_INPUTS  := $(BUILD)/final/final.gds flow/handoff.tcl flow/setup.tcl
HANDOFF_RUN      = FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/model.sdc $(PNR_RUN) flow/handoff.tcl

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds \
                 $(HANDOFF)/$(DESIGN).lef \
                 $(HANDOFF)/$(DESIGN).v \
                 $(HANDOFF)/$(DESIGN)_pg.v \
                 $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) \
                 $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.spef) \
                 $(HANDOFF_MODES:%=$(HANDOFF)/$(DESIGN)_%.sdc)

.PHONY: views views_all

# Each session takes HANDOFF_THREADS threads, so they run one at a time
.NOTPARALLEL: views

views: $(HANDOFF_VIEWS)
	@du -h $(HANDOFF_VIEWS)
	@cat $(BUILD)/logs/handoff_*.time

views_all:
	$(OTHER_MAKE) REVISION=base BUILD=$(BASE_BUILD) views
	$(OTHER_MAKE) REVISION=final BUILD=$(FINAL_BUILD) views

# ----------------------------------------------------------------------------
# Layout, abstract and netlists
# ----------------------------------------------------------------------------

# The final stage's GDS already holds the SRAM layouts
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v &: $(HANDOFF_INPUTS)
	$(call run_stage,handoff_abstract,$(HANDOFF_RUN))

# ----------------------------------------------------------------------------
# Timing models and parasitics, one session per corner
# ----------------------------------------------------------------------------

# write_timing_model can count the port driver into every arc, so the
# models are written from a copy of the constraints without it
$(HANDOFF)/model.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_INPUTS) $(HANDOFF)/model.sdc
	$(call run_stage,handoff_$*,HANDOFF_CORNER=$* $(HANDOFF_RUN))

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
