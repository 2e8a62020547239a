# ----------------------------------------------------------------------------
# formal.mk  Proof of the refetch request number
# ----------------------------------------------------------------------------

FORMAL_DIR := build/formal

.PHONY: formal test-formal

# An unbounded proof, so it covers the wrap at 65,536 that no bench run
# reaches. The job is run from the project root, where its files lie.
formal:
	@mkdir -p $(FORMAL_DIR)
	@sby -f -d $(FORMAL_DIR)/refetch_number tb/formal/refetch_number.sby > $(FORMAL_DIR)/refetch_number.log 2>&1; \
	if grep -q 'DONE (PASS' $(FORMAL_DIR)/refetch_number.log; then echo "refetch_number: proved"; \
	else tail -5 $(FORMAL_DIR)/refetch_number.log; echo "refetch_number: not proved"; exit 1; fi

# Each copy of the refetch FIFO that a script in tests/cases breaks must
# fail the proof. A "harness:" line gives the harness's own parameters.
test-formal:
	@for case in tests/cases/refetch_fifo_*.sed; do \
	    name=$$(basename $$case .sed); dir=$(FORMAL_DIR)/$$name; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    sed -f $$case rtl/rpb_refetch_fifo.sv > $$dir/rpb_refetch_fifo.sv; \
	    if cmp -s rtl/rpb_refetch_fifo.sv $$dir/rpb_refetch_fifo.sv; then echo "$$case: changes nothing"; exit 1; fi; \
	    harness=$$(sed -n 's/^# harness: //p' $$case); \
	    sed -e "s#^rtl/rpb_refetch_fifo.sv#$$dir/rpb_refetch_fifo.sv#" \
	        -e "s#--top refetch_number#--top refetch_number $$harness#" \
	        tb/formal/refetch_number.sby > $$dir/job.sby; \
	    sby -f -d $$dir/run $$dir/job.sby > $$dir/run.log 2>&1; \
	    if grep -q 'DONE (FAIL' $$dir/run.log; then echo "$$case: fails, as it should"; \
	    elif grep -q 'DONE (PASS' $$dir/run.log; then echo "$$case: proved, but should fail"; exit 1; \
	    else echo "$$case: no verdict"; tail -5 $$dir/run.log; exit 1; fi; \
	done
