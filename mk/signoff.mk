# ----------------------------------------------------------------------------
# signoff.mk  The project's own sign-off scripts on the routed layout
# ----------------------------------------------------------------------------

# Layout under test: a stage database of the flow, with its DEF, netlist,
# SRAM taps and scan chains beside it. Another run can be judged with, for
# example, CHECK_FLOW=build/run3 CHECK_STAGE=8_global_route CHECK_PARASITICS=
CHECK_FLOW    ?= $(FLOW)
CHECK_STAGE   ?= 10_eco
CHECK_DIR     := build/signoff_checks
CHECK_THREADS := 2
CHECK_CORNERS := SS FF
CHECK_MODES   := func shift

# Parasitics that the sign-off command extracts, one file for each corner.
# Where a corner's file is missing, the flow's own estimate stands in.
CHECK_PARASITICS ?= build/signoff/rpb/parasitics

# Limits of the specification
INSERTION_LIMIT_PS  := 380
SKEW_LIMIT_PS       := 60
OFFSET_TOLERANCE_PS := 15
HOLD_AREA_LIMIT_PCT := 7
SLVT_LIMIT_PCT      := 32
START_UTILIZATION   := 63

CHECK_DB      = $(CHECK_FLOW)/$(CHECK_STAGE).odb

# Taps as the routed lead stage left them, or as the clock tree stage placed
# them in a run without that stage
CHECK_TAPS    = $(firstword $(wildcard $(CHECK_FLOW)/sram_leads.txt) $(CHECK_FLOW)/sram_taps.txt)
CHECK_NETLIST = $(CHECK_FLOW)/$(CHECK_STAGE).v

# The netlist for simulation, less the fill, decap and tap cells, which have
# no pins and no models
SIM_NETLIST := $(CHECK_DIR)/netlist.v

$(SIM_NETLIST): $(CHECK_NETLIST)
	@mkdir -p $(@D)
	grep -vE '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$' $< > $@
CHECK_PENDING := signoff/pending
CHECK_SCRIPTS := clock-tree cell-area scan-shift reset-unknowns

.PHONY: signoff-scripts test-signoff-scripts $(addprefix check-,$(CHECK_SCRIPTS))

# Every check runs, then any failure fails the target.
signoff-scripts:
	@failed=""; \
	for check in $(CHECK_SCRIPTS); do \
	    $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff scripts failed:$$failed"; exit 1; fi; \
	echo "signoff scripts: no unlisted target missed"

# ----------------------------------------------------------------------------
# Clock tree: insertion, skew, SRAM leads and slew, one session a corner
# ----------------------------------------------------------------------------

# $(call clock_session,corner,mode,database,output folder,parasitics file)
define clock_session
	@mkdir -p $(4)
	@echo "clock arrivals and slews at $(1) in $(2)"
	@CHECK_DB=$(3) CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_SDC=constraints/rpb_$(2).sdc \
	CHECK_SPEF=$(5) CHECK_OUT=$(4) CHECK_THREADS=$(CHECK_THREADS) \
	$(LAYOUT) scripts/clock_arrivals.tcl > $(4).log 2>&1 \
	|| { tail -5 $(4).log; echo "FAIL clock_tree: the $(1) $(2) session stopped, see $(4).log"; exit 1; }

endef

check-clock-tree:
	@rm -rf $(CHECK_DIR)/clock
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(call clock_session,$(corner),$(mode),$(CHECK_DB),$(CHECK_DIR)/clock/$(corner)_$(mode),$(if $(CHECK_PARASITICS),$(CHECK_PARASITICS)/$(corner).spef))))
	$(PYTHON) scripts/check_clock_tree.py $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),--run $(CHECK_DIR)/clock/$(corner)_$(mode))) \
	    --corners $(CHECK_CORNERS) --taps $(CHECK_TAPS) --settings flow/settings.tcl \
	    $(foreach mode,$(CHECK_MODES),--sdc $(mode)=constraints/rpb_$(mode).sdc) \
	    --insertion-limit $(INSERTION_LIMIT_PS) --skew-limit $(SKEW_LIMIT_PS) \
	    --offset-tolerance $(OFFSET_TOLERANCE_PS) --schedule flow/sram_schedule.tsv --leads $(CHECK_DIR)/clock/leads.tsv --pending $(CHECK_PENDING)

