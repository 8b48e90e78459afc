# Perentie-PSA build: synthesis, layout stages, checks
#
# Each stage reruns when the content of one of its inputs changes: a stage's
# .md5 file lists the checksums of its inputs and is rewritten only when they
# differ, and the stage depends on that file rather than on the inputs' dates.

TOP := perentie_psa
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build/flow
export FLOW_BUILD = $(BUILD)
SYNTH := $(BUILD)/synth
EQ_DIR := $(BUILD)/equivalence
EARLY := build/signoff-early

include tools/tools.mk

DESIGN_JSON := design.json
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FUNC := constraints/perentie_psa_func.sdc
SDC_SHIFT := constraints/perentie_psa_shift.sdc
SETTINGS := flow/settings.tcl flow/read_libraries.tcl

.PHONY: synth floorplan place groute flow-ci equivalence early check-floorplan check-floorplan-fails \
	check-constraints FORCE

synth: $(SYNTH)/$(TOP).v
floorplan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
groute: $(BUILD)/6_groute.odb

# Content stamps
# A speed grade's clk_core period enters the constraints from CORE_PERIOD_PS, so the
# stages that read the constraints stamp it with their files.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH)/inputs.md5: $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SETTINGS) $(SDC_FUNC) FORCE
	$(call stamp,$(CORE_PERIOD_PS))
$(BUILD)/1_floorplan.md5: flow/floorplan.tcl $(SETTINGS) $(SYNTH)/$(TOP).v FORCE
	$(call stamp)
$(BUILD)/2_bands.md5: flow/m7_bands.tcl $(SETTINGS) $(BUILD)/1_floorplan.odb FORCE
	$(call stamp)
$(BUILD)/3_pdn.md5: flow/pdn.tcl $(SETTINGS) $(BUILD)/2_bands.odb FORCE
	$(call stamp)
$(BUILD)/4_scan.md5: flow/scan_swap.tcl $(SETTINGS) $(BUILD)/3_pdn.odb FORCE
	$(call stamp)
ifeq ($(SPARE_START),)
$(BUILD)/5_place.md5: flow/place.tcl flow/scan_stitch.tcl flow/spare_groups.tcl flow/macro_rows.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/4_scan.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS))
else
# A base with spare cells starts from another build's placed database (spare.mk).
$(BUILD)/5_place.md5: flow/spares.tcl flow/spare_groups.tcl $(SETTINGS) $(SDC_FUNC) $(SPARE_START) FORCE
	$(call stamp,$(CORE_PERIOD_PS))
endif
$(BUILD)/6_groute.md5: flow/groute.tcl flow/macro_rows.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/5_place.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS))

FORCE:

# Synthesis
$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.md5
	$(SYNTHESIZE) $(SYNTH) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH)/synth.log

# Layout stages
$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.md5
	NETLIST=$(SYNTH)/$(TOP).v $(LAYOUT) flow/floorplan.tcl > $(BUILD)/1_floorplan.log 2>&1 || (tail -20 $(BUILD)/1_floorplan.log; exit 1)
	@grep -E '^floorplan' $(BUILD)/1_floorplan.log

$(BUILD)/2_bands.odb: $(BUILD)/2_bands.md5
	$(LAYOUT) flow/m7_bands.tcl > $(BUILD)/2_bands.log 2>&1 || (tail -20 $(BUILD)/2_bands.log; exit 1)
	@grep -E '^m7 band' $(BUILD)/2_bands.log

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.md5
	$(LAYOUT) flow/pdn.tcl > $(BUILD)/3_pdn.log 2>&1 || (tail -20 $(BUILD)/3_pdn.log; exit 1)

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.md5
	$(LAYOUT) flow/scan_swap.tcl > $(BUILD)/4_scan.log 2>&1 || (tail -20 $(BUILD)/4_scan.log; exit 1)
	@grep -E '^scan swap' $(BUILD)/4_scan.log

ifeq ($(SPARE_START),)
$(BUILD)/5_place.odb: $(BUILD)/5_place.md5
	$(LAYOUT) flow/place.tcl > $(BUILD)/5_place.log 2>&1 || (tail -20 $(BUILD)/5_place.log; exit 1)
