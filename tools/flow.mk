# ----------------------------------------------------------------------------
# flow.mk  Synthesis, layout and equivalence tool commands
# ----------------------------------------------------------------------------

FLOW          := build/flow
BANK_PAIRS    ?= 8
THREADS       := 8
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
MACROS        := fakeram_256x128 fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64
SDC_FUNC      := constraints/rpb_func.sdc
SDC_LAYOUT    := constraints/rpb_layout.sdc
SDC_FILES     := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_HOOKS    := tools/hooks
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

# RTL in the order of the design description, less the macro models, whose
# views synthesis takes from Liberty; without the description, the package
# and then every other RTL file.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/rpb_pkg.sv $(filter-out rtl/rpb_pkg.sv,$(wildcard rtl/*.sv))
endif

# Flops without a scan twin, the thinnest cells and the scan cells are barred
# from synthesis.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan grid scan_swap global_place scan_stitch detail_place place

# ----------------------------------------------------------------------------
# Content hashes: a stage runs again when what it reads changes, not its date
# ----------------------------------------------------------------------------

# $(call content_hash,files,words) rewrites the target only when the sum
# of the files and the words changes.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW)/synth.sha: FORCE
	$(call content_hash,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(BANK_PAIRS) $(MACROS) $(SYNTH_DONT_USE))

$(FLOW)/synth/rpb.v: $(FLOW)/synth.sha
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(@D) THREADS=$(THREADS) BANK_PAIRS=$(BANK_PAIRS) \
	MACROS="$(MACROS)" DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FUNC) \
	gatesyn tools/synth.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/log.txt

synth: $(FLOW)/synth/rpb.v

# ----------------------------------------------------------------------------
# Layout stages, each ending in a database, a DEF and a netlist
# ----------------------------------------------------------------------------

LAYOUT = FLOW_BUILD=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLOW_SDC=$(SDC_LAYOUT) \
         FLOW_HOOKS=$(FLOW_HOOKS) laypnr -exit

# $(call stage,name,script,previous stage or empty)
define stage
$(FLOW)/$(1).sha: $(if $(3),$(FLOW)/$(3).sha,$(FLOW)/synth.sha) FORCE
	$$(call content_hash,$$< flow/$(2).tcl $(FLOW_SETTINGS) $(SDC_FILES),$(BANK_PAIRS))

$(FLOW)/$(1).odb: $(FLOW)/$(1).sha | $(if $(3),$(FLOW)/$(3).odb,$(FLOW)/synth/rpb.v)
	$(if $(3),FLOW_INPUT_DB=$(FLOW)/$(3).odb,FLOW_NETLIST=$(FLOW)/synth/rpb.v) \
	$(LAYOUT) flow/$(2).tcl > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; exit 1; }

$(2): $(FLOW)/$(1).odb
endef

$(eval $(call stage,1_floorplan,floorplan,))
$(eval $(call stage,2_power_grid,power_grid,1_floorplan))
$(eval $(call stage,3_scan_swap,scan_swap,2_power_grid))
$(eval $(call stage,4_global_place,global_place,3_scan_swap))
$(eval $(call stage,5_scan_stitch,scan_stitch,4_global_place))
$(eval $(call stage,6_detail_place,detail_place,5_scan_stitch))

grid: power_grid

# Placed timing at the slow corner, with scan flops, derates and uncertainty
$(FLOW)/reports.sha: $(FLOW)/6_detail_place.sha FORCE
	$(call content_hash,$< flow/timing_report.tcl $(FLOW_SETTINGS) $(SDC_FILES),)

$(FLOW)/reports/summary.txt: $(FLOW)/reports.sha | $(FLOW)/6_detail_place.odb
	@mkdir -p $(@D)
	FLOW_INPUT_DB=$(FLOW)/6_detail_place.odb $(LAYOUT) flow/timing_report.tcl > $(FLOW)/timing_report.log 2>&1 \
	|| { tail -20 $(FLOW)/timing_report.log; exit 1; }
	@cat $@

