# Chinquapin-KVQ build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := kvq
THREADS := 4
RTL_FILES := rtl/kvq_pkg.sv $(sort $(filter-out rtl/kvq_pkg.sv,$(wildcard rtl/*.sv)))
SHIFT_SDC := constraints/kvq_shift.sdc

# parts
# kvq is the eight-lane part, closed at the 1.1 GHz grade and signed at both
# grades; kvq4 is the four-lane part, closed and signed at 1.0 GHz. Each part
# has a build folder and a layout settings file of its own.
DESIGN := kvq
ifeq ($(DESIGN),kvq)
DEFINES :=
FUNC_SDC := constraints/kvq-1100_func.sdc
SIGNOFF_LEVELS := kvq-1100 kvq
else ifeq ($(DESIGN),kvq4)
DEFINES := KVQ_LANES=4
FUNC_SDC := constraints/kvq_func.sdc
SIGNOFF_LEVELS := kvq4
else
$(error DESIGN is kvq or kvq4, not $(DESIGN))
endif
BUILD := build/$(DESIGN)
SIGNOFF_CONFIG := signoff/$(firstword $(SIGNOFF_LEVELS)).toml
DESIGN_SETTINGS := flow/designs/$(DESIGN).tcl
PIN_TABLE := flow/designs/$(DESIGN)_pins.tsv
SIGNOFF_DIR := /opt/signoff
PYTHON := python3

# kit
FLOW_HOME ?= /opt/orfs/flow
# where FLOW_HOME came from, as the first make saw it; calls below inherit it
ifndef FLOW_HOME_ORIGIN
FLOW_HOME_ORIGIN := $(if $(filter environment%,$(origin FLOW_HOME)),from the environment,the Makefile's default)
endif
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM)/lib/NLDM
VTS := RVT LVT SLVT
CELL_LIBS := $(foreach vt,$(VTS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACROS := fakeram7_256x256 fakeram_256x128 fakeram7_64x256
MACRO_LIBS := $(MACROS:%=$(KIT_LIB)/%.lib)
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(PLATFORM)/lef/%.lef)

# Cells that synthesis and repair leave alone. DFFHQx4 has no scan twin, the scan
# flops and the lockup latch come in by the scan scripts only, and of the clock
# gates only the one behind the clock-gate wrapper is wanted.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* \
  ICGx1_* ICGx2_* ICGx2p67DC_* ICGx3_* ICGx4DC_* ICGx5_* ICGx5p33DC_* ICGx6p67DC_* ICGx8DC_*
SCAN_OUTPUTS := scan_out

export TOP THREADS BUILD DESIGN DEFINES DESIGN_SETTINGS PIN_TABLE RTL_FILES FUNC_SDC SHIFT_SDC SIGNOFF_DIR FLOW_HOME FLOW_HOME_ORIGIN PLATFORM CELL_LIBS MACRO_LIBS \
  TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE

include tools/tools.mk

# Each stage runs again only when the content of its inputs changes: its stamp
# holds their checksums and is rewritten only when these differ.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@start=$$(date +%s); $(1); echo "$$(( $$(date +%s) - start )) s" > $(@D)/seconds.txt
endef

define timed_here
start=$$(date +%s); $(1); echo "$$(( $$(date +%s) - start )) s" > seconds.txt
endef

.PHONY: ci all synth floorplan pdn place equivalence early floorplan-check floorplan-check-bad place-check-bad equivalence-bad picture clean FORCE
all: place

# the flow's part of continuous integration
ci:
	scripts/ci.sh

# synthesis
SYNTH := $(BUILD)/synth
synth: $(SYNTH)/$(TOP).v

$(SYNTH)/inputs.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(CELL_LIBS) $(MACRO_LIBS),$(TOP) $(THREADS) $(RTL_FILES) $(DEFINES) $(DONT_USE))

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha
	rm -rf $(SYNTH)/stages
	$(call timed,NETLIST=$@.tmp STAGES=$(SYNTH)/stages SDC=$(FUNC_SDC) $(run_synthesis) > $(SYNTH)/log.txt 2>&1)
	$(PYTHON) scripts/count_cells.py $@.tmp > $(SYNTH)/cells.txt
	mv $@.tmp $@

# layout stages; each leaves a database and a DEF
FLOORPLAN := $(BUILD)/floorplan
PDN := $(BUILD)/pdn
PLACE := $(BUILD)/place
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(DESIGN_SETTINGS) flow/vt_budget.tcl flow/endpoint_units.tcl tools/tools.mk $(ESTIMATE_SETTINGS) $(CELL_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

floorplan: $(FLOORPLAN)/floorplan.odb
pdn: $(PDN)/pdn.odb
place: $(PLACE)/place.odb

$(FLOORPLAN)/inputs.sha: $(SYNTH)/$(TOP).v FORCE
	$(call write_stamp,$< flow/floorplan.tcl flow/scan_swap.tcl $(PIN_TABLE) $(LAYOUT_COMMON),$(THREADS) $(DONT_USE))

$(FLOORPLAN)/floorplan.odb: $(FLOORPLAN)/inputs.sha
	$(call timed,STAGE_DIR=$(@D) NETLIST=$(SYNTH)/$(TOP).v $(call run_layout,flow/floorplan.tcl,$(@D)/log.txt))

$(PDN)/inputs.sha: $(FLOORPLAN)/floorplan.odb FORCE
	$(call write_stamp,$< flow/pdn.tcl $(LAYOUT_COMMON),$(THREADS) $(DONT_USE))

$(PDN)/pdn.odb: $(PDN)/inputs.sha
	$(call timed,STAGE_DIR=$(@D) DATABASE=$(FLOORPLAN)/floorplan.odb $(call run_layout,flow/pdn.tcl,$(@D)/log.txt))

$(PLACE)/inputs.sha: $(PDN)/pdn.odb FORCE
	$(call write_stamp,$< flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/checks.tcl $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_COMMON),$(THREADS) $(DONT_USE))

$(PLACE)/place.odb: $(PLACE)/inputs.sha
	$(call timed,STAGE_DIR=$(@D) DATABASE=$(PDN)/pdn.odb $(call run_layout,flow/place.tcl,$(@D)/log.txt))
	$(PYTHON) scripts/count_cells.py $(@D)/$(TOP).v > $(@D)/cells.txt

# equivalence of the placed netlist with the RTL, scan held off and its outputs left out
# The netlist must agree whatever value an unknown of the reference takes. The
# RTL reads no array past its end, so its only unknowns are the defaults of
# multiplexers whose register does not load then; the findings are printed.
EQUIVALENCE := $(BUILD)/equivalence
EQUIVALENCE_BUDGET := 1200
comma := ,
equivalence: $(PLACE)/place.odb
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	$(call write_reference,$(EQUIVALENCE)/in/ref.v,$(EQUIVALENCE)/in/findings.txt) > $(EQUIVALENCE)/reference.log 2>&1
	$(PYTHON) scripts/strip_ports.py $(PLACE)/$(TOP).v $(EQUIVALENCE)/in/netlist.v $(SCAN_OUTPUTS)
	cp -r $(SYNTH)/stages $(EQUIVALENCE)/in/stages
	grep -E '^(x |warning )' $(EQUIVALENCE)/in/findings.txt || true
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|g' \
	  -e "s|@LIBERTY@|$(subst $() ,$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))|" \
	  $(EQUIVALENCE_JOB) > $(EQUIVALENCE)/job.yaml
	cd $$(realpath $(EQUIVALENCE)) && $(call timed_here,$(call run_equivalence,job.yaml))

# the equivalence job on a netlist whose irq output is inverted; only "not
# equivalent" (exit 1) passes this test
BAD_EQUIVALENCE := $(BUILD)/equivalence_bad
equivalence-bad: equivalence
	rm -rf $(BAD_EQUIVALENCE)
	mkdir -p $(BAD_EQUIVALENCE)
	cp -r $(EQUIVALENCE)/in $(EQUIVALENCE)/job.yaml $(BAD_EQUIVALENCE)/
	$(PYTHON) tests/cases/equivalence_bad/invert_output.py $(EQUIVALENCE)/in/netlist.v $(BAD_EQUIVALENCE)/in/netlist.v irq
	cd $$(realpath $(BAD_EQUIVALENCE)) && { $(call run_equivalence,job.yaml) > run.log 2>&1 && status=0 || status=$$?; } ; \
	  grep Verdict run.log | tail -1; test $$status -eq 1

# floorplan and scan targets on the placed layout, and once on a bad input
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
BAD_FLOORPLAN := tests/cases/floorplan_bad

floorplan-check: $(PLACE)/place.odb
	$(FLOORPLAN_CHECK) --def $(PLACE)/place.def --settings flow/settings.tcl $(DESIGN_SETTINGS) | tee $(PLACE)/floorplan_check.txt

floorplan-check-bad:
	mkdir -p $(BUILD)
	if $(FLOORPLAN_CHECK) --def $(BAD_FLOORPLAN)/bad.def --settings $(BAD_FLOORPLAN)/settings.tcl \
	  > $(BUILD)/floorplan_check_bad.txt; then \
	  echo "the floorplan check passed a bad layout"; exit 1; fi
	grep -v "^#" $(BAD_FLOORPLAN)/expected.txt | diff - $(BUILD)/floorplan_check_bad.txt
	@echo "the floorplan check failed on the bad layout, as expected"

# every pin of the placed layout where the pin table has it, and the check seen
# to fail once on a copy with kv_tvalid moved one track along its edge
.PHONY: pin-table-check pin-table-check-bad
pin-table-check: $(PLACE)/place.odb
	$(PYTHON) scripts/pin_table.py check --def $(PLACE)/place.def --table $(PIN_TABLE) | tee $(PLACE)/pin_table_check.txt

pin-table-check-bad: $(PLACE)/place.odb
	$(PYTHON) tests/cases/pin_table_bad/move_pin.py $(PLACE)/place.def $(BUILD)/pin_table_bad.def kv_tvalid 216
	if $(PYTHON) scripts/pin_table.py check --def $(BUILD)/pin_table_bad.def --table $(PIN_TABLE) \
	  > $(BUILD)/pin_table_bad.txt; then echo "the pin table check passed a moved pin"; exit 1; fi
	grep -x 'CHECK pin_table FAIL 1 of [0-9]* pins differ from the table' $(BUILD)/pin_table_bad.txt
	grep '^error: kv_tvalid: ' $(BUILD)/pin_table_bad.txt
	rm $(BUILD)/pin_table_bad.def
	@echo "the pin table check failed on the moved pin, as expected"

# The four-lane part's pin table, written from the eight-lane part's for its
# die, and the committed copy held to what the script writes. The pins stop
# short of the keep-out's routing blockage, as pin_corner_clearance says.
SCALE_PINS = $(PYTHON) scripts/pin_table.py scale --table flow/designs/kvq_pins.tsv --die 314.442 174.69 \
  --to-die 308.61 171.45 --north-clearance 32.26 --east-clearance 32.26 --top kvq4 \
  --source "flow/designs/kvq_pins.tsv (die 314.442 x 174.69 um) for a die of 308.61 x 171.45 um"
.PHONY: pin-table-kvq4 pin-table-generated
pin-table-kvq4:
	$(SCALE_PINS) --out flow/designs/kvq4_pins.tsv

pin-table-generated:
	mkdir -p $(BUILD)
	$(SCALE_PINS) --out $(BUILD)/kvq4_pins.tsv
	diff $(BUILD)/kvq4_pins.tsv flow/designs/kvq4_pins.tsv

# the placement stage's own checks, each seen to stop on a planted fault
BAD_PLACE := tests/cases/place_bad
place-check-bad: $(PLACE)/place.odb
	mkdir -p $(BUILD)/place_bad
	sed 's/cpl_data\[\*\] irq}\]/cpl_data[*]}]/' $(FUNC_SDC) > $(BUILD)/place_bad/unconstrained.sdc
	grep -q 'cpl_data\[\*\]}\]' $(BUILD)/place_bad/unconstrained.sdc
	{ cat $(FUNC_SDC); echo 'set_false_path -to [get_ports no_such_port]'; } > $(BUILD)/place_bad/unmatched.sdc
	DATABASE=$(PLACE)/place.odb UNMATCHED_SDC=$(BUILD)/place_bad/unmatched.sdc \
	  UNCONSTRAINED_SDC=$(BUILD)/place_bad/unconstrained.sdc \
	  $(call run_layout,$(BAD_PLACE)/faults.tcl,$(BUILD)/place_bad/log.txt)
	grep -E '^(caught|MISSED|every)' $(BUILD)/place_bad/log.txt

# the spare check on the placed layout, and its faults
.PHONY: spare-check-bad
spare-check-bad: $(PLACE)/place.odb
	mkdir -p $(BUILD)/spare_check_bad
	DATABASE=$< $(call run_layout,tests/cases/spare_check_bad/faults.tcl,$(BUILD)/spare_check_bad/log.txt)
	grep -E '^(clean|caught|MISSED|every)' $(BUILD)/spare_check_bad/log.txt
	grep -qx 'every planted fault was caught' $(BUILD)/spare_check_bad/log.txt

# sign-off's early checks (constraints, exceptions, taps) on the placed layout
early: $(PLACE)/place.odb
	$(call run_early,$(PLACE)/place.def)

# picture of the placed block
picture: $(PLACE)/place.png
$(PLACE)/place.png: $(PLACE)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT=$(PLACE)/place.def PICTURE=$@ openroad -no_init -no_splash -threads $(THREADS) \
	  -exit flow/picture.tcl > $(PLACE)/picture.log

# Every result from a clean build: both parts' layouts to GDS, side by side,
# their views and pictures, and the start layout of [frozen], then the whole
# sign-off run at every level and the project's own checks of each part.
# Every verdict is printed; the target fails if any fails. The sign-off runs
# go one after the other, a level at a time, each into build/signoff/LEVEL
# with its log beside it.
PARTS := kvq kvq4
LEVELS := kvq-1100 kvq kvq4
SIGNOFF_JOBS := 12
SIGNOFF_FLAGS :=
.PHONY: signoff release own-checks requirements layouts
signoff: requirements
	rm -rf $(PARTS:%=build/%) $(FROZEN_SOURCE) build/signoff $(PARTS:%=build/checks-%)
	$(MAKE) layouts frozen-start
	export PATH=$(PYTHON_ENV_PATH); status=0; \
	  for level in $(LEVELS); do \
	    $(call run_signoff,$(SIGNOFF_JOBS),build/signoff/$$level,signoff/$$level.toml) || status=1; done; \
	  for part in $(PARTS); do $(MAKE) DESIGN=$$part own-checks || status=1; done; \
	  for log in $(LEVELS:%=build/signoff/%.log) $(PARTS:%=build/checks-%/summary.txt); do \
	    echo "$$log: $$(tail -n 1 $$log 2>/dev/null || echo missing)"; done; exit $$status

# both parts to GDS, views and pictures, side by side, each with its log
LAYOUT_TARGETS := eco gds views picture-routed picture-floorplan
layouts:
	mkdir -p build
	status=0; for part in $(PARTS); do \
	  $(MAKE) DESIGN=$$part $(LAYOUT_TARGETS) > build/layout-$$part.log 2>&1 & done; \
	  for part in $(PARTS); do wait -n || status=1; done; \
	  for part in $(PARTS); do echo "build/layout-$$part.log: $$(tail -n 1 build/layout-$$part.log)"; done; exit $$status

# Release 1.0's layout through the placement stage, which placed the pins that
# every later release keeps: the start that sign-off's [frozen] compares with.
# No layout is committed, so it is built from release 1.0's commit.
FROZEN_COMMIT := 4416e79788328e0e2d044deb7532e6ea2e64480e
FROZEN_SOURCE := build/release-1.0
.PHONY: frozen-start
frozen-start: $(FROZEN_SOURCE)/build/$(TOP)/place/place.def
$(FROZEN_SOURCE)/build/$(TOP)/place/place.def:
	rm -rf $(FROZEN_SOURCE)
	mkdir -p $(FROZEN_SOURCE)
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_SOURCE)
	$(MAKE) -C $(FROZEN_SOURCE) place > $(FROZEN_SOURCE).log 2>&1

# What sign-off and the own checks need, checked before the long run: the tools
# on the path, and the Python packages of the model's tests, which a planted
# fault runs. Packages that the interpreter lacks are installed into a virtual
# environment under build/, which the sign-off run then finds first. The build
# takes only PATH and FLOW_HOME from the environment; both are reported.
PYTHON_ENV := build/python
PYTHON_ENV_PATH := $(abspath $(PYTHON_ENV))/bin:$(PATH)
requirements:
	@echo "environment: FLOW_HOME=$(FLOW_HOME) ($(FLOW_HOME_ORIGIN)), kit $(PLATFORM)"
	@test -d $(PLATFORM) || { echo "make: the kit is not at $(PLATFORM); set FLOW_HOME"; exit 1; }
	@echo "environment: python3 $$(command -v python3)"
	@$(check_tools)
	@if ! { python3 -m venv --system-site-packages $(PYTHON_ENV) && \
	  $(PYTHON_ENV)/bin/python3 -m pip install -q --disable-pip-version-check -r model/requirements.txt && \
	  $(PYTHON_ENV)/bin/python3 -c 'import numpy, pytest, klayout.db'; }; then \
	  echo "make: the Python packages of model/requirements.txt and the klayout module are needed;"; \
	  echo "make: install them (python3 -m pip install -r model/requirements.txt) and run make again"; exit 1; fi
	@echo "tools and Python packages present"

# the same with the release bars, under which nothing may stay open
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# the own checks of the part, at the grade its flow closes
own-checks:
	BUILD=$(BUILD) CHECKS=build/checks-$(DESIGN) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) FUNC_SDC=$(FUNC_SDC) \
	  DESIGN_JSON=$(if $(filter kvq,$(DESIGN)),design.json,designs/$(DESIGN).json) scripts/own_checks.sh

# leakage of the hand-off netlist at the typical and the slow corner
.PHONY: leakage
leakage:
	scripts/leakage --netlist $(BUILD)/views/kvq.v --work build/checks/leakage

# Where the standard-cell power goes at idle, attention only and full load: by
# group, by unit and along the clock trees, on the routed build BUDGET_BUILD at
# the 1.0 GHz grade, from the power check's own activity windows
BUDGET_BUILD ?= $(BUILD)
BUDGET_SDC ?= constraints/kvq_func.sdc
BUDGET_CONFIG ?= signoff/kvq.toml
BUDGET_WORK ?= build/idle_budget
.PHONY: idle-budget
idle-budget:
	mkdir -p $(BUDGET_WORK)
	scripts/power --netlist $(BUDGET_BUILD)/views/$(TOP).v --spef $(BUDGET_BUILD)/views/$(TOP).spef --simulate \
	  --sdc $(BUDGET_SDC) --config $(BUDGET_CONFIG) --jobs $(THREADS) --work $(BUDGET_WORK)/power \
	  > $(BUDGET_WORK)/power.log || { tail -n 5 $(BUDGET_WORK)/power.log; exit 1; }
	scripts/idle_budget --netlist $(BUDGET_BUILD)/views/$(TOP).v --spef $(BUDGET_BUILD)/views/$(TOP).spef \
	  --sdc $(BUDGET_SDC) --power-work $(BUDGET_WORK)/power --jobs $(THREADS) --work $(BUDGET_WORK)/budget

# proofs behind the surviving mutants, their bad inputs, and their
# assumptions asserted in the bench's runs
.PHONY: mutant-proofs
mutant-proofs:
	sh tests/mutants/prove.sh
	sh tests/mutants/prove.sh --bad
	sh tests/mutants/check_assumptions.sh
	sh tests/mutants/check_assumptions.sh --bad

# the window's rules of the design review (DR1, DR2, DR9) asserted over the
# bench's runs at 8 and 4 lanes, and each seen to fail on its bad input
.PHONY: window-rules
window-rules:
	tests/rules/check_window_rules.sh
	tests/rules/check_window_rules.sh --lanes 4
	tests/rules/check_window_rules.sh --bad

# sustained ingest over 32 groups (SG3), at 8 and 4 lanes: at 8 flush starts
# keep their distance from each group's last beat and ingest stays at one beat
# a cycle, at 4 flushes run back to back and groups close 2,048 cycles apart;
# each seen to fail on a copy whose flush takes a cycle more a group
.PHONY: long-workload
long-workload:
	sh tests/long_workload/run.sh
	sh tests/long_workload/run.sh --bad
	sh tests/long_workload/run.sh --lanes 4
	sh tests/long_workload/run.sh --lanes 4 --bad

# a one-cycle rst_n from 256 random power-up states, pages and records
# against the model, at 8 and 4 lanes; each seen to fail on copies whose unit
# gates, or the divider's gate alone, are closed at the reset edge
.PHONY: reset-start
reset-start:
	status=0; for lanes in 8 4; do \
	  sh tests/reset_start/run.sh --lanes $$lanes || status=1; \
	  sh tests/reset_start/run.sh --lanes $$lanes --bad || status=1; done; exit $$status

# register writes split across an rst_n pulse and accesses in the first cycle
# after it, at 8 and 4 lanes; each seen to fail on a copy that executes a
# write half held through the reset
.PHONY: reset-split
reset-split:
	status=0; for lanes in 8 4; do \
	  sh tests/reset_split/run.sh --lanes $$lanes || status=1; \
	  sh tests/reset_split/run.sh --lanes $$lanes --bad || status=1; done; exit $$status

clean:
	rm -rf $(BUILD)

FORCE:

# back end
include flow/backend.mk

# hold analysis
include flow/hold.mk

