# Back end of the kvq build: clock trees, routing, ECO, GDS, hand-off views and
# the routed picture, included by the Makefile

FAST_CELL_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS))
export FAST_CELL_LIBS

CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
BACKEND_COMMON := flow/analysis.tcl flow/checks.tcl flow/extract.tcl $(TIMER_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) \
  $(LAYOUT_COMMON) $(FAST_CELL_LIBS)

# The router takes eight threads; the private setting keeps the stages before
# it at THREADS when they run as its prerequisites.
ROUTE_THREADS := 8

.PHONY: cts route eco timing gds views views-commit views-check-bad picture-routed
cts: $(CTS)/cts.odb
route: $(ROUTE)/route.odb
eco: $(FINAL)/final.odb timing
gds: $(FINAL)/$(TOP).gds
views: $(foreach corner,slow fast,$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)
picture-routed: $(FINAL)/layout.png

# clock trees and repair at both corners
$(CTS)/inputs.sha: $(PLACE)/place.odb FORCE
	$(call write_stamp,$< flow/cts.tcl flow/scan_stitch.tcl $(BACKEND_COMMON),$(THREADS) $(DONT_USE))

$(CTS)/cts.odb: $(CTS)/inputs.sha
	$(call timed,STAGE_DIR=$(@D) DATABASE=$(PLACE)/place.odb $(call run_layout,flow/cts.tcl,$(@D)/log.txt))

# The scan reorder's own guards, each seen to stop it on a fault planted in the
# clock-tree stage's database. That database has been reordered and repaired
# already, but the reorder takes apart whatever chains it finds, so a clean run
# on it must pass first and give the stage's chain counts again. The end flops
# are left out of that comparison, because the stage's detailed placement
# moves flops by fractions of a um after the reorder, and that can swap two
# end flops that lie about equally near their ports.
SCAN_REORDER_BAD := $(BUILD)/scan_reorder_bad
.PHONY: scan-reorder-check-bad
scan-reorder-check-bad: $(CTS)/cts.odb
	rm -rf $(SCAN_REORDER_BAD)
	mkdir -p $(SCAN_REORDER_BAD)
	DATABASE=$(CTS)/cts.odb TABLE_DIR=$(SCAN_REORDER_BAD) \
	  $(call run_layout,tests/cases/scan_reorder_bad/faults.tcl,$(SCAN_REORDER_BAD)/log.txt) || true
	grep -E '^(clean|caught|MISSED|every)' $(SCAN_REORDER_BAD)/log.txt
	diff <(awk 'NR == 1 {print; next} {print $$1, $$2, $$3, $$4}' $(CTS)/chains.txt) \
	  <(awk 'NR == 1 {print; next} {print $$1, $$2, $$3, $$4}' $(SCAN_REORDER_BAD)/chains.txt)
	if grep -q '^MISSED' $(SCAN_REORDER_BAD)/log.txt; then echo "the reorder missed a planted fault"; exit 1; fi
	grep -qx 'every planted fault was caught' $(SCAN_REORDER_BAD)/log.txt

# The repair sessions' port budget wrapper, seen to refuse each form of a
# reference pin that it does not read as sign-off does
PORT_BUDGET_BAD := $(BUILD)/port_budget_bad
.PHONY: port-budget-check-bad
port-budget-check-bad: $(FINAL)/final.odb
	mkdir -p $(PORT_BUDGET_BAD)
	DATABASE=$(FINAL)/final.odb $(call run_layout,tests/cases/port_budget_bad/faults.tcl,$(PORT_BUDGET_BAD)/log.txt)
	grep -E '^(clean|caught|MISSED|every)' $(PORT_BUDGET_BAD)/log.txt
	if grep -q '^MISSED' $(PORT_BUDGET_BAD)/log.txt; then echo "the wrapper passed a bad form"; exit 1; fi
	grep -qx 'every bad form was refused' $(PORT_BUDGET_BAD)/log.txt

