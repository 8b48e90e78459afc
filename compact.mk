# Release 3.0: the compact derivative of the 1.0625 GHz grade
#
# Release 1.2's function (the patched copy of the sources in build/eco/src) at clk_core
# 0.9412 ns, laid out anew in a smaller outline with spare cells from the start, in
# build/compact. The outline, floorplan and spare settings are flow/compact.tcl, read
# over flow/settings.tcl. The earlier releases' builds stay as they are.

COMPACT := build/compact
COMPACT_PERIOD_NS := 0.9412
COMPACT_PERIOD_PS := 941.2
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_CONFIG := signoff/perentie_psa_compact.toml
COMPACT_HANDOFF := build/handoff-3.0
# Outline: starting utilization 65%, height over width 1.45 to 1.55
COMPACT_OUTLINE := --utilization 65 --utilization-tolerance 1.0 --aspect 1.5 --aspect-tolerance 0.0333
# A fix of the size of release 2.1's takes 6 OR2, 4 INV and 4 NAND2.
COMPACT_SPARE_FIX := --fix or2:6,inv:4,nand2:4 --fix-distance 40
# The layout repeats exactly only at a fixed thread count.
COMPACT_THREADS := 4
COMPACT_MAKE = $(MAKE) --no-print-directory THREADS=$(COMPACT_THREADS) BUILD=$(COMPACT) DESIGN_JSON=$(COMPACT)/design.json \
	CORE_PERIOD_PS=$(COMPACT_PERIOD_PS) FLOW_SETTINGS=$(COMPACT_SETTINGS) SETTINGS="$(SETTINGS) $(COMPACT_SETTINGS)" \
	CHECKS=$(COMPACT)/checks SCAN_SHIFT_OUT=$(COMPACT)/scan_shift FOUR_STATE_DESIGN=$(COMPACT)/design.json \
	OUTLINE_ARGS="$(COMPACT_OUTLINE)" FLOORPLAN_CONFIG=$(COMPACT_CONFIG)

.PHONY: compact-sources compact-synth compact-floorplan compact-place compact-groute compact-cts \
	compact-global-route compact-route compact-layout compact-gds compact-check-floorplan compact-early compact-own-checks \
	compact-spare-report compact-classes compact-buffer-trace compact-picture compact-bench compact-function signoff-compact \
	compact-handoff release-3.0

compact-sources: $(COMPACT)/design.json

$(COMPACT)/design.json: $(ECO)/design.json scripts/grade_design.py
	@mkdir -p $(COMPACT)
	python3 scripts/grade_design.py $(ECO)/design.json --period-ns $(COMPACT_PERIOD_NS) -o $@

# Stages, each after the one before
compact-synth: $(COMPACT)/design.json
	$(COMPACT_MAKE) synth
compact-floorplan: $(COMPACT)/design.json
	$(COMPACT_MAKE) floorplan
compact-place: $(COMPACT)/design.json
	$(COMPACT_MAKE) place
compact-groute: $(COMPACT)/design.json
	$(COMPACT_MAKE) groute
compact-cts: $(COMPACT)/design.json
	$(COMPACT_MAKE) cts
compact-global-route: $(COMPACT)/design.json
	$(COMPACT_MAKE) global-route
compact-route: $(COMPACT)/design.json
	$(COMPACT_MAKE) route
compact-layout: $(COMPACT)/design.json
	$(COMPACT_MAKE) final
compact-gds: $(COMPACT)/design.json
	$(COMPACT_MAKE) gds

# Placed layout and settings against the floorplan and scan targets
compact-check-floorplan: $(COMPACT)/design.json
	$(COMPACT_MAKE) check-floorplan

# Landing checks of the derivative: its constraints and floorplan on the placed layout, and
# sign-off's early checks
compact-early: $(COMPACT)/design.json
	$(COMPACT_MAKE) check-constraints check-floorplan
	signoff run $(COMPACT_CONFIG) --early $(COMPACT)/5_place.def --out build/signoff-early-compact

# Own checks on the final layout
compact-own-checks: compact-gds
	$(COMPACT_MAKE) own-checks

# Spare-cell report: groups, both reach figures, ties, chained flops and share
compact-spare-report: compact-layout
	@mkdir -p $(COMPACT)/checks
	python3 scripts/spare_report.py --def $(COMPACT)/final/$(TOP).def --lef $(LAYOUT_FILES) \
		$(COMPACT_SPARE_FIX) --flop-in-chain > $(COMPACT)/checks/spare_report.txt; \
		status=$$?; cat $(COMPACT)/checks/spare_report.txt; exit $$status

# Failing paths by class, setup at the slow corner and hold at the fast one
compact-classes: compact-layout
	@mkdir -p $(COMPACT)/classes
	for check in setup:slow hold:fast; do \
		kind=$${check%%:*}; corner=$${check##*:}; \
		if [ $$corner = slow ]; then liberty="$(LIBERTY_slow)"; else liberty="$(LIBERTY_fast)"; fi; \
		CORE_PERIOD_PS=$(COMPACT_PERIOD_PS) CHECK=$$kind LIBERTY="$$liberty" NETLIST=$(COMPACT)/final/$(TOP).v \
			SPEF=$(COMPACT)/final/$(TOP).spef SDC=$(SDC_FUNC) OUT=$(COMPACT)/classes/$${kind}_$$corner.txt \
			$(STA) -no_init -exit scripts/path_classes.tcl > $(COMPACT)/classes/$${kind}_$$corner.log 2>&1 \
			|| { tail -5 $(COMPACT)/classes/$${kind}_$$corner.log; exit 1; }; \
		echo "compact, $$kind at the $$corner corner:"; cat $(COMPACT)/classes/$${kind}_$$corner.txt; \
	done

# Hold and repair buffers by class and stage
compact-buffer-trace: compact-layout
	$(COMPACT_MAKE) buffer-trace

compact-picture: compact-gds
	$(COMPACT_MAKE) picture PICTURE=$(COMPACT)/final/$(TOP).png

# Testbench, coverage and mutants of the derivative's function
compact-bench: $(COMPACT)/design.json
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/compact-bench
compact-function: $(COMPACT)/design.json
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/compact-function

# Whole sign-off of the derivative, then the floorplan check, the own checks and the spare
# report; it stops at the first that fails. SIGNOFF_RECORD=--record writes the run's figures
# to runs/signoff.csv. The [frozen] table starts from release 1.2's final DEF, built here too.
signoff-compact: $(COMPACT)/design.json $(ECO_FINAL)/$(TOP).def
	$(COMPACT_MAKE) gds $(COMPACT)/checks/timing_func_slow.txt
	@signoff run $(COMPACT_CONFIG) -j 8 $(SIGNOFF_RECORD) --out build/signoff/compact > build/signoff-compact.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' build/signoff-compact.log; exit $$status
	$(MAKE) --no-print-directory compact-check-floorplan
	$(COMPACT_MAKE) $(OWN_CHECKS)
	$(MAKE) --no-print-directory compact-spare-report

# Hand-off views from the derivative's database, read back
compact-handoff: compact-gds
	$(COMPACT_MAKE) handoff handoff-readback HANDOFF=$(COMPACT_HANDOFF)

# Release 3.0: built from a clean checkout, its whole sign-off against the recorded figures,
# every own check, and its hand-off views built and read back. With a row on signoff/pending
# the sign-off ends SIGNOFF OPEN, and the release bars (SIGNOFF_RECORD=--release) fail.
release-3.0: $(COMPACT)/design.json
	$(MAKE) --no-print-directory signoff-compact
	$(MAKE) --no-print-directory compact-handoff