else
$(BUILD)/5_place.odb: $(BUILD)/5_place.md5
	cp $(dir $(SPARE_START))scan_chains.txt $(dir $(SPARE_START))1_floorplan.def $(BUILD)/
	SPARE_START=$(SPARE_START) $(LAYOUT) flow/spares.tcl > $(BUILD)/5_place.log 2>&1 || (tail -20 $(BUILD)/5_place.log; exit 1)
	@grep -E '^spares: [0-9]+ groups' $(BUILD)/5_place.log
endif

$(BUILD)/6_groute.odb: $(BUILD)/6_groute.md5
	$(LAYOUT) flow/groute.tcl > $(BUILD)/6_groute.log 2>&1 || (tail -20 $(BUILD)/6_groute.log; exit 1)
	@grep -E '^groute' $(BUILD)/6_groute.log

# Checks of the placed design
check-constraints: $(BUILD)/5_place.odb
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
		log=$(BUILD)/check_$$(basename $$sdc .sdc).log; \
		SDC=$$sdc $(LAYOUT) flow/check.tcl > $$log 2>&1; status=$$?; \
		grep -E '^check' $$log; \
		if [ $$status -ne 0 ]; then exit 1; fi; \
	done

FLOORPLAN_CONFIG ?= signoff/$(TOP).toml
check-floorplan: $(BUILD)/5_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/5_place.def --chains $(BUILD)/scan_chains.txt \
		--settings $(filter %.tcl,$(filter-out flow/read_libraries.tcl,$(SETTINGS))) --floorplan-def $(BUILD)/1_floorplan.def \
		--grid-sources $(BUILD)/power_sources.toml --signoff-config $(FLOORPLAN_CONFIG)

# The check must reject a floorplan with a turned macro, and supply sources
# that are not the grid's bumps.
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan/rotated_macro.def \
		--settings flow/settings.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a rotated macro"; exit 1; \
	else grep "FAIL macro orientation" $(BUILD)/check_floorplan_bad.log || { echo "check_floorplan failed, but not on the orientation"; exit 1; }; fi
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan/rotated_macro.def --settings flow/settings.tcl \
		--grid-sources tests/cases/floorplan/grid_sources.toml --signoff-config tests/cases/floorplan/stale_sources.toml \
		> $(BUILD)/check_sources_bad.log 2>&1; then \
		echo "check_floorplan passed stale supply sources"; exit 1; \
	else grep "FAIL supply sources VSS" $(BUILD)/check_sources_bad.log || { echo "check_floorplan failed, but not on the sources"; exit 1; }; fi

flow-ci: check-constraints check-floorplan check-floorplan-fails

# Sign-off's early checks on the placed layout
early: $(BUILD)/5_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/5_place.def --out $(EARLY)

# Equivalence of the placed netlist with the RTL
# The prover refuses inputs in its working folder and paths through links, so it
# runs in the real build folder with its inputs one folder below.
EQ_REAL = $(realpath $(BUILD))/equivalence
EQ_LIBS = $(shell echo 'source flow/settings.tcl; puts [concat $$lib_files(slow) $$macro_libs]' | tclsh)
equivalence: $(BUILD)/5_place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REFERENCE) $(addprefix --lib ,$(EQ_LIBS)) -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' $(BUILD)/5_place.v > $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH)/stages $(EQ_DIR)/in/stages
	$(EQ_JOB) $(EQ_LIBS) > $(EQ_DIR)/job.yaml
	cd $(EQ_REAL) && $(EQUIVALENCE) job.yaml > proof.log 2>&1; status=$$?; tail -5 proof.log; exit $$status

# Unit tests of the RTL units
unit:
	scripts/unit_tests.sh

# Testbench on the RTL under sign-off's own rules
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out build/signoff/bench

# Protocol models, outside CI
model:
	sh model/murphi/run.sh

# Metastability of the synchronizer flop and the MTBF of each crossing, outside CI.
# Resolution times are the worst stage-to-stage setup slacks of the synchronizers at
# the slow corner, on release 1.2's layout (clk_core at 0.9412 ns) and on the fast
# grade's (run r15) for the rest; data toggle at half the source clock's rate.
MTBF_CROSSINGS := clk_core_1.0625:0.9412:400:703.8 clk_core_1.1875:0.8421:400:654.6 \
	rx_fclk:1.25:593.75:1099.4 clk_link:1.25:593.75:1098.4 hclk:2.5:593.75:2299.3
mtbf:
	python3 scripts/sync_mtbf.py --build build/mtbf $(addprefix --crossing ,$(MTBF_CROSSINGS))

