# ----------------------------------------------------------------------------
# Makefile    Build of sargasso_xch from RTL to placed layout
# ----------------------------------------------------------------------------

DESIGN          := sargasso_xch

PDK_ROOT        ?= /opt/pdk
FLOW_HOME       ?= /opt/orfs/flow
SIGNOFF_SDC_DIR ?= /opt/signoff

BUILD_DIR       := build
SYNTH_DIR       := $(BUILD_DIR)/synth
FLOW_DIR        := $(BUILD_DIR)/flow
LOG_DIR         := $(FLOW_DIR)/logs

RTL_LIST        ?= rtl/files.f
FUNC_SDC        ?= constraints/func.sdc
SHIFT_SDC       ?= constraints/shift.sdc
CAPTURE_SDC     ?= constraints/capture.sdc
SYNTH_NETLIST   := $(SYNTH_DIR)/$(DESIGN).v

# Speed grade of the layout: the 150 MHz grade's core and port clock
# periods. The 133.3 MHz grade (7.5 and 10.0 ns) is judged on the same
# layout by its own sign-off configuration.
CORE_PERIOD_NS  ?= 6.667
PORT_PERIOD_NS  ?= 8.889
FINAL_DEF       := $(FLOW_DIR)/final.def
FINAL_GDS       := $(FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# The views are those that sign-off reads: the flow platform's for the
# standard cells and the kit's own for the pads and both SRAMs. The
# platform's copy of the single-port SRAM view gives its outputs a load
# limit of 6.4e-14 pF, which no cell meets, where the kit's gives 0.064.
KIT             := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2

TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LEF_FILES       := $(TECH_LEF) $(STDCELL_LEF) \
                   $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                   $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                   $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                   $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

RING_SRAM       := RM_IHPSG13_1P_64x64_c2_bm_bist
BANK_SRAM       := RM_IHPSG13_2P_256x32_c2_bm_bist

SLOW_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/$(RING_SRAM)_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/$(BANK_SRAM)_slow_1p08V_125C.lib

FAST_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $(KIT)/sg13g2_sram/lib/$(RING_SRAM)_fast_1p32V_m55C.lib \
                   $(KIT)/sg13g2_sram/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib

# Simulation models of the cells, pads and SRAMs
CELL_MODELS     := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT)/sg13g2_sram/verilog/$(RING_SRAM).v \
                   $(KIT)/sg13g2_sram/verilog/$(BANK_SRAM).v

include tools/tools.mk

export CORE_PERIOD_NS PORT_PERIOD_NS
export DESIGN SYNTH_DIR FLOW_DIR RTL_LIST FUNC_SDC SHIFT_SDC CAPTURE_SDC SYNTH_NETLIST
export TECH_LEF STDCELL_LEF LEF_FILES SLOW_LIBS FAST_LIBS PLATFORM_DIR SIGNOFF_SDC_DIR THREADS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn global_place place cts route hold_eco finish layout signoff timing check ci-flow equiv \
        sim xcheck scan-sim scan-sim-final check_idle_power check_current_density check_insertion check_utilization check_faults_final handoff early picture clean check_floorplan check_faults ci FORCE

all: layout

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes. Each stamp
# holds the sums of the stage's inputs and is rewritten only when they
# differ, so its date moves with the content alone.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo "$(3)" >> $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

GRADE_FILE      := $(BUILD_DIR)/grade.txt

# The clock periods of the grade count as an input of every stage that
# reads the constraints.
$(GRADE_FILE): FORCE
	@mkdir -p $(dir $@)
	@echo "CORE_PERIOD_NS=$(CORE_PERIOD_NS) PORT_PERIOD_NS=$(PORT_PERIOD_NS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

RTL_FILES        = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
SDC_FILES        = $(sort $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(dir $(FUNC_SDC))*.sdc))
CONSTRAINTS      = $(SDC_FILES) $(GRADE_FILE)
FLOW_COMMON     := flow/common.tcl flow/settings.tcl tools/tools.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.inputs: $(GRADE_FILE) FORCE
	$(call stamp,$@,$(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(SLOW_LIBS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call run_synthesis,$(SYNTH_DIR)/synth.log)
	@cat $(SYNTH_DIR)/cell_count.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

floorplan:    $(FLOW_DIR)/1_floorplan.odb
scan:         $(FLOW_DIR)/2_scan.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
global_place: $(FLOW_DIR)/4_global_place.odb
place:        $(FLOW_DIR)/5_place.odb
cts:          $(FLOW_DIR)/6_cts.odb
route:        $(FLOW_DIR)/7_route.odb
hold_eco:     $(FLOW_DIR)/7_hold_eco.odb
finish:       $(FINAL_DEF)
layout:       $(FINAL_GDS)

$(FLOW_DIR)/1_floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(LEF_FILES))

$(FLOW_DIR)/2_scan.inputs: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/1_floorplan.inputs flow/scan_swap.tcl $(FLOW_COMMON))

$(FLOW_DIR)/3_pdn.inputs: $(FLOW_DIR)/2_scan.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/2_scan.inputs flow/pdn.tcl $(FLOW_COMMON))

$(FLOW_DIR)/4_global_place.inputs: $(FLOW_DIR)/3_pdn.odb $(GRADE_FILE) FORCE
	$(call stamp,$@,$(FLOW_DIR)/3_pdn.inputs $(CONSTRAINTS) flow/global_place.tcl flow/units.tcl $(FLOW_COMMON))

$(FLOW_DIR)/5_place.inputs: $(FLOW_DIR)/4_global_place.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/4_global_place.inputs flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/units.tcl $(FLOW_COMMON))

$(FLOW_DIR)/6_cts.inputs: $(FLOW_DIR)/5_place.odb $(GRADE_FILE) FORCE
	$(call stamp,$@,$(FLOW_DIR)/5_place.inputs $(CONSTRAINTS) flow/cts.tcl flow/hold_repair.tcl flow/spare_reach.tcl flow/stage_report.tcl flow/units.tcl $(FLOW_COMMON))

$(FLOW_DIR)/7_route.inputs: $(FLOW_DIR)/6_cts.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/6_cts.inputs flow/route.tcl flow/hold_repair.tcl flow/stage_report.tcl flow/units.tcl $(FLOW_COMMON))

$(FLOW_DIR)/7_hold_eco.inputs: $(FLOW_DIR)/7_route.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/7_route.inputs flow/hold_eco.tcl flow/hold_repair.tcl flow/stage_report.tcl $(FLOW_COMMON))

