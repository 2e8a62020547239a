# ----------------------------------------------------------------------------
# views.mk  Layout tool sessions of the hand-off views
# ----------------------------------------------------------------------------

VIEWS        := build/views
VIEW_DB      := $(FLOW)/10_eco.odb
VIEW_THREADS := 3
VIEW_CORNERS := SS FF
VIEW_MODES   := func shift
VIEW_SCRIPT  := flow/views.tcl flow/settings.tcl

# $(call view_session,step,log name,extra settings)
define view_session
	@mkdir -p $(VIEWS)
	VIEW_STEP=$(1) $(3) FLOW_INPUT_DB=$(VIEW_DB) VIEWS_DIR=$(VIEWS) FLOW_BUILD=$(FLOW) \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(VIEW_THREADS) \
	laypnr -exit flow/views.tcl > $(VIEWS)/$(2).log 2>&1 || { tail -20 $(VIEWS)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ----------------------------------------------------------------------------

$(VIEWS)/rpb.lef $(VIEWS)/rpb.v $(VIEWS)/rpb_pg.v &: $(VIEW_DB) $(VIEW_SCRIPT)
	$(call view_session,abstract,abstract)

$(VIEWS)/rpb_SS.spef $(VIEWS)/rpb_FF.spef &: $(VIEW_DB) $(VIEW_SCRIPT)
	$(call view_session,parasitics,parasitics)

# ----------------------------------------------------------------------------
# Constraints of each mode, then the timing model of each corner
# ----------------------------------------------------------------------------

# $(call view_mode,mode)
define view_mode
$(VIEWS)/rpb_$(1).sdc: $(VIEWS)/rpb_SS.spef $(VIEWS)/rpb_FF.spef $(SDC_FILES) $(VIEW_SCRIPT)
	$$(call view_session,sdc,sdc_$(1),VIEW_MODE=$(1) VIEW_SDC=constraints/rpb_$(1).sdc)
endef

# $(call view_corner,corner)
define view_corner
$(VIEWS)/rpb_$(1).lib: $(VIEWS)/rpb_func.sdc $(VIEWS)/rpb_$(1).spef $(VIEW_SCRIPT)
	$$(call view_session,model,model_$(1),VIEW_CORNER=$(1))
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# ----------------------------------------------------------------------------
# Clock arrivals at every sink, for the integration figures
# ----------------------------------------------------------------------------

# $(call view_clock,corner,mode)
define view_clock
$(VIEWS)/clock/$(1)_$(2)/sinks.tsv: $(VIEWS)/rpb_$(1).spef scripts/clock_arrivals.tcl $(SDC_FILES) flow/settings.tcl
	@mkdir -p $$(@D)
	CHECK_DB=$(VIEW_DB) CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_SDC=constraints/rpb_$(2).sdc \
	CHECK_SPEF=$(VIEWS)/rpb_$(1).spef CHECK_OUT=$$(@D) CHECK_THREADS=$(VIEW_THREADS) \
	FLOW_BUILD=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(VIEW_THREADS) \
	laypnr -exit scripts/clock_arrivals.tcl > $$(@D).log 2>&1 || { tail -20 $$(@D).log; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_clock,$(corner),$(mode)))))

VIEW_CLOCKS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/clock/$(corner)_$(mode)/sinks.tsv))
