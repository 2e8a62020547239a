# ----------------------------------------------------------------------------
# mutant_equiv.mk  Equivalence of a synthesized mutant with the RTL
# ----------------------------------------------------------------------------

# A surviving mutant with no port difference is typed in as a patch under
# tests/cases/mutants. The patched copy of the RTL is synthesized and its
# netlist proved against the reference of the unpatched RTL with the job of
# the netlist proof above, so a pass says that the mutant acts, after the
# three resets, as the RTL does. The SRAM macros are compared at their pins.
MUTANT          ?= desc_alloc_reset
MUTANT_DIR      := build/mutant_equiv/$(MUTANT)
MUTANT_PATCH    := tests/cases/mutants/$(MUTANT).patch
MUTANT_BUDGET_S := 900
MUTANT_THREADS  := 2

# A mutant whose change reaches the pins of a macro compares that macro's
# own model instead, in both designs, so that pins which no read uses can
# differ. MUTANT_MODELS names such macros.
MUTANT_MODELS  ?=
MUTANT_MACROS  := $(filter-out $(MUTANT_MODELS),$(MACROS))
MUTANT_LIBERTY := $(filter-out $(foreach model,$(MUTANT_MODELS),%/$(model).lib),$(LIBERTY))
MUTANT_RTL     := $(RTL_FILES) $(foreach model,$(MUTANT_MODELS),models/$(model).sv)

# A modelled 128x64 register file holds 8,192 bits, over synthesis's
# default memory limit, so the mutant's synthesis raises it. The flow's
# own script stays as it is, so the flow does not run again.
MUTANT_MEMORY_BITS := 32768

.PHONY: mutant-equiv

$(MUTANT_DIR)/synth/rpb.v: $(MUTANT_PATCH) $(MUTANT_RTL) tools/synth.tcl
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/copy $(MUTANT_DIR)/synth
	cp -r rtl models $(MUTANT_DIR)/copy
	patch -p0 -d $(MUTANT_DIR)/copy < $(MUTANT_PATCH)
	printf 'set_memory_limit %s\nsource tools/synth.tcl\n' $(MUTANT_MEMORY_BITS) > $(MUTANT_DIR)/synth.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(@D) THREADS=$(MUTANT_THREADS) BANK_PAIRS=$(BANK_PAIRS) \
	MACROS="$(MUTANT_MACROS)" DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(addprefix $(MUTANT_DIR)/copy/,$(MUTANT_RTL))" \
	SDC=$(SDC_FUNC) gatesyn $(MUTANT_DIR)/synth.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }

# The synthesized netlist ties scan_out low, as the RTL does, so no port
# comes off either design.
mutant-equiv: $(MUTANT_DIR)/synth/rpb.v
	rm -rf $(MUTANT_DIR)/in && mkdir -p $(MUTANT_DIR)/in
	gatesyn ref --top rpb $(foreach lib,$(MUTANT_LIBERTY),--lib $(lib)) -G BANK_PAIRS=$(BANK_PAIRS) \
	    --findings $(MUTANT_DIR)/findings.txt -o $(MUTANT_DIR)/in/reference.v $(MUTANT_RTL) \
	    > $(MUTANT_DIR)/reference.log 2>&1 || { tail -20 $(MUTANT_DIR)/reference.log; exit 1; }
	cp $< $(MUTANT_DIR)/in/netlist.v
	cp -r $(MUTANT_DIR)/synth/stages $(MUTANT_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'rpb'"; \
	  echo "verilog_design2_top: 'rpb'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(MUTANT_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "reset: {core_rst_n: 0, mac_rst_n: 0, dma_rst_n: 0}"; \
	  echo "reset_cycles: $(EQUIV_RESET_ROUNDS)"; \
	  echo "settle_on: each_clock"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'mac_clk', 'dma_clk', 'scan_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: trace.vcd"; \
	  echo "log_file: equiv.log"; } > $(MUTANT_DIR)/job.yaml
	start=$$(date +%s); (cd $$(realpath $(MUTANT_DIR)) && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	echo "$(MUTANT): eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	    print(report['verdict'], report['claim'] or report['why']); \
	    [print('  ' + json.dumps(item)[:400]) for item in report['comparison']['differences'][:8]]" $(MUTANT_DIR)/report.json; \
	test $$status = 0
