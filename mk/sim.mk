# ----------------------------------------------------------------------------
# sim.mk  Verilator build and runs of the testbench
# ----------------------------------------------------------------------------

SIM_DIR     := build/tb/verilator
SIM_BIN     := $(SIM_DIR)/obj/rpb_tb
SIM_PERIOD  := 0.7092
SIM_JOBS    := 3
SIM_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_BENCH   := model/rpb_model_pkg.sv tb/rpb_tb.sv
SIM_INCLUDE := tb/rpb_tb_runs.svh tb/rpb_tb_notify.svh tb/rpb_tb_ingress.svh tb/rpb_tb_rewind.svh tb/rpb_tb_restart.svh \
               tb/rpb_tb_race.svh tb/rpb_tb_held.svh tb/rpb_tb_ring.svh tb/rpb_tb_waiting.svh tb/rpb_tb_search.svh \
               tb/rpb_tb_evict.svh

# Design files in the order that design.json gives, or without it the
# package first and then every other RTL file, and the macro models
SIM_DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SIM_DESIGN)),)
SIM_DESIGN := rtl/rpb_pkg.sv $(filter-out rtl/rpb_pkg.sv,$(wildcard rtl/*.sv))
endif
SIM_DESIGN += $(filter-out $(SIM_DESIGN),$(wildcard models/*.sv))

# Another store size: SIM_BANK_PAIRS=4 builds a copy of rpb.sv under the build
# directory with its default changed, since the bench never sets parameters
ifneq ($(SIM_BANK_PAIRS),)
SIM_DIR     := build/tb/verilator_bp$(SIM_BANK_PAIRS)
SIM_BIN     := $(SIM_DIR)/obj/rpb_tb
SIM_TOP     := build/tb/rpb_bp$(SIM_BANK_PAIRS).sv
SIM_DESIGN  := $(patsubst rtl/rpb.sv,$(SIM_TOP),$(SIM_DESIGN))

$(SIM_TOP): rtl/rpb.sv
	@mkdir -p $(dir $@)
	sed 's/parameter int BANK_PAIRS = [0-9]*/parameter int BANK_PAIRS = $(SIM_BANK_PAIRS)/' $< > $@
	@grep -q 'parameter int BANK_PAIRS = $(SIM_BANK_PAIRS)$$' $@ || { echo "no BANK_PAIRS default in $<"; rm -f $@; exit 1; }
endif

# Runs, named by their plusargs as the sign-off bench check names them
SIM_TESTS := workload throughput config ack_edges refetch pinned flush reset_each reset_min notify rewind restart \
             rewind_race pending_ring ring_retire waiting_ring waiting_backlog search_head evict_order
SIM_ARGS_reset_min := +verilator+rand+reset+2 +verilator+seed+7
TEST ?= $(SIM_TESTS)

# Split output and -O1 keep the C++ build near two minutes instead of seven
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             -Wno-ZERODLY -Wno-SYMRSVDWORD --top-module rpb_tb -Itb -j $(SIM_JOBS) \
             --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: sim sim-build sim-entries

$(SIM_BIN): $(SIM_DESIGN) $(SIM_BENCH) $(SIM_INCLUDE)
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) -Mdir $(SIM_DIR)/obj -o rpb_tb \
	    $(SIM_CELLS) $(SIM_DESIGN) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	    || { grep -E '%Error' $(SIM_DIR)/build.log | head -20; exit 1; }

sim-build: $(SIM_BIN)

# Each run's last line must be BENCH PASS, with no failed assertion or
# error on the way; all runs go, then any failure fails the target.
SIM_VERDICT = last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	        verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi

sim: $(SIM_BIN)
	@failed=0; start=$$(date +%s.%N); \
	for test in $(TEST); do \
	    args="+test=$$test"; \
	    case $$test in reset_min) args="$$args $(SIM_ARGS_reset_min)";; esac; \
	    log=$(SIM_DIR)/$$test.log; \
	    t0=$$(date +%s.%N); \
	    $(SIM_BIN) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    t1=$$(date +%s.%N); \
	    $(SIM_VERDICT); \
	    printf '%-12s %-5s %6.2f s  %s\n' $$test $$verdict $$(awk "BEGIN{print $$t1 - $$t0}") \
	        "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	printf 'all runs %.2f s\n' $$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	test $$failed -eq 0

# The bench entries of design.json, run as the sign-off runs them and named
# after their plusargs. ENTRY picks those whose plusargs contain it.
ENTRY ?=

sim-entries: $(SIM_BIN)
	@python3 -c 'import json; print("\n".join(a for a in json.load(open("design.json"))["bench"]["plusargs"] if "$(ENTRY)" in a))' \
	    > $(SIM_DIR)/entries.txt
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(SIM_DIR)/entry_$$(echo "$$name" | tr '=,+' '-_.').log; \
	    t0=$$(date +%s.%N); \
	    $(SIM_BIN) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    t1=$$(date +%s.%N); \
	    $(SIM_VERDICT); \
	    printf '%-28s %-5s %6.2f s\n' $$name $$verdict $$(awk "BEGIN{print $$t1 - $$t0}"); \
	done < $(SIM_DIR)/entries.txt; \
	printf 'all entries %.2f s\n' $$(awk "BEGIN{print $$(date +%s.%N) - $$start}"); \
	test $$failed -eq 0
