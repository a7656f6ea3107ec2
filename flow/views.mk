# hand-off views, each built from the final database and the files that sign-off judged; the
# stage hash and the ORFS variables come from flow.mk and backend.mk

VIEW = $(VIEWS_DIR)/dst_chip
VIEW_MODES = func shift capture mbist
VIEW_MACROS = $(notdir $(OUTLINE_LEFS:.lef=))
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_CDL = $(KIT_REF)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(KIT_REF)/sg13g2_io/cdl/sg13g2_io.cdl \
    $(foreach m,$(VIEW_MACROS),$(KIT_REF)/sg13g2_sram/cdl/$(m).cdl)

# capacitance of the corners against the nominal extraction, as sign-off scales it
RC_SCALE_max = 1.12
RC_SCALE_min = 0.88

VIEWS_INPUTS = $(DST_BUILD)/final.odb $(DST_BUILD)/final.sdc $(DST_BUILD)/final.gds $(DST_BUILD)/final.v \
    $(DST_ROOT)/flow/config.mk $(DST_ROOT)/flow/views.mk $(DST_ROOT)/flow/lvs_netlist.tcl $(DST_ROOT)/flow/views_netlist.tcl \
    $(DST_ROOT)/flow/extract_spef.tcl $(DST_ROOT)/scripts/spef_scale.sh $(DST_ROOT)/scripts/scan_map.tcl \
    $(DST_ROOT)/scripts/scan_trace.tcl $(DST_ROOT)/flow/scan_util.tcl $(DST_ROOT)/sdc/dst_chip_common.sdc \
    $(foreach mode,$(VIEW_MODES),$(DST_ROOT)/sdc/dst_chip_$(mode).sdc) $(KIT_CDL) $(KIT_RCX_RULES) $(KIT_LIB_FILES)
VIEWS_SETTINGS = $(VIEW_MODES) max=$(RC_SCALE_max) min=$(RC_SCALE_min) $(KIT_LIB_SETTINGS)

VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_lvs.cdl $(VIEW)_nom.spef $(VIEW)_scan_map.json \
    $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc)

.PHONY: views views-gds views-abstract views-netlist views-lvs views-spef views-sdc views-map
views: $(VIEW_FILES)
views-gds: $(VIEW).gds
views-abstract: $(VIEW).lef
views-netlist: $(VIEW).v
views-lvs: $(VIEW)_lvs.cdl
views-spef: $(VIEW)_nom.spef
views-sdc: $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc)
views-map: $(VIEW)_scan_map.json

$(DST_BUILD)/views.hash: $(DST_BUILD)/final.gds dst-force
	$(call backend_hash,$(VIEWS_INPUTS),$(VIEWS_SETTINGS))

$(VIEW).gds: $(DST_BUILD)/views.hash
	mkdir -p $(VIEWS_DIR)
	cp $(DST_BUILD)/final.gds $@.new
	mv $@.new $@

$(VIEW).v: $(DST_BUILD)/views.hash
	mkdir -p $(VIEWS_DIR)
	DST_ODB=$(DST_BUILD)/final.odb DST_NETLIST=$@.new $(OPENROAD) -exit -no_init $(DST_ROOT)/flow/views_netlist.tcl
	mv $@.new $@

$(VIEW)_lvs.cdl: $(DST_BUILD)/views.hash
	mkdir -p $(VIEWS_DIR)
	DST_ODB=$(DST_BUILD)/final.odb DST_CDL_MASTERS="$(KIT_CDL)" DST_LVS_NETLIST=$@.new \
	    $(OPENROAD) -exit -no_init $(DST_ROOT)/flow/lvs_netlist.tcl
	mv $@.new $@

# one extraction at nominal RC; the maximum and minimum views differ only in their
# capacitance unit
$(VIEW)_nom.spef: $(DST_BUILD)/views.hash
	mkdir -p $(VIEWS_DIR)
	DST_ODB=$(DST_BUILD)/final.odb DST_RCX_RULES=$(KIT_RCX_RULES) DST_SPEF=$@.new \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(DST_ROOT)/flow/extract_spef.tcl
	for corner in max:$(RC_SCALE_max) min:$(RC_SCALE_min); do \
	    rc=$${corner%%:*}; scale=$${corner#*:}; \
	    $(DST_ROOT)/scripts/spef_scale.sh $@.new $$scale $(VIEW)_$$rc.spef || exit 1; \
	done
	mv $@.new $@

$(VIEW)_max.spef $(VIEW)_min.spef: $(VIEW)_nom.spef

# LEF and Liberty, timed with the Liberty of sign-off. Each corner is written in a session
# of its own, since with several corners loaded the fast view takes the slow
# clock-to-output, and each reads the SPEF of its own RC corner.
$(VIEW).lef: $(DST_BUILD)/views.hash $(VIEW)_nom.spef
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/dst_chip*.lib $(ORFS_RESULTS)/dst_chip.lef
	cp $(DST_BUILD)/final.odb $(ORFS_RESULTS)/6_final.odb
	cp $(DST_BUILD)/final.sdc $(ORFS_RESULTS)/6_final.sdc
	cp $(VIEW)_max.spef $(ORFS_RESULTS)/6_final.spef
	$(ORFS) CORNERS=slow do-generate_abstract
	cp $(VIEW)_nom.spef $(ORFS_RESULTS)/6_final.spef
	$(ORFS) CORNERS=typ do-generate_abstract
	cp $(VIEW)_min.spef $(ORFS_RESULTS)/6_final.spef
	$(ORFS) CORNERS=fast do-generate_abstract
	cp $(ORFS_RESULTS)/dst_chip_slow.lib $(ORFS_RESULTS)/dst_chip_typ.lib $(ORFS_RESULTS)/dst_chip_fast.lib $(VIEWS_DIR)/
	cp $(ORFS_RESULTS)/dst_chip.lef $@

$(VIEW)_slow.lib $(VIEW)_typ.lib $(VIEW)_fast.lib: $(VIEW).lef

# each mode as sign-off reads it, with the shared constraints in line; a mode file that
# holds more than its mode and the source line stops the copy, since that would be lost
# the mode files leave the clocks ideal because sign-off propagates them itself, so each
# view ends by propagating every clock, as the routed netlist and its SPEF are timed
$(VIEW)_%.sdc: $(DST_BUILD)/views.hash
	mkdir -p $(VIEWS_DIR)
	printf '%s\n' 'set dst_mode $*' 'source [file join [file dirname [info script]] dst_chip_common.sdc]' | \
	    cmp -s - $(DST_ROOT)/sdc/dst_chip_$*.sdc || { echo "sdc/dst_chip_$*.sdc is not a mode and a source line"; exit 1; }
	{ echo 'set dst_mode $*'; cat $(DST_ROOT)/sdc/dst_chip_common.sdc; echo; echo 'set_propagated_clock [all_clocks]'; } > $@.new
	mv $@.new $@

# chain and pin map, as JSON for the tester and as tables
$(VIEW)_scan_map.json: $(DST_BUILD)/views.hash
	mkdir -p $(VIEWS_DIR)
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb DST_SCAN_MAP=$@.new DST_SCAN_TABLES=$(VIEW) \
	    $(OPENROAD) -exit -no_init scripts/scan_map.tcl
	mv $@.new $@

$(VIEW)_chains.csv $(VIEW)_pins.csv $(VIEW)_scan_map.txt: $(VIEW)_scan_map.json
