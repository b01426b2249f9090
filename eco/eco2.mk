# ECO 2 (release 1.3) on release 1.2's final database, included by the Makefile.
# rtl/ and tb/ stay release 1.2's; the ECO's sources are a patched copy.

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
ECO2_RTL := $(RTL_FILES:%=$(ECO2_SRC)/%)

.PHONY: eco2-sources eco2-synth eco2-bench
eco2-sources: $(ECO2_SRC)/applied $(ECO2)/design.json

# a copy of the frozen RTL and bench with the ECO's patches applied
$(ECO2)/sources.sha: FORCE
	$(call write_stamp,$(RTL_FILES) $(wildcard tb/*) $(ECO2_PATCHES),$(RTL_FILES))

$(ECO2_SRC)/applied: $(ECO2)/sources.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

# the design description of the patched copy, for the ECO's sign-off
$(ECO2)/design.json: design.json eco/design_json.py $(ECO2)/sources.sha
	$(PYTHON) eco/design_json.py design.json --sources $(ECO2_SRC) > $@.tmp
	mv $@.tmp $@

# the bench's runs on the patched copy, as tb/run.sh runs them on main
eco2-bench: $(ECO2_SRC)/applied
	cd $(ECO2_SRC) && mkdir -p build && sh tb/run.sh

# synthesis of the patched RTL with release 1.2's script and settings: the
# netlist that sign-off's equivalence check compares the ECO's layout with
eco2-synth: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory synth BUILD=$(ECO2) RTL_FILES="$(ECO2_RTL)"

# the ECO stage on release 1.2's final database
ECO2_MAP := $(ECO2)/map
ECO2_ROUTE := $(ECO2)/route
ECO2_FINAL := $(ECO2)/final
ECO2_KEPT = $(shell cat $(ECO2_MAP)/kept_layers.txt)

.PHONY: eco2 eco2-timing eco2-paths
eco2: $(ECO2_FINAL)/final.odb $(ECO2_FINAL)/wire_compare.txt eco2-timing eco2-paths $(ECO2_FINAL)/$(TOP).gds \
  $(ECO2_FINAL)/gds_compare.txt

# spares mapped, ties moved, route plan, touched nets unrouted
$(ECO2_MAP)/inputs.sha: $(FINAL)/final.odb FORCE
	$(call write_stamp,$(FINAL)/final.odb eco/eco2.tcl flow/spare_cells.tcl $(LAYOUT_COMMON),$(THREADS))

$(ECO2_MAP)/mapped.def: $(ECO2_MAP)/inputs.sha
	$(call timed,STAGE_DIR=$(@D) DATABASE=$(FINAL)/final.odb $(call run_layout,eco/eco2.tcl,$(@D)/log.txt))

# the planned nets routed in a scratch layout where every other net is fixed
$(ECO2_ROUTE)/routed_scratch.def: private THREADS := $(ROUTE_THREADS)
$(ECO2_ROUTE)/routed_scratch.def: $(ECO2_MAP)/mapped.def eco/eco2_route.tcl
	mkdir -p $(@D)
	$(call timed,STAGE_DIR=$(@D) LAYOUT=$< ROUTE_PLAN=$(ECO2_MAP)/route_plan.txt \
	  $(call run_layout,eco/eco2_route.tcl,$(@D)/log.txt))

$(ECO2_ROUTE)/spliced.def: $(ECO2_ROUTE)/routed_scratch.def eco/splice_routes.py
	$(PYTHON) eco/splice_routes.py --start $(FINAL)/final.def --layout $(ECO2_MAP)/mapped.def --routes $< \
	  --plan $(ECO2_MAP)/route_plan.txt --out $@.tmp | tee $(@D)/splice.txt
	mv $@.tmp $@

# holds, checks, final database and netlist, parasitics
$(ECO2_FINAL)/final.odb: private THREADS := $(ROUTE_THREADS)
$(ECO2_FINAL)/final.odb: $(ECO2_ROUTE)/spliced.def eco/eco2_finish.tcl
	mkdir -p $(@D)
	$(call timed,STAGE_DIR=$(@D) LAYOUT=$< SPARES_USED=$(ECO2_MAP)/spares_used.txt \
	  $(call run_layout,eco/eco2_finish.tcl,$(@D)/log.txt))
	ln -f $(@D)/final.def $(@D)/$(TOP).def

# every net's wires against release 1.2's; a change on a kept layer stops
$(ECO2_FINAL)/wire_compare.txt: $(ECO2_FINAL)/final.odb scripts/wire_compare
	scripts/wire_compare --before $(FINAL)/final.def --after $(ECO2_FINAL)/final.def --plan $(ECO2_MAP)/route_plan.txt \
	  --keep $(ECO2_KEPT) --lef $(TECH_LEF) --report $@.tmp > $(ECO2_FINAL)/wire_compare.log
	mv $@.tmp $@

# timing at each corner and mode, as release 1.2's timing step
eco2-timing: $(TIMING_SCENES:%=$(ECO2_FINAL)/timing_%.txt)
$(ECO2_FINAL)/timing_%.txt: $(ECO2_FINAL)/final.odb flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call timing_scene,$(ECO2_FINAL))

# the worst paths through the new gates in each scene
eco2-paths: $(TIMING_SCENES:%=$(ECO2_FINAL)/paths_%.txt)
$(ECO2_FINAL)/paths_%.txt: $(ECO2_FINAL)/final.odb eco/eco2_paths.tcl $(FUNC_SDC) $(SHIFT_SDC)
	scene=$*; TIMING_MODE=$${scene%_*} TIMING_CORNER=$${scene#*_} LAYOUT=$(ECO2_FINAL)/final.def \
	  SPEF=$(ECO2_FINAL)/final.spef SPARES_USED=$(ECO2_MAP)/spares_used.txt PATHS_TABLE=$@.tmp \
	  openroad -no_init -no_splash -threads $(THREADS) -exit eco/eco2_paths.tcl > $(ECO2_FINAL)/paths_$*.log
	mv $@.tmp $@

$(ECO2_FINAL)/$(TOP).gds: $(ECO2_FINAL)/final.odb $(GDS_INPUTS)
	$(call gds_merge,$(ECO2_FINAL))

# the masks: each GDS layer against release 1.2's
$(ECO2_FINAL)/gds_compare.txt: $(ECO2_FINAL)/$(TOP).gds $(FINAL)/$(TOP).gds scripts/gds_compare
	scripts/gds_compare --before $(FINAL)/$(TOP).gds --after $< --top $(TOP) --keep $(ECO2_KEPT) \
	  --report $@.tmp > $(ECO2_FINAL)/gds_compare.log
	mv $@.tmp $@