# The scan shift check compares the end flops of the chain table with the
# netlist, so a table with two chains' last flops swapped must fail it; and it
# bounds each end flop's distance from its port on the final layout, so a copy
# with chain 0's first flop 60 um off must fail it too.
SCAN_ENDS_BAD := $(BUILD)/scan_ends_bad
.PHONY: scan-ends-check-bad
scan-ends-check-bad: $(VIEWS)/$(TOP).v
	rm -rf $(SCAN_ENDS_BAD)
	mkdir -p $(SCAN_ENDS_BAD)
	$(PYTHON) tests/cases/scan_ends_bad/swap_last_flops.py $(CTS)/chains.txt > $(SCAN_ENDS_BAD)/chains.txt
	if scripts/scan_shift $(VIEWS)/$(TOP).v --top $(TOP) --chain-report $(SCAN_ENDS_BAD)/chains.txt \
	  --work $(SCAN_ENDS_BAD)/shift > $(SCAN_ENDS_BAD)/log.txt; then \
	  echo "the scan shift check passed a table with swapped end flops"; exit 1; fi
	grep -E '^error: chain [01]: report last flop' $(SCAN_ENDS_BAD)/log.txt
	grep -q '^CHECK scan_shift FAIL' $(SCAN_ENDS_BAD)/log.txt
	$(PYTHON) tests/cases/scan_ends_bad/move_first_flop.py $(CTS)/chains.txt $(FINAL)/$(TOP).def $(SCAN_ENDS_BAD)/moved.def
	if scripts/scan_shift $(VIEWS)/$(TOP).v --top $(TOP) --chain-report $(CTS)/chains.txt --def $(SCAN_ENDS_BAD)/moved.def \
	  --work $(SCAN_ENDS_BAD)/shift_moved > $(SCAN_ENDS_BAD)/log_moved.txt; then \
	  echo "the scan shift check passed a layout with an end flop 60 um off"; exit 1; fi
	grep -E '^error: chain 0: first flop .* from scan_in\[0\], over' $(SCAN_ENDS_BAD)/log_moved.txt
	grep -q '^CHECK scan_shift FAIL' $(SCAN_ENDS_BAD)/log_moved.txt

# global and detailed route, fill
$(ROUTE)/inputs.sha: $(CTS)/cts.odb FORCE
	$(call write_stamp,$< flow/route.tcl $(BACKEND_COMMON),$(ROUTE_THREADS))

$(ROUTE)/route.odb: private THREADS := $(ROUTE_THREADS)
$(ROUTE)/route.odb: $(ROUTE)/inputs.sha
	$(call timed,STAGE_DIR=$(@D) DATABASE=$(CTS)/cts.odb $(call run_layout,flow/route.tcl,$(@D)/log.txt))

# ECO on extracted parasitics; its DEF is the one that sign-off reads
$(FINAL)/inputs.sha: $(ROUTE)/route.odb FORCE
	$(call write_stamp,$< flow/eco.tcl flow/spare_cells.tcl $(BACKEND_COMMON),$(ROUTE_THREADS) $(DONT_USE))

$(FINAL)/final.odb: private THREADS := $(ROUTE_THREADS)
$(FINAL)/final.odb: $(FINAL)/inputs.sha
	$(call timed,STAGE_DIR=$(@D) DATABASE=$(ROUTE)/route.odb $(call run_layout,flow/eco.tcl,$(@D)/log.txt))
	ln -f $(@D)/final.def $(@D)/$(TOP).def

# Timing of the final layout at each corner and mode, each in a session of its
# own as sign-off times it. The layout tool's timer takes an output budget's
# reference clock on the capture side of the check, where sign-off takes it on
# the side of the data, and reads the port paths 15 to 50 ps worse.
TIMING_SCENES := func_slow func_fast shift_slow shift_fast
timing: $(TIMING_SCENES:%=$(FINAL)/timing_%.txt)

# $(1) the stage folder that holds final.def and final.spef
define timing_scene
	scene=$*; TIMING_MODE=$${scene%_*} TIMING_CORNER=$${scene#*_} LAYOUT=$(1)/final.def \
	  SPEF=$(1)/final.spef TIMING_METRICS=$@.tmp openroad -no_init -no_splash -threads $(THREADS) \
	  -exit flow/timing.tcl > $(1)/timing_$*.log
	mv $@.tmp $@
endef

$(FINAL)/timing_%.txt: $(FINAL)/final.odb flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call timing_scene,$(FINAL))

# GDS: the final DEF with the kit's cell layouts; the SRAMs have none in the
# kit and stay empty cells, as in the stock flow
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_INPUTS := flow/gds.py $(CELL_GDS) $(PLATFORM)/KLayout/asap7.lyt
# $(1) the stage folder that holds final.def
define gds_merge
	$(PYTHON) flow/gds.py --def $(1)/final.def --top $(TOP) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $@.tmp > $(1)/gds.log
	mv $@.tmp $@
endef

$(FINAL)/$(TOP).gds: $(FINAL)/final.odb $(GDS_INPUTS)
	$(call gds_merge,$(FINAL))

# hand-off views, one corner a session, from constraints without driving cells
VIEW_SDC := $(VIEWS)/$(TOP)_views.sdc
$(VIEW_SDC): $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@
	cp $(FUNC_SDC) $(SHIFT_SDC) $(@D)/

# parasitics of the final layout: the ECO's own extraction of its final DEF,
# made by flow/extract.tcl as for every stage after routing
$(VIEWS)/$(TOP).spef: $(FINAL)/final.odb
	mkdir -p $(@D)
	ln -f $(FINAL)/final.spef $@