# ----------------------------------------------------------------------------
# Hold-fix area, SLVT share and utilization
# ----------------------------------------------------------------------------

# The hold buffers' share of the area by path class goes with it as a report.
check-cell-area:
	$(PYTHON) scripts/check_cell_area.py --def $(CHECK_FLOW)/$(CHECK_STAGE).def --floorplan $(CHECK_FLOW)/1_floorplan.def \
	    --hold-limit $(HOLD_AREA_LIMIT_PCT) --slvt-limit $(SLVT_LIMIT_PCT) \
	    --start-utilization $(START_UTILIZATION) --pending $(CHECK_PENDING)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/hold_buffer_classes.py --netlist $(CHECK_NETLIST) | tee $(CHECK_DIR)/hold_classes.txt

# ----------------------------------------------------------------------------
# Netlist simulation with the kit's cell models
# ----------------------------------------------------------------------------

# The kit models only the RVT cells. The LVT and SLVT cells share their
# function, so run-time copies are made under their names.
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS := $(CHECK_DIR)/cells
CELL_FILES  := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_*.v))
CHECK_CELL_FILES := $(foreach vt,RVT LVT SLVT,$(patsubst $(CELL_MODELS)/%,$(CHECK_CELLS)/%,$(subst _RVT_,_$(vt)_,$(CELL_FILES)))) \
                    $(CELL_MODELS)/empty.v

$(CHECK_CELLS)/copied: $(CELL_FILES)
	@mkdir -p $(@D)
	@for file in $(CELL_FILES); do \
	    name=$$(basename $$file); \
	    cp $$file $(@D)/$$name; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$$(echo $$name | sed s/_RVT_/_LVT_/); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(@D)/$$(echo $$name | sed s/_RVT_/_SLVT_/); \
	done
	@touch $@

# Scan shift, four-state from an unknown start. The SRAMs are empty shells,
# since no chain passes through them, and in shift their controls come from
# the shifting flops, which the models report as errors.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_RUN  = $(MAKE) --no-print-directory sim-four-state FOUR_STATE_DIR=$(1) TEST=scan_shift \
            SIM_CELLS="$(CHECK_CELL_FILES)" SIM_DESIGN="$(SCAN_DIR)/macro_shells.sv $(SIM_NETLIST)" \
            SIM_BENCH="$(1)/scan_chain_lengths.sv scripts/scan_shift_tb.sv" SIM_BANK_PAIRS=

