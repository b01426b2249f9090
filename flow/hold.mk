# Hold slack and hold-repair cells of a build, stage by stage, included by the Makefile

include tools/hold_variants.mk

# the build under study, the layout that sign-off read, and sign-off's outputs
HOLD_SOURCE ?= $(BUILD)
HOLD_FINAL ?= $(HOLD_SOURCE)/final
HOLD_SIGNOFF ?= build/signoff/kvq-1100
HOLD_STAGES ?= place=$(HOLD_SOURCE)/place/place.def cts=$(HOLD_SOURCE)/cts/cts.def \
  route=$(HOLD_SOURCE)/route/route.def eco=$(HOLD_SOURCE)/final/final.def
HOLD := $(BUILD)/hold
HOLD_SCENES := func_fast shift_fast
HOLD_TCL := scripts/hold_slacks.tcl scripts/hold_paths.tcl flow/common.tcl flow/analysis.tcl $(FUNC_SDC) $(SHIFT_SDC)
ECO_TCL := scripts/eco_hold_probe.tcl scripts/hold_paths.tcl flow/eco.tcl $(BACKEND_COMMON) tools/hold_variants.mk

.PHONY: hold-report hold-variants hold-check-bad
.PRECIOUS: $(HOLD)/cts_%.tsv $(HOLD)/route_%.tsv $(HOLD)/step_route_%.tsv $(HOLD)/eco_%.tsv $(HOLD)/release_%.tsv \
  $(HOLD)/probe_%/done $(HOLD)/full_%/final.def

# $(1) the layout, $(2) its parasitics (empty: estimated), $(3) the scene, as func_fast
hold_scene = HOLD_MODE=$(word 1,$(subst _, ,$(3))) HOLD_CORNER=$(word 2,$(subst _, ,$(3))) \
  HOLD_LAYOUT=$(1) HOLD_SPEF=$(2) HOLD_TABLE=$@

# in the layout tool's timer, as the stages saw them: the clock-tree stage's
# estimate after its repair, and the routed layout before the ECO
$(HOLD)/cts_%.tsv: $(HOLD_SOURCE)/cts/cts.odb $(HOLD_TCL)
	mkdir -p $(@D)
	$(call hold_scene,$<,,$*) HOLD_TIMER_SETTINGS=$(TIMER_SETTINGS) \
	  $(call run_layout,scripts/hold_slacks.tcl,$(@D)/cts_$*.log)

$(HOLD)/route_%.tsv: $(HOLD_SOURCE)/route/route.odb $(HOLD_TCL)
	mkdir -p $(@D)
	$(call hold_scene,$<,$(HOLD_SOURCE)/route/route.spef,$*) HOLD_TIMER_SETTINGS=$(TIMER_SETTINGS) \
	  $(call run_layout,scripts/hold_slacks.tcl,$(@D)/route_$*.log)

# in the timing step's timer, which equals sign-off: the routed layout, the
# ECO stage's layout, and the layout that sign-off read
# $(1) the folder of the DEF and SPEF, $(2) their name
define hold_open_scene
	mkdir -p $(@D)
	$(call hold_scene,$(1)/$(2).def,$(1)/$(2).spef,$*) openroad -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/hold_slacks.tcl > $(basename $@).log
endef

$(HOLD)/step_route_%.tsv: $(HOLD_SOURCE)/route/route.def $(HOLD_TCL)
	$(call hold_open_scene,$(HOLD_SOURCE)/route,route)

$(HOLD)/eco_%.tsv: $(HOLD_SOURCE)/final/final.def $(HOLD_TCL)
	$(call hold_open_scene,$(HOLD_SOURCE)/final,final)

$(HOLD)/release_%.tsv: $(HOLD_FINAL)/final.def $(HOLD_TCL)
	$(call hold_open_scene,$(HOLD_FINAL),final)