# ASAP7 has one set of extraction rules, so the slow and the fast corner's
# parasitics are the same extraction, given under each corner's name.
$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP).spef
	ln -f $< $@

# $(1) the final database, $(2) the constraints of the views
view_corner = $(call timed,VIEW_CORNER=$* VIEWS=$(@D) VIEW_SDC=$(2) DATABASE=$(1) SPEF=$(@D)/$(TOP)_$*.spef \
  $(call run_layout,flow/views.tcl,$(@D)/log_$*.txt))

$(VIEWS)/$(TOP)_%.lib: $(FINAL)/final.odb $(VIEWS)/$(TOP)_%.spef $(VIEW_SDC) flow/views.tcl $(TIMER_SETTINGS)
	$(call view_corner,$(FINAL)/final.odb,$(VIEW_SDC))

# the abstract and the netlist come from the slow corner's session
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v: $(VIEWS)/$(TOP)_slow.lib ;

# the copies that chip integration receives, committed under views/
COMMITTED_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib
# the eight-lane part's under views/, the four-lane part's under views/kvq4/
COMMITTED_VIEWS_DIR := views$(if $(filter kvq,$(DESIGN)),,/$(DESIGN))
views-commit: $(COMMITTED_VIEWS:%=$(VIEWS)/%)
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $^ $(COMMITTED_VIEWS_DIR)/

# The abstract's keep-out check, seen to stop once on an abstract whose M1
# obstruction is taken out. Then the views' budget check, seen to fail on a slow
# model with the arcs of kv_tvalid cut and the delays of kv_tready 500 ps longer,
# on a model cut off halfway, and on constraints other than the func mode's of
# the configuration. Last, attn_rsp_valid's delays are moved until it meets its
# setup budget by 5 ps at the cells' derate, which the check must pass, and then
# fail once the netlist feeds the port's buffer from an SRAM, so that the port
# is read at the SRAMs' derate.
VIEWS_BAD := $(VIEWS)/bad
views-check-bad: $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP).v
	sed '/^    LAYER M1 ;$$/,/^    LAYER M2 ;$$/{/^    LAYER M2 ;$$/!d}' $(VIEWS)/$(TOP).lef > $(VIEWS)/keepout_bad.lef
	if DATABASE=$(FINAL)/final.odb VIEW_CHECK_LEF=$(VIEWS)/keepout_bad.lef \
	  $(call run_layout,flow/views.tcl,$(VIEWS)/check_bad.log); then \
	  echo "the keep-out check passed a bad abstract"; exit 1; fi
	grep -q 'the keep-out is not blocked on M1' $(VIEWS)/check_bad.log
	@echo "the keep-out check failed on the bad abstract, as expected"
	rm -rf $(VIEWS_BAD)
	$(PYTHON) tests/cases/views_bad/make_bad.py $(VIEWS)/$(TOP)_slow.lib $(VIEWS_BAD) --cut kv_tvalid --shift kv_tready 500
	if scripts/views_check --views $(VIEWS) --config $(SIGNOFF_CONFIG) --slow $(VIEWS_BAD)/arcs.lib \
	  --work $(VIEWS_BAD)/arcs > $(VIEWS_BAD)/arcs.txt; then echo "the views check passed a model with a bad arc"; exit 1; fi
	grep -x 'error: slow: kv_tvalid has no arc in the model' $(VIEWS_BAD)/arcs.txt
	grep '^error: slow: kv_tready misses its setup budget by ' $(VIEWS_BAD)/arcs.txt
	grep '^CHECK views FAIL ' $(VIEWS_BAD)/arcs.txt
	if scripts/views_check --views $(VIEWS) --config $(SIGNOFF_CONFIG) --slow $(VIEWS_BAD)/cut_off.lib \
	  --work $(VIEWS_BAD)/cut_off > $(VIEWS_BAD)/cut_off.txt; then echo "the views check passed a cut-off model"; exit 1; fi
	grep -x 'CHECK views FAIL unreadable >=0ps' $(VIEWS_BAD)/cut_off.txt
	if scripts/views_check --views $(VIEWS) --config $(SIGNOFF_CONFIG) --sdc $(SHIFT_SDC) \
	  --work $(VIEWS_BAD)/grade > $(VIEWS_BAD)/grade.txt; then echo "the views check took another mode's budgets"; exit 1; fi
	grep "^error: $(SHIFT_SDC) is not the func mode's constraints of $(SIGNOFF_CONFIG)" $(VIEWS_BAD)/grade.txt
	scripts/views_check --views $(VIEWS) --config $(SIGNOFF_CONFIG) --work $(VIEWS_BAD)/built > $(VIEWS_BAD)/built.txt || true
	$(PYTHON) tests/cases/views_bad/make_sram_bad.py $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP).v \
	  $(VIEWS_BAD)/built/ports_slow.txt $(VIEWS_BAD) --port attn_rsp_valid --slack 5 --sdc $(VIEWS_BAD)/built/budgets.sdc
	scripts/views_check --views $(VIEWS) --config $(SIGNOFF_CONFIG) --slow $(VIEWS_BAD)/sram.lib \
	  --work $(VIEWS_BAD)/cells > $(VIEWS_BAD)/cells.txt || true
	grep -E '^attn_rsp_valid output arcs=[1-9][0-9]* setup=[0-9.]+ hold=[0-9.]+$$' $(VIEWS_BAD)/cells/ports_slow.txt
	if scripts/views_check --views $(VIEWS) --config $(SIGNOFF_CONFIG) --slow $(VIEWS_BAD)/sram.lib \
	  --netlist $(VIEWS_BAD)/sram.v --work $(VIEWS_BAD)/sram > $(VIEWS_BAD)/sram.txt; then \
	  echo "the views check passed an SRAM-driven output that misses its budget at the SRAMs' derate"; exit 1; fi
	grep '^  attn_rsp_valid from 1 SRAMs ' $(VIEWS_BAD)/sram.txt
	grep '^error: slow: attn_rsp_valid misses its setup budget by ' $(VIEWS_BAD)/sram.txt
	grep '^CHECK views FAIL ' $(VIEWS_BAD)/sram.txt
	@echo "the views check failed on the bad models and constraints, as expected"

