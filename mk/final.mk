# ----------------------------------------------------------------------------
# final.mk  GDS, routed picture and the full sign-off
# ----------------------------------------------------------------------------

# The last stage: the routed design after its timing repair
ROUTED := $(FLOW)/10_eco

.PHONY: gds picture-routed signoff

# Layout of the routed design, with the kit's cell layouts merged in
$(FLOW)/rpb.gds: $(ROUTED).odb scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py --def $(ROUTED).def --platform $(PLATFORM_DIR) \
	    --macros $(MACROS) --out $@.new > $(FLOW)/gds.log 2>&1 || { tail -5 $(FLOW)/gds.log; exit 1; }
	mv $@.new $@

gds: $(FLOW)/rpb.gds

picture-routed: $(ROUTED).odb
	QT_QPA_PLATFORM=offscreen openroad -python -exit scripts/layout_picture.py \
	    $(ROUTED).def $(FLOW)/routed_full.png > $(FLOW)/picture_routed.log 2>&1
	convert $(FLOW)/routed_full.png -resize 50% -colors 32 $(FLOW)/routed.png

# From a clean checkout: the flow to GDS and the hand-off views, every
# check of the sign-off command, then the project's own checks of the
# routed design
signoff: $(FLOW)/rpb.gds views
	signoff run signoff/rpb.toml
	$(MAKE) signoff-scripts
