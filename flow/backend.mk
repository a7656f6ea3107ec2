# each stage keeps a hash of its input files and its settings in build/dst_chip/STAGE.hash,
# so it runs again when their content changes, whatever the file dates.

VIEWS_DIR = $(DST_BUILD)/views
KLAYOUT ?= klayout
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# settings shared by the repairs after the tree and at global route; the hold margin covers
# the 70 ps by which extracted fast-corner hold read worse than the flow's estimate
REPAIR_SETTINGS = \
    HOLD_SLACK_MARGIN=0.12 \
    SETUP_SLACK_MARGIN=0.0 \
    SKIP_LAST_GASP=1

# clock tree. The kit's fanout limit of 8 binds the clock too, so a leaf drives 8 sinks at
# most. At the typical corner an sg13g2_buf_4 reaches 120 ps of slew (sign-off's clock limit
# is 150 ps) at 0.107 pF, which leaves 85 fF, about 590 um of clock wire, beside eight clock
# pins. Eight sinks within 100 um need about 400 um, and the rest covers legalization, so a
# leaf cluster spans 100 um. An sg13g2_buf_2 would allow 55 um, barely the span of eight
# registers here. The trunk is sg13g2_buf_16 with a buffer every 200 um, whose wire adds
# under 20 ps. Left to itself the tree builder takes sg13g2_buf_16 for every level and leaf.
CTS_SETTINGS = $(REPAIR_SETTINGS) \
    CTS_ARGS="-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 -sink_clustering_buffer sg13g2_buf_4 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -distance_between_buffers 200 -repair_clock_nets" \
    SKIP_CTS_REPAIR_TIMING=1 \
    POST_CTS_TCL=$(DST_ROOT)/flow/cts.tcl \
    DST_FLOW_SDC=$(DST_ROOT)/flow/dst_chip_flow.sdc

GRT_SETTINGS = $(REPAIR_SETTINGS) \
    SKIP_INCREMENTAL_REPAIR=1 \
    SKIP_REPORT_METRICS=1 \
    PRE_GLOBAL_ROUTE_TCL=$(DST_ROOT)/flow/grt.tcl \
    POST_GLOBAL_ROUTE_TCL=$(DST_ROOT)/flow/grt_antenna.tcl \
    SKIP_ANTENNA_REPAIR=1 \
    GLOBAL_ROUTE_ARGS="-congestion_iterations 50 -congestion_report_iter_step 10 -verbose"

# decap cells break M1.b, so plain fill cells only; they go in after routing, because the
# antenna diodes of the last repair need free sites, and again after the ECO
DST_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROUTE_SETTINGS = \
    SKIP_REPORT_METRICS=1 \
    FILL_CELLS="$(DST_FILL_CELLS)" \
    MAX_REPAIR_ANTENNAS_ITER_DRT=3 \
    DETAILED_ROUTE_END_ITERATION=64

# the ECO on the routed database sees every corner's limits, and repairs hold to a small
# margin only, since extracted parasitics leave nothing to estimate
ECO_SETTINGS = \
    CORNERS="slow typ fast" \
    DST_ECO_HOLD_MARGIN=0.03 \
    FILL_CELLS="$(DST_FILL_CELLS)"

# supply drop is judged at sign-off from the real pads, so the flow's own analysis is left out
FINISH_SETTINGS = \
    PWR_NETS_VOLTAGES= \
    GND_NETS_VOLTAGES=

# keep-out at the core's north-east corner, as the floorplan cuts it. The outline is read
# when the recipe runs, because outline.mk does not exist yet when make starts on a clean
# build
dst_outline = $(shell sed -n 's/^export $(1) *= *//p' $(DST_BUILD)/outline.mk)
KEEPOUT_UM ?= $(shell sed -n 's/^export KEEPOUT_UM *= *//p' $(DST_ROOT)/flow/config.mk)
SEAL_FILL_SETTINGS = -rd keepout=$(KEEPOUT_UM) -rd core="$(call dst_outline,CORE_AREA)" \
    -rd die="$(call dst_outline,DIE_AREA)"