# Landing checks
ci:
	scripts/ci.sh

.PHONY: unit bench model ci mtbf

# Clock tree, routing, ECO and the final layout
FINAL := $(BUILD)/final
STAGE_TCL := flow/reports.tcl flow/macro_rows.tcl tools/layout_hooks.tcl $(SETTINGS) $(SDC_FUNC)
LAYOUT_FILES = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
CELL_GDS = $(shell echo 'source flow/settings.tcl; puts $$cell_gds' | tclsh)
KLAYOUT_TECH = $(shell echo 'source flow/settings.tcl; puts $$klayout_tech' | tclsh)
TECH_LEF = $(shell echo 'source flow/settings.tcl; puts $$tech_lef' | tclsh)

.PHONY: cts global-route route eco final gds

cts: $(BUILD)/7_cts.odb
global-route: $(BUILD)/8_global_route.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
final: $(FINAL)/$(TOP).def
gds: $(FINAL)/$(TOP).gds

$(BUILD)/7_cts.md5: flow/cts.tcl flow/lanes.tcl $(STAGE_TCL) $(BUILD)/5_place.odb FORCE
	$(call stamp,$(strip $(CORE_PERIOD_PS) $(FLOW_GRADE)))
$(BUILD)/8_global_route.md5: flow/global_route.tcl $(STAGE_TCL) $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS))
$(BUILD)/9_route.md5: flow/route.tcl $(STAGE_TCL) $(BUILD)/8_global_route.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS))
$(BUILD)/10_eco.md5: flow/eco.tcl flow/lanes.tcl $(STAGE_TCL) $(BUILD)/9_route.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS))
ifeq ($(FINAL),$(BUILD)/final)
$(FINAL)/final.md5: flow/final.tcl $(STAGE_TCL) $(BUILD)/10_eco.odb FORCE
	$(call stamp,$(CORE_PERIOD_PS))
endif
ifeq ($(FINAL),$(BUILD)/final)
$(FINAL)/gds.md5: flow/gds.py $(FINAL)/$(TOP).def FORCE
	$(call stamp,$(CELL_GDS))
endif

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.md5
	$(LAYOUT) flow/cts.tcl > $(BUILD)/7_cts.log 2>&1 || (tail -20 $(BUILD)/7_cts.log; exit 1)
	@grep -E '^(cts: (clk|hclk|rx|tx|cells)|lane)' $(BUILD)/7_cts.log

$(BUILD)/8_global_route.odb: $(BUILD)/8_global_route.md5
	$(LAYOUT) flow/global_route.tcl > $(BUILD)/8_global_route.log 2>&1 || (tail -20 $(BUILD)/8_global_route.log; exit 1)
	@grep -E '^global route: (overflow [0-9.]+ tracks|antenna|clk_core|cells placed)' $(BUILD)/8_global_route.log

$(BUILD)/9_route.odb: $(BUILD)/9_route.md5
	$(LAYOUT) flow/route.tcl > $(BUILD)/9_route.log 2>&1 || (tail -20 $(BUILD)/9_route.log; exit 1)
	@grep -E '^route: (antenna|router|clk_core)' $(BUILD)/9_route.log

$(BUILD)/10_eco.odb: $(BUILD)/10_eco.md5
	$(LAYOUT) flow/eco.tcl > $(BUILD)/10_eco.log 2>&1 || (tail -20 $(BUILD)/10_eco.log; exit 1)
	@grep -E '^eco: (.* ends miss|.* routed again|clk_core|tx)' $(BUILD)/10_eco.log

# Another final layout (the ECO's) names its own folder and has its own rules.
ifeq ($(FINAL),$(BUILD)/final)
$(FINAL)/$(TOP).def: $(FINAL)/final.md5
	$(LAYOUT) flow/final.tcl > $(FINAL)/final.log 2>&1 || (tail -20 $(FINAL)/final.log; exit 1)
	@grep -E '^final: (antenna|cells placed)' $(FINAL)/final.log

$(FINAL)/$(TOP).odb $(FINAL)/$(TOP).v $(FINAL)/$(TOP).sdc $(FINAL)/$(TOP).spef: $(FINAL)/$(TOP).def
endif

ifeq ($(FINAL),$(BUILD)/final)
$(FINAL)/$(TOP).gds: $(FINAL)/gds.md5
	python3 flow/gds.py --def $(FINAL)/$(TOP).def --top $(TOP) --tech $(KLAYOUT_TECH) \
		--lef $(LAYOUT_FILES) --gds $(CELL_GDS) -o $@
