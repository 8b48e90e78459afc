# Release 2.1: the 1.1875 GHz grade with spare cells, and its metal-only ECO
#
# The base is release 2.0's placed database (build/fast) with the spare-cell stage
# added, laid out by the same later stages in build/spare. Release 2.0's own build
# stays as it is.

SPARE := build/spare
SPARE_CONFIG := signoff/perentie_psa_spare.toml
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE) SPARE_START=$(FAST)/5_place.odb \
	DESIGN_JSON=$(FAST)/design.json CORE_PERIOD_PS=$(FAST_PERIOD_PS) FLOW_GRADE=fast \
	CHECKS=$(SPARE)/checks SCAN_SHIFT_OUT=$(SPARE)/scan_shift FOUR_STATE_DESIGN=$(FAST)/design.json

.PHONY: spare-place spare-cts spare-global-route spare-route spare-layout spare-gds spare-own-checks \
	spare-report spare-report-fails spare-classes signoff-spare

# Stages, each after the one before
spare-place: fast-place
	$(SPARE_MAKE) place
spare-cts: fast-place
	$(SPARE_MAKE) cts
spare-global-route: fast-place
	$(SPARE_MAKE) global-route
spare-route: fast-place
	$(SPARE_MAKE) route
spare-layout: fast-place
	$(SPARE_MAKE) final
spare-gds: fast-place
	$(SPARE_MAKE) gds

# Own checks on the base
spare-own-checks: spare-gds
	$(SPARE_MAKE) own-checks

# Spare-cell report on the base: groups, distances, ties and share
spare-report: spare-layout
	@mkdir -p $(SPARE)/checks
	python3 scripts/spare_report.py --def $(SPARE)/final/$(TOP).def --lef $(LAYOUT_FILES) \
		> $(SPARE)/checks/spare_report.txt; status=$$?; cat $(SPARE)/checks/spare_report.txt; exit $$status

# Failing paths by class, setup at the slow corner and hold at the fast one
spare-classes: spare-layout
	@mkdir -p $(SPARE)/classes
	for check in setup:slow hold:fast; do \
		kind=$${check%%:*}; corner=$${check##*:}; \
		if [ $$corner = slow ]; then liberty="$(LIBERTY_slow)"; else liberty="$(LIBERTY_fast)"; fi; \
		CORE_PERIOD_PS=$(FAST_PERIOD_PS) CHECK=$$kind LIBERTY="$$liberty" NETLIST=$(SPARE)/final/$(TOP).v \
			SPEF=$(SPARE)/final/$(TOP).spef SDC=$(SDC_FUNC) OUT=$(SPARE)/classes/$${kind}_$$corner.txt \
			$(STA) -no_init -exit scripts/path_classes.tcl > $(SPARE)/classes/$${kind}_$$corner.log 2>&1 \
			|| { tail -5 $(SPARE)/classes/$${kind}_$$corner.log; exit 1; }; \
		echo "base, $$kind at the $$corner corner:"; cat $(SPARE)/classes/$${kind}_$$corner.txt; \
	done

# Whole sign-off of the base, then the own checks and the spare report; it fails where any fails.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv.
# The base's [frozen] table starts from release 1.2's final DEF, which is built here too.
signoff-spare: fast-place $(ECO_FINAL)/$(TOP).def
	$(SPARE_MAKE) gds $(SPARE)/checks/timing_func_slow.txt
	@signoff run $(SPARE_CONFIG) -j 8 $(SIGNOFF_RECORD) --out build/signoff/spare > build/signoff-spare.log 2>&1; \
		echo $$? > build/signoff-spare.status
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' build/signoff-spare.log
	@failed=""; \
		$(MAKE) --no-print-directory spare-own-checks || failed="$$failed own-checks"; \
		$(MAKE) --no-print-directory spare-report || failed="$$failed spare-report"; \
		if [ -n "$$failed" ]; then echo "base checks failed:$$failed"; exit 1; fi; \
		test "$$(cat build/signoff-spare.status 2>/dev/null)" = 0

# Metal-only ECO on the base
# The patch goes on a copy of release 2.0's sources (release 1.2's patched copy), and the
# ECO's synthesis, testbench, mutants, coverage and equivalence read that copy.
SPARE_ECO := build/spare-eco
SPARE_ECO_PATCH := eco/fast_reset_values.patch
SPARE_ECO_SRC := $(SPARE_ECO)/src
SPARE_ECO_SYNTH := $(SPARE_ECO)/synth
SPARE_ECO_FINAL := $(SPARE_ECO)/final
SPARE_ECO_CONFIG := signoff/perentie_psa_spare_eco.toml
SPARE_ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPARE_ECO)/design.json"))["files"]))')
# The changed registers lie in the core registers, which core_reset resets.
SPARE_ECO_RESET := u_rst_core.reset_q

