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

# the bench's runs on the patched copy, as tb/run.sh runs them on main; the
# memory and clock-gate models and the vectors are main's, unpatched
eco2-bench: $(ECO2_SRC)/applied
	rm -rf $(ECO2_SRC)/sim $(ECO2_SRC)/tests
	mkdir -p $(ECO2_SRC)/tests
	cp -r sim $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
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
eco2: $(ECO2_MAP)/frozen_layers.txt $(ECO2_FINAL)/final.odb $(ECO2_FINAL)/spares.txt $(ECO2_FINAL)/net_lengths.txt $(ECO2_FINAL)/wire_compare.txt eco2-timing eco2-paths $(ECO2_FINAL)/$(TOP).gds \
  $(ECO2_FINAL)/gds_compare.txt

# spares mapped, ties moved, route plan, touched nets unrouted
$(ECO2_MAP)/inputs.sha: $(FINAL)/final.odb FORCE
	$(call write_stamp,$(FINAL)/final.odb eco/eco2.tcl eco/eco2_logic.tcl flow/spare_cells.tcl $(LAYOUT_COMMON),$(THREADS))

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

# picture of the routed block
.PHONY: eco2-pictures
eco2-pictures: $(ECO2_FINAL)/layout.png
$(ECO2_FINAL)/layout.png: $(ECO2_FINAL)/final.odb flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT=$(ECO2_FINAL)/final.def PICTURE=$@ PICTURE_WIDTH=800 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture_routed.tcl > $(ECO2_FINAL)/picture.log

# hand-off views of release 1.3, from release 1.2's view constraints
ECO2_VIEWS := $(ECO2)/views
.PHONY: eco2-views eco2-views-commit eco2-own-checks
eco2-views: $(foreach corner,slow fast,$(ECO2_VIEWS)/$(TOP)_$(corner).lib $(ECO2_VIEWS)/$(TOP)_$(corner).spef)
$(ECO2_VIEWS)/$(TOP).spef: $(ECO2_FINAL)/final.odb
	mkdir -p $(@D)
	ln -f $(ECO2_FINAL)/final.spef $@

$(ECO2_VIEWS)/$(TOP)_%.spef: $(ECO2_VIEWS)/$(TOP).spef
	ln -f $< $@

$(ECO2_VIEWS)/$(TOP)_%.lib: export VIEW_MADE_BY := make eco2-views
$(ECO2_VIEWS)/$(TOP)_%.lib: export VIEW_REFRESHED_BY := views/release-1.3/ by make eco2-views-commit
$(ECO2_VIEWS)/$(TOP)_%.lib: $(ECO2_FINAL)/final.odb $(ECO2_VIEWS)/$(TOP)_%.spef $(VIEW_SDC) flow/views.tcl
	$(call view_corner,$(ECO2_FINAL)/final.odb,$(VIEW_SDC))

$(ECO2_VIEWS)/$(TOP).lef $(ECO2_VIEWS)/$(TOP).v: $(ECO2_VIEWS)/$(TOP)_slow.lib ;

eco2-views-commit: $(COMMITTED_VIEWS:%=$(ECO2_VIEWS)/%)
	mkdir -p views/release-1.3
	cp $^ views/release-1.3/

# the own checks on the ECO layout, with release 1.2's chain table, which the
# ECO leaves as it is, and the patched sources
ECO2_CONFIG := signoff/kvq-eco2.toml
eco2-own-checks:
	BUILD=$(ECO2) CHECKS=$(ECO2)/checks SOURCES=$(ECO2_SRC) CHAIN_REPORT=$(CTS)/chains.txt \
	  SIGNOFF_CONFIG=$(ECO2_CONFIG) scripts/own_checks.sh

# The stage's stops, each seen to fire once on a bad input: a gate whose wiring
# does not give its function, a kind that no cluster holds, a new cell, a spare
# beyond reach, a moved cell at the splice, and a wire moved on a kept layer.
# Then the spare check with the list of spares in use, and its faults.
ECO2_BAD := $(ECO2)/bad
define eco2_expect_stop
	mkdir -p $(ECO2_BAD)/$(1)
	if STAGE_DIR=$(ECO2_BAD)/$(1) DATABASE=$(FINAL)/final.odb $(2) \
	  $(call run_layout,eco/eco2.tcl,$(ECO2_BAD)/$(1)/log.txt); then \
	  echo "the ECO stage went on past a bad input: $(1)"; exit 1; fi
	grep -E '$(3)' $(ECO2_BAD)/$(1)/log.txt