place: $(FLOW)/reports/summary.txt

# ----------------------------------------------------------------------------
# Equivalence of the last netlist of the flow with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs beside its job file, so
# it runs in the real folder with its inputs one folder below.
EQUIV      := $(FLOW)/equiv
LIBERTY    := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
              $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LAST_STAGE ?= 10_eco

# Every register takes its reset from a two-flop synchronizer, so the check
# starts from the three resets held together for 6 rounds, in which every
# clock ticks once, and a last tick of core_clk. That covers the longest
# minimum reset, 6 cycles of mac_clk or dma_clk.
EQUIV_RESET_ROUNDS := 7
EQUIV_BUDGET_S     := 600
EQUIV_SETTINGS     := $(LAST_STAGE) $(BANK_PAIRS) $(EQUIV_RESET_ROUNDS) $(EQUIV_BUDGET_S)

$(FLOW)/equiv.sha: $(FLOW)/$(LAST_STAGE).sha FORCE
	$(call content_hash,$< tools/equiv_netlist.py,$(EQUIV_SETTINGS))

# Scan is compared in functional mode, so scan_en and scan_mode are held at 0
# and the scan outputs come off both designs. The clock-tree stage's gate
# copies are folded into their originals first (tools/equiv_netlist.py says
# what it checks of each); with them in, the checker found no relation
# between the registers of run 20 in 600 s, and with them folded it proved
# the netlist in 30 s. The reference reads past the
# end of two arrays and leaves some case defaults open, and synthesis may
# fill these x bits with any value, so they are taken as don't care. Only
# exit 0 of the checker is a pass, and only a pass writes the claim.
$(EQUIV)/claim.txt: $(FLOW)/equiv.sha | $(FLOW)/$(LAST_STAGE).odb
	rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in
	gatesyn ref --top rpb $(foreach lib,$(LIBERTY),--lib $(lib)) --remove-port scan_out -G BANK_PAIRS=$(BANK_PAIRS) \
	    --findings $(EQUIV)/findings.txt -o $(EQUIV)/in/reference.v $(RTL_FILES) > $(EQUIV)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV)/reference.log; exit 1; }
	python3 tools/equiv_netlist.py $(FLOW)/$(LAST_STAGE).v $(EQUIV)/in/netlist.v --remove-port scan_out --fold-gate-copies
	cp -r $(FLOW)/synth/stages $(EQUIV)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'rpb'"; \
	  echo "verilog_design2_top: 'rpb'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(LIBERTY)))]"; \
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
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: trace.vcd"; \
	  echo "log_file: equiv.log"; } > $(EQUIV)/job.yaml
	start=$$(date +%s); (cd $$(realpath $(EQUIV)) && eqcheck --config job.yaml > run.log 2>&1); status=$$?; \
	echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	    print(report['verdict'], report['claim'] or report['why']); \
	    [print('  ' + json.dumps(item)[:400]) for item in report['comparison']['differences'][:8]]" $(EQUIV)/report.json; \
	test $$status = 0 || { tail -5 $(EQUIV)/run.log; exit $$status; }
	python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['claim'])" $(EQUIV)/report.json > $@

comma := ,
equiv: $(EQUIV)/claim.txt
.PHONY: equiv test-equiv-netlist

# The gate copy fold on a good copy, which it folds, and on two bad ones,
# which it refuses
test-equiv-netlist:
	@mkdir -p build/tests
	python3 tools/equiv_netlist.py tests/cases/gate_copy_good.v build/tests/gate_copy_good.v --fold-gate-copies
	@for case in inverted_enable other_cell; do \
	    if python3 tools/equiv_netlist.py tests/cases/gate_copy_$$case.v build/tests/gate_copy_$$case.v --fold-gate-copies; then \
	        echo "FAIL test-equiv-netlist: the fold took the bad copy of gate_copy_$$case.v"; exit 1; \
	    fi; \
	done
	@echo "test-equiv-netlist: the good copy folded, both bad copies refused"