endif

# Own checks of the final layout
# The timing figures come from one timer session for each mode and corner.
CHECKS := build/checks
STA ?= sta
LIBERTY_slow = $(shell echo 'source flow/settings.tcl; puts [concat $$lib_files(slow) $$macro_libs]' | tclsh)
LIBERTY_fast = $(shell echo 'source flow/settings.tcl; puts [concat $$lib_files(fast) $$macro_libs]' | tclsh)
MACRO_MASTERS = $(shell echo 'source flow/settings.tcl; puts $$macro_masters' | tclsh)
CORNERS := slow fast
FUNC_DUMPS := $(foreach corner,$(CORNERS),$(CHECKS)/timing_func_$(corner).txt)
DUMPS := $(FUNC_DUMPS) $(foreach corner,$(CORNERS),$(CHECKS)/timing_shift_$(corner).txt)
OWN_CHECKS := clock-report lane-skew clock-slew slvt-share outline-check short-gaps scan-shift four-state

.PHONY: $(OWN_CHECKS) own-checks check-scripts-fail signoff

$(CHECKS)/timing_%.txt: scripts/timing_dump.tcl $(FINAL)/$(TOP).def $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(CHECKS)
	LIBERTY="$(LIBERTY_$(lastword $(subst _, ,$*)))" MACROS="$(MACRO_MASTERS)" \
		NETLIST=$(FINAL)/$(TOP).v SPEF=$(FINAL)/$(TOP).spef SDC=constraints/$(TOP)_$(firstword $(subst _, ,$*)).sdc \
		MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUT=$@.new \
		$(STA) -no_init -exit scripts/timing_dump.tcl > $(CHECKS)/timing_$*.log 2>&1 || (tail -5 $(CHECKS)/timing_$*.log; exit 1)
	@mv $@.new $@

clock-report: $(FUNC_DUMPS)
	python3 scripts/clock_report.py $^ > $(CHECKS)/clock_report.txt; status=$$?; cat $(CHECKS)/clock_report.txt; exit $$status

lane-skew: $(FUNC_DUMPS)
	python3 scripts/lane_skew.py $^ > $(CHECKS)/lane_skew.txt; status=$$?; cat $(CHECKS)/lane_skew.txt; exit $$status

clock-slew: $(DUMPS)
	python3 scripts/clock_slew.py $^ > $(CHECKS)/clock_slew.txt; status=$$?; cat $(CHECKS)/clock_slew.txt; exit $$status

slvt-share: $(FINAL)/$(TOP).def
	@mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py --def $< > $(CHECKS)/slvt_share.txt; status=$$?; cat $(CHECKS)/slvt_share.txt; exit $$status

outline-check: $(FINAL)/$(TOP).def
	@mkdir -p $(CHECKS)
	python3 scripts/outline_check.py --def $< --floorplan-def $(BUILD)/1_floorplan.def --lef $(LAYOUT_FILES) $(OUTLINE_ARGS) \
		> $(CHECKS)/outline_check.txt; status=$$?; cat $(CHECKS)/outline_check.txt; exit $$status

# Metal gaps at corners and short edges, which the kit's deck measures only between facing edges
short-gaps: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	python3 scripts/short_gaps.py --gds $< --top $(TOP) --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) \
		> $(CHECKS)/short_gaps.txt; status=$$?; cat $(CHECKS)/short_gaps.txt; exit $$status

# Every own check runs, and the target fails if one did.
own-checks: $(DUMPS) $(FINAL)/$(TOP).def
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
		if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Each own check must fail on its bad input.