$(FLOW_DIR)/8_finish.inputs: $(FLOW_DIR)/7_hold_eco.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/7_hold_eco.inputs flow/finish.tcl $(FLOW_COMMON))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.inputs
	@mkdir -p $(LOG_DIR)
	$(call run_layout,flow/floorplan.tcl,$(LOG_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/2_scan.inputs
	$(call run_layout,flow/scan_swap.tcl,$(LOG_DIR)/2_scan.log)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.inputs
	$(call run_layout,flow/pdn.tcl,$(LOG_DIR)/3_pdn.log)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/4_global_place.inputs
	$(call run_layout,flow/global_place.tcl,$(LOG_DIR)/4_global_place.log)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_place.inputs
	$(call run_layout,flow/place.tcl,$(LOG_DIR)/5_place.log)

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_cts.inputs
	$(call run_layout,flow/cts.tcl,$(LOG_DIR)/6_cts.log)
	@cat $(FLOW_DIR)/reports/6_cts_scenes.rpt

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/7_route.inputs
	$(call run_layout,flow/route.tcl,$(LOG_DIR)/7_route.log)
	@cat $(FLOW_DIR)/reports/7_route_scenes.rpt

$(FLOW_DIR)/7_hold_eco.odb: $(FLOW_DIR)/7_hold_eco.inputs
	$(call run_layout,flow/hold_eco.tcl,$(LOG_DIR)/7_hold_eco.log)
	@grep '^hold eco' $(LOG_DIR)/7_hold_eco.log
	@cat $(FLOW_DIR)/reports/7_hold_eco_scenes.rpt

$(FLOW_DIR)/final.odb $(FINAL_DEF) $(FLOW_DIR)/final.v &: $(FLOW_DIR)/8_finish.inputs
	$(call run_layout,flow/finish.tcl,$(LOG_DIR)/8_finish.log)

# ----------------------------------------------------------------------------
# GDS: kit layouts, seal ring and fill
# ----------------------------------------------------------------------------

KLAYOUT_TECH    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS     := $(KLAYOUT_TECH)/tech/scripts
LAYER_MAP       := $(PLATFORM_DIR)/sg13g2.map
GDS_FILES       := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
                   $(KIT)/sg13g2_sram/gds/$(RING_SRAM).gds \
                   $(KIT)/sg13g2_sram/gds/$(BANK_SRAM).gds \
                   $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# The kit's seal ring and fill scripts run in KLayout with the kit's
# technology and PCell library.
KIT_KLAYOUT     := PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz

$(FLOW_DIR)/merged.gds: $(FINAL_DEF) flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	    -rd def_file=$(FINAL_DEF) -rd lef_files="$(abspath $(LEF_FILES))" \
	    -rd gds_files="$(GDS_FILES)" -rd map_file=$(LAYER_MAP) \
	    -rd top=$(DESIGN) -rd out_file=$@ > $(LOG_DIR)/8_merge_gds.log 2>&1 || { tail -n 20 $(LOG_DIR)/8_merge_gds.log; exit 1; }

# The seal ring fills the outer 70 um of the die, outside the bond pads.
$(FLOW_DIR)/sealed.gds: $(FLOW_DIR)/merged.gds
	die=$$(awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print $$7 / unit}' $(FINAL_DEF)); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	    -rd input=$< -rd output=$@ > $(LOG_DIR)/8_seal_ring.log 2>&1 || { tail -n 20 $(LOG_DIR)/8_seal_ring.log; exit 1; }

# Activ and GatPoly are filled in tiles outside the cell outlines, which
# needs none of the cells' device shapes. The kit's script then fills the
# metal layers alone. It leaves the core's 800 um windows under 25% on
# Metal1 to Metal5, so bars and squares go into the gaps between the routes
# after.
$(FLOW_DIR)/feol_fill.gds: $(FLOW_DIR)/sealed.gds flow/fill_gds.py
	klayout -zz -r flow/fill_gds.py -rd in_file=$< -rd out_file=$@ -rd top=$(DESIGN) \
	    > $(LOG_DIR)/8_feol_fill.log 2>&1 || { tail -n 20 $(LOG_DIR)/8_feol_fill.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/8_feol_fill.log

$(FLOW_DIR)/kit_fill.gds: $(FLOW_DIR)/feol_fill.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	    > $(LOG_DIR)/8_kit_fill.log 2>&1 || { tail -n 20 $(LOG_DIR)/8_kit_fill.log; exit 1; }

# Each metal layer is filled by a process of its own, all five at once.
METAL_FILLS     := $(foreach layer,Metal1 Metal2 Metal3 Metal4 Metal5,$(FLOW_DIR)/fill_$(layer).gds)

$(METAL_FILLS) &: $(FLOW_DIR)/kit_fill.gds flow/metal_fill.py
	pids=""; \
	for layer in Metal1 Metal2 Metal3 Metal4 Metal5; do \
	    klayout -zz -r flow/metal_fill.py -rd in_file=$< -rd layer_name=$$layer \
	        -rd out_file=$(FLOW_DIR)/fill_$$layer.gds -rd top=$(DESIGN) \
	        > $(LOG_DIR)/8_fill_$$layer.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -q -n 1 $(LOG_DIR)/8_fill_Metal*.log; exit $$status

$(FINAL_GDS): $(FLOW_DIR)/kit_fill.gds $(METAL_FILLS) flow/add_fill.py
	klayout -zz -r flow/add_fill.py -rd in_file=$< -rd fill_files="$(METAL_FILLS)" \
	    -rd top=$(DESIGN) -rd out_file=$@ > $(LOG_DIR)/8_add_fill.log 2>&1 || { tail -n 20 $(LOG_DIR)/8_add_fill.log; exit 1; }

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------

timing: $(FLOW_DIR)/reports/5_place_timing.done

$(FLOW_DIR)/reports/5_place_timing.inputs: $(FLOW_DIR)/5_place.odb $(GRADE_FILE) FORCE
	$(call stamp,$@,$(FLOW_DIR)/5_place.inputs $(CONSTRAINTS) flow/report_timing.tcl $(FLOW_COMMON))

$(FLOW_DIR)/reports/5_place_timing.done: $(FLOW_DIR)/reports/5_place_timing.inputs
	MODE=func $(call run_layout,flow/report_timing.tcl,$(LOG_DIR)/5_place_timing_func.log)
	MODE=shift $(call run_layout,flow/report_timing.tcl,$(LOG_DIR)/5_place_timing_shift.log)
	MODE=capture $(call run_layout,flow/report_timing.tcl,$(LOG_DIR)/5_place_timing_capture.log)
	@cat $(FLOW_DIR)/reports/5_place_func_summary.rpt $(FLOW_DIR)/reports/5_place_shift_summary.rpt $(FLOW_DIR)/reports/5_place_capture_summary.rpt
	@touch $@

# The worst functional setup paths at the slow corner, sorted by cause, at
# the stage that PATH_STAGE names, with placement parasitics or the slow
# corner's extracted ones in PATH_SPEF
PATH_STAGE      ?= 5_place
PATH_COUNT      ?= 200
PATH_SPEF       ?=

.PHONY: path_classes
path_classes: $(FLOW_DIR)/$(PATH_STAGE).odb
	PATH_STAGE=$(PATH_STAGE) PATH_COUNT=$(PATH_COUNT) PATH_SPEF=$(PATH_SPEF) \
	    $(call run_layout,flow/report_paths.tcl,$(LOG_DIR)/$(PATH_STAGE)_path_classes.log)
	@sed -n 1,10p $(FLOW_DIR)/reports/$(PATH_STAGE)_path_classes.rpt

# Extent and wire of each unit at the stage that UNIT_STAGE names
UNIT_STAGE      ?= 5_place

.PHONY: unit_report
unit_report: $(FLOW_DIR)/$(UNIT_STAGE).odb
	UNIT_STAGE=$(UNIT_STAGE) $(call run_layout,flow/report_units.tcl,$(LOG_DIR)/$(UNIT_STAGE)_units.log)
	@cat $(FLOW_DIR)/reports/$(UNIT_STAGE)_units.rpt

# ----------------------------------------------------------------------------
# CI flow: constraints, macros and supplies of the placed design
# ----------------------------------------------------------------------------

ci-flow: check timing

check: $(FLOW_DIR)/reports/5_place_check.done

$(FLOW_DIR)/reports/5_place_check.inputs: $(FLOW_DIR)/5_place.odb $(GRADE_FILE) FORCE
	$(call stamp,$@,$(FLOW_DIR)/5_place.inputs $(CONSTRAINTS) flow/check_constraints.tcl flow/check_layout.tcl $(FLOW_COMMON))

$(FLOW_DIR)/reports/5_place_check.done: $(FLOW_DIR)/reports/5_place_check.inputs
	CHECK_STAGE=5_place MODE=func $(call run_layout,flow/check_constraints.tcl,$(LOG_DIR)/5_place_check_func.log)
	CHECK_STAGE=5_place MODE=shift $(call run_layout,flow/check_constraints.tcl,$(LOG_DIR)/5_place_check_shift.log)
	CHECK_STAGE=5_place MODE=capture $(call run_layout,flow/check_constraints.tcl,$(LOG_DIR)/5_place_check_capture.log)
	CHECK_STAGE=5_place $(call run_layout,flow/check_layout.tcl,$(LOG_DIR)/5_place_check_layout.log)
	@grep -h "^func:\|^shift:\|^capture:\|^layout:" $(LOG_DIR)/5_place_check_*.log
	@touch $@

# ----------------------------------------------------------------------------
# Netlists of the placed design for simulation and proof
# ----------------------------------------------------------------------------

LOGIC_NETLIST   := $(FLOW_DIR)/5_place_logic.v
EQUIV_NETLIST   := $(FLOW_DIR)/5_place_equiv.v

$(LOGIC_NETLIST) $(EQUIV_NETLIST) &: $(FLOW_DIR)/5_place.odb flow/logic_netlist.tcl
	CHECK_STAGE=5_place $(call run_layout,flow/logic_netlist.tcl,$(LOG_DIR)/5_place_netlists.log)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR       := $(or $(realpath $(BUILD_DIR)),$(abspath $(BUILD_DIR)))/equiv

equiv: $(EQUIV_DIR)/equiv.done

$(EQUIV_DIR)/equiv.done: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv_job.sh tools/tools.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call write_reference,$(EQUIV_DIR)/in/reference.v,$(EQUIV_DIR)/reference.log)
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call run_equivalence,$(EQUIV_DIR))
	@tail -n 3 $(EQUIV_DIR)/run.log
	@touch $@

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_DIR         := $(BUILD_DIR)/sim

DESIGN_JSON     ?= design.json
design_entry     = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
DESIGN_FILES    := $(call design_entry,d["files"])
BENCH_FILES     := $(call design_entry,d["bench"]["files"])
BENCH_TOP       := $(call design_entry,[d["bench"]["top"]])
TEST            ?= workload

# Benches of the four-state check after reset and of the scan shift
XCHECK_BENCH    ?= tests/xcheck_tb.sv
XCHECK_TOP      ?= $(basename $(notdir $(XCHECK_BENCH)))
SCAN_BENCH      ?= tests/scan_shift_tb.sv
SCAN_TOP        ?= $(basename $(notdir $(SCAN_BENCH)))
SCAN_CHAINS     := $(FLOW_DIR)/scan_chains.txt

sim:
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(CELL_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $(SIM_DIR)/rtl.f
	$(call run_simulation,$(SIM_DIR)/rtl.f,$(BENCH_TOP),$(SIM_DIR)/rtl_$(TEST).log,+test=$(TEST))

xcheck: $(XCHECK_BENCH)
	@mkdir -p $(CHECK_DIR)
	printf '%s\n' $(CELL_MODELS) $(DESIGN_FILES) $(XCHECK_BENCH) > $(CHECK_DIR)/xcheck.f
	$(call run_simulation,$(CHECK_DIR)/xcheck.f,$(XCHECK_TOP),$(CHECK_DIR)/xcheck.log,)
	@grep '^XCHECK' $(CHECK_DIR)/xcheck.log

scan-sim: $(SCAN_BENCH) $(LOGIC_NETLIST)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(CELL_MODELS) $(LOGIC_NETLIST) $(SCAN_BENCH) > $(SIM_DIR)/scan.f
	$(call run_netlist_simulation,$(SIM_DIR)/scan.f,$(SCAN_TOP),$(SIM_DIR)/scan.log,+chains=$(SCAN_CHAINS))

# ----------------------------------------------------------------------------
# Bench of the 150 MHz grade at its clocks
# ----------------------------------------------------------------------------

# bench_fast_grade streams both ports at full rate with 8.889 ns port clocks
# into the core at 6.667 ns, then compares every counter and histogram bin
# with the model. check_faults_fast_grade runs it with the core at 7.5 ns,
# slower than four core cycles per port event, and passes only when the
# bench fails on events that the ports dropped.
FAST_GRADE_DIR   := $(BUILD_DIR)/fast_grade
FAST_GRADE_BENCH ?= tests/fast_grade_tb.sv
FAST_GRADE_TOP   ?= $(basename $(notdir $(FAST_GRADE_BENCH)))
FAST_GRADE_MODEL := $(call design_entry,[d["model"]])
FAST_GRADE_FILES  = $(CELL_MODELS) $(DESIGN_FILES) $(FAST_GRADE_MODEL) $(FAST_GRADE_BENCH)

.PHONY: bench_fast_grade check_faults_fast_grade

bench_fast_grade: $(FAST_GRADE_BENCH)
	@mkdir -p $(FAST_GRADE_DIR)
	@printf '%s\n' $(FAST_GRADE_FILES) > $(FAST_GRADE_DIR)/rtl.f
	@$(call run_simulation,$(FAST_GRADE_DIR)/rtl.f,$(FAST_GRADE_TOP),$(FAST_GRADE_DIR)/bench.log,\
	    +core_period_ns=6.667 +port_period_ns=8.889 +seed=$(SEED))
	@grep -E '^(ERROR|FIGURE|BENCH)' $(FAST_GRADE_DIR)/bench.log
	@grep -q '^BENCH PASS' $(FAST_GRADE_DIR)/bench.log

check_faults_fast_grade: $(FAST_GRADE_BENCH)
	@mkdir -p $(FAST_GRADE_DIR)
	@printf '%s\n' $(FAST_GRADE_FILES) > $(FAST_GRADE_DIR)/rtl.f
	@if $(call simulate,$(FAST_GRADE_DIR)/rtl.f,$(FAST_GRADE_TOP),$(FAST_GRADE_DIR)/slow_core.log,\
	        +core_period_ns=7.5 +port_period_ns=8.889 +seed=$(SEED)); then \
	    echo "core at 7.5 ns: not caught"; exit 1; \
	fi; \
	grep -E '^(ERROR|FIGURE|BENCH)' $(FAST_GRADE_DIR)/slow_core.log; \
	grep -q '^ERROR .*DROPPED_[AB], events dropped' $(FAST_GRADE_DIR)/slow_core.log \
	    || { echo "core at 7.5 ns: failed for another reason"; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed design
# ----------------------------------------------------------------------------

CHECK_DIR       := $(BUILD_DIR)/checks
CHECK_LAYOUT    ?= $(FLOW_DIR)/5_place.odb

check_floorplan: $(FLOW_DIR)/5_place.odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_LAYOUT=$(CHECK_LAYOUT) $(call run_layout_check,tests/check_floorplan.tcl,$(CHECK_DIR)/floorplan.log); \
	    status=$$?; grep -E '^(PASS|FAIL)' $(CHECK_DIR)/floorplan.log; exit $$status

# Each project check must fail on its bad input.
check_faults: $(FLOW_DIR)/5_place.odb $(LOGIC_NETLIST)
	@mkdir -p $(CHECK_DIR)/faults
	@for fault in rotated_macro moved_pad cut_chain; do \
	    tclsh tests/cases/corrupt_def.tcl $$fault $(FLOW_DIR)/5_place.def \
	        $(CHECK_DIR)/faults/$$fault.def $(SCAN_CHAINS) || exit 1; \
	    if CHECK_LAYOUT=$(CHECK_DIR)/faults/$$fault.def \
	            $(call run_layout_check,tests/check_floorplan.tcl,$(CHECK_DIR)/faults/$$fault.log); then \
	        echo "$$fault: not caught"; exit 1; \
	    fi; \
	    grep '^FAIL' $(CHECK_DIR)/faults/$$fault.log; \
	done
	@tclsh tests/cases/undriven_output.tcl $(CHECK_DIR)/faults/undriven
	@if $(call simulate,$(CHECK_DIR)/faults/undriven/xcheck.f,xcheck_tb,$(CHECK_DIR)/faults/undriven.log,); then \
	    echo "undriven output: not caught"; exit 1; \
	fi; \
	grep '^XCHECK' $(CHECK_DIR)/faults/undriven.log
	@tclsh tests/cases/break_scan_link.tcl $(LOGIC_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/faults/broken_link.v
	@printf '%s\n' $(CELL_MODELS) $(CHECK_DIR)/faults/broken_link.v $(SCAN_BENCH) > $(CHECK_DIR)/faults/broken_link.f
	@if $(call simulate_netlist,$(CHECK_DIR)/faults/broken_link.f,$(SCAN_TOP),$(CHECK_DIR)/faults/broken_link.log,+chains=$(SCAN_CHAINS)); then \
	    echo "broken scan link: not caught"; exit 1; \
	fi; \
	grep '^SCAN' $(CHECK_DIR)/faults/broken_link.log


# ----------------------------------------------------------------------------
# Scan shift and four-state outputs of the final netlist
# ----------------------------------------------------------------------------

FINAL_NETLIST   ?= $(FLOW_DIR)/final.v
FINAL_CHAINS    ?= $(SCAN_CHAINS)
SCAN_FINAL      := $(CHECK_DIR)/scan_final

# The bench writes its report last, so a run that stops early leaves none.
scan-sim-final: $(SCAN_BENCH) $(FINAL_NETLIST) $(FINAL_CHAINS)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(SCAN_FINAL).rpt
	@printf '%s\n' $(CELL_MODELS) $(FINAL_NETLIST) $(SCAN_BENCH) > $(SCAN_FINAL).f
	@$(call simulate_netlist,$(SCAN_FINAL).f,$(SCAN_TOP),$(SCAN_FINAL).log,+chains=$(FINAL_CHAINS) +report=$(SCAN_FINAL).rpt); \
	    status=$$?; \
	    if [ -s $(SCAN_FINAL).rpt ]; then \
	        tail -n 1 $(SCAN_FINAL).rpt; \
	    else \
	        tail -n 5 $(SCAN_FINAL).log; echo "FAIL scan shift: no report, simulator exit $$status"; status=1; \
	    fi; \
	    exit $$status

# The four-state bench of the RTL, on the routed netlist with the cell
# models' functions
XCHECK_FINAL    := $(CHECK_DIR)/xcheck_final

xcheck-final: $(XCHECK_BENCH) $(FINAL_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@printf '%s\n' $(CELL_MODELS) tests/bondpad_70x70.sv $(FINAL_NETLIST) $(XCHECK_BENCH) > $(XCHECK_FINAL).f
	@$(call run_netlist_simulation,$(XCHECK_FINAL).f,$(XCHECK_TOP),$(XCHECK_FINAL).log,)
	@grep '^XCHECK' $(XCHECK_FINAL).log

# ----------------------------------------------------------------------------
# Strict antenna deck on the final GDS
# ----------------------------------------------------------------------------

# A run-time copy of the kit's antenna deck in which a diode protects a gate
# only where it joins the net below the metal that is counted. It reads the
# whole GDS on one core and takes about half an hour, so it is not part of
# make signoff.
ANTENNA_DIR     := $(CHECK_DIR)/antenna_strict
ANTENNA_DECKS   := $(KLAYOUT_TECH)/tech/drc/rule_decks

check_antenna_strict: $(FINAL_GDS)
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb
	/usr/bin/time -f "antenna deck: %e s, %M kB" klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(FINAL_GDS)) \
	    -rd topcell=$(DESIGN) -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/deck.log 2>&1 \
	    || { tail -n 20 $(ANTENNA_DIR)/deck.log; exit 1; }
	@tail -n 1 $(ANTENNA_DIR)/deck.log
	@printf 'foreach lef {%s} { read_lef $$lef }\nread_def %s\ncheck_antennas -verbose -report_file %s\n' \
	    "$(LEF_FILES)" $(FINAL_DEF) $(ANTENNA_DIR)/ratios.rpt > $(ANTENNA_DIR)/ratios.tcl
	@$(call run_layout_check,$(ANTENNA_DIR)/ratios.tcl,$(ANTENNA_DIR)/ratios.log) || { tail -n 20 $(ANTENNA_DIR)/ratios.log; exit 1; }
	@python3 tests/cases/antenna_marker.py $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/planted.lyrdb
	@if python3 flow/antenna_summary.py --markers $(ANTENNA_DIR)/planted.lyrdb --ratios $(ANTENNA_DIR)/ratios.rpt \
	        > $(ANTENNA_DIR)/planted.log 2>&1; then \
	    echo "planted antenna marker: not caught"; exit 1; \
	fi; \
	grep '^FAIL strict antenna deck: 1 markers' $(ANTENNA_DIR)/planted.log \
	    || { tail -n 5 $(ANTENNA_DIR)/planted.log; echo "planted antenna marker: other reason"; exit 1; }
	@python3 flow/antenna_summary.py --markers $(ANTENNA_DIR)/antenna.lyrdb --ratios $(ANTENNA_DIR)/ratios.rpt \
	    > $(ANTENNA_DIR)/summary.rpt; status=$$?; cat $(ANTENNA_DIR)/summary.rpt; exit $$status

# ----------------------------------------------------------------------------
# Idle against full-load standard-cell power of the final layout
# ----------------------------------------------------------------------------

SIGNOFF_OUT     ?= $(BUILD_DIR)/signoff/$(DESIGN)
POWER_DIR       ?= $(CHECK_DIR)/idle_power
POWER_WINDOWS   ?= $(POWER_DIR)/workload.log

# Typical corner, as in the sign-off power check
TYPICAL_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                   $(KIT)/sg13g2_sram/lib/$(RING_SRAM)_typ_1p20V_25C.lib \
                   $(KIT)/sg13g2_sram/lib/$(BANK_SRAM)_typ_1p20V_25C.lib

# $(call workload_figure,LOG,NAME)
workload_figure  = $(shell awk '$$2 == "$(2)" {print $$3}' $(1))

$(POWER_DIR)/netlist.f: $(FINAL_NETLIST) tests/power_dump.sv $(BENCH_FILES)
	@mkdir -p $(POWER_DIR)
	@printf '%s\n' $(CELL_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) tests/power_dump.sv > $@

# The whole workload on the netlist gives the windows of its FIGURE lines.
$(POWER_DIR)/workload.log: $(POWER_DIR)/netlist.f
	$(call run_netlist_simulation,$<,$(BENCH_TOP),$(POWER_DIR)/workload_sim.log,+test=workload)
	grep '^FIGURE' $(POWER_DIR)/workload_sim.log > $@

# One dump for each window: idle, sustained (full load) and burst (peak)
$(POWER_DIR)/%.vcd: $(POWER_DIR)/netlist.f $(POWER_WINDOWS)
	$(call run_netlist_simulation,$<,$(BENCH_TOP),$(POWER_DIR)/$*_sim.log,+test=workload +power_dump=$@ \
	    +power_from_ns=$(call workload_figure,$(POWER_WINDOWS),$*_start_ns) \
	    +power_to_ns=$(call workload_figure,$(POWER_WINDOWS),$*_end_ns))

check_idle_power: $(POWER_DIR)/idle.vcd $(POWER_DIR)/sustained.vcd $(POWER_DIR)/burst.vcd
	@POWER_LIBS="$(TYPICAL_LIBS)" POWER_LAYOUT=$(FINAL_DEF) \
	    POWER_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	    POWER_IDLE_VCD=$(POWER_DIR)/idle.vcd POWER_SUSTAINED_VCD=$(POWER_DIR)/sustained.vcd \
	    POWER_BURST_VCD=$(POWER_DIR)/burst.vcd POWER_REPORT=$(POWER_DIR)/idle_power.rpt \
	    $(call run_layout_check,tests/check_idle_power.tcl,$(POWER_DIR)/idle_power.log); \
	    status=$$?; grep -E '^(PASS|FAIL)' $(POWER_DIR)/idle_power.log | tail -n 1; exit $$status

# The same check on the placed stage, with wires estimated from the
# placement. The placed netlist and database are found, never made, so
# that this check does not start the flow.
PLACED_POWER_DIR ?= $(CHECK_DIR)/power_placed
PLACED_NETLIST   ?= $(FLOW_DIR)/5_place.v
PLACED_LAYOUT    ?= $(FLOW_DIR)/5_place.odb

.PHONY: check_power_placed

$(PLACED_POWER_DIR)/netlist.f: tests/power_dump.sv $(BENCH_FILES) $(wildcard $(PLACED_NETLIST))
	@test -f $(PLACED_NETLIST) || { echo "FAIL idle_power: no placed netlist $(PLACED_NETLIST)"; exit 1; }
	@mkdir -p $(PLACED_POWER_DIR)
	@printf '%s\n' $(CELL_MODELS) $(PLACED_NETLIST) $(BENCH_FILES) tests/power_dump.sv > $@

$(PLACED_POWER_DIR)/workload.log: $(PLACED_POWER_DIR)/netlist.f
	$(call run_netlist_simulation,$<,$(BENCH_TOP),$(PLACED_POWER_DIR)/workload_sim.log,+test=workload)
	grep '^FIGURE' $(PLACED_POWER_DIR)/workload_sim.log > $@

$(PLACED_POWER_DIR)/%.vcd: $(PLACED_POWER_DIR)/netlist.f $(PLACED_POWER_DIR)/workload.log
	$(call run_netlist_simulation,$<,$(BENCH_TOP),$(PLACED_POWER_DIR)/$*_sim.log,+test=workload +power_dump=$@ \
	    +power_from_ns=$(call workload_figure,$(PLACED_POWER_DIR)/workload.log,$*_start_ns) \
	    +power_to_ns=$(call workload_figure,$(PLACED_POWER_DIR)/workload.log,$*_end_ns))

check_power_placed: $(PLACED_POWER_DIR)/idle.vcd $(PLACED_POWER_DIR)/sustained.vcd $(PLACED_POWER_DIR)/burst.vcd
	@POWER_LIBS="$(TYPICAL_LIBS)" POWER_LAYOUT=$(PLACED_LAYOUT) POWER_SPEF= \
	    POWER_IDLE_VCD=$(PLACED_POWER_DIR)/idle.vcd POWER_SUSTAINED_VCD=$(PLACED_POWER_DIR)/sustained.vcd \
	    POWER_BURST_VCD=$(PLACED_POWER_DIR)/burst.vcd POWER_REPORT=$(PLACED_POWER_DIR)/placed_power.rpt \
	    $(call run_layout_check,tests/check_idle_power.tcl,$(PLACED_POWER_DIR)/placed_power.log); \
	    status=$$?; grep -E '^(PASS|FAIL)' $(PLACED_POWER_DIR)/placed_power.log | tail -n 1; exit $$status

# ----------------------------------------------------------------------------
# Supply current density, insertion delay and utilization of the final layout
# ----------------------------------------------------------------------------

# The final DEF is no prerequisite here, so that naming another one on the
# command line does not start the flow.
GRID_CURRENTS   ?= $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv
SLOW_SPEF       ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

# The 150 MHz grade takes the peak run's currents, whose activity is that
# of the bench's 133.3 MHz clocks, 150 / 133.3 times higher on top.
CURRENT_SCALE   ?= 1.25
DENSITY_REPORT  ?= $(CHECK_DIR)/current_density.rpt

check_current_density:
	@mkdir -p $(CHECK_DIR)
	@python3 tests/check_current_density.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) --lef $(LEF_FILES) \
	    --current $(GRID_CURRENTS) --report $(DENSITY_REPORT) --scale $(CURRENT_SCALE)

.PHONY: check_current_density_150
check_current_density_150:
	@$(MAKE) --no-print-directory check_current_density CURRENT_SCALE=1.40625 \
	    GRID_CURRENTS="$(BUILD_DIR)/signoff/$(DESIGN)_150/ir/VDD.current.csv $(BUILD_DIR)/signoff/$(DESIGN)_150/ir/VSS.current.csv" \
	    DENSITY_REPORT=$(CHECK_DIR)/current_density_150.rpt

check_insertion:
	@mkdir -p $(CHECK_DIR)
	@CHECK_LAYOUT=$(FINAL_DEF) CHECK_SPEF=$(SLOW_SPEF) CHECK_REPORT=$(CHECK_DIR)/insertion.rpt \
	    $(call run_layout_check,tests/check_insertion.tcl,$(CHECK_DIR)/insertion.log); \
	    status=$$?; grep -E '^(PASS|FAIL)' $(CHECK_DIR)/insertion.log; exit $$status

# Clock latency by gate group, SRAM clock offsets and hold cells by
# endpoint class, read in one session for each corner
CLOCK_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: clock_report

clock_report:
	@mkdir -p $(CHECK_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	    CLOCK_LAYOUT=$(FINAL_DEF) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CLOCK_CORNER=$$corner \
	    CLOCK_LIBS="$$(case $$corner in slow*) echo $(SLOW_LIBS);; typ*) echo $(TYPICAL_LIBS);; *) echo $(FAST_LIBS);; esac)" \
	    CLOCK_REPORT=$(CHECK_DIR)/clock_$$corner.rpt \
	    $(call run_layout_check,flow/report_clock.tcl,$(CHECK_DIR)/clock_$$corner.log) \
	        || { cat $(CHECK_DIR)/clock_$$corner.rpt.sram; grep '^FAIL\|^Error' $(CHECK_DIR)/clock_$$corner.log; exit 1; }; \
	    cat $(CHECK_DIR)/clock_$$corner.rpt; \
	done
	@cat $(CHECK_DIR)/clock_slow_1p08V_125C.rpt.hold
	@head -n 4 $(CHECK_DIR)/clock_slow_1p08V_125C.rpt.setup
	@tail -n 1 $(CHECK_DIR)/clock_slow_1p08V_125C.rpt.setup
	@cat $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock_$(corner).rpt.sram)

# Hold cells by endpoint class, counted at the slow corner, and the worst
# antenna ratio of the routed layout against its limit
MAX_SRAM_HOLD_CELLS  := 100
MAX_HOLD_CELLS       := 350
MAX_ANTENNA_PCT      := 90

.PHONY: check_hold_cells check_antenna_margin

check_hold_cells: clock_report
	@python3 tests/check_hold_cells.py --report $(CHECK_DIR)/clock_slow_1p08V_125C.rpt.hold \
	    --max-sram $(MAX_SRAM_HOLD_CELLS) --max-total $(MAX_HOLD_CELLS)

# $(call antenna_ratios,DEF,REPORT)
antenna_ratios   = printf 'foreach lef {%s} { read_lef $$lef }\nread_def %s\ncheck_antennas -verbose -report_file %s\n' \
                   "$(LEF_FILES)" $(1) $(2) > $(2).tcl && $(call run_layout_check,$(2).tcl,$(2).log) \
                   || { tail -n 20 $(2).log; exit 1; }

check_antenna_margin:
	@mkdir -p $(CHECK_DIR)
	@$(call antenna_ratios,$(FINAL_DEF),$(CHECK_DIR)/antenna_ratios.rpt)
	@python3 tests/check_antenna_margin.py --ratios $(CHECK_DIR)/antenna_ratios.rpt \
	    --max-percent $(MAX_ANTENNA_PCT) --report $(CHECK_DIR)/antenna_margin.rpt

# Spare cells: every cluster whole, tied, outside the chains, within reach
# of every row, and each spare flop on a leaf of its own, tied low until a
# change takes the flop
.PHONY: check_spares check_faults_spares

check_spares:
	@mkdir -p $(CHECK_DIR)
	@python3 tests/check_spares.py --def $(FINAL_DEF) --lef $(LEF_FILES) --report $(CHECK_DIR)/spares.rpt \
	    $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

# Each bad input of the spare check must fail it, in the check it names.
# $(call spare_fault,NAME,CHECK,WHAT)
spare_fault      = if python3 tests/check_spares.py --def $(CHECK_DIR)/faults/$(1).def --lef $(LEF_FILES) \
                           $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN)) > $(CHECK_DIR)/faults/$(1).log 2>&1; then \
                       echo "$(3): not caught"; exit 1; \
                   fi; \
                   grep '^FAIL $(2)' $(CHECK_DIR)/faults/$(1).log || { echo "$(3): $(2) passed"; exit 1; }

check_faults_spares:
	@mkdir -p $(CHECK_DIR)/faults
	@python3 tests/cases/drop_spare_cluster.py $(FINAL_DEF) $(CHECK_DIR)/faults/dropped_cluster.def \
	    $(if $(SPARES_TAKEN),--keep $(SPARES_TAKEN))
	@$(call spare_fault,dropped_cluster,coverage,spare cluster taken out)
ifneq ($(SPARES_TAKEN),)
	@if python3 tests/check_spares.py --def $(FINAL_DEF) --lef $(LEF_FILES) \
	        > $(CHECK_DIR)/faults/unlisted_taken.log 2>&1; then \
	    echo "spare cells taken but not listed: not caught"; exit 1; \
	fi; \
	grep '^FAIL' $(CHECK_DIR)/faults/unlisted_taken.log
endif
	@python3 tests/cases/move_spare_flop.py $(FINAL_DEF) $(CHECK_DIR)/faults/moved_spare_flop.def --lef $(LEF_FILES) \
	    $(if $(SPARES_TAKEN),--keep $(SPARES_TAKEN))
	@$(call spare_fault,moved_spare_flop,leaf_reach,spare flop far from its leaf)
	@python3 tests/cases/move_spare_flop.py $(FINAL_DEF) $(CHECK_DIR)/faults/tied_spare_clock.def --lef $(LEF_FILES) \
	    --tie-clock $(if $(SPARES_TAKEN),--keep $(SPARES_TAKEN))
	@$(call spare_fault,tied_spare_clock,own_leaf,spare flop without a leaf of its own)
	@python3 tests/cases/move_spare_flop.py $(FINAL_DEF) $(CHECK_DIR)/faults/started_spare_clock.def --lef $(LEF_FILES) \
	    --start-clock $(if $(SPARES_TAKEN),--keep $(SPARES_TAKEN))
	@$(call spare_fault,started_spare_clock,leaf_tied,free spare flop with a running clock)

check_utilization:
	@mkdir -p $(CHECK_DIR)
	@CHECK_LAYOUT=$(FINAL_DEF) CHECK_REPORT=$(CHECK_DIR)/utilization.rpt \
	    $(call run_layout_check,tests/check_utilization.tcl,$(CHECK_DIR)/utilization.log); \
	    status=$$?; grep -E '^(PASS|FAIL)' $(CHECK_DIR)/utilization.log; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs of the checks of the final layout
# ----------------------------------------------------------------------------

check_faults_final: $(FINAL_NETLIST) $(POWER_WINDOWS)
	@mkdir -p $(CHECK_DIR)/faults
	@tclsh tests/cases/break_scan_link.tcl $(FINAL_NETLIST) $(FINAL_CHAINS) $(CHECK_DIR)/faults/broken_link_final.v
	@printf '%s\n' $(CELL_MODELS) $(CHECK_DIR)/faults/broken_link_final.v $(SCAN_BENCH) > $(CHECK_DIR)/faults/broken_link_final.f
	@if $(call simulate_netlist,$(CHECK_DIR)/faults/broken_link_final.f,$(SCAN_TOP),$(CHECK_DIR)/faults/broken_link_final.log,+chains=$(FINAL_CHAINS) +report=$(CHECK_DIR)/faults/broken_link_final.rpt); then \
	    echo "broken scan link in the final netlist: not caught"; exit 1; \
	fi; \
	tail -n 1 $(CHECK_DIR)/faults/broken_link_final.rpt
	@tclsh tests/cases/ungate_clock.tcl $(FINAL_NETLIST) $(CHECK_DIR)/faults/ungated_engine.v
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check_idle_power \
	        FINAL_NETLIST=$(CHECK_DIR)/faults/ungated_engine.v \
	        POWER_DIR=$(CHECK_DIR)/faults/idle_power POWER_WINDOWS=$(POWER_WINDOWS); then \
	    echo "ungated clock: not caught"; exit 1; \
	fi
	@for fault in scaled stray; do \
	    python3 tests/cases/corrupt_current.py $$fault $(SIGNOFF_OUT)/ir/VDD.current.csv \
	        $(CHECK_DIR)/faults/$${fault}_current || exit 1; \
	    if python3 tests/check_current_density.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) --lef $(LEF_FILES) \
	            --current $(CHECK_DIR)/faults/$${fault}_current/VDD.current.csv \
	            --report $(CHECK_DIR)/faults/$${fault}_current.rpt > $(CHECK_DIR)/faults/$${fault}_current.log; then \
	        echo "$$fault current: not caught"; exit 1; \
	    fi; \
	    grep '^FAIL' $(CHECK_DIR)/faults/$${fault}_current.log; \
	done
	@python3 tests/cases/slow_clock_net.py $(SLOW_SPEF) $(CHECK_DIR)/faults/slow_clock_net.spef
	@if CHECK_LAYOUT=$(FINAL_DEF) CHECK_SPEF=$(CHECK_DIR)/faults/slow_clock_net.spef \
	        CHECK_REPORT=$(CHECK_DIR)/faults/slow_clock_net.rpt \
	        $(call run_layout_check,tests/check_insertion.tcl,$(CHECK_DIR)/faults/slow_clock_net.log); then \
	    echo "slow clock net: not caught"; exit 1; \
	fi; \
	grep '^FAIL' $(CHECK_DIR)/faults/slow_clock_net.log
	@python3 tests/cases/undriven_pad.py $(FINAL_NETLIST) u_pad_status_0 $(CHECK_DIR)/faults/undriven_pad.v
	@printf '%s\n' $(CELL_MODELS) tests/bondpad_70x70.sv $(CHECK_DIR)/faults/undriven_pad.v $(XCHECK_BENCH) > $(CHECK_DIR)/faults/undriven_pad.f
	@if $(call simulate_netlist,$(CHECK_DIR)/faults/undriven_pad.f,$(XCHECK_TOP),$(CHECK_DIR)/faults/undriven_pad.log,); then \
	    echo "open status pad in the final netlist: not caught"; exit 1; \
	fi; \
	grep '^XCHECK' $(CHECK_DIR)/faults/undriven_pad.log
	@python3 tests/cases/widen_core.py $(FINAL_DEF) $(CHECK_DIR)/faults/widened_core.def
	@if CHECK_LAYOUT=$(CHECK_DIR)/faults/widened_core.def CHECK_REPORT=$(CHECK_DIR)/faults/widened_core.rpt \
	        $(call run_layout_check,tests/check_utilization.tcl,$(CHECK_DIR)/faults/widened_core.log); then \
	    echo "widened core: not caught"; exit 1; \
	fi; \
	grep -q 'not square' $(CHECK_DIR)/faults/widened_core.log || { echo "widened core: square rule not caught"; exit 1; }; \
	grep '^FAIL' $(CHECK_DIR)/faults/widened_core.log
	@if $(MAKE) --no-print-directory clock_report CLOCK_PLAN_RAISE=1.0 CHECK_DIR=$(CHECK_DIR)/faults/raised_plan \
	        > $(CHECK_DIR)/faults/raised_plan.log 2>&1; then \
	    echo "SRAM clock offsets under a plan raised by 1 ns: not caught"; exit 1; \
	fi; \
	grep '^FAIL' $(CHECK_DIR)/faults/raised_plan.log
	@printf 'class           cells\nsram             1038\nport_capture       59\nother             140\ntotal            1237\n' \
	    > $(CHECK_DIR)/faults/hold_cells.rpt
	@if python3 tests/check_hold_cells.py --report $(CHECK_DIR)/faults/hold_cells.rpt \
	        --max-sram $(MAX_SRAM_HOLD_CELLS) --max-total $(MAX_HOLD_CELLS); then \
	    echo "hold cells of release 2.1: not caught"; exit 1; \
	fi
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check_faults_spares
	@$(call antenna_ratios,$(FINAL_DEF),$(CHECK_DIR)/faults/antenna_ratios.rpt)
	@python3 tests/cases/raise_antenna_ratio.py $(CHECK_DIR)/faults/antenna_ratios.rpt $(CHECK_DIR)/faults/raised_ratios.rpt
	@if python3 tests/check_antenna_margin.py --ratios $(CHECK_DIR)/faults/raised_ratios.rpt \
	        --max-percent $(MAX_ANTENNA_PCT) --report $(CHECK_DIR)/faults/antenna_margin.rpt; then \
	    echo "antenna ratio near its limit: not caught"; exit 1; \
	fi


