# ECO 1 (release 1.1) on release 1.0's final database, included by the Makefile.
# rtl/ and tb/ stay release 1.0's; the ECO's sources are a patched copy.

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_RTL := $(RTL_FILES:%=$(ECO1_SRC)/%)
ECO1_SYNTH := $(ECO1)/synth
ECO1_PATCH := $(ECO1)/patch
ECO1_FINAL := $(ECO1)/final
ECO1_VIEWS := $(ECO1)/views

.PHONY: eco1-sources eco1-synth eco1 eco1-timing eco1-views eco1-views-commit eco1-own-checks eco1-check-bad
eco1-sources: $(ECO1_SRC)/applied $(ECO1)/design.json
eco1: $(ECO1_FINAL)/final.odb eco1-timing $(ECO1_FINAL)/$(TOP).gds eco1-views

# a copy of the frozen RTL and bench with the ECO's patches applied
$(ECO1)/sources.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(wildcard tb/*) $(ECO1_PATCHES),$(RTL_FILES))

$(ECO1_SRC)/applied: $(ECO1)/sources.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

# the design description of the patched copy, for the ECO's sign-off
$(ECO1)/design.json: design.json eco/design_json.py $(ECO1)/sources.sha
	$(PYTHON) eco/design_json.py design.json --sources $(ECO1_SRC) --run free_low > $@.tmp
	mv $@.tmp $@

# synthesis of the patched RTL, with release 1.0's script and settings
eco1-synth: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory synth BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)"

# the logic difference against release 1.0's routed netlist
$(ECO1_PATCH)/inputs.sha: eco1-synth $(FINAL)/final.odb FORCE
	$(call write_stamp,$(ECO1_SYNTH)/$(TOP).v $(FINAL)/final.v eco/logic_patch.py $(CELL_LIBS) $(MACRO_LIBS),$(MACROS))

$(ECO1_PATCH)/patch.tcl: $(ECO1_PATCH)/inputs.sha
	$(PYTHON) eco/logic_patch.py --new $(ECO1_SYNTH)/$(TOP).v --old $(FINAL)/final.v \
	  --lib $(CELL_LIBS) $(MACRO_LIBS) --macro $(MACROS) --hold scan_en=0 --inserted '$(SCAN_OUTPUTS)*' \
	  --out $@.tmp > $(@D)/log.txt
	mv $@.tmp $@

# the ECO stage on release 1.0's final database and its parasitics
$(ECO1_FINAL)/inputs.sha: $(ECO1_PATCH)/patch.tcl $(FINAL)/final.odb FORCE
	$(call write_stamp,$(ECO1_PATCH)/patch.tcl $(FINAL)/final.odb $(FINAL)/final.spef eco/eco1.tcl flow/scan_stitch.tcl \
	  $(BACKEND_COMMON),$(ROUTE_THREADS))

$(ECO1_FINAL)/final.odb: private THREADS := $(ROUTE_THREADS)
$(ECO1_FINAL)/final.odb: $(ECO1_FINAL)/inputs.sha
	$(call timed,STAGE_DIR=$(@D) DATABASE=$(FINAL)/final.odb START_SPEF=$(FINAL)/final.spef \
	  ECO_PATCH=$(ECO1_PATCH)/patch.tcl $(call run_layout,eco/eco1.tcl,$(@D)/log.txt))
	ln -f $(@D)/final.def $(@D)/$(TOP).def

# The stage's count of moved start cells, seen to stop the stage once on a
# patch that moves the irq register by 20 um before legalization
ECO1_BAD := $(ECO1)/bad
eco1-check-bad: $(ECO1_PATCH)/patch.tcl $(FINAL)/final.odb
	mkdir -p $(ECO1_BAD)
	if STAGE_DIR=$(ECO1_BAD) DATABASE=$(FINAL)/final.odb START_SPEF=$(FINAL)/final.spef \
	  ECO_PATCH=tests/cases/eco1_bad/move_start_cell.tcl ECO_REAL_PATCH=$(ECO1_PATCH)/patch.tcl \
	  $(call run_layout,eco/eco1.tcl,$(ECO1_BAD)/log.txt); then \
	  echo "the ECO stage went on past a moved start cell"; exit 1; fi
	grep -x 'ECO: 1 start cells moved, 0 removed' $(ECO1_BAD)/log.txt
	@echo "the ECO stage stopped on a moved start cell, as expected"

# timing at each corner and mode, as release 1.0's timing step
eco1-timing: $(TIMING_SCENES:%=$(ECO1_FINAL)/timing_%.txt)
$(ECO1_FINAL)/timing_%.txt: $(ECO1_FINAL)/final.odb flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call timing_scene,$(ECO1_FINAL))

$(ECO1_FINAL)/$(TOP).gds: $(ECO1_FINAL)/final.odb $(GDS_INPUTS)
	$(call gds_merge,$(ECO1_FINAL))

# hand-off views of release 1.1, from release 1.0's view constraints
eco1-views: $(foreach corner,slow fast,$(ECO1_VIEWS)/$(TOP)_$(corner).lib $(ECO1_VIEWS)/$(TOP)_$(corner).spef)
$(ECO1_VIEWS)/$(TOP).spef: $(ECO1_FINAL)/final.odb
	mkdir -p $(@D)
	ln -f $(ECO1_FINAL)/final.spef $@

$(ECO1_VIEWS)/$(TOP)_%.spef: $(ECO1_VIEWS)/$(TOP).spef
	ln -f $< $@

$(ECO1_VIEWS)/$(TOP)_%.lib: export VIEW_MADE_BY := make eco1-views
$(ECO1_VIEWS)/$(TOP)_%.lib: export VIEW_REFRESHED_BY := views/release-1.1/ by make eco1-views-commit
$(ECO1_VIEWS)/$(TOP)_%.lib: $(ECO1_FINAL)/final.odb $(ECO1_VIEWS)/$(TOP)_%.spef $(VIEW_SDC) flow/views.tcl
	$(call view_corner,$(ECO1_FINAL)/final.odb,$(VIEW_SDC))

$(ECO1_VIEWS)/$(TOP).lef $(ECO1_VIEWS)/$(TOP).v: $(ECO1_VIEWS)/$(TOP)_slow.lib ;

eco1-views-commit: $(COMMITTED_VIEWS:%=$(ECO1_VIEWS)/%)
	mkdir -p views/release-1.1
	cp $^ views/release-1.1/

# the own checks on the ECO layout, with its chain table and its sources
eco1-own-checks:
	BUILD=$(ECO1) CHECKS=$(ECO1)/checks SOURCES=$(ECO1_SRC) CHAIN_REPORT=$(ECO1_FINAL)/chains.txt \
	  SIGNOFF_CONFIG=signoff/kvq-eco1.toml scripts/own_checks.sh