BAD := tests/cases
check-scripts-fail:
	@mkdir -p $(CHECKS)
	@for test in \
		"clock_report.py $(BAD)/clock_report/unbalanced_slow.txt $(BAD)/clock_report/unbalanced_fast.txt|FAIL clk_core at slow: skew" \
		"clock_report.py $(BAD)/clock_report/late_macro_slow.txt $(BAD)/clock_report/late_macro_fast.txt|FAIL clk_core at slow: insertion 400.0 ps over 350 ps at u_ram/clk" \
		"lane_skew.py --lanes 1 $(BAD)/lane_skew/late_bit_slow.txt $(BAD)/lane_skew/late_bit_fast.txt|FAIL tx lane 0 at slow: pin skew" \
		"clock_slew.py $(BAD)/clock_slew/slow_leaf_slow.txt $(BAD)/clock_slew/slow_leaf_fast.txt|FAIL func slow: 75.0 ps at u_reg_1/CLK" \
		"slvt_share.py --def $(BAD)/slvt_share/mostly_slvt.def|slvt share: FAIL" \
		"outline_check.py --def $(BAD)/outline_check/square_core.def --lef $(LAYOUT_FILES)|FAIL outline aspect" \
		"short_gaps.py --gds $(BAD)/short_gaps/corner_gap.gds --top corner_gap --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) --layers M5|FAIL M5: 1 gap below 24 nm at corners or short edges, smallest 17 nm" \
		"spare_report.py --def $(BAD)/spare_report/functional_net.def --lef $(LAYOUT_FILES)|FAIL spare spare_0_0_nand2_0 pin Y (output) is on functional net eco_fix_0" \
		"spare_report.py --def $(BAD)/spare_report/far_cell.def --lef $(LAYOUT_FILES)|FAIL reach inv: 52.46 um from u_core.far_inv" \
		"spare_report.py --def $(BAD)/spare_report/good.def --used $(BAD)/spare_report/used.txt --lef $(LAYOUT_FILES)|FAIL used spare spare_0_0_nand2_0 is still only tied" \
		"spare_report.py --def $(BAD)/spare_report/fix_hole.def --fix or2:3,inv:2 --fix-distance 40 --lef $(LAYOUT_FILES)|FAIL reach after a fix at spare_1_0, or2: 52.41 um from u_core.data_q" \
		"spare_report.py --def $(BAD)/spare_report/chain_functional_d.def --flop-in-chain --lef $(LAYOUT_FILES)|FAIL spare flop spare_0_0_flop_0 pin D is on functional net u_core.n_sum" \
		"spare_report.py --def $(BAD)/spare_report/chain_qn_logic.def --flop-in-chain --lef $(LAYOUT_FILES)|FAIL spare flop spare_1_0_flop_0 QN drives u_core.stray_and/A, not a scan input"; do \
		command="$${test%%|*}"; expected="$${test#*|}"; script="$${command%% *}"; \
		if python3 scripts/$$command > $(CHECKS)/bad_$${script%.py}.log 2>&1; then \
			echo "$$script passed its bad input"; exit 1; \
		elif grep -q "$$expected" $(CHECKS)/bad_$${script%.py}.log; then \
			echo "$$script fails its bad input: $$expected"; \
		else echo "$$script failed its bad input, but not with: $$expected"; exit 1; fi; \
	done

# Release 1.2's final layout, built from the last commit that carries its sources and
# checked against its recorded checksums; the [frozen] tables start from it.
RELEASE_12_COMMIT := 200d0c23b82603c7f9d3c89afd1187ef3453ca78
RELEASE_12 := build/release-1.2
RELEASE_12_DEF := $(RELEASE_12)/build/eco/final/$(TOP).def
$(RELEASE_12_DEF):
	rm -rf $(RELEASE_12)
	git clone -q --no-checkout . $(RELEASE_12)
	git -C $(RELEASE_12) checkout -q $(RELEASE_12_COMMIT)
	$(MAKE) -C $(RELEASE_12) --no-print-directory release-1.1-check release-1.2-check THREADS=4 > $(RELEASE_12).log 2>&1 \
		|| (tail -20 $(RELEASE_12).log; exit 1)
	@grep -c ': OK$$' $(RELEASE_12).log | sed 's/^/release 1.2: recorded files matched: /'
release-1.2-def: $(RELEASE_12_DEF)
.PHONY: release-1.2-def

# Sign-off: the whole run of the command, then the own checks; it fails where any fails.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, and
# SIGNOFF_RECORD=--release holds the run to the release bars.
# The command's line names no $(MAKE), so that make -n does not start a run.
signoff: $(FINAL)/$(TOP).gds $(DUMPS) $(RELEASE_12_DEF)
	@signoff run signoff/$(TOP).toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/full > build/signoff-full.log 2>&1; \
		echo $$? > build/signoff-full.status
	@grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)' build/signoff-full.log
	@$(MAKE) --no-print-directory own-checks; checks=$$?; \
		test $$checks -eq 0 && test "$$(cat build/signoff-full.status 2>/dev/null)" = 0

