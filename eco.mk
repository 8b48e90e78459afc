# Release 1.2: the functional ECO on release 1.1's routed database
#
# The patch is applied to a copy of the sources in build/eco/src, which the ECO's
# synthesis, testbench, mutants, coverage and equivalence read. The release's own
# sources and stages stay as they are, so that make rebuilds its database unchanged.

ECO := build/eco
ECO_PATCH := eco/lane_start.patch
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_FINAL := $(ECO)/final
ECO_CONFIG := signoff/perentie_psa_eco.toml
RELEASE_FINAL := $(BUILD)/final
RELEASE_DATABASES := runs/release_1.1/databases.md5
ECO_DATABASES := runs/release_1.2/databases.md5

# Registers whose next state the patch changes; new registers are found by name
ECO_REGISTERS := u_device.u_link_rx.running_q*

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')
ECO_SOURCES := $(shell git ls-files rtl tb model sim design.json 2>/dev/null)
LIBERTY_SLOW_ALL = $(shell echo 'source flow/settings.tcl; puts [concat $$lib_files(slow) $$macro_libs]' | tclsh)

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-unit eco-function eco-own-checks release-1.1-check \
	signoff-eco release-1.2 release-1.2-check lane-margin lane-margin-strict

eco-sources: $(ECO)/design.json
eco-synth: $(ECO_SYNTH)/$(TOP).v
eco-layout: $(ECO_FINAL)/$(TOP).def
eco-gds: $(ECO_FINAL)/$(TOP).gds

# Patched copy of the sources, and a design description that names it
$(ECO)/src.md5: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call stamp)
$(ECO)/design.json: $(ECO)/src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	python3 -c 'import json, sys; \
		design = json.load(open("$(ECO_SRC)/design.json")); \
		design["files"] = ["$(ECO_SRC)/" + name for name in design["files"]]; \
		design["bench"]["files"] = ["$(ECO_SRC)/" + name for name in design["bench"]["files"]]; \
		design["model"] = "$(ECO_SRC)/" + design["model"]; \
		json.dump(design, open("$@", "w"), indent=2)'

# Synthesis of the patched RTL
$(ECO_SYNTH)/inputs.md5: $(ECO)/src.md5 $(ECO)/design.json tools/synth.tcl $(SETTINGS) $(SDC_FUNC) FORCE
	$(call stamp)
$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.md5
	$(SYNTHESIZE) $(ECO_SYNTH) $(SDC_FUNC) $(ECO_RTL_FILES) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	@grep -E '^(cells|registers|area)' $(ECO_SYNTH)/synth.log

# Edits: the changed registers' cones, from both synthesis netlists and the routed netlist
$(ECO)/edits.md5: scripts/eco_cones.py $(SYNTH)/$(TOP).v $(ECO_SYNTH)/$(TOP).v $(RELEASE_FINAL)/$(TOP).v FORCE
	$(call stamp,$(ECO_REGISTERS))
$(ECO)/edits.tcl: $(ECO)/edits.md5
	python3 scripts/eco_cones.py --released $(SYNTH)/$(TOP).v --new $(ECO_SYNTH)/$(TOP).v \
		--layout $(RELEASE_FINAL)/$(TOP).v --liberty $(LIBERTY_SLOW_ALL) --macros $(MACRO_MASTERS) \
		--registers '$(ECO_REGISTERS)' --prefix eco_lane_start --tcl $@.new > $(ECO)/edits.log 2>&1; \
		status=$$?; grep -v 'clocked from' $(ECO)/edits.log; test $$status -eq 0
	@mv $@.new $@

# Layout: edits on the routed database, placement of the new cells, routing, fill and views
$(ECO_FINAL)/eco.md5: flow/functional_eco.tcl $(STAGE_TCL) $(ECO)/edits.tcl $(RELEASE_FINAL)/$(TOP).odb FORCE
	$(call stamp)
$(ECO_FINAL)/$(TOP).def: $(ECO_FINAL)/eco.md5
	ECO_DIR=$(ECO_FINAL) ECO_NAME=$(TOP) ECO_START=$(RELEASE_FINAL)/$(TOP).odb ECO_EDITS=$(ECO)/edits.tcl \
		$(LAYOUT) flow/functional_eco.tcl > $(ECO_FINAL)/eco.log 2>&1 || (tail -20 $(ECO_FINAL)/eco.log; exit 1)
	@grep -E '^eco: ([0-9]+ (setup|nets|cells)|removed|antenna|clk_core|cells placed)' $(ECO_FINAL)/eco.log
