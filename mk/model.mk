# ----------------------------------------------------------------------------
# model.mk  Murphi protocol models of the replay rules
# ----------------------------------------------------------------------------

# Needs the Debian package rumur (apt-get install -y rumur). The target
# installs nothing itself.

MODEL_SRC     := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300

# Each run is a model file with its sizes. The one-QP run of the message
# model takes two packets on one QP and leaves the DMA resets to the
# two-QP run, to stay within the time limit. The waiting run has two ring
# places and one page, so that the packets of a QP whose refetch waits for
# the rewind entry can fill the ring.
MODEL_RUNS := messages_two_qp messages_one_qp messages_waiting pipeline

messages_two_qp_SRC := rpb_messages.m
messages_two_qp_SED :=
messages_one_qp_SRC := rpb_messages.m
messages_one_qp_SED := -e 's/^  PACKETS *: 1;/  PACKETS      : 2;/' \
                       -e 's/^  OTHER_PACKETS *: 1;/  OTHER_PACKETS : 0;/' \
                       -e 's/^  DMA_RESETS *: true;/  DMA_RESETS   : false;/'
messages_waiting_SRC := rpb_messages.m
messages_waiting_SED := -e 's/^  DESCS *: 3;/  DESCS        : 2;/' \
                        -e 's/^  PAGES *: 4;/  PAGES        : 1;/' \
                        -e 's/^  MAX_PAGES *: 2;/  MAX_PAGES    : 1;/' \
                        -e 's/^  PACKETS *: 1;/  PACKETS      : 2;/' \
                        -e 's/^  OTHER_PACKETS *: 1;/  OTHER_PACKETS : 2;/'
pipeline_SRC        := rpb_pipeline.m
pipeline_SED        :=

# Rules that the models changed. With one of them as first written, the
# named run must give a counterexample.
MODEL_VARIANTS := \
    messages_two_qp-RULE_EVICT_MARKS_FIRST \
    messages_two_qp-RULE_REWIND_CLEARS \
    messages_two_qp-RULE_REFETCH_SEQUENCE \
    messages_two_qp-RULE_REWIND_STATE_FIRST \
    messages_two_qp-RULE_RETIRE_SKIPS_EVICTED \
    messages_one_qp-RULE_REFETCH_FROM_HEAD \
    messages_waiting-RULE_WAITING_TRIMS \
    pipeline-RULE_QP_FORWARDING \
    pipeline-RULE_LINK_INTERLOCK \
    pipeline-RULE_PUSH_AFTER_FLUSH \
    pipeline-RULE_HEAD_AT_RETIRE \
    pipeline-RULE_REFETCH_WAITS_WALK

.PHONY: model model-variants

# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).pass)
	@for run in $(MODEL_RUNS); do tail -n 1 $(MODEL_BUILD)/$$run.pass; done

$(MODEL_BUILD)/%.pass: $(MODEL_SRC)/rpb_messages.m $(MODEL_SRC)/rpb_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed $(or $($*_SED),-e '') $(MODEL_SRC)/$($*_SRC) > $(MODEL_BUILD)/$*.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c
	@start=$$(date +%s); \
	if ! timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; then \
	    echo "$*: failed or ran past $(MODEL_LIMIT) s, see $(MODEL_BUILD)/$*.log"; \
	    grep -A2 -m1 'error trace for\|violated' $(MODEL_BUILD)/$*.log; \
	    exit 1; \
	fi; \
	grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "$*: no verdict"; exit 1; }; \
	states=$$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log); \
	echo "$*: $$states states, $$(( $$(date +%s) - start )) s, no error" > $@

# ----------------------------------------------------------------------------
# Each changed rule, as first written, must give a counterexample
# ----------------------------------------------------------------------------

model-variants: $(foreach variant,$(MODEL_VARIANTS),$(MODEL_BUILD)/variants/$(variant).fail)
	@cat $^

$(MODEL_BUILD)/variants/%.fail: run = $(firstword $(subst -, ,$*))
$(MODEL_BUILD)/variants/%.fail: rule = $(lastword $(subst -, ,$*))
$(MODEL_BUILD)/variants/%.fail: $(MODEL_SRC)/rpb_messages.m $(MODEL_SRC)/rpb_pipeline.m
	@mkdir -p $(MODEL_BUILD)/variants
	sed $(or $($(run)_SED),-e '') -e 's/^\(  $(rule) *: *\)true;/\1false;/' \
	    $(MODEL_SRC)/$($(run)_SRC) > $(MODEL_BUILD)/variants/$*.m
	grep -q '^  $(rule) *: *false;' $(MODEL_BUILD)/variants/$*.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/variants/$*.c $(MODEL_BUILD)/variants/$*.m
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/variants/$* $(MODEL_BUILD)/variants/$*.c
	@if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/variants/$* > $(MODEL_BUILD)/variants/$*.log 2>&1; then \
	    echo "$(rule): passed, but should fail"; exit 1; \
	fi; \
	reason=$$(grep -m1 -E 'Assertion failed|" failed|violated|undefined value|out of range' \
	    $(MODEL_BUILD)/variants/$*.log | sed -e 's/^\s*//' -e 's/^.*\.m:[0-9.-]*: //'); \
	[ -n "$$reason" ] || { echo "$(rule): no counterexample within $(MODEL_LIMIT) s"; exit 1; }; \
	echo "$(run), $(rule) as first written: $$reason" > $@
