# Release 1.2 is a metal-only revision of release 1.1. The base is 1.1's final database
# and GDS, built by 1.1's own Makefile from the files of its commit at the thread count
# that built it. Its fingerprint is checked, the patch is applied to it, and only metal
# and via layers are written again.

BASE_COMMIT = 7dff023d9e4ccd78bddbb10fe95c8c61398ee006
BASE_CORES = 8
BASE_SRC = $(DST_ROOT)/build/base/src
BASE_BUILD = $(BASE_SRC)/build/dst_chip
BASE_FINGERPRINT = $(DST_ROOT)/flow/fingerprint_1_1.txt

# the base's make must not see this make's command line
BASE_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
    $(MAKE) --no-print-directory -C $(BASE_SRC) NUM_CORES=$(BASE_CORES)

# standard cells, pads and SRAMs timed with the kit's own Liberty, as at sign-off
KIT_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
    RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
kit_libs = $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(2).lib \
    $(foreach m,$(KIT_MACROS),$(KIT_LIB)/sg13g2_sram/lib/$(m)_$(3).lib)
KIT_LIB_SETTINGS = \
    SLOW_LIB_FILES="$(call kit_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)" \
    TYP_LIB_FILES="$(call kit_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)" \
    FAST_LIB_FILES="$(call kit_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)"

# settings go into a stage's hash beside its input files, written when the recipe is
# expanded, so the build folder must exist before
$(shell mkdir -p $(DST_BUILD))
define backend_hash
	@mkdir -p $(@D)
	$(file >$(@:.hash=.settings),$(2))
	@sha256sum $(sort $(1)) $(@:.hash=.settings) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@:.hash=)) inputs changed"; fi
endef

# base
$(BASE_SRC)/Makefile:
	@git -C $(DST_ROOT) cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { \
	    echo "release 1.1 (commit $(BASE_COMMIT)) is not in this checkout, so the base cannot be built: fetch the full history"; exit 1; }
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	git -C $(DST_ROOT) archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)

.PHONY: base base-place
base-place: $(BASE_SRC)/Makefile
	$(BASE_MAKE) place

BASE_FILES = $(addprefix $(BASE_BUILD)/,final.odb final.sdc final.def final.gds place.odb floorplan.odb route.odb outline.mk)

$(DST_BUILD)/base.hash: $(BASE_SRC)/Makefile dst-force
	$(BASE_MAKE) gds
	$(call backend_hash,$(BASE_FILES),$(BASE_COMMIT) $(BASE_CORES))

base: $(DST_BUILD)/base.hash

# a rebuilt base that is not release 1.1 stops here
FINGERPRINT_INPUTS = $(BASE_FILES) $(BASE_FINGERPRINT) \
    $(addprefix $(DST_ROOT)/scripts/,fingerprint.py fingerprint.tcl gds_digest.py)
$(DST_BUILD)/fingerprint.hash: $(DST_BUILD)/base.hash dst-force
	$(call backend_hash,$(FINGERPRINT_INPUTS),)

$(DST_BUILD)/fingerprint.ok: $(DST_BUILD)/fingerprint.hash
	rm -f $@
	cd $(DST_ROOT) && OPENROAD=$(OPENROAD) $(PYTHON_EXE) scripts/fingerprint.py --compare $(BASE_FINGERPRINT) \
	    --odb $(BASE_BUILD)/final.odb --gds $(BASE_BUILD)/final.gds
	touch $@

# new RTL through the base's own synthesis
SYNTH_BUILD = $(DST_ROOT)/build/synth
$(DST_BUILD)/synth.hash: $(BASE_SRC)/Makefile dst-force
	$(call backend_hash,$(DST_RTL_PATHS) $(BASE_SRC)/flow/flow.mk $(BASE_SRC)/flow/config.mk,)

$(DST_BUILD)/synth.v: $(DST_BUILD)/synth.hash
	$(BASE_MAKE) synth DST_BUILD=$(SYNTH_BUILD) DST_RTL="$(DST_RTL_PATHS)"
	cp $(SYNTH_BUILD)/synth.v $@

# the patch on the base's final database, routed with every other net held
PATCH_ROUTE_ITERATIONS = 20
PATCH_SETTINGS = $(KIT_LIB_SETTINGS) \
    CORNERS="slow typ fast" \
    DST_PATCH=$(DST_ROOT)/flow/patch_rev2.tcl \
    DST_ROUTE_ITERATIONS=$(PATCH_ROUTE_ITERATIONS)
PATCH_INPUTS = $(BASE_BUILD)/final.odb $(BASE_BUILD)/final.sdc $(BASE_BUILD)/outline.mk \
    $(addprefix $(DST_ROOT)/flow/,config.mk metal_eco.tcl metal_route.tcl metal_splice.tcl patch_util.tcl patch_rev2.tcl \
    wire_order.tcl fastroute.tcl)