$(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).v $(ECO_FINAL)/$(TOP).sdc $(ECO_FINAL)/$(TOP).spef: $(ECO_FINAL)/$(TOP).def
$(ECO_FINAL)/gds.md5: flow/gds.py $(ECO_FINAL)/$(TOP).def FORCE
	$(call stamp,$(CELL_GDS))
$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/gds.md5
	python3 flow/gds.py --def $(ECO_FINAL)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
		--lef $(LAYOUT_FILES) --gds $(CELL_GDS) -o $@

# The receive lane's unit test fails on the released RTL and passes on the patched copy
eco-unit: $(ECO)/design.json
	@scripts/lane_start_unit.sh . build/eco/unit_released > build/eco/unit_released.log 2>&1; \
		status=$$?; tail -3 build/eco/unit_released.log; \
		if [ $$status -eq 0 ]; then echo "eco unit: the released RTL passed"; exit 1; fi; \
		grep -q 'stale word' build/eco/unit_released.log || { echo "eco unit: the released RTL failed, but not on a stale word"; exit 1; }
	@scripts/lane_start_unit.sh $(ECO_SRC) build/eco/unit_patched > build/eco/unit_patched.log 2>&1; \
		status=$$?; tail -3 build/eco/unit_patched.log; \
		if [ $$status -ne 0 ]; then echo "eco unit: the patched RTL failed"; exit 1; fi; \
		echo "eco unit: fails on the released RTL, passes on the patched RTL"

# The lane start's margin over a fourth edge, with synchronizers that can resolve a change
# one edge late, at both clk_core grades: the patched RTL passes, and a copy that starts
# a lane on its fourth alive edge gives stale words
lane-margin: $(ECO)/design.json
	@scripts/lane_margin_unit.sh $(ECO_SRC) build/eco/margin_fifth 0.9412 0.8421 > build/eco/margin_fifth.log 2>&1; \
		status=$$?; grep '^lane margin' build/eco/margin_fifth.log; \
		if [ $$status -ne 0 ]; then echo "lane margin: the fifth edge failed"; exit 1; fi
	@scripts/lane_margin_unit.sh --fourth-edge $(ECO_SRC) build/eco/margin_fourth 0.9412 0.8421 > build/eco/margin_fourth.log 2>&1; \
		status=$$?; grep '^lane margin' build/eco/margin_fourth.log; \
		if [ $$status -eq 0 ]; then echo "lane margin: the fourth edge passed"; exit 1; fi; \
		test $$(grep -c '^lane margin: .*FAIL' build/eco/margin_fourth.log) -eq 2 || \
			{ echo "lane margin: the fourth edge did not fail at both periods"; exit 1; }; \
		grep -q 'stale word' build/eco/margin_fourth.log || { echo "lane margin: the fourth edge failed, but not on a stale word"; exit 1; }; \
		echo "lane margin: the fifth edge passes, the fourth gives stale words"

# The same runs counting every word lost at a lane's start as a failure. The patched RTL
# fails it (a write side can see its FIFO full for a few cycles after its reset), which is
# listed as open in the design review.
lane-margin-strict: $(ECO)/design.json
	STRICT_DROPS=1 scripts/lane_margin_unit.sh $(ECO_SRC) build/eco/margin_strict 0.9412 0.8421

# Testbench, coverage and mutants on the patched RTL
eco-function: $(ECO)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/eco-function

# Release 1.1's databases from this checkout equal the released ones
release-1.1-check: $(RELEASE_FINAL)/$(TOP).def
	md5sum -c $(RELEASE_DATABASES)

# Release 1.2's ECO database from this checkout equals the released one
release-1.2-check: $(ECO_FINAL)/$(TOP).def
	md5sum -c $(ECO_DATABASES)

# Own checks on the ECO layout
eco-own-checks: $(ECO_FINAL)/$(TOP).def
	$(MAKE) --no-print-directory own-checks FINAL=$(ECO_FINAL) CHECKS=$(ECO)/checks \
		FOUR_STATE_DESIGN=$(ECO)/design.json SCAN_SHIFT_OUT=$(ECO)/scan_shift

# Whole sign-off of the ECO configuration, then the own checks; it fails where any fails
signoff-eco: release-1.1-check release-1.2-check $(ECO)/design.json $(ECO_FINAL)/$(TOP).gds
	@signoff run $(ECO_CONFIG) -j 8 --out build/signoff/eco > build/signoff-eco.log 2>&1; \
		echo $$? > build/signoff-eco.status
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' build/signoff-eco.log
	@$(MAKE) --no-print-directory eco-own-checks; checks=$$?; \
		test $$checks -eq 0 && test "$$(cat build/signoff-eco.status 2>/dev/null)" = 0

release-1.2: signoff-eco