CTS_INPUTS = $(KIT_LIB_FILES) $(DST_BUILD)/place.odb $(DST_BUILD)/floorplan.sdc $(SDC_INPUTS) \
    $(addprefix $(DST_ROOT)/flow/,config.mk parasitics.tcl figures.tcl scan_util.tcl clock_util.tcl cts.tcl)
GRT_INPUTS = $(KIT_LIB_FILES) $(DST_BUILD)/cts.odb $(DST_BUILD)/cts.sdc \
    $(addprefix $(DST_ROOT)/flow/,config.mk parasitics.tcl figures.tcl grt.tcl grt_antenna.tcl)
ROUTE_INPUTS = $(KIT_LIB_FILES) $(DST_BUILD)/grt.odb $(DST_BUILD)/grt.sdc \
    $(DST_ROOT)/flow/config.mk $(DST_ROOT)/flow/parasitics.tcl
ECO_INPUTS = $(KIT_LIB_FILES) $(DST_BUILD)/route.odb $(DST_BUILD)/route.sdc \
    $(addprefix $(DST_ROOT)/flow/,config.mk parasitics.tcl fastroute.tcl figures.tcl eco_extract.tcl eco.tcl extract.tcl supplies.tcl wire_order.tcl)
FINISH_INPUTS = $(KIT_LIB_FILES) $(DST_BUILD)/eco.odb $(DST_BUILD)/eco.sdc \
    $(addprefix $(DST_ROOT)/flow/,config.mk parasitics.tcl)
GDS_INPUTS = $(DST_BUILD)/final.odb $(DST_BUILD)/final.def $(DST_ROOT)/flow/config.mk \
    $(DST_ROOT)/scripts/seal_fill.py $(DST_ROOT)/scripts/kit_labels.py $(DST_ROOT)/scripts/gds_digest.py $(KIT_MASTER_GDS)
.PHONY: cts grt route eco finish gds
cts: $(DST_BUILD)/cts.odb
grt: $(DST_BUILD)/grt.odb
route: $(DST_BUILD)/route.odb
eco: $(DST_BUILD)/eco.odb
finish: $(DST_BUILD)/final.odb
gds: $(DST_BUILD)/final.gds

# the settings go into the hash beside the files, through a file of their own
define backend_hash
	@mkdir -p $(@D)
	$(file >$(@:.hash=.settings),$(2))
	@sha256sum $(sort $(1)) $(@:.hash=.settings) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@:.hash=)) inputs changed"; fi
endef

$(DST_BUILD)/cts.hash: $(DST_BUILD)/place.odb dst-force
	$(call backend_hash,$(CTS_INPUTS),$(CTS_SETTINGS))
$(DST_BUILD)/grt.hash: $(DST_BUILD)/cts.odb dst-force
	$(call backend_hash,$(GRT_INPUTS),$(GRT_SETTINGS))
$(DST_BUILD)/route.hash: $(DST_BUILD)/grt.odb dst-force
	$(call backend_hash,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))
$(DST_BUILD)/eco.hash: $(DST_BUILD)/route.odb dst-force
	$(call backend_hash,$(ECO_INPUTS),$(ECO_SETTINGS))
$(DST_BUILD)/finish.hash: $(DST_BUILD)/eco.odb dst-force
	$(call backend_hash,$(FINISH_INPUTS),$(FINISH_SETTINGS))
$(DST_BUILD)/gds.hash: $(DST_BUILD)/final.odb dst-force
	$(call backend_hash,$(GDS_INPUTS),$(SEAL_FILL_SETTINGS))

# clock tree, then the constraints again and timing repair in the hook
$(DST_BUILD)/cts.odb: $(DST_BUILD)/cts.hash
	mkdir -p $(ORFS_RESULTS)
	cp $(DST_BUILD)/place.odb $(ORFS_RESULTS)/3_place.odb
	cp $(DST_BUILD)/floorplan.sdc $(ORFS_RESULTS)/3_place.sdc
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) $(CTS_SETTINGS) do-cts
	cp $(ORFS_RESULTS)/4_cts.sdc $(DST_BUILD)/cts.sdc
	cp $(ORFS_RESULTS)/4_cts.odb $@

