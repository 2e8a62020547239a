# ----------------------------------------------------------------------------
# Makefile  Lindenwood-RPB build, flow and checks
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := place

include $(wildcard tools/*.mk mk/*.mk)

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

PYTHON ?= python3

.PHONY: check-floorplan test-check-floorplan check-routed test-check-routed early picture

check-floorplan: $(FLOW)/6_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/6_detail_place.def --floorplan $(FLOW)/1_floorplan.def --chains --pending signoff/pending

# The check must fail on each bad layout kept in tests/cases, for the reason
# that the case's first line names.
test-check-floorplan:
	@for case in tests/cases/floorplan_*.def; do \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    if $(PYTHON) scripts/check_floorplan.py --def $$case > $(FLOW)/check_case.txt; then \
	        echo "$$case: passed, but should fail"; exit 1; \
	    elif grep -qF "FAIL $$expect" $(FLOW)/check_case.txt; then \
	        echo "$$case: fails on $$expect, as it should"; \
	    else echo "$$case: fails, but not on $$expect"; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Checks on the routed design
# ----------------------------------------------------------------------------

ROUTED_CHECK = $(PYTHON) scripts/check_routed.py --unmatched '$(UNMATCHED_PATTERN)' --macros 28

check-routed: $(FLOW)/routed/summary.txt
	$(ROUTED_CHECK) --summary $< --log $(FLOW)/routed_report.log --pending signoff/pending

# The clean case must pass, and each bad summary or log must fail for the
# reason that its first line names.
test-check-routed:
	@mkdir -p $(FLOW)
	$(ROUTED_CHECK) --summary tests/cases/routed_clean.txt --log tests/cases/routed_clean.log > $(FLOW)/check_case.txt \
	    || { cat $(FLOW)/check_case.txt; echo "clean routed case: fails, but should pass"; exit 1; }
	@for case in tests/cases/routed_*.txt tests/cases/routed_*.log; do \
	    case $$case in *_clean.*) continue;; esac; \
	    expect=$$(sed -n '1s/^# expect: //p' $$case); \
	    summary=tests/cases/routed_clean.txt; log=tests/cases/routed_clean.log; \
	    case $$case in *.txt) summary=$$case;; *) log=$$case;; esac; \
	    pending=$${case%.*}.pending; [ -f $$pending ] && pending="--pending $$pending" || pending=; \
	    if $(ROUTED_CHECK) --summary $$summary --log $$log $$pending > $(FLOW)/check_case.txt; then \
	        echo "$$case: passed, but should fail"; exit 1; \
	    elif grep -qF "FAIL $$expect" $(FLOW)/check_case.txt; then \
	        echo "$$case: fails on $$expect, as it should"; \
	    else echo "$$case: fails, but not on $$expect"; cat $(FLOW)/check_case.txt; exit 1; fi; \
	done

early: $(FLOW)/6_detail_place.odb
	signoff run signoff/rpb.toml --early $(FLOW)/6_detail_place.def --out $(FLOW)/early

# A full picture, and a small copy of it for the run records
picture: $(FLOW)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen openroad -python -exit scripts/layout_picture.py \
	    $(FLOW)/6_detail_place.def $(FLOW)/placed_full.png > $(FLOW)/picture.log 2>&1
	convert $(FLOW)/placed_full.png -resize 50% -colors 32 $(FLOW)/placed.png