# ----------------------------------------------------------------------------
# Property checks of the surviving mutants
# ----------------------------------------------------------------------------

# Each survivor of the sign-off command's mutant draw is proved equal to the
# unmodified unit at the unit's outputs, and two bank reset models that the
# core never gives must show a difference. Not part of make signoff or CI.
FORMAL_DIR      ?= $(or $(realpath $(BUILD_DIR)),$(abspath $(BUILD_DIR)))/formal

.PHONY: formal_mutants
formal_mutants:
	tests/formal/run_mutants.sh $(FORMAL_DIR)

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	bash tests/ci.sh

# ----------------------------------------------------------------------------
# Early sign-off on the placed design
# ----------------------------------------------------------------------------

early: $(FLOW_DIR)/5_place.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(FLOW_DIR)/5_place.def --out $(BUILD_DIR)/signoff/early

# ----------------------------------------------------------------------------
# Sign-off of the final layout
# ----------------------------------------------------------------------------

# The project's own checks of the final layout follow the command, and run
# whatever its verdict, so that every miss is seen in one run.
OWN_CHECKS      := scan-sim-final xcheck xcheck-final check_utilization check_insertion \
                   check_current_density check_current_density_150 check_idle_power check_hold_cells \
                   check_antenna_margin check_spares

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS   ?=

