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
SYNTH_NETLIST   := $(SYNTH_DIR)/$(DESIGN).v

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# The views are those that sign-off reads: the flow platform's where it
# has them, and the kit's own for the two-port SRAM, which it lacks.
KIT             := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2

TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LEF_FILES       := $(TECH_LEF) $(STDCELL_LEF) \
                   $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                   $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                   $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                   $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

SLOW_LIBS       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

include tools/tools.mk

export DESIGN SYNTH_DIR FLOW_DIR RTL_LIST FUNC_SDC SHIFT_SDC SYNTH_NETLIST
export TECH_LEF STDCELL_LEF LEF_FILES SLOW_LIBS PLATFORM_DIR SIGNOFF_SDC_DIR THREADS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn global_place place timing picture clean FORCE

all: place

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

RTL_FILES        = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
SDC_FILES        = $(sort $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(dir $(FUNC_SDC))*.sdc))
FLOW_COMMON     := flow/common.tcl flow/settings.tcl tools/tools.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.inputs: FORCE
	$(call stamp,$@,$(RTL_LIST) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SLOW_LIBS))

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

$(FLOW_DIR)/1_floorplan.inputs: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(LEF_FILES))

$(FLOW_DIR)/2_scan.inputs: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/1_floorplan.inputs flow/scan_swap.tcl $(FLOW_COMMON))

$(FLOW_DIR)/3_pdn.inputs: $(FLOW_DIR)/2_scan.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/2_scan.inputs flow/pdn.tcl $(FLOW_COMMON))

$(FLOW_DIR)/4_global_place.inputs: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/3_pdn.inputs $(SDC_FILES) flow/global_place.tcl $(FLOW_COMMON))

$(FLOW_DIR)/5_place.inputs: $(FLOW_DIR)/4_global_place.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/4_global_place.inputs flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))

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

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------

timing: $(FLOW_DIR)/reports/5_place_timing.done

$(FLOW_DIR)/reports/5_place_timing.inputs: $(FLOW_DIR)/5_place.odb FORCE
	$(call stamp,$@,$(FLOW_DIR)/5_place.inputs flow/report_timing.tcl $(FLOW_COMMON))

$(FLOW_DIR)/reports/5_place_timing.done: $(FLOW_DIR)/reports/5_place_timing.inputs
	MODE=func $(call run_layout,flow/report_timing.tcl,$(LOG_DIR)/5_place_timing_func.log)
	MODE=shift $(call run_layout,flow/report_timing.tcl,$(LOG_DIR)/5_place_timing_shift.log)
	@cat $(FLOW_DIR)/reports/5_place_func_summary.rpt $(FLOW_DIR)/reports/5_place_shift_summary.rpt
	@touch $@

picture: doc/layout_placed.png

doc/layout_placed.png: $(FLOW_DIR)/5_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/5_place.def PICTURE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