$(SCAN_DIR)/macro_shells.sv: $(wildcard models/*.sv)
	@mkdir -p $(@D)
	for model in $^; do \
	    awk '/^module/ { header = 1 } header { print } header && /^\);/ { print "endmodule"; exit }' $$model; \
	done > $@

check-scan-shift: $(CHECK_CELLS)/copied $(SCAN_DIR)/macro_shells.sv $(SIM_NETLIST)
	$(PYTHON) scripts/scan_chain_lengths.py $(CHECK_FLOW)/scan_chains.txt $(SCAN_DIR)/scan_chain_lengths.sv
	@$(call SCAN_RUN,$(SCAN_DIR)) || true
	$(PYTHON) scripts/judge_log.py scan_shift $(SCAN_DIR)/scan_shift.log --pending $(CHECK_PENDING)

# Control outputs after each reset, four-state from an unknown start, on the
# bench's own simulator target with the netlist in place of the RTL
RESET_DIR := $(CHECK_DIR)/reset
RESET_RUN  = $(MAKE) --no-print-directory sim-four-state FOUR_STATE_DIR=$(RESET_DIR) TEST=$(1) \
             SIM_CELLS="$(CHECK_CELL_FILES)" SIM_DESIGN="$(wildcard models/*.sv) $(SIM_NETLIST)" \
             SIM_BENCH=scripts/reset_unknowns_tb.sv SIM_BANK_PAIRS=

check-reset-unknowns: $(CHECK_CELLS)/copied $(SIM_NETLIST)
	@$(call RESET_RUN,reset_unknowns) || true
	$(PYTHON) scripts/judge_log.py reset_unknowns $(RESET_DIR)/reset_unknowns.log --pending $(CHECK_PENDING)

# ----------------------------------------------------------------------------
# Each check must fail on a bad input
# ----------------------------------------------------------------------------

# $(call expect_failures,output file,keys): every key fails, or with the key
# pass, nothing does
define expect_failures
	@if [ "$(2)" = pass ]; then \
	    if grep -q '^FAIL' $(1); then echo "$(1): fails, but should pass"; grep '^FAIL' $(1); exit 1; fi; \
	else \
	    for key in $(2); do \
	        grep -q "^FAIL $$key:" $(1) || { echo "$(1): does not fail on $$key"; exit 1; }; \
	    done; \
	fi
	@echo "$(1): $(if $(filter pass,$(2)),passes,fails on $(2)), as it should"
endef

TEST_DIR := $(CHECK_DIR)/tests

# The typed-in clock cases carry their own schedule and slew limit; the
# area case is its own floorplan.
test-signoff-scripts: $(CHECK_CELLS)/copied $(SCAN_DIR)/macro_shells.sv $(SIM_NETLIST)
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)/scan
	$(foreach case,$(wildcard tests/cases/clock_tree_*),$(call test_clock_case,$(case)))
	$(PYTHON) scripts/check_cell_area.py --def tests/cases/cell_area_misses.def --floorplan tests/cases/cell_area_misses.def \
	    --hold-limit $(HOLD_AREA_LIMIT_PCT) --slvt-limit $(SLVT_LIMIT_PCT) --start-utilization $(START_UTILIZATION) \
	    > $(TEST_DIR)/cell_area_misses.txt || true
	$(call expect_failures,$(TEST_DIR)/cell_area_misses.txt,$(shell sed -n '1s/^# expect: //p' tests/cases/cell_area_misses.def))
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == 3 { $$3 = $$3 + 1 } { print }' $(CHECK_FLOW)/scan_chains.txt > $(TEST_DIR)/chains_wrong_length.txt
	$(PYTHON) scripts/scan_chain_lengths.py $(TEST_DIR)/chains_wrong_length.txt $(TEST_DIR)/scan/scan_chain_lengths.sv
	@$(call SCAN_RUN,$(TEST_DIR)/scan) > $(TEST_DIR)/scan/run.txt 2>&1 || true
	$(PYTHON) scripts/judge_log.py scan_shift $(TEST_DIR)/scan/scan_shift.log > $(TEST_DIR)/scan_wrong_length.txt || true
	$(call expect_failures,$(TEST_DIR)/scan_wrong_length.txt,scan_shift)
	@$(call RESET_RUN,reset_unknowns_without_dma) > $(TEST_DIR)/reset_run.txt 2>&1 || true
	$(PYTHON) scripts/judge_log.py reset_unknowns $(RESET_DIR)/reset_unknowns_without_dma.log > $(TEST_DIR)/reset_without_dma.txt || true
	$(call expect_failures,$(TEST_DIR)/reset_without_dma.txt,reset_unknowns)

define test_clock_case
	$(PYTHON) scripts/check_clock_tree.py --run $(1)/SS_func --run $(1)/FF_func --corners SS FF \
	    --taps $(1)/sram_taps.txt --schedule $(1)/schedule.tsv --sdc func=$(1)/clock_limits.sdc \
	    --insertion-limit $(INSERTION_LIMIT_PS) --skew-limit $(SKEW_LIMIT_PS) \
	    --offset-tolerance $(OFFSET_TOLERANCE_PS) > $(TEST_DIR)/$(notdir $(1)).txt || true
	$(call expect_failures,$(TEST_DIR)/$(notdir $(1)).txt,$(shell sed -n '1s/^# expect: //p' $(1)/expect))

endef
