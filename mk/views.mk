# ----------------------------------------------------------------------------
# views.mk  Hand-off views and the integration figures
# ----------------------------------------------------------------------------

.PHONY: views update-views integration-tables

# The GDS is the flow's own, streamed by the gds target with the kit's cell
# and macro layouts merged in.
$(VIEWS)/rpb.gds: $(FLOW)/rpb.gds
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

VIEW_FILES := $(VIEWS)/rpb.gds $(VIEWS)/rpb.lef $(VIEWS)/rpb.v $(VIEWS)/rpb_pg.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rpb_$(corner).spef $(VIEWS)/rpb_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/rpb_$(mode).sdc)

# Committed copies, which the sign-off command holds equal to the built ones
COMMITTED_VIEWS := views/rpb.lef $(foreach corner,$(VIEW_CORNERS),views/rpb_$(corner).lib)

views: $(VIEW_FILES) $(VIEW_CLOCKS)
	@ls -l $(VIEW_FILES)

update-views: views
	@mkdir -p views
	cp $(VIEWS)/rpb.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rpb_$(corner).lib) views/

# Tables of doc/integration.rst, rewritten from the built views. RUN names
# the flow run that they come from, for example make integration-tables RUN=11
integration-tables: views
	@test -n "$(RUN)" || { echo "integration-tables: name the flow run, as in RUN=11"; exit 1; }
	$(PYTHON) scripts/integration_tables.py --run $(RUN) --lef $(VIEWS)/rpb.lef \
	    $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEWS)/rpb_$(mode).sdc) \
	    $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),--clock $(corner)_$(mode)=$(VIEWS)/clock/$(corner)_$(mode))) \
	    --doc doc/integration.rst