# Both grades judge the one layout, one run after the other.
signoff: layout
	@status=0; \
	echo "=== sign-off of the 150 MHz grade"; \
	signoff run signoff/$(DESIGN)_150.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	echo "=== sign-off of the 133.3 MHz grade"; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status


# ----------------------------------------------------------------------------
# Metal-only trial on one spare flop
# ----------------------------------------------------------------------------

# A copy of the routed release layout, in a folder that is never released,
# where one spare flop's leaf leaves its tie net for a tap of the clock
# tree, as a change that takes the flop connects it. The ECO stages and
# the finish stage run on the copy, and the frozen check compares it with
# the release DEF. TRIAL_FLOP names the flop (by default the one nearest
# the core centre), and TRIAL_CLOCK a register pattern whose clock it
# takes (by default the register nearest its leaf).
TRIAL_DIR       := $(BUILD_DIR)/eco_trial
TRIAL_FLOP      ?=
TRIAL_CLOCK     ?=
TRIAL_VARS       = FLOW_DIR=$(TRIAL_DIR) TRIAL_FLOP='$(TRIAL_FLOP)' TRIAL_CLOCK='$(TRIAL_CLOCK)'
TRIAL_SIGNOFF   := $(TRIAL_DIR)/signoff

# $(call trial_name,KEY)
trial_name       = $$(awk '$$1 == "$(1)" {print $$2}' $(TRIAL_DIR)/eco_trial.txt)

