# Command lines of the synthesis, layout, equivalence and simulation tools, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis: script, output folder, constraints, then the RTL
SYNTHESIZE = THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# One layout stage: the stage's script, run to its end
LAYOUT = THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -exit

# Equivalence reference: the RTL as one flat module, with the scan outputs taken off
EQ_REFERENCE = $(GATESYN) ref --top $(TOP) --remove-port scan_out

# Equivalence job: every clock, scan_en held at 0, glitch rule off for several clocks
EQ_JOB = tclsh tools/eqcheck_job.tcl

# Equivalence proof of a job file; exit 0 is the only pass
EQUIVALENCE = $(EQCHECK) --config

# Four-state simulation from X: compile and run at once, then the files, top and plusargs
POPPY ?= poppy
FOURSTATE_SIM = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1
