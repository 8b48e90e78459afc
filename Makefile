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
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH)/inputs.md5: $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SETTINGS) $(SDC_FUNC) FORCE
	$(call stamp)
$(BUILD)/1_floorplan.md5: flow/floorplan.tcl $(SETTINGS) $(SYNTH)/$(TOP).v FORCE
	$(call stamp)
$(BUILD)/2_bands.md5: flow/m7_bands.tcl $(SETTINGS) $(BUILD)/1_floorplan.odb FORCE
	$(call stamp)
$(BUILD)/3_pdn.md5: flow/pdn.tcl $(SETTINGS) $(BUILD)/2_bands.odb FORCE
	$(call stamp)
$(BUILD)/4_scan.md5: flow/scan_swap.tcl $(SETTINGS) $(BUILD)/3_pdn.odb FORCE
	$(call stamp)
$(BUILD)/5_place.md5: flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/4_scan.odb FORCE
	$(call stamp)
$(BUILD)/6_groute.md5: flow/groute.tcl $(SETTINGS) $(SDC_FUNC) $(BUILD)/5_place.odb FORCE
	$(call stamp)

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

$(BUILD)/5_place.odb: $(BUILD)/5_place.md5
	$(LAYOUT) flow/place.tcl > $(BUILD)/5_place.log 2>&1 || (tail -20 $(BUILD)/5_place.log; exit 1)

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

check-floorplan: $(BUILD)/5_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/5_place.def --chains $(BUILD)/scan_chains.txt \
		--settings flow/settings.tcl --floorplan-def $(BUILD)/1_floorplan.def

# The check must reject a floorplan with a turned macro.
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan/rotated_macro.def \
		--settings flow/settings.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a rotated macro"; exit 1; \
	else grep "FAIL macro orientation" $(BUILD)/check_floorplan_bad.log || { echo "check_floorplan failed, but not on the orientation"; exit 1; }; fi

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