.PHONY: eco_spare_trial eco_spare_trial_power

eco_spare_trial: $(FLOW_DIR)/final.odb $(FINAL_DEF)
	rm -rf $(TRIAL_DIR)
	@mkdir -p $(TRIAL_DIR)/logs
	cp $(FLOW_DIR)/final.odb $(TRIAL_DIR)/start.odb
	$(TRIAL_VARS) ECO_START_DB=$(TRIAL_DIR)/start.odb ECO_PATCH=flow/eco_spare_trial.tcl \
	    $(call run_layout,flow/eco_spares.tcl,$(TRIAL_DIR)/logs/7_eco.log)
	@grep '^eco\|^antenna' $(TRIAL_DIR)/logs/7_eco.log
	$(TRIAL_VARS) $(call run_layout,flow/eco_spares_fix.tcl,$(TRIAL_DIR)/logs/7_eco_fix.log)
	@grep '^eco fix:\|^antenna' $(TRIAL_DIR)/logs/7_eco_fix.log
	$(TRIAL_VARS) $(call run_layout,flow/finish.tcl,$(TRIAL_DIR)/logs/8_finish.log)
	@python3 tests/check_spares.py --def $(TRIAL_DIR)/final.def --lef $(LEF_FILES) \
	    --taken $(TRIAL_DIR)/spares_taken.txt --report $(TRIAL_DIR)/spares.rpt > $(TRIAL_DIR)/spares.log; \
	    status=$$?; grep '^PASS\|^FAIL\|^taken' $(TRIAL_DIR)/spares.log; exit $$status
	signoff run signoff/$(DESIGN)_trial.toml -j $(THREADS) --only frozen,parasitics \
	    -D build=$(BUILD_DIR) -D trial_flop=$(call trial_name,flop) --out $(TRIAL_SIGNOFF)
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["checks"]["frozen"]["figures"]; \
	    print("frozen figures:", ", ".join(name + " " + str(figure["value"]) for name, figure in figures.items()))' \
	    $(TRIAL_SIGNOFF)/report.json
	@for corner in $(CLOCK_CORNERS); do \
	    CLOCK_LAYOUT=$(TRIAL_DIR)/final.def CLOCK_SPEF=$(TRIAL_SIGNOFF)/parasitics/$$corner.spef \
	    CLOCK_CORNER=$$corner TRIAL_INFO=$(TRIAL_DIR)/eco_trial.txt CLOCK_REPORT=$(TRIAL_DIR)/clock_$$corner.rpt \
	    CLOCK_LIBS="$$(case $$corner in slow*) echo $(SLOW_LIBS);; typ*) echo $(TYPICAL_LIBS);; *) echo $(FAST_LIBS);; esac)" \
	    $(call run_layout_check,flow/eco_spare_clock.tcl,$(TRIAL_DIR)/clock_$$corner.log) \
	        || { grep '^FAIL\|^Error' $(TRIAL_DIR)/clock_$$corner.log; exit 1; }; \
	    cat $(TRIAL_DIR)/clock_$$corner.rpt; \
	done