# the ECO stage up to the end of its hold repair, in each variant, with the
# tables of the endpoints before and after the repair
$(HOLD)/probe_%/done: $(HOLD_SOURCE)/route/route.odb $(ECO_TCL)
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DATABASE=$< ECO_PROBE_STOP=1 ECO_HOLD_SETUP='$(eco_hold_setup.$*)' \
	  ECO_HOLD_ARGS='$(eco_hold_args.$*)' $(call run_layout,scripts/eco_hold_probe.tcl,$(@D)/log.txt)
	grep '^ECO probe: ' $(@D)/log.txt > $@

# the whole ECO stage in each variant, its timing step at every corner and mode,
# and its endpoints at the fast corner
FULL_SCENES := func_slow func_fast shift_slow shift_fast
$(HOLD)/full_%/final.def: $(HOLD_SOURCE)/route/route.odb $(ECO_TCL)
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) DATABASE=$< ECO_HOLD_SETUP='$(eco_hold_setup.$*)' ECO_HOLD_ARGS='$(eco_hold_args.$*)' \
	  $(call run_layout,scripts/eco_hold_probe.tcl,$(@D)/log.txt)

$(HOLD)/full_%/timing.txt: $(HOLD)/full_%/final.def flow/timing.tcl
	for scene in $(FULL_SCENES); do \
	  TIMING_MODE=$${scene%_*} TIMING_CORNER=$${scene#*_} LAYOUT=$(@D)/final.def SPEF=$(@D)/final.spef \
	    TIMING_METRICS=$(@D)/timing_$$scene.txt openroad -no_init -no_splash -threads $(THREADS) \
	    -exit flow/timing.tcl > $(@D)/timing_$$scene.log; done
	for scene in $(FULL_SCENES); do sed "s/^/$$scene /" $(@D)/timing_$$scene.txt; done > $@

$(HOLD)/full_%/final_func_fast.tsv: $(HOLD)/full_%/final.def $(HOLD_TCL)
	$(call hold_scene,$(@D)/final.def,$(@D)/final.spef,func_fast) openroad -no_init -no_splash \
	  -threads $(THREADS) -exit scripts/hold_slacks.tcl > $(basename $@).log

$(HOLD)/full_%/drift_reroute.txt: $(HOLD)/full_%/final_func_fast.tsv scripts/hold_drift
	$(call hold_drift,repaired=$(@D)/eco_after_func_fast.tsv,final=$<)

# reports
$(HOLD)/cells.txt: $(HOLD_FINAL)/final.v scripts/hold_table scripts/design_data.py
	mkdir -p $(@D)
	scripts/hold_table --netlist $< $(foreach stage,$(HOLD_STAGES),--stage $(stage)) > $@.tmp
	mv $@.tmp $@

# $(1) the earlier table, $(2) the later, $(3) more options
define hold_drift
	scripts/hold_drift --before $(1) --after $(2) $(3) > $@.tmp
	mv $@.tmp $@
endef

$(HOLD)/drift_cts_route_%.txt: $(HOLD)/cts_%.tsv $(HOLD)/route_%.tsv scripts/hold_drift
	$(call hold_drift,cts=$(word 1,$^),route=$(word 2,$^))

$(HOLD)/drift_route_step_%.txt: $(HOLD)/route_%.tsv $(HOLD)/step_route_%.tsv scripts/hold_drift
	$(call hold_drift,route=$(word 1,$^),step_route=$(word 2,$^))

$(HOLD)/drift_route_eco_%.txt: $(HOLD)/route_%.tsv $(HOLD)/probe_stage/done scripts/hold_drift
	$(call hold_drift,route=$(word 1,$^),eco_start=$(HOLD)/probe_stage/eco_before_$*.tsv,--limits 0 5 9.15 10)

$(HOLD)/drift_repair_%.txt: $(HOLD)/probe_stage/done scripts/hold_drift
	$(call hold_drift,eco_start=$(HOLD)/probe_stage/eco_before_$*.tsv,repaired=$(HOLD)/probe_stage/eco_after_$*.tsv,--limits 0 5 9.15 10)

$(HOLD)/drift_reroute_%.txt: $(HOLD)/probe_stage/done $(HOLD)/eco_%.tsv scripts/hold_drift
	$(call hold_drift,repaired=$(HOLD)/probe_stage/eco_after_$*.tsv,final=$(HOLD)/eco_$*.tsv)

$(HOLD)/signoff_%.txt: $(HOLD)/eco_%.tsv $(HOLD)/release_%.tsv scripts/hold_drift
	$(call hold_drift,eco=$(word 1,$^),release=$(word 2,$^),--signoff $(HOLD_SIGNOFF)/timing/$(word 1,$(subst _, ,$*))/$(if $(findstring fast,$*),FF,SS)/sta.tsv)

HOLD_REPORTS := $(HOLD)/cells.txt $(foreach scene,$(HOLD_SCENES),$(foreach report,drift_cts_route drift_route_step \
  drift_route_eco drift_repair drift_reroute signoff,$(HOLD)/$(report)_$(scene).txt))
hold-report: $(HOLD_REPORTS) $(ECO_HOLD_VARIANTS:%=$(HOLD)/probe_%/done)
	@for report in $(ECO_HOLD_VARIANTS:%=$(HOLD)/probe_%/done); do echo "$$report:"; \
	  grep 'cells added' $$report; done

HOLD_FULL_VARIANTS := stage missed zero
hold-variants: $(foreach variant,$(HOLD_FULL_VARIANTS),$(HOLD)/full_$(variant)/timing.txt \
  $(HOLD)/full_$(variant)/drift_reroute.txt)

# the table and drift scripts on their small cases, and the slack table on the
# small block, once with clocks and once without, where it must stop
HOLD_BAD := $(HOLD)/bad
hold-check-bad:
	$(PYTHON) -m pytest -q scripts/test_hold.py
	mkdir -p $(HOLD_BAD)
	FUNC_SDC=tests/cases/hold_slacks/tiny.sdc HOLD_MODE=func HOLD_CORNER=fast \
	  HOLD_LAYOUT=tests/cases/hold_table/final.def HOLD_TABLE=$(HOLD_BAD)/tiny.tsv openroad -no_init -no_splash \
	  -threads 1 -exit scripts/hold_slacks.tcl > $(HOLD_BAD)/tiny.log
	grep -x '# endpoints 10' $(HOLD_BAD)/tiny.tsv
	if FUNC_SDC=tests/cases/hold_slacks/no_clock.sdc HOLD_MODE=func HOLD_CORNER=fast \
	  HOLD_LAYOUT=tests/cases/hold_table/final.def HOLD_TABLE=$(HOLD_BAD)/no_clock.tsv openroad -no_init -no_splash \
	  -threads 1 -exit scripts/hold_slacks.tcl > $(HOLD_BAD)/no_clock.log 2>&1; then \
	  echo "the slack table was written for a block without clocks"; exit 1; fi
	grep -q 'no hold path timed' $(HOLD_BAD)/no_clock.log
	test ! -e $(HOLD_BAD)/no_clock.tsv
	@echo "the hold scripts failed on each bad input, as expected"

# A trial's figures on its whole layout: hold cells, the tree stage's setup
# repair, power and glitch at full load, slow-corner leakage, the SLVT share
TRIAL := $(BUILD)/trial
TRIAL_BENCH := rtl/kvq_pkg.sv tb/kvq_tb_pkg.sv $(filter-out tb/kvq_tb_pkg.sv,$(wildcard tb/*.sv))
.PHONY: trial-figures
trial-figures: $(HOLD)/cells.txt $(TRIAL)/area.txt $(TRIAL)/repair.txt $(TRIAL)/power.log $(TRIAL)/glitch.log $(TRIAL)/leakage.log \
  $(TRIAL)/vt_share.log
	scripts/trial_figures --build $(BUILD) --reports $(TRIAL) > $(TRIAL)/figures.txt; status=$$?; cat $(TRIAL)/figures.txt; exit $$status

$(TRIAL)/area.txt: $(FINAL)/final.odb scripts/area_by_cause
	mkdir -p $(@D)
	scripts/area_by_cause place=$(PLACE)/place.def cts=$(CTS)/cts.def final=$(FINAL)/final.def > $@.tmp
	mv $@.tmp $@

$(TRIAL)/repair.txt: $(CTS)/cts.odb tools/repair_log.py
	mkdir -p $(@D)
	$(PYTHON) tools/repair_log.py $(CTS)/log.txt > $@.tmp
	mv $@.tmp $@

$(TRIAL)/power.log: $(BUILD)/views/$(TOP).v
	mkdir -p $(@D)
	scripts/power --netlist $< --spef $(BUILD)/views/$(TOP).spef --simulate --bench-files $(TRIAL_BENCH) \
	  --work $(TRIAL)/power > $@.tmp || { tail -n 5 $@.tmp; exit 1; }
	mv $@.tmp $@

$(TRIAL)/glitch.log: $(BUILD)/views/$(TOP).v
	mkdir -p $(@D)
	scripts/glitch_power --build $(BUILD) --threads 2 --work $(TRIAL)/glitch > $@.tmp || { tail -n 5 $@.tmp; exit 1; }
	mv $@.tmp $@

$(TRIAL)/leakage.log: $(BUILD)/views/$(TOP).v
	mkdir -p $(@D)
	scripts/leakage --netlist $< --apart 'spare_*' --work $(TRIAL)/leakage > $@.tmp || { tail -n 5 $@.tmp; exit 1; }
	mv $@.tmp $@

$(TRIAL)/vt_share.log: $(FINAL)/final.odb
	mkdir -p $(@D)
	scripts/vt_share $(FINAL)/$(TOP).def > $@.tmp || { tail -n 5 $@.tmp; exit 1; }
	mv $@.tmp $@

# Every endpoint's setup and hold slack on a final layout, in the last stage's
# session set-up against the timing step's; AGREEMENT_FLOW names another flow
# folder for the stage view, to measure an older set-up
AGREEMENT := $(BUILD)/agreement
AGREEMENT_SOURCE ?= $(FINAL)
AGREEMENT_FLOW ?=
AGREEMENT_SCENES := func_slow func_fast shift_slow shift_fast
AGREEMENT_TCL := scripts/endpoint_slacks.tcl flow/common.tcl flow/analysis.tcl $(FUNC_SDC) $(SHIFT_SDC)
.PHONY: agreement
agreement: $(AGREEMENT)/agreement.txt

$(AGREEMENT)/stage.tsv: $(AGREEMENT_SOURCE)/final.odb $(AGREEMENT_TCL)
	mkdir -p $(@D)
	SLACK_VIEW=stage SLACK_FLOW=$(AGREEMENT_FLOW) SLACK_LAYOUT=$< SLACK_SPEF=$(AGREEMENT_SOURCE)/final.spef \
	  SLACK_TABLE=$@ $(call run_layout,scripts/endpoint_slacks.tcl,$(@D)/stage.log)

$(AGREEMENT)/step_%.tsv: $(AGREEMENT_SOURCE)/final.odb $(AGREEMENT_TCL)
	mkdir -p $(@D)
	SLACK_VIEW=step SLACK_SCENE=$* SLACK_LAYOUT=$(AGREEMENT_SOURCE)/final.def \
	  SLACK_SPEF=$(AGREEMENT_SOURCE)/final.spef SLACK_TABLE=$@ openroad -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/endpoint_slacks.tcl > $(@D)/step_$*.log

$(AGREEMENT)/agreement.txt: $(AGREEMENT)/stage.tsv $(AGREEMENT_SCENES:%=$(AGREEMENT)/step_%.tsv) scripts/slack_agreement
	scripts/slack_agreement --stage $< --step $(AGREEMENT_SCENES:%=$(AGREEMENT)/step_%.tsv) > $@.tmp
	mv $@.tmp $@