# Release 1.3: the whole sign-off with every own check, then the hand-off views, read back
release-1.3: signoff
	$(MAKE) --no-print-directory handoff handoff-readback
.PHONY: release-1.3

# Hold and repair buffers of a layout: the stage that put each in, the endpoints that each
# hold buffer feeds, the hold slack at the clock stage with them taken out, and the repair
# buffers by the net that they sit on
BUFFER_TRACE = $(BUILD)/buffer_trace
BUFFER_STAGES := 4_scan 5_place 7_cts 8_global_route 9_route 10_eco
buffer-trace: $(FINAL)/$(TOP).def
	@mkdir -p $(BUFFER_TRACE)
	@for stage in $(BUFFER_STAGES) final; do \
		db=$(BUILD)/$$stage.odb; if [ $$stage = final ]; then db=$(FINAL)/$(TOP).odb; fi; \
		MODE=names DB=$$db OUT=$(BUFFER_TRACE)/names_$$stage.tsv $(LAYOUT) scripts/buffer_trace.tcl \
			> $(BUFFER_TRACE)/names_$$stage.log 2>&1 || { tail -5 $(BUFFER_TRACE)/names_$$stage.log; exit 1; }; \
	done
	python3 scripts/buffer_classes.py newholds --before $(BUFFER_TRACE)/names_5_place.tsv \
		--after $(BUFFER_TRACE)/names_7_cts.tsv --out $(BUFFER_TRACE)/holds_cts.txt
	MODE=trace DB=$(FINAL)/$(TOP).odb SPEF=$(FINAL)/$(TOP).spef OUT=$(BUFFER_TRACE)/trace_final.tsv \
		$(LAYOUT) scripts/buffer_trace.tcl > $(BUFFER_TRACE)/trace_final.log 2>&1 || { tail -5 $(BUFFER_TRACE)/trace_final.log; exit 1; }
	MODE=slack DB=$(BUILD)/7_cts.odb REMOVE=all OUT=$(BUFFER_TRACE)/slack_7_cts_fast.tsv \
		$(LAYOUT) scripts/buffer_trace.tcl > $(BUFFER_TRACE)/slack_7_cts_fast.log 2>&1 || { tail -5 $(BUFFER_TRACE)/slack_7_cts_fast.log; exit 1; }
	@stages="place=$(BUFFER_TRACE)/names_5_place.tsv cts=$(BUFFER_TRACE)/names_7_cts.tsv groute=$(BUFFER_TRACE)/names_8_global_route.tsv \
		route=$(BUFFER_TRACE)/names_9_route.tsv eco=$(BUFFER_TRACE)/names_10_eco.tsv final=$(BUFFER_TRACE)/names_final.tsv"; \
	{ python3 scripts/buffer_classes.py holds --chain $$stages --trace $(BUFFER_TRACE)/trace_final.tsv && \
	  python3 scripts/buffer_classes.py slack --slack $(BUFFER_TRACE)/slack_7_cts_fast.tsv && \
	  python3 scripts/buffer_classes.py repairs --chain scan=$(BUFFER_TRACE)/names_4_scan.tsv $$stages \
		--trace $(BUFFER_TRACE)/trace_final_repair.tsv; } > $(BUFFER_TRACE)/report.txt; \
		status=$$?; cat $(BUFFER_TRACE)/report.txt; exit $$status
.PHONY: buffer-trace

# Picture of the final layout
PICTURE ?= $(FINAL)/$(TOP).png
LAYER_COLOURS = $(shell echo 'source flow/settings.tcl; puts $$platform_dir/KLayout/asap7.lyp' | tclsh)
MACRO_LEFS = $(shell echo 'source flow/settings.tcl; puts $$macro_lefs' | tclsh)
picture: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).def
	python3 flow/picture.py --gds $< --def $(FINAL)/$(TOP).def --lef $(MACRO_LEFS) \
		--layers $(LAYER_COLOURS) --width 400 -o $(PICTURE)
.PHONY: picture

# Four-state simulation from X: the workload run and the control outputs after reset
FOUR_STATE_DESIGN ?= $(DESIGN_JSON)
four-state:
	FOURSTATE_SIM="$(FOURSTATE_SIM)" DESIGN_JSON=$(FOUR_STATE_DESIGN) scripts/four_state.sh