$(DST_BUILD)/patch.hash: $(DST_BUILD)/fingerprint.ok dst-force
	$(call backend_hash,$(PATCH_INPUTS),$(PATCH_SETTINGS))

$(DST_BUILD)/final.odb: $(DST_BUILD)/patch.hash
	cp $(BASE_BUILD)/outline.mk $(DST_BUILD)/outline.mk
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/6_*
	cp $(BASE_BUILD)/final.odb $(ORFS_RESULTS)/6_base.odb
	cp $(BASE_BUILD)/final.sdc $(ORFS_RESULTS)/6_base.sdc
	$(ORFS) $(PATCH_SETTINGS) RUN_SCRIPT=$(DST_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_patch_edit run
	test -s $(ORFS_RESULTS)/6_patched.def
	$(ORFS) $(PATCH_SETTINGS) RUN_SCRIPT=$(DST_ROOT)/flow/metal_route.tcl RUN_LOG_NAME_STEM=6_patch_route run
	test -s $(ORFS_RESULTS)/6_scratch.odb
	$(ORFS) $(PATCH_SETTINGS) RUN_SCRIPT=$(DST_ROOT)/flow/metal_splice.tcl RUN_LOG_NAME_STEM=6_patch_splice run
	test -s $(ORFS_RESULTS)/6_patch.v
	cp $(BASE_BUILD)/final.sdc $(DST_BUILD)/final.sdc
	cp $(ORFS_RESULTS)/6_patch.def $(DST_BUILD)/final.def
	cp $(ORFS_RESULTS)/6_patch.v $(DST_BUILD)/final.v
	cp $(ORFS_RESULTS)/6_patch.spef $(DST_BUILD)/final.spef
	cp $(ORFS_RESULTS)/6_patch_spares.csv $(DST_BUILD)/patch_spares.csv
	cp $(ORFS_RESULTS)/6_patch_nets.txt $(DST_BUILD)/patch_nets.txt
	cp $(ORFS_RESULTS)/6_patch.odb $@

$(DST_BUILD)/final.sdc $(DST_BUILD)/final.def $(DST_BUILD)/final.v $(DST_BUILD)/final.spef: $(DST_BUILD)/final.odb
$(DST_BUILD)/patch_spares.csv $(DST_BUILD)/patch_nets.txt $(DST_BUILD)/outline.mk: $(DST_BUILD)/final.odb

.PHONY: patch finish gds
patch finish: $(DST_BUILD)/final.odb
gds: $(DST_BUILD)/final.gds

# Stream out, then seal ring and fill as the base had them; the fill on Activ and GatPoly
# is the base's own, and the metal fill is made again around the new wires. The stream-out
# merges same-named subcells of the two 2P SRAM files, which gives each 2P master 256
# Metal2 labels that its kit cell lacks; kit_labels.py gives those masters their own copies
# of the merged cells with the kit's labels and fails if any drawn shape changes
KLAYOUT ?= klayout
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
dst_outline = $(shell sed -n 's/^export $(1) *= *//p' $(DST_BUILD)/outline.mk)
KEEPOUT_UM ?= $(shell sed -n 's/^export KEEPOUT_UM *= *//p' $(DST_ROOT)/flow/config.mk)
SEAL_FILL_SETTINGS = -rd keepout=$(KEEPOUT_UM) -rd core="$(call dst_outline,CORE_AREA)" \
    -rd die="$(call dst_outline,DIE_AREA)"
GDS_INPUTS = $(DST_BUILD)/final.odb $(DST_BUILD)/final.def $(BASE_BUILD)/final.gds $(DST_ROOT)/flow/config.mk \
    $(DST_ROOT)/scripts/seal_fill.py $(DST_ROOT)/scripts/kit_labels.py $(DST_ROOT)/scripts/gds_digest.py $(KIT_MASTER_GDS)

$(DST_BUILD)/gds.hash: $(DST_BUILD)/final.odb dst-force
	$(call backend_hash,$(GDS_INPUTS),$(SEAL_FILL_SETTINGS))

$(DST_BUILD)/final.gds: $(DST_BUILD)/gds.hash
	cp $(DST_BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	$(ORFS) do-gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(DST_ROOT)/scripts/seal_fill.py \
	    -rd input=$(ORFS_RESULTS)/6_final.gds -rd output=$@.new -rd top=dst_chip -rd base=$(BASE_BUILD)/final.gds \
	    $(SEAL_FILL_SETTINGS) > $(DST_BUILD)/seal_fill.log 2>&1 || (tail -20 $(DST_BUILD)/seal_fill.log; exit 1)
	cd $(DST_ROOT) && $(PYTHON_EXE) scripts/kit_labels.py $@.new $@.labelled.gds $(KIT_MASTER_GDS) --top dst_chip
	rm $@.new
	mv $@.labelled.gds $@
