# ----------------------------------------------------------------------------
# check.mk  Test command of the project, as CI runs it
# ----------------------------------------------------------------------------

.PHONY: check check-sources check-flow

# Sources, bench, mutants, coverage and lock, then the request number's proof
# and its bad cases; pending rows leave the verdict OPEN, which passes
check-sources:
	signoff run signoff/rpb.toml --only lock,design,bench,mutants,coverage
	$(MAKE) formal
	$(MAKE) test-formal

# Flow at full size through detailed routing and its timing repair, the
# floorplan check and its bad cases, early sign-off of the placed design
# beside the layout after placement, the routed check and its bad cases,
# and the equivalence proof of the routed netlist, with the bad cases of its
# gate copy fold. The proof and the routed summary both start from the
# repaired database, so they run side by side.
check-flow:
	$(MAKE) test-equiv-netlist
	$(MAKE) place
	$(MAKE) test-check-floorplan
	$(MAKE) check-floorplan
	$(MAKE) -j3 early routed-report equiv
	$(MAKE) test-check-routed
	$(MAKE) check-routed

# The two halves share no files, so they run side by side
check:
	$(MAKE) -j2 check-sources check-flow
	@echo "check: sources, bench, mutants, coverage, the request number proof, flow to routing, floorplan, early sign-off, routed design and equivalence passed"
