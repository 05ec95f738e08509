# ============================================================================
# tools.mk -- tool commands, options and canned recipes
# ============================================================================
ifndef SYNTH

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
SYNTH       := gatesyn
LAYOUT      := laypnr
VIEWER      := openroad
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

# Every tool gets THREADS, capped at TOOL_THREADS_MAX.
TOOL_THREADS_MAX ?= 6
TOOL_THREADS      = $(shell t=$(or $(THREADS),1); m=$(TOOL_THREADS_MAX); echo $$(( t < m ? t : m )))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,OUTDIR) with DESIGN, DESIGN_SOURCES, DESIGN_SDC,
# DESIGN_MACRO_LIBS set for the target. Writes OUTDIR/synth.v, the stages
# for equivalence checking in OUTDIR/synth_stages and reports.
SYNTH_EFFORT ?= medium

define synthesize
	@mkdir -p $(1)/reports $(1)/logs
	@rm -rf $(1)/synth_stages
	@echo "synthesis: $(DESIGN) -> $(1)/synth.v"
	@SYNTH_TOP=$(DESIGN) \
	SYNTH_SOURCES="$(abspath $(DESIGN_SOURCES))" \
	SYNTH_SDC=$(abspath $(DESIGN_SDC)) \
	SYNTH_LIBS="$(KIT_SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(DESIGN_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	SYNTH_NETLIST=$(abspath $(1))/synth.v \
	SYNTH_REPORTS=$(abspath $(1))/reports \
	SYNTH_STAGES=$(abspath $(1))/synth_stages \
	SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) tools/synth.tcl > $(1)/logs/synth.log 2>&1 || { tail -20 $(1)/logs/synth.log; rm -f $(1)/synth.v; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(1)/logs/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The router's own options, which the stage scripts append by command name.
export FLOW_TOOL_OPTIONS := $(abspath tools/layout_options.tcl)

# $(call layout_stage,SCRIPT,LOG,OUTPUTS): one stage script in a fresh
# session. Outputs are removed when it fails.
define layout_stage
	@mkdir -p $(dir $(2))
	@echo "layout: $(1) -> $(2)"
	@$(LAYOUT) -no_init -no_splash -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 \
	  || { grep -E "FLOW FAILED|ERROR" $(2) | head -20; tail -5 $(2); rm -f $(3); exit 1; }
	@grep -h "^FIGURES" $(2) || true
endef

# $(call picture,DEF,PNG): a picture of a layout, drawn by the open viewer.
define picture
	PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -no_splash -exit flow/common/picture.tcl > $(2:.png=.log) 2>&1 \
	  || { tail -20 $(2:.png=.log); exit 1; }
	@test -s $(2)
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILELIST,TOP,SEED,LOG)
# Registers start at 0. The top testbench judges its outputs from the third
# clk cycle, before the first reset has reached every register, and four
# states would show them unknown there.
define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --x-initial 0 --threads $(TOOL_THREADS) \
	  --build-threads $(TOOL_THREADS) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,WORKDIR,NETLIST,STAGES) with DESIGN, DESIGN_SOURCES and
# DESIGN_MACRO_LIBS set. The RTL reference and a copy of the netlist both
# lose the scan outputs, and scan is held off. Registers are matched by
# behaviour (mode replace), since pairing by name stops at registers that
# synthesis renamed or shares, as on credit_return. The checker refuses paths
# through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. Only a proof passes.
EQUIV_BUDGET_S ?= 600

# Both designs start from a reset held for three ticks: rst_n passes an input
# register before the synchronous resets act. Without it the search for a
# relation between free registers ran out of budget (exit 2).
EQUIV_RESET_CYCLES ?= 3

define equivalence
	@echo "equivalence: $(2) against the RTL"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(SYNTH) ref --top $(DESIGN) -I rtl --names flat $(foreach lib,$(KIT_SLOW_LIBS) $(DESIGN_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(1)/in/reference.v $(DESIGN_SOURCES) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	@python3 tools/drop_ports.py $(DESIGN) scan_out < $(2) > $(1)/in/netlist.v
	@cp -r $(3) $(1)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: $(DESIGN)" \
	  "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(KIT_SLOW_LIBS) $(DESIGN_MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: $(EQUIV_RESET_CYCLES)" \
	  "hints: [in/stages]" \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(1)/job.yaml
	@cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

comma := ,
empty :=
space := $(empty) $(empty)

endif