# picture of the routed block
$(FINAL)/layout.png: $(FINAL)/final.odb flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT=$(FINAL)/final.def PICTURE=$@ PICTURE_WIDTH=800 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture_routed.tcl > $(FINAL)/picture.log

# floorplan picture of the final layout: outline, macro slots, keep-out, and the
# standard cells coloured by unit
.PHONY: picture-floorplan
picture-floorplan: $(FINAL)/floorplan.png
$(FINAL)/floorplan.png: $(FINAL)/final.odb flow/picture_floorplan.py scripts/check_floorplan.py flow/settings.tcl $(DESIGN_SETTINGS)
	$(PYTHON) flow/picture_floorplan.py --def $(FINAL)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --settings flow/settings.tcl $(DESIGN_SETTINGS) --width 800 --out $@ > $(FINAL)/picture_floorplan.log

# Setup endpoints by unit on a routed layout at the slow corner, this build's
# final layout unless ENDPOINT_LAYOUT and ENDPOINT_SPEF name another, against
# the flow's constraints: where the time goes, for the trials record
ENDPOINT_LAYOUT ?= $(FINAL)/final.def
ENDPOINT_SPEF ?= $(FINAL)/final.spef
.PHONY: endpoints-by-unit
endpoints-by-unit:
	LAYOUT=$(ENDPOINT_LAYOUT) SPEF=$(ENDPOINT_SPEF) LABEL="$(ENDPOINT_LAYOUT), $(FUNC_SDC)" \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/endpoints_by_unit.tcl

# A layout script of a study in the build's environment, with its log:
# make layout-script SCRIPT=path LOG=path
.PHONY: layout-script
layout-script:
	mkdir -p $(dir $(LOG))
	$(call run_layout,$(SCRIPT),$(LOG))

# Slack through each port of a routed layout at one corner, as the timing step
# reads it: this build's final layout unless ENDPOINT_LAYOUT and ENDPOINT_SPEF
# name another; PORT_CORNER slow or fast
PORT_CORNER ?= fast
.PHONY: port-slacks
port-slacks:
	LAYOUT=$(ENDPOINT_LAYOUT) SPEF=$(ENDPOINT_SPEF) PORT_CORNER=$(PORT_CORNER) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/port_slacks.tcl | grep '^PORT '

# A timer script of a study in the build's environment: make timer-script SCRIPT=path
.PHONY: timer-script
timer-script:
	openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPT)

# The threshold budget on the clock-tree stage's layout, seen to take SLVT
# cells back under a lower cap and to stop under one that cannot be reached
VT_BUDGET_BAD := $(BUILD)/vt_budget_bad
.PHONY: vt-budget-check-bad
vt-budget-check-bad: $(CTS)/cts.odb
	mkdir -p $(VT_BUDGET_BAD)
	DATABASE=$(CTS)/cts.odb $(call run_layout,tests/cases/vt_budget_bad/faults.tcl,$(VT_BUDGET_BAD)/log.txt)
	grep -E '^(clean|caught|MISSED|order|every)' $(VT_BUDGET_BAD)/log.txt
	grep -qx 'every planted fault was caught' $(VT_BUDGET_BAD)/log.txt
