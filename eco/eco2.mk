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
