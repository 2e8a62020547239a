# ----------------------------------------------------------------------------
# Makefile  Lindenwood-RPB build, flow and checks
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := place

include $(wildcard tools/*.mk mk/*.mk)

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: check-floorplan test-check-floorplan early picture

check-floorplan: $(FLOW)/6_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/6_detail_place.def --settings flow/settings.tcl \
	    --chains $(FLOW)/scan_chains.txt

# The check must fail on each bad layout kept in tests/cases
test-check-floorplan:
	@for case in tests/cases/floorplan_*.def; do \
	    if $(PYTHON) scripts/check_floorplan.py --def $$case --settings flow/settings.tcl > /dev/null; then \
	        echo "$$case: passed, but should fail"; exit 1; \
	    else echo "$$case: fails as it should"; fi; \
	done

early: $(FLOW)/6_detail_place.odb
	signoff run signoff/rpb.toml --early $(FLOW)/6_detail_place.def

picture: $(FLOW)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen openroad -python -exit scripts/layout_picture.py \
	    $(FLOW)/6_detail_place.def $(FLOW)/placed.png
