# A stage runs again when the content of its inputs changes: each stage keeps a hash of its
# inputs in build/dst_chip/STAGE.hash, rewritten only when the hash differs.

DST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DST_BUILD ?= $(DST_ROOT)/build/dst_chip
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
OPENROAD ?= openroad

# rtl from the design description, without simulation models of kit cells
DST_RTL ?= $(shell cd $(DST_ROOT) && $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if f.startswith("rtl/") and f.endswith(".v")))')
DST_RTL_PATHS = $(foreach f,$(DST_RTL),$(if $(filter /%,$(f)),$(f),$(DST_ROOT)/$(f)))

# standard cells, pads and SRAMs timed with the kit's own Liberty in every stage, synthesis
# and repair included, since sign-off times with these files
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
    RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
kit_libs = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(2).lib \
    $(foreach m,$(KIT_MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(m)_$(3).lib)
KIT_SLOW_LIBS = $(call kit_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
KIT_TYP_LIBS = $(call kit_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
KIT_FAST_LIBS = $(call kit_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
KIT_LIB_FILES = $(KIT_SLOW_LIBS) $(KIT_TYP_LIBS) $(KIT_FAST_LIBS)
KIT_LIB_SETTINGS = SLOW_LIB_FILES="$(KIT_SLOW_LIBS)" TYP_LIB_FILES="$(KIT_TYP_LIBS)" FAST_LIB_FILES="$(KIT_FAST_LIBS)"

ORFS_WORK = $(DST_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/dst_chip/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(DST_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
       DST_ROOT=$(DST_ROOT) DST_BUILD=$(DST_BUILD) NUM_CORES=$(NUM_CORES) \
       VERILOG_FILES="$(DST_RTL_PATHS)" $(KIT_LIB_SETTINGS)

SDC_INPUTS = $(DST_ROOT)/flow/dst_chip_flow.sdc $(DST_ROOT)/sdc/dst_chip_common.sdc
SYNTH_INPUTS = $(DST_ROOT)/flow/flow.mk $(DST_RTL_PATHS) $(DST_ROOT)/flow/config.mk $(SDC_INPUTS) $(KIT_LIB_FILES)
FLOORPLAN_INPUTS = $(DST_ROOT)/flow/flow.mk $(KIT_LIB_FILES) $(DST_BUILD)/synth.odb $(DST_ROOT)/flow/parasitics.tcl $(DST_ROOT)/scripts/outline.py $(DST_ROOT)/flow/config.mk $(SDC_INPUTS) \
    $(addprefix $(DST_ROOT)/flow/,floorplan_pre.tcl pad_ring.tcl tracks.tcl fastroute.tcl scan_util.tcl scan_replace.tcl \
    macros.tcl rows.tcl pdn.tcl supplies.tcl)
PLACE_INPUTS = $(DST_ROOT)/flow/flow.mk $(KIT_LIB_FILES) $(DST_BUILD)/floorplan.odb $(DST_ROOT)/flow/parasitics.tcl $(DST_ROOT)/flow/config.mk $(SDC_INPUTS) \
    $(addprefix $(DST_ROOT)/flow/,scan_util.tcl global_place.tcl scan_stitch.tcl spares.tcl free_sites.tcl \
    revision_place.tcl decap.tcl supplies.tcl detail_place.tcl) $(DST_ROOT)/scripts/decap_report.tcl

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OUTLINE_LIBERTY = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
OUTLINE_LEFS = $(foreach m,$(KIT_MACROS),$(SRAM_DIR)/lef/$(m).lef)

.PHONY: synth floorplan place dst-force
synth: $(DST_BUILD)/synth.odb
floorplan: $(DST_BUILD)/floorplan.odb
place: $(DST_BUILD)/place.odb

$(DST_BUILD)/%.hash: dst-force
	@mkdir -p $(@D)
	@sha256sum $(sort $($(shell echo $* | tr a-z A-Z)_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# the stage before is brought up to date ahead of the hash that reads it
$(DST_BUILD)/floorplan.hash: | $(DST_BUILD)/synth.odb
$(DST_BUILD)/place.hash: | $(DST_BUILD)/floorplan.odb

$(DST_BUILD)/synth.odb: $(DST_BUILD)/synth.hash
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(DST_BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.sdc $(DST_BUILD)/synth.sdc
	cp $(ORFS_RESULTS)/1_synth.odb $@

# the outline is fixed; the synthesized netlist less its buffers, which the floorplan removes, must fill it to 54%
$(DST_BUILD)/floorplan.odb: $(DST_BUILD)/floorplan.hash
	$(PYTHON) $(DST_ROOT)/scripts/outline.py $(DST_BUILD)/synth.v --liberty $(OUTLINE_LIBERTY) \
	    --lef $(OUTLINE_LEFS) --output $(DST_BUILD)/outline.mk
	rm -f $(ORFS_RESULTS)/2_*
	$(ORFS) do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(DST_BUILD)/floorplan.sdc
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

$(DST_BUILD)/place.odb: $(DST_BUILD)/place.hash
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@

PLACED_ODB = $(DST_BUILD)/place.odb
CHECK_FLOORPLAN = cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/place.odb DST_FLOORPLAN_ODB=$(DST_BUILD)/floorplan.odb \
    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
