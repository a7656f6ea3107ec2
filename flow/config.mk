export DESIGN_NAME = dst_chip
export DESIGN_NICKNAME = dst_chip
export PLATFORM = ihp-sg13g2

# the including makefile passes DST_ROOT, DST_BUILD and VERILOG_FILES
export SDC_FILE = $(DST_ROOT)/flow/dst_chip_flow.sdc
export DST_SDC_DIR = $(DST_ROOT)/sdc

# libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
# Liberty of every corner from the kit, set by flow/flow.mk on the flow's command line
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 9841.9
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
# the outline is sized without the synthesis buffers, so the floorplan removes them
export REMOVE_ABC_BUFFERS = 1
# abc would take input pads for buffers
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*

# floorplan
-include $(DST_BUILD)/outline.mk
export FOOTPRINT_TCL = $(DST_ROOT)/flow/pad_ring.tcl
export MAKE_TRACKS = $(DST_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(DST_ROOT)/flow/fastroute.tcl
export LAYER_PARASITICS_FILE = $(DST_ROOT)/flow/parasitics.tcl
export PRE_FLOORPLAN_TCL = $(DST_ROOT)/flow/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(DST_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DST_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(DST_ROOT)/flow/rows.tcl
export PDN_TCL = $(DST_ROOT)/flow/pdn.tcl
export MACRO_HALO_UM = 10
export KEEPOUT_UM = 250

# placement
# sign-off's slow corner takes extracted capacitance 1.12 times, so repair keeps 1 - 1/1.12
# of the load and slew limits in hand
export CAP_MARGIN = 11
export SLEW_MARGIN = 11
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(DST_ROOT)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DST_ROOT)/flow/detail_place.tcl
export SCAN_CHAINS = 8
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
