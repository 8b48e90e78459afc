# Release 2.0: the 1.1875 GHz grade of clk_core
#
# The grade is built from release 1.2's sources (the patched copy in build/eco/src)
# by the same stages as release 1.1, in build/fast, with clk_core's period taken
# from CORE_PERIOD_PS by the constraints. Its abstract must equal release 1.2's.

FAST := build/fast
FAST_PERIOD_NS := 0.8421
FAST_PERIOD_PS := 842.1
FAST_CONFIG := signoff/perentie_psa_fast.toml
FAST_HANDOFF := build/handoff-2.0
RELEASE_12_HANDOFF := build/handoff-1.2
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) DESIGN_JSON=$(FAST)/design.json \
	CORE_PERIOD_PS=$(FAST_PERIOD_PS) FLOW_GRADE=fast CHECKS=$(FAST)/checks SCAN_SHIFT_OUT=$(FAST)/scan_shift \
	FOUR_STATE_DESIGN=$(FAST)/design.json

.PHONY: fast-sources fast-synth fast-place fast-groute fast-cts fast-global-route fast-route fast-layout \
	fast-gds fast-own-checks fast-classes fast-bench fast-function fast-handoff fast-lef-check signoff-fast release-2.0

fast-sources: $(FAST)/design.json

$(FAST)/design.json: $(ECO)/design.json scripts/grade_design.py
	@mkdir -p $(FAST)
	python3 scripts/grade_design.py $(ECO)/design.json --period-ns $(FAST_PERIOD_NS) -o $@

# Stages, each after the one before
fast-synth: $(FAST)/design.json
	$(FAST_MAKE) synth
fast-place: $(FAST)/design.json
	$(FAST_MAKE) place
fast-groute: $(FAST)/design.json
	$(FAST_MAKE) groute
fast-cts: $(FAST)/design.json
	$(FAST_MAKE) cts
fast-global-route: $(FAST)/design.json
	$(FAST_MAKE) global-route
fast-route: $(FAST)/design.json
	$(FAST_MAKE) route
fast-layout: $(FAST)/design.json
	$(FAST_MAKE) final
fast-gds: $(FAST)/design.json
	$(FAST_MAKE) gds

# Own checks on the grade's layout
fast-own-checks: fast-gds
	$(FAST_MAKE) own-checks

# Failing clk_core endpoints by class at the slow corner, on release 1.2's layout and the grade's
fast-classes: $(ECO_FINAL)/$(TOP).def fast-layout
	@mkdir -p $(FAST)/classes
	for layout in $(ECO_FINAL) $(FAST)/final; do \
		name=$$(basename $$(dirname $$layout)); \
		for check in setup:slow hold:fast; do \
			kind=$${check%%:*}; corner=$${check##*:}; \
			if [ $$corner = slow ]; then liberty="$(LIBERTY_slow)"; else liberty="$(LIBERTY_fast)"; fi; \
			CORE_PERIOD_PS=$(FAST_PERIOD_PS) CHECK=$$kind LIBERTY="$$liberty" NETLIST=$$layout/$(TOP).v \
				SPEF=$$layout/$(TOP).spef SDC=$(SDC_FUNC) OUT=$(FAST)/classes/$${name}_$${kind}_$$corner.txt \
				$(STA) -no_init -exit scripts/path_classes.tcl > $(FAST)/classes/$${name}_$${kind}_$$corner.log 2>&1 \
				|| { tail -5 $(FAST)/classes/$${name}_$${kind}_$$corner.log; exit 1; }; \
			echo "$$layout, $$kind at the $$corner corner:"; cat $(FAST)/classes/$${name}_$${kind}_$$corner.txt; \
		done; \
	done

# Testbench at the grade's period, for the landing checks
fast-bench: $(FAST)/design.json
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/fast-bench

# Testbench, coverage and mutants at the grade's period
fast-function: $(FAST)/design.json
	signoff run $(FAST_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/fast-function

# Hand-off views of the grade, and its abstract against release 1.2's
fast-handoff: fast-gds
	$(FAST_MAKE) handoff handoff-readback HANDOFF=$(FAST_HANDOFF)
fast-lef-check: fast-handoff
	$(MAKE) --no-print-directory handoff FINAL=$(ECO_FINAL) HANDOFF=$(RELEASE_12_HANDOFF)
	cmp $(RELEASE_12_HANDOFF)/$(TOP).lef $(FAST_HANDOFF)/$(TOP).lef && echo "grade LEF: equal to release 1.2's"

# Whole sign-off of the grade, then the own checks; it fails where any fails.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv.
signoff-fast: release-1.1-check release-1.2-check $(FAST)/design.json
	$(FAST_MAKE) gds $(FAST)/checks/timing_func_slow.txt
	@signoff run $(FAST_CONFIG) -j 8 $(SIGNOFF_RECORD) --out build/signoff/fast > build/signoff-fast.log 2>&1; \
		echo $$? > build/signoff-fast.status
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' build/signoff-fast.log
	@$(MAKE) --no-print-directory fast-own-checks; checks=$$?; \
		test $$checks -eq 0 && test "$$(cat build/signoff-fast.status 2>/dev/null)" = 0

release-2.0: signoff-fast