endef

.PHONY: eco2-check-bad
eco2-check-bad: $(ECO2_FINAL)/final.odb $(ECO2_FINAL)/wire_compare.txt
	rm -rf $(ECO2_BAD)
	$(call eco2_expect_stop,function,ECO2_LOGIC=tests/cases/eco2_bad/wrong_function.tcl,^Error: .*ECO: spare_8_[0-9]+ \(NAND2x1_ASAP7_75t_R\) does not give)
	$(call eco2_expect_stop,kind,ECO2_LOGIC=tests/cases/eco2_bad/missing_kind.tcl,^Error: .*ECO: no NOR3 spare left)
	$(call eco2_expect_stop,added,ECO2_LOGIC=tests/cases/eco2_bad/added_cell.tcl,^Error: .*ECO: the change would add 1 cells)
	$(call eco2_expect_stop,reach,ECO2_REACH_UM=1,^Error: .*ECO: the nearest AOI22 spare is [0-9.]+ um away)
	$(PYTHON) tests/cases/eco2_bad/move_cell.py $(ECO2_MAP)/mapped.def $(ECO2_BAD)/moved_cell.def spare_8_3
	if $(PYTHON) eco/splice_routes.py --start $(FINAL)/final.def --layout $(ECO2_BAD)/moved_cell.def \
	  --routes $(ECO2_ROUTE)/routed_scratch.def --plan $(ECO2_MAP)/route_plan.txt --out $(ECO2_BAD)/spliced.def \
	  2> $(ECO2_BAD)/splice.txt; then echo "the splice passed a moved cell"; exit 1; fi
	grep '^splice: the cells differ' $(ECO2_BAD)/splice.txt
	$(PYTHON) tests/cases/eco2_bad/move_wire.py $(ECO2_FINAL)/final.def $(ECO2_BAD)/moved_wire.def M6
	if scripts/wire_compare --before $(FINAL)/final.def --after $(ECO2_BAD)/moved_wire.def --plan $(ECO2_MAP)/route_plan.txt \
	  --keep $(ECO2_KEPT) --lef $(TECH_LEF) --report $(ECO2_BAD)/wire_compare.txt > $(ECO2_BAD)/wire_compare.log; then \
	  echo "the wire comparison passed a wire moved on M6"; exit 1; fi
	grep '^CHECK wire_compare FAIL' $(ECO2_BAD)/wire_compare.txt
	DATABASE=$(ECO2_FINAL)/final.odb SPARES_USED=$(ECO2_MAP)/spares_used.txt \
	  $(call run_layout,tests/cases/eco2_bad/spare_check.tcl,$(ECO2_BAD)/spare_check.txt)
	grep -E '^(clean|caught|MISSED|every)' $(ECO2_BAD)/spare_check.txt
	grep -qx 'every planted fault was caught' $(ECO2_BAD)/spare_check.txt
	@echo "every stop of the ECO stage fired on its bad input, as expected"

# the layers that the sign-off configuration keeps under [frozen] are the ones
# that the route plan leaves untouched
$(ECO2_MAP)/frozen_layers.txt: $(ECO2_MAP)/mapped.def $(ECO2_CONFIG)
	$(PYTHON) -c 'import sys, tomllib; print("\n".join(sorted(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["layers"])))' \
	  $(ECO2_CONFIG) > $@.tmp
	if ! diff <(sort $(ECO2_MAP)/kept_layers.txt) $@.tmp; then \
	  echo "$(ECO2_CONFIG) keeps other layers than the route plan leaves untouched"; exit 1; fi
	mv $@.tmp $@

# the spare gates in use and left, by cluster
$(ECO2_FINAL)/spares.txt: $(ECO2_FINAL)/final.odb eco/eco2_spares.tcl
	DATABASE=$< SPARES_USED=$(ECO2_MAP)/spares_used.txt SPARES_TABLE=$@.tmp \
	  $(call run_layout,eco/eco2_spares.tcl,$(ECO2_FINAL)/spares.log)
	mv $@.tmp $@

# routed length of the planned nets before and after
$(ECO2_FINAL)/net_lengths.txt: $(ECO2_FINAL)/final.odb eco/net_lengths.py
	$(PYTHON) eco/net_lengths.py --plan $(ECO2_MAP)/route_plan.txt --before $(FINAL)/final.def \
	  --after $(ECO2_FINAL)/final.def > $@.tmp
	mv $@.tmp $@
