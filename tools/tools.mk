# ----------------------------------------------------------------------------
# tools.mk    Command lines of synthesis, layout, simulation and proof
# ----------------------------------------------------------------------------

THREADS         ?= 8

SYNTHESIS       := gatesyn
LAYOUT          := laypnr
SIMULATOR       := poppy
EQUIVALENCE     := eqcheck

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

# $(call run_synthesis,LOG)
run_synthesis    = $(SYNTHESIS) --run-record $(SYNTH_DIR)/synth.run.json \
                   tools/synth.tcl > $(1) 2>&1

# $(call run_layout,SCRIPT,LOG)
run_layout       = $(LAYOUT) -threads $(THREADS) -no_splash -exit \
                   -log $(2) $(1) > /dev/null || { tail -n 20 $(2); exit 1; }

# $(call run_layout_check,SCRIPT,LOG): a check script whose exit status counts
run_layout_check = $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_BUDGET_S  ?= 1800

# The reference is the RTL as read, without the scan outputs, which the
# netlist of the proof lacks as well.
# $(call write_reference,OUTPUT,LOG)
write_reference  = $(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
                   --remove-port scan_out --findings $(dir $(1))findings.txt \
                   -o $(1) $(RTL_FILES) > $(2) 2>&1

# The proof runs in the real folder, with its inputs one folder below,
# because eqcheck refuses paths through a symbolic link. Only exit 0 is a
# pass: 1 is a difference and 2 no answer within the budget.
# $(call run_equivalence,FOLDER)
run_equivalence  = tools/equiv_job.sh $(1)/job.yaml $(DESIGN) $(EQUIV_BUDGET_S) $(THREADS) $(SLOW_LIBS) && \
                   cd $(1) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || \
                   { status=$$?; tail -n 20 $(1)/run.log; echo "equivalence: exit $$status"; exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SEED            ?= 1

# The SRAM models take their functional view, and every run is four-state.
# simulate and simulate_netlist return the simulator's status, for checks
# that must see a run fail; run_simulation and run_netlist_simulation stop
# the recipe on a failure and show the end of the log.
# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS)
simulate         = $(SIMULATOR) sim -DFUNCTIONAL -f $(1) --top $(2) --seed $(SEED) \
                   --threads $(THREADS) $(4) > $(3) 2>&1
run_simulation   = $(call simulate,$(1),$(2),$(3),$(4)) || { tail -n 20 $(3); exit 1; }

# A netlist runs with the cell models' functions alone.
# $(call simulate_netlist,FILE_LIST,TOP,LOG,PLUSARGS)
simulate_netlist = $(SIMULATOR) sim -DFUNCTIONAL -nospecify -f $(1) --top $(2) --seed $(SEED) \
                   --threads $(THREADS) $(4) > $(3) 2>&1
run_netlist_simulation = $(call simulate_netlist,$(1),$(2),$(3),$(4)) || { tail -n 20 $(3); exit 1; }