.PHONY: spare-eco-sources spare-eco-synth spare-eco-edits spare-eco-layout spare-eco-gds spare-eco-own-checks \
	spare-eco-report spare-eco-unit spare-eco-bench spare-eco-mutants spare-eco-function signoff-spare-eco release-2.1 release-2.0-check release-2.1-check release-checks \
	spare-handoff spare-lef-check

spare-eco-sources: $(SPARE_ECO)/design.json
spare-eco-synth: $(SPARE_ECO_SYNTH)/$(TOP).v
spare-eco-edits: $(SPARE_ECO)/edits.tcl
spare-eco-layout: $(SPARE_ECO_FINAL)/$(TOP).def
spare-eco-gds: $(SPARE_ECO_FINAL)/$(TOP).gds

$(SPARE_ECO)/src.md5: $(SPARE_ECO_PATCH) $(ECO)/src.md5 FORCE
	$(call stamp)
$(SPARE_ECO)/design.json: $(SPARE_ECO)/src.md5 $(ECO)/design.json scripts/grade_design.py
	rm -rf $(SPARE_ECO_SRC)
	mkdir -p $(SPARE_ECO)
	cp -r $(ECO_SRC) $(SPARE_ECO_SRC)
	cd $(SPARE_ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(SPARE_ECO_PATCH)
	python3 scripts/grade_design.py $(ECO)/design.json --period-ns $(FAST_PERIOD_NS) \
		--sources $(SPARE_ECO_SRC) --plusarg +grade=fast -o $@

# Synthesis of the patched RTL at the grade's period
$(SPARE_ECO_SYNTH)/inputs.md5: $(SPARE_ECO)/src.md5 $(SPARE_ECO)/design.json tools/synth.tcl $(SETTINGS) $(SDC_FUNC) FORCE
	$(call stamp,$(FAST_PERIOD_PS))
$(SPARE_ECO_SYNTH)/$(TOP).v: $(SPARE_ECO_SYNTH)/inputs.md5
	CORE_PERIOD_PS=$(FAST_PERIOD_PS) $(SYNTHESIZE) $(SPARE_ECO_SYNTH) $(SDC_FUNC) $(SPARE_ECO_RTL_FILES) \
		> $(SPARE_ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(SPARE_ECO_SYNTH)/synth.log; exit 1)
	@grep -E '^(cells|registers|area)' $(SPARE_ECO_SYNTH)/synth.log

# Edits: the changed registers, from both synthesis netlists, onto the base's spares
$(SPARE_ECO)/edits.md5: scripts/spare_eco.py $(FAST)/synth/$(TOP).v $(SPARE_ECO_SYNTH)/$(TOP).v \
		$(SPARE)/final/$(TOP).def FORCE
	$(call stamp,$(SPARE_ECO_RESET))
$(SPARE_ECO)/edits.tcl: $(SPARE_ECO)/edits.md5
	python3 scripts/spare_eco.py --released $(FAST)/synth/$(TOP).v --new $(SPARE_ECO_SYNTH)/$(TOP).v \
		--def $(SPARE)/final/$(TOP).def --lef $(LAYOUT_FILES) --reset $(SPARE_ECO_RESET) --prefix eco_reset_value \
		--tcl $@.new --nets $(SPARE_ECO)/nets.txt --used $(SPARE_ECO)/used_spares.txt > $(SPARE_ECO)/edits.log 2>&1; \
		status=$$?; cat $(SPARE_ECO)/edits.log; test $$status -eq 0
	@mv $@.new $@

# Layout: connections on the base's routed database, the touched nets routed alone, the
# routed nets spliced into the patched DEF, then the checks and views
$(SPARE_ECO_FINAL)/eco.md5: flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_final.tcl scripts/def_splice.py \
		flow/reports.tcl $(SETTINGS) $(SDC_FUNC) $(SPARE_ECO)/edits.tcl $(SPARE)/final/$(TOP).odb FORCE
	$(call stamp,$(FAST_PERIOD_PS))
$(SPARE_ECO_FINAL)/$(TOP).def: $(SPARE_ECO_FINAL)/eco.md5
	ECO_DIR=$(SPARE_ECO) ECO_START=$(SPARE)/final/$(TOP).odb ECO_EDITS=$(SPARE_ECO)/edits.tcl ECO_NETS=$(SPARE_ECO)/nets.txt \
		$(LAYOUT) flow/metal_eco.tcl > $(SPARE_ECO)/metal_eco.log 2>&1 || (tail -20 $(SPARE_ECO)/metal_eco.log; exit 1)
	@grep -E '^metal eco' $(SPARE_ECO)/metal_eco.log
	ECO_DIR=$(SPARE_ECO) ECO_NETS=$(SPARE_ECO)/nets.txt \
		$(LAYOUT) flow/metal_eco_route.tcl > $(SPARE_ECO)/metal_eco_route.log 2>&1 || (tail -20 $(SPARE_ECO)/metal_eco_route.log; exit 1)
	@grep -E '^metal eco' $(SPARE_ECO)/metal_eco_route.log
	python3 scripts/def_splice.py --base $(SPARE_ECO)/patched.def --routed $(SPARE_ECO)/routed_nets.def \
		--nets $(SPARE_ECO)/nets.txt -o $(SPARE_ECO)/eco.def
	CORE_PERIOD_PS=$(FAST_PERIOD_PS) ECO_DIR=$(SPARE_ECO) ECO_NETS=$(SPARE_ECO)/nets.txt \
		$(LAYOUT) flow/metal_eco_final.tcl > $(SPARE_ECO)/metal_eco_final.log 2>&1 || (tail -20 $(SPARE_ECO)/metal_eco_final.log; exit 1)
	@grep -E '^metal eco: ([0-9]+ nets|antenna|setup)|^final: clk_core' $(SPARE_ECO)/metal_eco_final.log
	@grep -h -E '^(spare eco|metal eco|def splice)' $(SPARE_ECO)/edits.log $(SPARE_ECO)/metal_eco.log \
		$(SPARE_ECO)/metal_eco_route.log $(SPARE_ECO)/metal_eco_final.log > $(SPARE_ECO)/eco_report.txt
$(SPARE_ECO_FINAL)/$(TOP).odb $(SPARE_ECO_FINAL)/$(TOP).v $(SPARE_ECO_FINAL)/$(TOP).sdc $(SPARE_ECO_FINAL)/$(TOP).spef: $(SPARE_ECO_FINAL)/$(TOP).def
$(SPARE_ECO_FINAL)/gds.md5: flow/gds.py $(SPARE_ECO_FINAL)/$(TOP).def FORCE
	$(call stamp,$(CELL_GDS))
$(SPARE_ECO_FINAL)/$(TOP).gds: $(SPARE_ECO_FINAL)/gds.md5
	python3 flow/gds.py --def $(SPARE_ECO_FINAL)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
		--lef $(LAYOUT_FILES) --gds $(CELL_GDS) -o $@

# Spare-cell report on the ECO's layout, with the spares that it took. The reach of the idle
# spares that are left is printed, and the 30 um limit is judged on the base alone: the spares
# that an ECO takes leave their neighbours further from the next ones.
spare-eco-report: $(SPARE_ECO_FINAL)/$(TOP).def
	@mkdir -p $(SPARE_ECO)/checks
	python3 scripts/spare_report.py --def $(SPARE_ECO_FINAL)/$(TOP).def --lef $(LAYOUT_FILES) \
		--used $(SPARE_ECO)/used_spares.txt --reach-unjudged > $(SPARE_ECO)/checks/spare_report.txt; \
		status=$$?; cat $(SPARE_ECO)/checks/spare_report.txt; exit $$status

# Own checks on the ECO's layout
spare-eco-own-checks: $(SPARE_ECO_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory own-checks BUILD=$(SPARE) FINAL=$(SPARE_ECO_FINAL) CORE_PERIOD_PS=$(FAST_PERIOD_PS) \
		CHECKS=$(SPARE_ECO)/checks FOUR_STATE_DESIGN=$(SPARE_ECO)/design.json SCAN_SHIFT_OUT=$(SPARE_ECO)/scan_shift

# The reset values' unit test fails on release 2.0's RTL and passes on the patched copy
spare-eco-unit: $(SPARE_ECO)/design.json
	@scripts/reset_values_unit.sh $(ECO_SRC) $(SPARE_ECO)/unit_released > $(SPARE_ECO)/unit_released.log 2>&1; \
		status=$$?; tail -3 $(SPARE_ECO)/unit_released.log; \
		if [ $$status -eq 0 ]; then echo "reset values unit: release 2.0's RTL passed"; exit 1; fi; \
		grep -q 'reset values: FAIL CPL_TIMEOUT reset value' $(SPARE_ECO)/unit_released.log || \
			{ echo "reset values unit: release 2.0's RTL failed, but not on CPL_TIMEOUT's reset value"; exit 1; }
	@scripts/reset_values_unit.sh $(SPARE_ECO_SRC) $(SPARE_ECO)/unit_patched > $(SPARE_ECO)/unit_patched.log 2>&1; \
		status=$$?; tail -3 $(SPARE_ECO)/unit_patched.log; \
		if [ $$status -ne 0 ]; then echo "reset values unit: the patched RTL failed"; exit 1; fi; \
		echo "reset values unit: fails on release 2.0's RTL, passes on the patched RTL"

# Mutants of the change: each of the ten reset bits put back alone must fail the unit test, and
# release 2.0's sources, which lack the change, must stop the script
spare-eco-mutants: $(SPARE_ECO)/design.json
	scripts/reset_value_mutants.sh $(SPARE_ECO_SRC) $(SPARE_ECO)/mutants
	@if scripts/reset_value_mutants.sh $(ECO_SRC) $(SPARE_ECO)/mutants_released > $(SPARE_ECO)/mutants_released.log 2>&1; then \
		echo "reset value mutants: release 2.0's sources passed"; exit 1; fi; \
		grep -q 'FAIL no reset value' $(SPARE_ECO)/mutants_released.log || \
			{ echo "reset value mutants: release 2.0's sources failed, but not for the missing change"; exit 1; }; \
		echo "reset value mutants: release 2.0's sources stop the script"

# Testbench on the patched RTL, for the landing checks
spare-eco-bench: $(SPARE_ECO)/design.json
	signoff run $(SPARE_ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/spare-eco-bench

# Testbench, coverage and mutants on the patched RTL
spare-eco-function: $(SPARE_ECO)/design.json
	signoff run $(SPARE_ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/spare-eco-function

# Whole sign-off of the ECO, then the own checks and the spare report; it fails where any fails
signoff-spare-eco: $(SPARE_ECO)/design.json $(SPARE_ECO_FINAL)/$(TOP).gds
	@signoff run $(SPARE_ECO_CONFIG) -j 8 $(SIGNOFF_RECORD) --out build/signoff/spare-eco > build/signoff-spare-eco.log 2>&1; \
		echo $$? > build/signoff-spare-eco.status
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' build/signoff-spare-eco.log
	@failed=""; \
		$(MAKE) --no-print-directory spare-eco-own-checks || failed="$$failed own-checks"; \
		$(MAKE) --no-print-directory spare-eco-report || failed="$$failed spare-report"; \
		if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
		test "$$(cat build/signoff-spare-eco.status 2>/dev/null)" = 0

# Release 2.1: the base signed off, then the ECO on it signed off
release-2.1: signoff-spare
	$(MAKE) --no-print-directory signoff-spare-eco

# Hand-off views of release 2.1 from the ECO's database, read back, and the abstracts of the
# base and the ECO against release 2.0's recorded LEF
SPARE_HANDOFF := build/handoff-2.1
FAST_LEF := runs/release_2.0/handoff_lef.md5
spare-handoff: spare-eco-gds
	$(MAKE) --no-print-directory handoff handoff-readback BUILD=$(SPARE) FINAL=$(SPARE_ECO_FINAL) \
		CORE_PERIOD_PS=$(FAST_PERIOD_PS) HANDOFF=$(SPARE_HANDOFF)
spare-lef-check: spare-handoff
	$(SPARE_MAKE) $(SPARE)/handoff/$(TOP).lef HANDOFF=$(SPARE)/handoff
	@recorded=$$(grep -v '^#' $(FAST_LEF) | cut -d' ' -f1); \
		for lef in $(SPARE)/handoff/$(TOP).lef $(SPARE_HANDOFF)/$(TOP).lef; do \
			sum=$$(md5sum < $$lef | cut -d' ' -f1); \
			if [ "$$sum" != "$$recorded" ]; then echo "$$lef: MD5 $$sum, release 2.0's is $$recorded"; exit 1; fi; \
			echo "$$lef: equal to release 2.0's (MD5 $$sum)"; \
		done

# Earlier releases rebuild to their recorded bytes (run once before a release)
FAST_DATABASES := runs/release_2.0/databases.md5
release-2.0-check: fast-layout
	md5sum -c $(FAST_DATABASES)
SPARE_DATABASES := runs/release_2.1/databases.md5
release-2.1-check: spare-layout
	$(MAKE) --no-print-directory spare-eco-layout
	md5sum -c $(SPARE_DATABASES)
release-checks: release-1.1-check release-1.2-check release-2.0-check release-2.1-check
