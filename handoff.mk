# Hand-off views for chip integration, from the final database, into build/handoff
# Included at the end of the Makefile, after the final layout and the own checks.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
export FINAL_DIR = $(FINAL)
TECH_LEF = $(shell echo 'source flow/settings.tcl; puts $$tech_lef' | tclsh)

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) \
	$(HANDOFF)/lane_skew.txt

.PHONY: handoff handoff-readback handoff-readback-fails

handoff: $(HANDOFF)/README.txt

# Copies of the final layout and netlist
$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).gds
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/$(TOP).v: $(FINAL)/$(TOP).v
	@mkdir -p $(HANDOFF)
	cp $< $@

# Abstract, supply and band shapes, parasitics by corner
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/shapes.txt $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef &: \
		flow/handoff_views.tcl flow/settings.tcl $(FINAL)/$(TOP).def
	@mkdir -p $(HANDOFF_WORK)
	OUT_DIR=$(HANDOFF_WORK) $(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/views.log; exit 1)
	mv $(HANDOFF_WORK)/$(TOP)_slow.spef $(HANDOFF_WORK)/$(TOP)_fast.spef $(HANDOFF)/
	@grep -E '^handoff views' $(HANDOFF_WORK)/views.log

$(HANDOFF)/$(TOP).lef: scripts/handoff_lef.py $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/shapes.txt
	python3 scripts/handoff_lef.py --abstract $(HANDOFF_WORK)/abstract.lef --shapes $(HANDOFF_WORK)/shapes.txt -o $@

# Constraints written out on the routed block, one file a mode
$(HANDOFF)/$(TOP)_%.sdc: flow/handoff_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FINAL)/$(TOP).v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
	MODE=$* SPEF_DIR=$(HANDOFF) OUT=$@ $(STA) -no_init -exit flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)
	@grep -E '^handoff sdc' $(HANDOFF_WORK)/sdc_$*.log

# Timing models, one session a corner
$(HANDOFF_WORK)/model_func.sdc: $(HANDOFF)/$(TOP)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(TOP)_%.lib: flow/handoff_liberty.tcl $(HANDOFF_WORK)/model_func.sdc $(HANDOFF)/$(TOP)_%.spef
	CORNER=$* SDC=$(HANDOFF_WORK)/model_func.sdc SPEF_DIR=$(HANDOFF) OUT=$@ \
		$(LAYOUT) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1)

# Per-lane skew from the own checks' timing dumps
$(HANDOFF)/lane_skew.txt: scripts/lane_skew.py $(FUNC_DUMPS)
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/lane_skew.py $(FUNC_DUMPS) --report $@ > $(HANDOFF_WORK)/lane_skew.log; \
		status=$$?; tail -1 $(HANDOFF_WORK)/lane_skew.log; exit $$status

# Contents of the folder, for the chip team
$(HANDOFF)/README.txt: scripts/handoff_manifest.py $(HANDOFF_VIEWS)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --top $(TOP) --shapes $(HANDOFF_WORK)/shapes.txt -o $@

# Read-back
# Each reading records its own result, and the summary fails if any reading did.
HANDOFF_PROBE = $(STA) -no_init -exit
READBACK_RESULTS := $(HANDOFF_WORK)/lef_check.log $(HANDOFF_WORK)/gds_check.log \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/probe_block_$(corner).txt $(HANDOFF_WORK)/probe_model_$(corner).txt) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(HANDOFF_WORK)/sdc_flow_$(mode)_$(corner).txt $(HANDOFF_WORK)/sdc_handoff_$(mode)_$(corner).txt))

handoff-readback: $(HANDOFF)/readback.txt

$(HANDOFF)/readback.txt: scripts/handoff_readback.py $(READBACK_RESULTS)
	python3 scripts/handoff_readback.py --work $(HANDOFF_WORK) --folder $(HANDOFF) --top $(TOP) \
		--final-spef $(FINAL)/$(TOP).spef -o $@; status=$$?; cat $@; exit $$status

$(HANDOFF_WORK)/lef_check.log: flow/handoff_lef_check.tcl $(HANDOFF)/$(TOP).lef $(FINAL)/$(TOP).def
	-LEF=$(HANDOFF)/$(TOP).lef $(LAYOUT) flow/handoff_lef_check.tcl > $@ 2>&1

$(HANDOFF_WORK)/gds_check.log: scripts/handoff_gds_check.py $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds
	-python3 scripts/handoff_gds_check.py --lef $(HANDOFF)/$(TOP).lef --gds $(HANDOFF)/$(TOP).gds \
		--tech $(KLAYOUT_TECH) --tech-lef $(TECH_LEF) > $@ 2>&1

$(HANDOFF_WORK)/probe_block_%.txt: flow/handoff_liberty_probe.tcl $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef
	-CORNER=$* SIDE=block SPEF=$(HANDOFF)/$(TOP)_$*.spef OUT=$@ \
		$(HANDOFF_PROBE) flow/handoff_liberty_probe.tcl > $(HANDOFF_WORK)/probe_block_$*.log 2>&1

$(HANDOFF_WORK)/probe_model_%.txt: flow/handoff_liberty_probe.tcl $(HANDOFF)/$(TOP)_%.lib
	-CORNER=$* SIDE=model LIBERTY=$(HANDOFF)/$(TOP)_$*.lib WORK=$(HANDOFF_WORK) OUT=$@ \
		$(HANDOFF_PROBE) flow/handoff_liberty_probe.tcl > $(HANDOFF_WORK)/probe_model_$*.log 2>&1

