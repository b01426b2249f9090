# Tool command lines of the flow, included by the Makefile

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIGNOFF_TOOL := signoff

# synthesis: tools/synth.tcl reads its inputs from the environment
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl

# layout: one script a stage, $(1) the script, $(2) the log
run_layout = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) >/dev/null

# layout: the timer's own settings, which flow/analysis.tcl sources
TIMER_SETTINGS := tools/timer.tcl
ESTIMATE_SETTINGS := tools/estimates.tcl
export TIMER_SETTINGS ESTIMATE_SETTINGS

# equivalence: reference of the RTL without the scan outputs, and the job file
write_reference = $(SYNTHESIS_TOOL) ref --top $(TOP) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) -o $(1) --findings $(2) $(DEFINES:%=-D %) $(RTL_FILES)
run_equivalence = $(EQUIVALENCE_TOOL) --config $(1)
EQUIVALENCE_JOB := tools/eqcheck.yaml.in

# sign-off, early checks on a placed layout
run_early = $(SIGNOFF_TOOL) run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(1)

# sign-off, the whole run: $(1) parallel jobs, $(2) the output folder (emptied
# by the run), its log beside it, $(3) the configuration (default SIGNOFF_CONFIG)
run_signoff = mkdir -p $(dir $(2)) && $(SIGNOFF_TOOL) run -j $(1) $(or $(3),$(SIGNOFF_CONFIG)) $(SIGNOFF_FLAGS) --out $(2) > $(2).log 2>&1

# the commands that make signoff calls, checked before its long run starts
SIMULATOR_TOOL := poppy
REQUIRED_TOOLS := $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL) $(SIGNOFF_TOOL) $(SIMULATOR_TOOL) openroad sta verilator
check_tools = for tool in $(REQUIRED_TOOLS); do \
  found=$$(command -v $$tool) || { echo "make: $$tool is not on the path; the build and sign-off need it (tools/README.rst)"; exit 1; }; \
  echo "environment: $$tool $$found"; done