# Idle and full-load power with the trial's flop clocked, from the trial's
# netlist, layout and typical parasitics
eco_spare_trial_power:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check_idle_power \
	    -o $(TRIAL_DIR)/final.v -o $(TRIAL_DIR)/final.def -o $(TRIAL_DIR)/final.odb \
	    FLOW_DIR=$(TRIAL_DIR) SIGNOFF_OUT=$(TRIAL_SIGNOFF) POWER_DIR=$(TRIAL_DIR)/idle_power

# ----------------------------------------------------------------------------
# Hand-off views of the routed chip
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_PREFIX   = $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift capture

# Libraries of each corner's timing model
CORNER_LIBS_slow_1p08V_125C = $(SLOW_LIBS)
CORNER_LIBS_typ_1p20V_25C   = $(TYPICAL_LIBS)
CORNER_LIBS_fast_1p32V_m40C = $(FAST_LIBS)

# Timing views of both grades: the 150 MHz grade that the layout is built
# for and the 133.3 MHz grade, with their core and port clock periods
HANDOFF_GRADES  := 150 133
GRADE_PERIODS_150 = CORE_PERIOD_NS=6.667 PORT_PERIOD_NS=8.889
GRADE_PERIODS_133 = CORE_PERIOD_NS=7.5 PORT_PERIOD_NS=10.0