# One session for each SDC, mode and corner: the flow's constraints, then the hand-off ones
define sdc_probe
$(HANDOFF_WORK)/sdc_flow_$(1)_$(2).txt: flow/handoff_sdc_probe.tcl $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(2).spef
	-CORNER=$(2) SDC=constraints/$(TOP)_$(1).sdc SPEF=$(HANDOFF)/$(TOP)_$(2).spef OUT=$$@ \
		$(HANDOFF_PROBE) flow/handoff_sdc_probe.tcl > $(HANDOFF_WORK)/sdc_flow_$(1)_$(2).log 2>&1
$(HANDOFF_WORK)/sdc_handoff_$(1)_$(2).txt: flow/handoff_sdc_probe.tcl $(HANDOFF)/$(TOP)_$(1).sdc $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_$(2).spef
	-CORNER=$(2) SDC=$(HANDOFF)/$(TOP)_$(1).sdc SPEF=$(HANDOFF)/$(TOP)_$(2).spef OUT=$$@ \
		$(HANDOFF_PROBE) flow/handoff_sdc_probe.tcl > $(HANDOFF_WORK)/sdc_handoff_$(1)_$(2).log 2>&1
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call sdc_probe,$(mode),$(corner)))))

# Each reading must fail on a bad view: a renamed pin and closed bands in the LEF,
# late output arcs in the Liberty, a moved budget and a misspelled port in the SDC.
# The LEF script must also refuse an abstract with two pins out of order.
BAD_HANDOFF := $(BAD)/handoff
BAD_WORK := $(HANDOFF_WORK)/bad
handoff-readback-fails: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP)_slow.lib \
		$(HANDOFF)/$(TOP)_func.sdc $(HANDOFF_WORK)/probe_block_slow.txt $(HANDOFF_WORK)/sdc_flow_func_slow.txt
	@rm -rf $(BAD_WORK) && mkdir -p $(BAD_WORK)
	@sed -f $(BAD_HANDOFF)/swapped_pins.sed $(HANDOFF_WORK)/abstract.lef > $(BAD_WORK)/abstract.lef
	@if python3 scripts/handoff_lef.py --abstract $(BAD_WORK)/abstract.lef --shapes $(HANDOFF_WORK)/shapes.txt \
			-o $(BAD_WORK)/swapped.lef > $(BAD_WORK)/swapped.log; then \
		echo "handoff_lef.py passed two pins out of order"; exit 1; \
	elif grep -q "^FAIL host_rx_data\[1\] .* is not past host_rx_data\[0\]" $(BAD_WORK)/swapped.log; then \
		echo "handoff_lef.py fails its bad input: $$(head -1 $(BAD_WORK)/swapped.log)"; \
	else echo "handoff_lef.py failed its bad input, but not on the pin order"; exit 1; fi
	@sed -f $(BAD_HANDOFF)/renamed_pin_closed_bands.sed $(HANDOFF)/$(TOP).lef > $(BAD_WORK)/$(TOP).lef
	@sed -f $(BAD_HANDOFF)/late_output.sed $(HANDOFF)/$(TOP)_slow.lib > $(BAD_WORK)/$(TOP)_slow.lib
	@sed -f $(BAD_HANDOFF)/moved_budget.sed $(HANDOFF)/$(TOP)_func.sdc > $(BAD_WORK)/$(TOP)_func.sdc
	@LEF=$(BAD_WORK)/$(TOP).lef $(LAYOUT) flow/handoff_lef_check.tcl > $(BAD_WORK)/lef_check.log 2>&1 || true
	@python3 scripts/handoff_gds_check.py --lef $(BAD_WORK)/$(TOP).lef --gds $(HANDOFF)/$(TOP).gds \
		--tech $(KLAYOUT_TECH) --tech-lef $(TECH_LEF) > $(BAD_WORK)/gds_check.log 2>&1 || true
	@CORNER=slow SIDE=model LIBERTY=$(BAD_WORK)/$(TOP)_slow.lib WORK=$(BAD_WORK) OUT=$(BAD_WORK)/probe_model_slow.txt \
		$(HANDOFF_PROBE) flow/handoff_liberty_probe.tcl > $(BAD_WORK)/probe_model_slow.log 2>&1 || true
	@cp $(HANDOFF_WORK)/probe_block_slow.txt $(HANDOFF_WORK)/sdc_flow_func_slow.txt* $(BAD_WORK)/
	@CORNER=slow SDC=$(BAD_WORK)/$(TOP)_func.sdc SPEF=$(HANDOFF)/$(TOP)_slow.spef OUT=$(BAD_WORK)/sdc_handoff_func_slow.txt \
		$(HANDOFF_PROBE) flow/handoff_sdc_probe.tcl > $(BAD_WORK)/sdc_handoff_func_slow.log 2>&1 || true
	@if python3 scripts/handoff_readback.py --work $(BAD_WORK) --corners slow --modes func \
			-o $(BAD_WORK)/readback.txt > /dev/null; then \
		echo "the read-back passed bad views"; exit 1; fi
	@for expected in "FAIL lef: port host_rx_valid has no pin in the LEF" \
			"FAIL lef: an M7 obstruction reaches into the band" \
			"FAIL gds: GDS pin host_rx_valid on M4 is not in the LEF" \
			"FAIL liberty slow: arrival_max_rise host_rx_ready" \
			"FAIL sdc func slow: unmatched name" \
			"FAIL sdc func slow: port setup host_rx_valid"; do \
		if grep -q "^$$expected" $(BAD_WORK)/readback.txt; then echo "read-back fails its bad views: $$expected"; \
		else echo "read-back failed its bad views, but not with: $$expected"; exit 1; fi; \
	done