# ----------------------------------------------------------------------------
# Clock tree and routing, after place
# ----------------------------------------------------------------------------

$(eval $(call stage,7_clock_tree,clock_tree,6_detail_place))
$(eval $(call stage,8_global_route,global_route,7_clock_tree))
$(eval $(call stage,9_detail_route,detail_route,8_global_route))
$(eval $(call stage,10_eco,eco,9_detail_route))

# The SRAM lead stage stands outside the chain. In run 13 its tap moves
# loaded the tree, and the ACK/NAK walk lost 15 ps of the routed repair's
# setup (-37.5 ps against -22.7 ps without it).
$(eval $(call stage,9_sram_leads,sram_leads,9_detail_route))

.PHONY: cts groute droute leads
cts: clock_tree
groute: global_route
droute: detail_route
leads: sram_leads

# ----------------------------------------------------------------------------
# Routed design summary: wiring, macros, supplies and both modes' timing
# ----------------------------------------------------------------------------

# Lines of the layout tool's log that show a constraint matching nothing
UNMATCHED_PATTERN := not found|does nothing|is empty

$(FLOW)/routed.sha: $(FLOW)/10_eco.sha FORCE
	$(call content_hash,$< flow/routed_report.tcl $(FLOW_SETTINGS) $(SDC_FILES),)

$(FLOW)/routed/summary.txt: $(FLOW)/routed.sha | $(FLOW)/10_eco.odb
	@mkdir -p $(@D)
	FLOW_INPUT_DB=$(FLOW)/10_eco.odb $(LAYOUT) flow/routed_report.tcl > $(FLOW)/routed_report.log 2>&1 \
	|| { tail -20 $(FLOW)/routed_report.log; exit 1; }

.PHONY: routed-report
routed-report: $(FLOW)/routed/summary.txt

# ----------------------------------------------------------------------------
# Flow extraction against the sign-off command's, one corner a session
# ----------------------------------------------------------------------------

SIGNOFF_PARASITICS ?= build/signoff/rpb/parasitics
CORRELATION        := $(FLOW)/correlation

$(CORRELATION)/flow_%.tsv: $(FLOW)/routed/summary.txt flow/correlation.tcl
	@mkdir -p $(@D)
	FLOW_INPUT_DB=$(FLOW)/10_eco.odb CORRELATION_CORNER=$* CORRELATION_SPEF=$(FLOW)/routed/rpb.spef CORRELATION_OUT=$@ \
	$(subst THREADS=$(THREADS),THREADS=1,$(subst $(SDC_LAYOUT),$(SDC_FUNC),$(LAYOUT))) flow/correlation.tcl > $(@:.tsv=.log) 2>&1 \
	|| { tail -5 $(@:.tsv=.log); exit 1; }

$(CORRELATION)/signoff_%.tsv: $(SIGNOFF_PARASITICS)/%.spef $(FLOW)/10_eco.odb flow/correlation.tcl
	@mkdir -p $(@D)
	FLOW_INPUT_DB=$(FLOW)/10_eco.odb CORRELATION_CORNER=$* CORRELATION_SPEF=$< CORRELATION_OUT=$@ \
	$(subst THREADS=$(THREADS),THREADS=1,$(subst $(SDC_LAYOUT),$(SDC_FUNC),$(LAYOUT))) flow/correlation.tcl > $(@:.tsv=.log) 2>&1 \
	|| { tail -5 $(@:.tsv=.log); exit 1; }

$(CORRELATION)/table.txt: $(foreach side,flow signoff,$(foreach corner,SS FF,$(CORRELATION)/$(side)_$(corner).tsv)) scripts/correlation_table.py
	$(PYTHON) scripts/correlation_table.py --flow $(CORRELATION)/flow_SS.tsv $(CORRELATION)/flow_FF.tsv \
	    --signoff $(CORRELATION)/signoff_SS.tsv $(CORRELATION)/signoff_FF.tsv > $@.new && mv $@.new $@
	@cat $@

.PHONY: correlation
correlation: $(CORRELATION)/table.txt