$(DST_BUILD)/cts.sdc: $(DST_BUILD)/cts.odb

# global route with repair, antenna diodes and the congestion report
$(DST_BUILD)/grt.odb: $(DST_BUILD)/grt.hash
	cp $(DST_BUILD)/cts.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(DST_BUILD)/cts.sdc $(ORFS_RESULTS)/4_cts.sdc
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS) $(GRT_SETTINGS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(DST_BUILD)/grt.sdc
	cp $(ORFS_RESULTS)/5_1_grt.odb $@

$(DST_BUILD)/grt.sdc: $(DST_BUILD)/grt.odb

$(DST_BUILD)/route.odb: $(DST_BUILD)/route.hash
	cp $(DST_BUILD)/grt.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(DST_BUILD)/grt.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS) $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.sdc $(DST_BUILD)/route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@

$(DST_BUILD)/route.sdc: $(DST_BUILD)/route.odb

# repair of slew, load, fanout and hold on the routed wires, then routing of what changed
$(DST_BUILD)/eco.odb: $(DST_BUILD)/eco.hash
	cp $(DST_BUILD)/route.odb $(ORFS_RESULTS)/5_route.odb
	cp $(DST_BUILD)/route.sdc $(ORFS_RESULTS)/5_route.sdc
	rm -f $(ORFS_RESULTS)/5_eco.* $(ORFS_RESULTS)/6_*
	$(ORFS) $(ECO_SETTINGS) RUN_SCRIPT=$(DST_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract run
	$(ORFS) $(ECO_SETTINGS) RUN_SCRIPT=$(DST_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	cp $(ORFS_RESULTS)/5_eco.sdc $(DST_BUILD)/eco.sdc
	cp $(ORFS_RESULTS)/5_eco.odb $@

$(DST_BUILD)/eco.sdc: $(DST_BUILD)/eco.odb

# final database, netlist, DEF and extracted parasitics
$(DST_BUILD)/final.odb: $(DST_BUILD)/finish.hash
	cp $(DST_BUILD)/eco.odb $(ORFS_RESULTS)/5_route.odb
	cp $(DST_BUILD)/eco.sdc $(ORFS_RESULTS)/5_route.sdc
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) $(FINISH_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	for ext in sdc def v spef; do cp $(ORFS_RESULTS)/6_final.$$ext $(DST_BUILD)/final.$$ext; done
	cp $(ORFS_RESULTS)/6_final.odb $@

$(DST_BUILD)/final.sdc $(DST_BUILD)/final.def $(DST_BUILD)/final.v $(DST_BUILD)/final.spef: $(DST_BUILD)/final.odb

# Stream out with the kit's cells, macros and pads, then seal ring and fill into the top
# cell. The stream-out merges same-named subcells of the two 2P SRAM files, which gives each
# 2P master 256 Metal2 labels that its kit cell lacks; kit_labels.py gives those masters
# their own copies of the merged cells with the kit's labels and fails if any drawn shape
# changes
$(DST_BUILD)/final.gds: $(DST_BUILD)/gds.hash
	cp $(DST_BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	$(ORFS) do-gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(DST_ROOT)/scripts/seal_fill.py \
	    -rd input=$(ORFS_RESULTS)/6_final.gds -rd output=$@.new -rd top=dst_chip \
	    $(SEAL_FILL_SETTINGS) > $(DST_BUILD)/seal_fill.log 2>&1 || (tail -20 $(DST_BUILD)/seal_fill.log; exit 1)
	cd $(DST_ROOT) && $(PYTHON_EXE) scripts/kit_labels.py $@.new $@.labelled.gds $(KIT_MASTER_GDS) --top dst_chip
	rm $@.new
	mv $@.labelled.gds $@