HANDOFF_LAYOUT   = $(HANDOFF_PREFIX).lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PREFIX)_$(corner).spef)
HANDOFF_SDCS     = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PREFIX)_$(grade)_$(mode).sdc))
HANDOFF_MODELS   = $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PREFIX)_$(grade)_$(corner).lib))
HANDOFF_COPIES   = $(HANDOFF_PREFIX).gds $(HANDOFF_PREFIX).v $(HANDOFF_PREFIX)_pg.v \
                   $(addprefix $(HANDOFF_DIR)/constraints/,$(notdir $(SDC_FILES)))

handoff: $(HANDOFF_DIR)/manifest.txt check_picture

$(HANDOFF_PREFIX).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PREFIX).v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# The finish stage writes final_pg.v beside final.v.
$(HANDOFF_PREFIX)_pg.v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final_pg.v $@

$(HANDOFF_DIR)/constraints/%.sdc: $(dir $(FUNC_SDC))%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(FLOW_DIR)/final.odb $(SDC_FILES) flow/handoff.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) $(call run_layout,flow/handoff.tcl,$(HANDOFF_DIR)/logs/handoff.log)
	@grep '^abstract:' $(HANDOFF_DIR)/logs/handoff.log

# Each grade's constraints by mode
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PREFIX)_%_$(mode).sdc) &: $(FLOW_DIR)/final.odb $(SDC_FILES) flow/handoff_sdc.tcl $(FLOW_COMMON)
	@mkdir -p $(HANDOFF_DIR)/logs
	$(GRADE_PERIODS_$*) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_GRADE=$* \
	    $(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/logs/sdc_$*.log)