# With host_tx_valid left undriven the monitor must report it
four-state-fails:
	@mkdir -p build/four_state; \
		FOURSTATE_SIM="$(FOURSTATE_SIM)" scripts/four_state.sh UNDRIVEN_TX_VALID > build/four_state/bad_input.log 2>&1; \
		status=$$?; cat build/four_state/bad_input.log; \
		if [ $$status -eq 0 ]; then echo "four-state passed its bad input"; exit 1; fi; \
		grep -q '^FAIL host_tx_valid unknown' build/four_state/bad_input.log || \
			{ echo "four-state failed its bad input, but not on host_tx_valid"; exit 1; }

# Scan shift through every chain of the final netlist, all clocks at 20 ns
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(BUILD)/scan_chains.txt --macros sim/macros/*.v
SCAN_SHIFT_OUT ?= build/scan_shift
scan-shift: $(FINAL)/$(TOP).v
	$(SCAN_SHIFT) --netlist $< --out $(SCAN_SHIFT_OUT)

# With the link into one flop of chain 3 cut, that chain must fail
scan-shift-fails: $(FINAL)/$(TOP).v
	@$(SCAN_SHIFT) --netlist $< --out build/scan_shift_broken --break-link 3 > build/scan_shift_broken.log 2>&1; \
		status=$$?; grep -E '^(link|chain 3|scan shift)' build/scan_shift_broken.log; \
		if [ $$status -eq 0 ]; then echo "scan shift passed a broken chain"; exit 1; fi; \
		grep -q '^chain 3 (clk_core, [0-9]* flops): FAIL' build/scan_shift_broken.log || \
			{ echo "scan shift failed, but not in the simulation of chain 3"; exit 1; }

.PHONY: four-state four-state-fails scan-shift scan-shift-fails

# The receive lane's start: its unit test, and its margin over a fourth edge with
# synchronizers that can resolve a change one edge late, at both clk_core grades. The
# RTL passes, and a copy that starts a lane on its fourth alive edge gives stale words.
lane-start-unit:
	@mkdir -p build/lanes
	@scripts/lane_start_unit.sh . build/lanes/unit > build/lanes/unit.log 2>&1; \
		status=$$?; tail -3 build/lanes/unit.log; exit $$status

lane-margin:
	@mkdir -p build/lanes
	@scripts/lane_margin_unit.sh . build/lanes/margin_fifth 0.9412 0.8421 > build/lanes/margin_fifth.log 2>&1; \
		status=$$?; grep '^lane margin' build/lanes/margin_fifth.log; \
		if [ $$status -ne 0 ]; then echo "lane margin: the fifth edge failed"; exit 1; fi
	@scripts/lane_margin_unit.sh --fourth-edge . build/lanes/margin_fourth 0.9412 0.8421 > build/lanes/margin_fourth.log 2>&1; \
		status=$$?; grep '^lane margin' build/lanes/margin_fourth.log; \
		if [ $$status -eq 0 ]; then echo "lane margin: the fourth edge passed"; exit 1; fi; \
		test $$(grep -c '^lane margin: .*FAIL' build/lanes/margin_fourth.log) -eq 2 || \
			{ echo "lane margin: the fourth edge did not fail at both periods"; exit 1; }; \
		grep -q 'stale word' build/lanes/margin_fourth.log || { echo "lane margin: the fourth edge failed, but not on a stale word"; exit 1; }; \
		echo "lane margin: the fifth edge passes, the fourth gives stale words"

# The same runs counting every word lost at a lane's start as a failure; the RTL fails
# it (a write side can see its FIFO full for a few cycles after its reset), which is
# listed as open in the design review.
lane-margin-strict:
	STRICT_DROPS=1 scripts/lane_margin_unit.sh . build/lanes/margin_strict 0.9412 0.8421

# Testbench at the 1.1875 GHz grade's clk_core period
FAST_BENCH := build/fast
$(FAST_BENCH)/design.json: $(DESIGN_JSON) scripts/grade_design.py
	@mkdir -p $(FAST_BENCH)
	python3 scripts/grade_design.py $(DESIGN_JSON) --period-ns 0.8421 -o $@
fast-bench: $(FAST_BENCH)/design.json
	signoff run signoff/perentie_psa_fast.toml --only lock,design,bench -j $(THREADS) --out build/signoff/fast-bench

.PHONY: lane-start-unit lane-margin lane-margin-strict fast-bench

include handoff.mk
