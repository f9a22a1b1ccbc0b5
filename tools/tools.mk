# ----------------------------------------------------------------------------
# tools.mk    Command lines of synthesis, layout, simulation and proof
# ----------------------------------------------------------------------------

THREADS         ?= 8

SYNTHESIS       := gatesyn
LAYOUT          := laypnr

# $(call run_synthesis,LOG)
run_synthesis    = $(SYNTHESIS) --run-record $(SYNTH_DIR)/synth.run.json \
                   tools/synth.tcl > $(1) 2>&1

# $(call run_layout,SCRIPT,LOG)
run_layout       = $(LAYOUT) -threads $(THREADS) -no_splash -exit \
                   -log $(2) $(1) > /dev/null