# Each grade's model at each corner is written in a session of its own.
define handoff_model
$(HANDOFF_PREFIX)_$(1)_$(2).lib: $(HANDOFF_PREFIX)_$(2).spef $(FUNC_SDC) flow/handoff_model.tcl $(FLOW_COMMON)
	$(GRADE_PERIODS_$(1)) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_GRADE=$(1) HANDOFF_CORNER=$(2) \
	    HANDOFF_LIBS="$(CORNER_LIBS_$(2))" \
	    $$(call run_layout,flow/handoff_model.tcl,$(HANDOFF_DIR)/logs/model_$(1)_$(2).log)
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(grade),$(corner)))))

# Grid report at peak and idle figure, read from the reports of the
# handed-off layout alone. The sign-off run must record the SHA-256 sums of
# the final DEF and of the GDS handed off, and the own checks' reports must
# be newer than the final DEF. A report that is missing, stale or lacks a
# line fails the hand-off. Both are read again at every call.
IDLE_REPORT     ?= $(POWER_DIR)/idle_power.rpt
IR_VOLTAGES     ?= $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv
HANDOFF_REPORTS  = $(HANDOFF_PREFIX)_grid.rpt $(HANDOFF_PREFIX)_idle_power.rpt $(HANDOFF_PREFIX)_spares.txt

# $(call handoff_grid,SIGNOFF_REPORT,DENSITY_REPORT,OUTPUT)
handoff_grid     = python3 flow/handoff_reports.py grid --signoff-report $(1) --voltage $(IR_VOLTAGES) \
                   --density $(2) --def $(FINAL_DEF) \
                   --layout $(FINAL_DEF)=$(FINAL_DEF) $(FINAL_GDS)=$(HANDOFF_PREFIX).gds --out $(3)
# $(call handoff_idle,IDLE_REPORT,OUTPUT)
handoff_idle     = python3 flow/handoff_reports.py idle --report $(1) --windows $(POWER_WINDOWS) \
                   --def $(FINAL_DEF) --out $(2)

$(HANDOFF_PREFIX)_grid.rpt: $(HANDOFF_PREFIX).gds $(FINAL_DEF) flow/handoff_reports.py FORCE
	@$(call handoff_grid,$(SIGNOFF_OUT)/report.json,$(DENSITY_REPORT),$@)

# Spare cells with type and place, for the next metal-only change
$(HANDOFF_PREFIX)_spares.txt: $(FINAL_DEF) flow/spare_list.py
	@mkdir -p $(@D)
	python3 flow/spare_list.py $(FINAL_DEF) $@ $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))

$(HANDOFF_PREFIX)_idle_power.rpt: $(FINAL_DEF) flow/handoff_reports.py FORCE
	@$(call handoff_idle,$(IDLE_REPORT),$@)

# Each stale or missing report must stop the hand-off for its own reason.
HANDOFF_FAULTS  ?= $(CHECK_DIR)/faults/handoff

.PHONY: check_faults_handoff
check_faults_handoff: $(HANDOFF_PREFIX).gds
	@mkdir -p $(HANDOFF_FAULTS)
	@python3 tests/cases/stale_handoff.py redone_layout $(SIGNOFF_OUT)/report.json \
	    $(HANDOFF_FAULTS)/report.json --def $(FINAL_DEF)
	@if $(call handoff_grid,$(HANDOFF_FAULTS)/report.json,$(DENSITY_REPORT),$(HANDOFF_FAULTS)/redone_layout.rpt) \
	        > $(HANDOFF_FAULTS)/redone_layout.log; then \
	    echo "redone layout: not caught"; exit 1; \
	fi; \
	grep 'not the layout that the sign-off run judged' $(HANDOFF_FAULTS)/redone_layout.log \
	    || { cat $(HANDOFF_FAULTS)/redone_layout.log; echo "redone layout: other reason"; exit 1; }
	@python3 tests/cases/stale_handoff.py old_report $(DENSITY_REPORT) \
	    $(HANDOFF_FAULTS)/current_density.rpt --def $(FINAL_DEF)
	@if $(call handoff_grid,$(SIGNOFF_OUT)/report.json,$(HANDOFF_FAULTS)/current_density.rpt,$(HANDOFF_FAULTS)/old_density.rpt) \
	        > $(HANDOFF_FAULTS)/old_density.log; then \
	    echo "old current-density report: not caught"; exit 1; \
	fi; \
	grep 'is older than' $(HANDOFF_FAULTS)/old_density.log \
	    || { cat $(HANDOFF_FAULTS)/old_density.log; echo "old current-density report: other reason"; exit 1; }
	@python3 tests/cases/stale_handoff.py dropped_window $(IDLE_REPORT) \
	    $(HANDOFF_FAULTS)/idle_power.rpt --def $(FINAL_DEF) --window idle
	@if $(call handoff_idle,$(HANDOFF_FAULTS)/idle_power.rpt,$(HANDOFF_FAULTS)/dropped_window.rpt) \
	        > $(HANDOFF_FAULTS)/dropped_window.log; then \
	    echo "idle row missing: not caught"; exit 1; \
	fi; \
	grep 'no line for window idle' $(HANDOFF_FAULTS)/dropped_window.log \
	    || { cat $(HANDOFF_FAULTS)/dropped_window.log; echo "idle row missing: other reason"; exit 1; }
	@rm -f $(HANDOFF_FAULTS)/absent.rpt
	@if $(call handoff_idle,$(HANDOFF_FAULTS)/absent.rpt,$(HANDOFF_FAULTS)/absent_report.rpt) \
	        > $(HANDOFF_FAULTS)/absent_report.log; then \
	    echo "missing idle-power report: not caught"; exit 1; \
	fi; \
	grep 'is missing' $(HANDOFF_FAULTS)/absent_report.log \
	    || { cat $(HANDOFF_FAULTS)/absent_report.log; echo "missing idle-power report: other reason"; exit 1; }
	@cp doc/layout_routed.png $(HANDOFF_FAULTS)/old_picture.png
	@python3 flow/picture_stamp.py stamp $(HANDOFF_FAULTS)/old_picture.png $(FLOW_DIR)/final.v > /dev/null
	@if python3 flow/picture_stamp.py check $(HANDOFF_FAULTS)/old_picture.png $(FINAL_DEF) \
	        > $(HANDOFF_FAULTS)/old_picture.log 2>&1; then \
	    echo "picture of another layout: not caught"; exit 1; \
	fi; \
	grep 'drawn from another layout' $(HANDOFF_FAULTS)/old_picture.log \
	    || { cat $(HANDOFF_FAULTS)/old_picture.log; echo "picture of another layout: other reason"; exit 1; }

# Every view must exist and hold data. The manifest lists each with its
# size in bytes and its SHA-256 sum.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_COPIES) $(HANDOFF_LAYOUT) $(HANDOFF_SDCS) $(HANDOFF_MODELS) $(HANDOFF_REPORTS)
	@rm -f $@
	@for view in $^; do \
	    [ -s $$view ] || { echo "hand-off: $$view is missing or empty"; exit 1; }; \
	done
	@cd $(HANDOFF_DIR) && for view in $(patsubst $(HANDOFF_DIR)/%,%,$^); do \
	    printf '%-44s %12s  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	done > $(@F).new && mv $(@F).new $(@F)
	@cat $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

picture: doc/layout_routed.png

# The picture names its generator and the SHA-256 sum of the DEF that it
# shows, and the hand-off stops while the committed picture shows another
# layout, so each release commits the picture of its own layout.
doc/layout_routed.png: $(FINAL_DEF) flow/picture.tcl flow/picture_stamp.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	python3 flow/picture_stamp.py stamp $@ $(FINAL_DEF)

.PHONY: check_picture
check_picture: $(FINAL_DEF)
	@python3 flow/picture_stamp.py check doc/layout_routed.png $(FINAL_DEF)


clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(SIM_DIR) $(HANDOFF_DIR)
