# Inesite-DST: dst_chip
PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/dst_chip.toml
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all ci ci-flow bench early check-floorplan cases check-model unit picture clean signoff fingerprint

all: views

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include flow/idle_hold.mk

# model and test cases
cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/check_model.py

# sign-off groups used while working
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/bench

unit:
	tests/unit/run.sh build/unit

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES) --out build/signoff/early

check-floorplan: place
	$(CHECK_FLOORPLAN)

# the bench and the flow run side by side
ci: check-model power-cases check-idle-hold check-survivors survivor-cases
	$(MAKE) --no-print-directory -j2 bench ci-flow

ci-flow: check-floorplan early

# the whole sign-off on the final database, with the project's own checks beside it on
# four threads of their own; each runs whatever the other's verdict, and each miss stands
# in signoff/pending. The kit master comparison comes first, with the views
OWN_CHECKS = check-final check-routed check-spares check-decap check-revision check-keepout-gds check-ir check-scan \
    check-reset check-mbist-faults check-bondout check-unit check-views check-power-input check-gate-timing \
    check-idle-hold check-survivors check-kit-drc
OWN_CHECK_CORES = 4
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=

signoff: views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) -j $(NUM_CORES) --out build/signoff/dst_chip > $(DST_BUILD)/signoff.log 2>&1 & pid=$$!; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) NUM_CORES=$(OWN_CHECK_CORES) || status=1; \
	wait $$pid || status=1; \
	cat $(DST_BUILD)/signoff.log; \
	$(MAKE) --no-print-directory check-continuous-power || status=1; \
	exit $$status

# continuous-operation power weighs the processing window (sign-off's own run) and the input
# window before it by their cycles in a frame; the limits are those of the specification's
# section on release 1.3
POWER_INPUT_OUT = build/signoff/power_input
CONTINUOUS_POWER = $(PYTHON) scripts/continuous_power.py --max-mw 50.85 --max-process-mw 69.02
.PHONY: check-power-input check-continuous-power power-cases
check-power-input: finish
	$(SIGNOFF) run $(CONFIG) -D power_window=input --only power -j $(NUM_CORES) --out $(POWER_INPUT_OUT) \
	    > $(DST_BUILD)/power_input.log 2>&1; status=$$?; tail -n 4 $(DST_BUILD)/power_input.log; exit $$status

check-continuous-power:
	cd $(DST_ROOT) && $(CONTINUOUS_POWER) --process build/signoff/dst_chip/report.json --input $(POWER_INPUT_OUT)/report.json

# the power script on written reports: one that passes, and one each that must fail
power-cases:
	mkdir -p build
	cd $(DST_ROOT) && $(CONTINUOUS_POWER) --process tests/cases/power_process.json --input tests/cases/power_input_low.json
	cd $(DST_ROOT) && for bad in high gap failed; do \
	    ! $(CONTINUOUS_POWER) --process tests/cases/power_process.json --input tests/cases/power_input_$$bad.json \
	        > build/power_$$bad.log || exit 1; \
	done
	grep -q '^FAIL continuous power 51.60 mW is above 50.85' build/power_high.log
	grep -q '^FAIL windows do not meet' build/power_gap.log
	grep -q "^FAIL input: the power check in .* is 'fail', not pass" build/power_failed.log
	cd $(DST_ROOT) && ! $(CONTINUOUS_POWER) --process tests/cases/power_process.json --input build/no_such_report.json \
	    > build/power_missing.log
	grep -q '^FAIL input: cannot read' build/power_missing.log

# the project's own checks of the final design
CHECKS = $(DST_BUILD)/checks
SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IR_MODELS = $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach m,$(notdir $(OUTLINE_LEFS:.lef=)),$(SRAM_VERILOG)/$(m).v)
CELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: check-final check-routed check-spares check-decap check-revision check-keepout-gds check-kit-drc check-ir check-scan check-reset \
    check-mbist-faults check-bondout check-cases check-unit check-kit-masters check-views

check-final: finish
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb DST_FLOORPLAN_ODB=$(DST_BUILD)/floorplan.odb \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

check-routed: finish
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb $(OPENROAD) -exit -no_init scripts/check_routed.tcl

check-spares: finish
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb $(OPENROAD) -exit -no_init scripts/check_spares.tcl

# the unit testbenches, the register block's saturation among them
check-unit:
	tests/unit/run.sh $(CHECKS)/unit

# the fingerprint of this build, taken for a later metal-only revision to start from
FINGERPRINT = $(VIEWS_DIR)/dst_chip_fingerprint.txt
fingerprint: $(FINGERPRINT)
$(FINGERPRINT): $(DST_BUILD)/final.odb $(DST_BUILD)/final.gds
	cd $(DST_ROOT) && OPENROAD=$(OPENROAD) $(PYTHON_EXE) scripts/fingerprint.py --write $@ \
	    --odb $(DST_BUILD)/final.odb --gds $(DST_BUILD)/final.gds

# the views read back in every mode at every corner with the Liberty of sign-off: setup
# at the slow corner and hold at the fast one not negative, the Liberty and LEF readable
check-views: views
	mkdir -p $(CHECKS)
	cd $(DST_ROOT) && status=0; for mode in $(VIEW_MODES); do for corner in slow typ fast; do \
	    DST_VIEWS=$(VIEWS_DIR) DST_MODE=$$mode DST_CORNER=$$corner $(OPENROAD) -exit -no_init -threads 1 \
	        scripts/check_views.tcl > $(CHECKS)/views_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h '^views\|^FAIL' $(CHECKS)/views_$${mode}_$$corner.log; \
	done; done; exit $$status

# every pad and SRAM master of the chip GDS against the kit's GDS, run by make views and so
# ahead of sign-off
views: check-kit-masters
KIT_MASTER_GDS = $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds $(foreach m,$(VIEW_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
check-kit-masters: $(VIEW).gds
	cd $(DST_ROOT) && $(PYTHON_EXE) scripts/check_kit_masters.py $(VIEW).gds $(KIT_MASTER_GDS) --top dst_chip

# every decap cell of the placement still in the final database
check-decap: finish
	cd $(DST_ROOT) && DST_PLACED_ODB=$(DST_BUILD)/place.odb DST_ODB=$(DST_BUILD)/final.odb \
	    $(OPENROAD) -exit -no_init scripts/check_decap.tcl

# every metal-programmable bit a tie pair side by side, one output connected
check-revision: finish
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb $(OPENROAD) -exit -no_init scripts/check_revision.tcl

check-keepout-gds: gds
	cd $(DST_ROOT) && $(PYTHON_EXE) scripts/check_keepout_gds.py $(DST_BUILD)/final.gds --outline $(DST_BUILD)/outline.mk --top dst_chip

# the kit's extra and recommended rules on the fill and TopMetal2 layers of the whole chip,
# which sign-off leaves out at this size
check-kit-drc: gds
	cd $(DST_ROOT) && PYTHON_EXE=$(PYTHON_EXE) $(PYTHON_EXE) scripts/kit_drc.py $(DST_BUILD)/final.gds --out $(CHECKS)/kit_drc \
	    --threads $(NUM_CORES)

# activity of the functional peak and of the march test from the chip testbench on the rtl
$(CHECKS)/ir/sim/ir_dump: $(DST_RTL_PATHS) $(DST_ROOT)/tb/dst_chip_tb.sv $(DST_ROOT)/scripts/ir_dump_tb.sv
	mkdir -p $(CHECKS)/ir/sim
	cd $(DST_ROOT) && verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    -DFUNCTIONAL -O1 --x-initial unique --x-assign unique -j $(NUM_CORES) --build-jobs $(NUM_CORES) --Mdir $(CHECKS)/ir/sim \
	    --top-module ir_dump_tb -o ir_dump -Itb $(IR_MODELS) -v $(CELL_VERILOG)/sg13g2_stdcell.v -v $(CELL_VERILOG)/sg13g2_udp.v \
	    $(DST_RTL) tb/dst_chip_tb.sv scripts/ir_dump_tb.sv

$(CHECKS)/ir/activity/done: $(CHECKS)/ir/sim/ir_dump $(DST_ROOT)/scripts/ir_activity.py $(wildcard $(DST_ROOT)/tests/cases/workload_*.hex)
	cd $(DST_ROOT) && $(PYTHON) scripts/ir_activity.py --bench $(CHECKS)/ir/sim/ir_dump --out $(CHECKS)/ir/activity --jobs $(NUM_CORES)
	touch $@

check-ir: $(CHECKS)/ir/activity/done finish
	cd $(DST_ROOT) && status=0; for mode in func shift mbist; do \
	    DST_ODB=$(DST_BUILD)/final.odb DST_SPEF=$(DST_BUILD)/final.spef DST_IR_MODE=$$mode \
	    DST_ACTIVITY=$(CHECKS)/ir/activity DST_IR_WORK=$(CHECKS)/ir \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/ir_modes.tcl || status=1; done; exit $$status

# the chain and pin map for the test group, then a pattern through every chain of the final netlist
check-scan: finish
	mkdir -p $(CHECKS) $(VIEWS_DIR)
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb DST_SCAN_MAP=$(VIEWS_DIR)/dst_chip_scan_map.json \
	    DST_NETLIST=$(CHECKS)/scan_netlist.v $(OPENROAD) -exit -no_init scripts/scan_map.tcl
	cd $(DST_ROOT) && $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/scan_netlist.v \
	    --map $(VIEWS_DIR)/dst_chip_scan_map.json --work $(CHECKS)/scan_shift

check-reset: finish
	cd $(DST_ROOT) && $(PYTHON) scripts/reset_xcheck.py --target rtl --work $(CHECKS)/reset_xcheck_rtl
	cd $(DST_ROOT) && $(PYTHON) scripts/reset_xcheck.py --target netlist --netlist $(DST_BUILD)/final.v \
	    --work $(CHECKS)/reset_xcheck_final

# the fault test of the chip testbench on the final netlist, in Verilator
check-mbist-faults: finish
	cd $(DST_ROOT) && $(PYTHON) scripts/mbist_faults.py --netlist $(DST_BUILD)/final.v --work $(CHECKS)/mbist_faults

# the pin map view against the bond-out of release 1.0, pad by pad
check-bondout: $(VIEW)_pins.csv
	cd $(DST_ROOT) && $(PYTHON) scripts/check_bondout.py $(VIEW)_pins.csv --bondout flow/bondout_1_0.csv

# the kit's LVS deck on the GDS and LVS netlist views, with the kit's netlists of the cells,
# pads and memories
KIT_LVS_CORES = 4
.PHONY: kit-lvs
kit-lvs: $(VIEW).gds $(VIEW)_lvs.cdl
	cd $(DST_ROOT) && PYTHON_EXE=$(PYTHON_EXE) scripts/kit_lvs.sh $(VIEW).gds $(VIEW)_lvs.cdl $(CHECKS)/kit_lvs \
	    $(KIT_LVS_CORES) $(KIT_CDL)

# the kit's LVS deck with the memories and pad cells as black boxes on both sides, so that
# the standard cells and decap are compared at device level
.PHONY: kit-lvs-blackbox
kit-lvs-blackbox: $(VIEW).gds $(VIEW)_lvs.cdl
	cd $(DST_ROOT) && $(PYTHON_EXE) scripts/kit_lvs_blackbox.py --gds $(VIEW).gds --cdl $(VIEW)_lvs.cdl \
	    --out $(CHECKS)/kit_lvs_blackbox --pad-cdl $(KIT_REF)/sg13g2_io/cdl/sg13g2_io.cdl \
	    --macro-cdl $(foreach m,$(VIEW_MACROS),$(KIT_REF)/sg13g2_sram/cdl/$(m).cdl)
	cd $(DST_ROOT) && KIT_LVS_BLACK_BOXES=$(CHECKS)/kit_lvs_blackbox/black_boxes.cdl PYTHON_EXE=$(PYTHON_EXE) \
	    scripts/kit_lvs.sh $(CHECKS)/kit_lvs_blackbox/dst_chip.gds $(CHECKS)/kit_lvs_blackbox/dst_chip_lvs.cdl \
	    $(CHECKS)/kit_lvs_blackbox/run $(KIT_LVS_CORES) $(KIT_REF)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl

# each own check seen to fail on its bad input
check-cases: check-scan $(CHECKS)/ir/activity/done finish $(VIEW)_pins.csv $(VIEW).gds $(FINGERPRINT)
	mkdir -p $(CHECKS)/cases
	$(MAKE) --no-print-directory idle-hold-cases power-cases survivor-cases
	cd $(DST_ROOT) && ! DST_ODB=$(DST_BUILD)/final.odb DST_MODE=func DST_CORNER=slow DST_SPEF=$(VIEW)_max.spef \
	    DST_EXTRA_SDC=tests/cases/gate_enable_slow.sdc $(OPENROAD) -exit -no_init scripts/gate_timing.tcl \
	    > $(CHECKS)/cases/gate_enable_slow.log 2>&1
	grep -q '^FAIL .*negative slack at a clock gate enable' $(CHECKS)/cases/gate_enable_slow.log
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/place.odb DST_BAD_ODB=$(CHECKS)/cases/rotated_macro.odb \
	    $(OPENROAD) -exit -no_init tests/cases/floorplan_rotated_macro.tcl
	cd $(DST_ROOT) && ! DST_ODB=$(CHECKS)/cases/rotated_macro.odb DST_FLOORPLAN_ODB=$(DST_BUILD)/floorplan.odb \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/place.odb DST_BAD_ODB=$(CHECKS)/cases/moved_outline.odb \
	    $(OPENROAD) -exit -no_init tests/cases/floorplan_moved_outline.tcl
	cd $(DST_ROOT) && ! DST_ODB=$(CHECKS)/cases/moved_outline.odb DST_FLOORPLAN_ODB=$(DST_BUILD)/floorplan.odb \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(CHECKS)/cases/moved_outline.log
	grep -q '^FAIL die area .* differs from the fixed outline' $(CHECKS)/cases/moved_outline.log
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/place.odb DST_BAD_ODB=$(CHECKS)/cases/ring_gap.odb \
	    $(OPENROAD) -exit -no_init tests/cases/floorplan_ring_gap.tcl
	cd $(DST_ROOT) && ! DST_ODB=$(CHECKS)/cases/ring_gap.odb DST_FLOORPLAN_ODB=$(DST_BUILD)/floorplan.odb \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(CHECKS)/cases/ring_gap.log
	grep -q '^FAIL TopMetal2 spacing beside a wide line under 5 um: {3.00 um at' $(CHECKS)/cases/ring_gap.log
	cd $(DST_ROOT) && $(PYTHON_EXE) tests/cases/kit_drc_broken.py $(CHECKS)/cases/kit_drc_broken.gds
	cd $(DST_ROOT) && ! PYTHON_EXE=$(PYTHON_EXE) $(PYTHON_EXE) scripts/kit_drc.py $(CHECKS)/cases/kit_drc_broken.gds \
	    --out $(CHECKS)/cases/kit_drc --threads 2 > $(CHECKS)/cases/kit_drc.log
	grep -q '^FAIL GFil.j: ' $(CHECKS)/cases/kit_drc.log
	grep -q '^FAIL M2Fil.a1: ' $(CHECKS)/cases/kit_drc.log
	grep -q '^FAIL TM2.bR: ' $(CHECKS)/cases/kit_drc.log
	cd $(DST_ROOT) && ! $(PYTHON_EXE) scripts/check_keepout_gds.py tests/cases/keepout_metal1.gds --core "0 0 1000 1000" --keepout 250
	cd $(DST_ROOT) && $(PYTHON_EXE) scripts/check_keepout_gds.py tests/cases/keepout_clear.gds --core "0 0 1000 1000" --keepout 250
	cd $(DST_ROOT) && ! $(PYTHON_EXE) scripts/check_keepout_gds.py tests/cases/keepout_no_marker.gds --core "0 0 1000 1000" \
	    --keepout 250 > $(CHECKS)/cases/keepout_no_marker.log
	grep -q '^FAIL no-fill marker Metal3.nofill (30/23): 62500.00 um2' $(CHECKS)/cases/keepout_no_marker.log
	cd $(DST_ROOT) && $(PYTHON_EXE) tests/cases/kit_lvs_cell.py $(CHECKS)/cases/kit_lvs
	cd $(DST_ROOT) && PYTHON_EXE=$(PYTHON_EXE) scripts/kit_lvs.sh $(CHECKS)/cases/kit_lvs/dst_chip.gds \
	    $(CHECKS)/cases/kit_lvs/inverter.cdl $(CHECKS)/cases/kit_lvs/inverter 1 $(KIT_REF)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
	cd $(DST_ROOT) && ! PYTHON_EXE=$(PYTHON_EXE) scripts/kit_lvs.sh $(CHECKS)/cases/kit_lvs/dst_chip.gds \
	    $(CHECKS)/cases/kit_lvs/swapped.cdl $(CHECKS)/cases/kit_lvs/swapped 1 $(KIT_REF)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
	    > $(CHECKS)/cases/kit_lvs/swapped.log
	grep -q "^FAIL LVS, see" $(CHECKS)/cases/kit_lvs/swapped.log
	cd $(DST_ROOT) && ! DST_ODB=$(DST_BUILD)/place.odb $(OPENROAD) -exit -no_init scripts/check_routed.tcl
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/route.odb DST_BAD_ODB=$(CHECKS)/cases/hold_flood.odb \
	    $(OPENROAD) -exit -no_init tests/cases/routed_hold_flood.tcl
	cd $(DST_ROOT) && ! DST_ODB=$(CHECKS)/cases/hold_flood.odb $(OPENROAD) -exit -no_init scripts/check_routed.tcl
	cd $(DST_ROOT) && DST_BAD_ODB=$(CHECKS)/cases/scan_branch.odb $(OPENROAD) -exit -no_init tests/cases/routed_scan_branch.tcl
	cd $(DST_ROOT) && ! DST_ODB=$(CHECKS)/cases/scan_branch.odb $(OPENROAD) -exit -no_init scripts/check_routed.tcl
	cd $(DST_ROOT) && ! DST_ODB=$(DST_BUILD)/floorplan.odb $(OPENROAD) -exit -no_init scripts/check_spares.tcl \
	    > $(CHECKS)/cases/spares_none.log
	grep -q '^FAIL no spare groups' $(CHECKS)/cases/spares_none.log
	cd $(DST_ROOT) && for edit in untie remove keepout; do \
	    DST_ODB=$(DST_BUILD)/final.odb DST_BAD_ODB=$(CHECKS)/cases/spares_$$edit.odb DST_EDIT=$$edit \
	        $(OPENROAD) -exit -no_init tests/cases/spares_broken.tcl || exit 1; \
	    ! DST_ODB=$(CHECKS)/cases/spares_$$edit.odb $(OPENROAD) -exit -no_init scripts/check_spares.tcl \
	        > $(CHECKS)/cases/spares_$$edit.log || exit 1; \
	done
	grep -q '^FAIL pins: .*spare_[0-9]*_nand2_0/A is open' $(CHECKS)/cases/spares_untie.log
	grep -q '^FAIL cell mix: .*spare_[0-9]*_xor2 missing' $(CHECKS)/cases/spares_remove.log
	grep -q '^FAIL keep-out .*spare_[0-9]*_' $(CHECKS)/cases/spares_keepout.log
	cd $(DST_ROOT) && for edit in moved reconnected; do \
	    DST_ODB=$(DST_BUILD)/final.odb DST_BAD_ODB=$(CHECKS)/cases/revision_$$edit.odb DST_EDIT=$$edit \
	        $(OPENROAD) -exit -no_init tests/cases/revision_broken.tcl || exit 1; \
	    ! DST_ODB=$(CHECKS)/cases/revision_$$edit.odb $(OPENROAD) -exit -no_init scripts/check_revision.tcl \
	        > $(CHECKS)/cases/revision_$$edit.log || exit 1; \
	done
	grep -q '^FAIL u_core.u_regs.u_rev_id_3: not side by side' $(CHECKS)/cases/revision_moved.log
	grep -q '^FAIL u_core.u_regs.u_rev_id_3: tiehi drives 1 pins and tielo 0' $(CHECKS)/cases/revision_reconnected.log
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb DST_BAD_ODB=$(CHECKS)/cases/decap_removed.odb \
	    $(OPENROAD) -exit -no_init tests/cases/decap_removed.tcl
	cd $(DST_ROOT) && ! DST_PLACED_ODB=$(DST_BUILD)/place.odb DST_ODB=$(CHECKS)/cases/decap_removed.odb \
	    $(OPENROAD) -exit -no_init scripts/check_decap.tcl > $(CHECKS)/cases/decap_removed.log
	grep -q '^FAIL decap: 0 cells in the final database' $(CHECKS)/cases/decap_removed.log
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb DST_BAD_ODB=$(CHECKS)/cases/scan_unchained.odb \
	    $(OPENROAD) -exit -no_init tests/cases/scan_unchained_flop.tcl
	cd $(DST_ROOT) && ! DST_ODB=$(CHECKS)/cases/scan_unchained.odb DST_SCAN_MAP=$(CHECKS)/cases/scan_unchained.json \
	    DST_NETLIST=$(CHECKS)/cases/scan_unchained.v $(OPENROAD) -exit -no_init scripts/scan_map.tcl \
	    > $(CHECKS)/cases/scan_unchained_map.log
	grep -q '^FAIL .* is in no chain' $(CHECKS)/cases/scan_unchained_map.log
	grep -q '^[1-9][0-9]* spare flops (spare_\*) left out of the chains' $(CHECKS)/cases/scan_unchained_map.log
	cd $(DST_ROOT) && ! DST_ODB=$(CHECKS)/cases/scan_unchained.odb $(OPENROAD) -exit -no_init scripts/check_routed.tcl \
	    > $(CHECKS)/cases/scan_unchained_routed.log
	grep -q '^FAIL scan chains: .* 1 in no chain' $(CHECKS)/cases/scan_unchained_routed.log
	cd $(DST_ROOT) && ! $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/cases/scan_unchained.v \
	    --map $(CHECKS)/cases/scan_unchained.json --work $(CHECKS)/cases/scan_unchained_shift \
	    > $(CHECKS)/cases/scan_unchained_shift.log
	grep -q 'FAIL 1 scan flops of the netlist are in no chain' $(CHECKS)/cases/scan_unchained_shift.log
	cd $(DST_ROOT) && ! DST_ODB=$(DST_BUILD)/final.odb DST_SPEF=$(DST_BUILD)/final.spef DST_IR_MODE=func \
	    DST_ACTIVITY=tests/cases/ir_bad_table DST_IR_WORK=$(CHECKS)/cases $(OPENROAD) -exit -no_init scripts/ir_modes.tcl
	$(PYTHON) tests/cases/ir_all_toggle.py $(CHECKS)/ir/activity $(CHECKS)/cases/ir_hot
	cd $(DST_ROOT) && ! DST_ODB=$(DST_BUILD)/final.odb DST_SPEF=$(DST_BUILD)/final.spef DST_IR_MODE=func \
	    DST_ACTIVITY=$(CHECKS)/cases/ir_hot DST_IR_WORK=$(CHECKS)/cases \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/ir_modes.tcl
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb DST_BAD_ODB=$(CHECKS)/cases/ir_unhooked_pads.odb \
	    $(OPENROAD) -exit -no_init tests/cases/ir_unhooked_pads.tcl
	cd $(DST_ROOT) && ! DST_ODB=$(CHECKS)/cases/ir_unhooked_pads.odb DST_SPEF=$(DST_BUILD)/final.spef \
	    DST_IR_MODE=shift DST_ACTIVITY=$(CHECKS)/ir/activity DST_IR_WORK=$(CHECKS)/cases \
	    $(OPENROAD) -exit -no_init scripts/ir_modes.tcl
	cp rtl/dst_out_port.v $(CHECKS)/cases/dst_out_port.v
	patch $(CHECKS)/cases/dst_out_port.v tests/cases/reset_xcheck_out_valid.patch
	cd $(DST_ROOT) && ! $(PYTHON) scripts/reset_xcheck.py --target rtl --work $(CHECKS)/cases/reset_xcheck \
	    --override $(CHECKS)/cases/dst_out_port.v
	for edit in cut cross; do \
	    DST_ODB=$(DST_BUILD)/final.odb DST_BROKEN_ODB=$(CHECKS)/cases/scan_$$edit.odb DST_EDIT=$$edit \
	        $(OPENROAD) -exit -no_init tests/cases/scan_map_broken.tcl || exit 1; \
	    ! DST_ODB=$(CHECKS)/cases/scan_$$edit.odb DST_SCAN_MAP=$(CHECKS)/cases/scan_$$edit.json \
	        $(OPENROAD) -exit -no_init scripts/scan_map.tcl || exit 1; \
	done
	$(PYTHON) tests/cases/scan_swap_scd.py $(CHECKS)/scan_netlist.v $(VIEWS_DIR)/dst_chip_scan_map.json 3 100 900 \
	    $(CHECKS)/cases/scan_swapped.v
	cd $(DST_ROOT) && ! $(PYTHON) scripts/scan_shift.py --netlist $(CHECKS)/cases/scan_swapped.v \
	    --map $(VIEWS_DIR)/dst_chip_scan_map.json --work $(CHECKS)/cases/scan_shift
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb DST_BAD_ODB=$(CHECKS)/cases/pads_swapped.odb \
	    $(OPENROAD) -exit -no_init tests/cases/pin_map_swapped_pads.tcl
	cd $(DST_ROOT) && ! DST_ODB=$(CHECKS)/cases/pads_swapped.odb DST_SCAN_MAP=$(CHECKS)/cases/pads_swapped.json \
	    $(OPENROAD) -exit -no_init scripts/scan_map.tcl > $(CHECKS)/cases/pads_swapped.log
	grep -q '^FAIL port tdo: pad u_pad_tms is sg13g2_IOPadIn' $(CHECKS)/cases/pads_swapped.log
	! DST_ODB=$(DST_BUILD)/final.odb DST_CDL_MASTERS=$(KIT_REF)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
	    DST_LVS_NETLIST=$(CHECKS)/cases/lvs_no_io.cdl $(OPENROAD) -exit -no_init $(DST_ROOT)/flow/lvs_netlist.tcl
	sed -f $(DST_ROOT)/tests/cases/mbist_faults_renamed_macro.sed $(DST_BUILD)/final.v > $(CHECKS)/cases/mbist_renamed_macro.v
	cd $(DST_ROOT) && ! $(PYTHON) scripts/mbist_faults.py --netlist $(CHECKS)/cases/mbist_renamed_macro.v \
	    --work $(CHECKS)/cases/mbist_renamed_macro > $(CHECKS)/cases/mbist_renamed_macro.log
	grep -q 'macro ports took the 1 faults placed' $(CHECKS)/cases/mbist_renamed_macro.log
	sed -f $(DST_ROOT)/tests/cases/mbist_faults_blind_comparator.sed $(DST_BUILD)/final.v > $(CHECKS)/cases/mbist_blind_comparator.v
	cd $(DST_ROOT) && ! $(PYTHON) scripts/mbist_faults.py --netlist $(CHECKS)/cases/mbist_blind_comparator.v \
	    --work $(CHECKS)/cases/mbist_blind_comparator > $(CHECKS)/cases/mbist_blind_comparator.log
	grep -q 'correlation RAM bit 44 stuck at 0: MBIST reports no failure' $(CHECKS)/cases/mbist_blind_comparator.log
	cd $(DST_ROOT) && $(PYTHON) tests/cases/bondout_swapped.py $(VIEW)_pins.csv $(CHECKS)/cases/bondout_supplies.csv west:5 west:6
	cd $(DST_ROOT) && ! $(PYTHON) scripts/check_bondout.py $(CHECKS)/cases/bondout_supplies.csv \
	    --bondout flow/bondout_1_0.csv > $(CHECKS)/cases/bondout_supplies.log
	grep -q '^FAIL west 5: function VSS instead of VDD' $(CHECKS)/cases/bondout_supplies.log
	cd $(DST_ROOT) && $(PYTHON) tests/cases/bondout_swapped.py $(VIEW)_pins.csv $(CHECKS)/cases/bondout_signals.csv south:10 south:11
	cd $(DST_ROOT) && ! $(PYTHON) scripts/check_bondout.py $(CHECKS)/cases/bondout_signals.csv \
	    --bondout flow/bondout_1_0.csv > $(CHECKS)/cases/bondout_signals.log
	grep -q '^FAIL south 10: function tdi instead of tms' $(CHECKS)/cases/bondout_signals.log
	! $(DST_ROOT)/scripts/spef_scale.sh $(DST_ROOT)/tests/cases/spef_femtofarads.spef $(RC_SCALE_max) \
	    $(CHECKS)/cases/spef_femtofarads.spef 2> $(CHECKS)/cases/spef_femtofarads.log
	grep -q '^FAIL no C_UNIT 1 PF line in .*spef_femtofarads.spef' $(CHECKS)/cases/spef_femtofarads.log
	test ! -e $(CHECKS)/cases/spef_femtofarads.spef
	cd $(DST_ROOT) && DST_ODB=$(DST_BUILD)/final.odb DST_BAD_ODB=$(CHECKS)/cases/fingerprint_moved.odb \
	    $(OPENROAD) -exit -no_init tests/cases/fingerprint_moved.tcl
	cd $(DST_ROOT) && ! OPENROAD=$(OPENROAD) $(PYTHON_EXE) scripts/fingerprint.py --compare $(FINGERPRINT) --metal-revision \
	    --odb $(CHECKS)/cases/fingerprint_moved.odb --gds $(VIEW).gds > $(CHECKS)/cases/fingerprint_moved.log
	grep -q '^FAIL instance u_core.u_regs.u_rev_id_0.u_tiehi moved or turned' $(CHECKS)/cases/fingerprint_moved.log
	cd $(DST_ROOT) && for edit in moved fill; do \
	    $(PYTHON_EXE) tests/cases/gds_broken.py $(VIEW).gds $(CHECKS)/cases/gds_$$edit.gds --edit $$edit || exit 1; \
	    ! $(PYTHON_EXE) scripts/compare_gds.py $(VIEW).gds $(CHECKS)/cases/gds_$$edit.gds > $(CHECKS)/cases/gds_$$edit.log || exit 1; \
	done
	grep -q '^FAIL Activ.drawing (1/0): not a metal or via mask' $(CHECKS)/cases/gds_moved.log
	grep -q '^FAIL Activ.filler (1/22): not a metal or via mask' $(CHECKS)/cases/gds_fill.log
	rm -f $(CHECKS)/cases/gds_moved.gds $(CHECKS)/cases/gds_fill.gds
	mkdir -p $(CHECKS)/cases/rtl_no_idcode
	sed -f $(DST_ROOT)/tests/cases/revision_no_idcode.sed $(DST_ROOT)/rtl/dst_tap.v > $(CHECKS)/cases/rtl_no_idcode/dst_tap.v
	cp $(DST_ROOT)/rtl/dst_regs.v $(CHECKS)/cases/rtl_no_idcode/
	cd $(DST_ROOT) && ! DST_RTL=$(CHECKS)/cases/rtl_no_idcode DST_ODB=$(DST_BUILD)/final.odb \
	    $(OPENROAD) -exit -no_init scripts/check_revision.tcl > $(CHECKS)/cases/revision_no_idcode.log
	grep -q '^FAIL no 32-bit localparam IDCODE_VALUE' $(CHECKS)/cases/revision_no_idcode.log
	cd $(DST_ROOT) && $(PYTHON_EXE) tests/cases/kit_masters_broken.py $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds $(CHECKS)/cases/kit_masters_broken.gds
	cd $(DST_ROOT) && ! $(PYTHON_EXE) scripts/check_kit_masters.py $(CHECKS)/cases/kit_masters_broken.gds \
	    $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds > $(CHECKS)/cases/kit_masters_broken.log
	grep -q '^FAIL sg13g2_IOPadIn: differs from sg13g2_io.gds on Metal1.drawing' $(CHECKS)/cases/kit_masters_broken.log
	cd $(DST_ROOT) && ! $(PYTHON_EXE) tests/cases/kit_labels_moved.py $(ORFS_RESULTS)/6_final.gds $(CHECKS)/cases/kit_labels_moved.gds \
	    $(KIT_MASTER_GDS) --top dst_chip > $(CHECKS)/cases/kit_labels_moved.log
	grep -q '^FAIL RM_IHPSG13_2P_.*: drawn shapes differ after the edit' $(CHECKS)/cases/kit_labels_moved.log

	cp rtl/dst_regs.v $(CHECKS)/cases/dst_regs_fffffe.v
	patch $(CHECKS)/cases/dst_regs_fffffe.v tests/cases/regs_saturate_fffffe.patch
	! tests/unit/run.sh $(CHECKS)/cases/regs_fffffe --regs-rtl $(CHECKS)/cases/dst_regs_fffffe.v --only regs
	grep -q '^ERROR error count after 2^24-1 errors: got 00fffffe' $(CHECKS)/cases/regs_fffffe/regs.log
	cp rtl/dst_regs.v $(CHECKS)/cases/dst_regs_blocks_clear.v
	patch $(CHECKS)/cases/dst_regs_blocks_clear.v tests/cases/regs_saturate_blocks_clear.patch
	! tests/unit/run.sh $(CHECKS)/cases/regs_blocks_clear --regs-rtl $(CHECKS)/cases/dst_regs_blocks_clear.v --only regs
	grep -q '^ERROR saturated count after accepted enable: got 00ffffff' $(CHECKS)/cases/regs_blocks_clear/regs.log
	cd $(DST_ROOT) && $(PYTHON_EXE) tests/cases/kit_lvs_blackbox_cell.py $(CHECKS)/cases/kit_lvs_blackbox
	cd $(DST_ROOT) && for name in dst_chip swapped; do \
	    $(PYTHON_EXE) scripts/kit_lvs_blackbox.py --gds $(CHECKS)/cases/kit_lvs_blackbox/dst_chip.gds \
	        --cdl $(CHECKS)/cases/kit_lvs_blackbox/$$name.cdl --out $(CHECKS)/cases/kit_lvs_blackbox/$$name \
	        --pad-cdl $(KIT_REF)/sg13g2_io/cdl/sg13g2_io.cdl || exit 1; \
	done
	cd $(DST_ROOT) && KIT_LVS_BLACK_BOXES=$(CHECKS)/cases/kit_lvs_blackbox/dst_chip/black_boxes.cdl PYTHON_EXE=$(PYTHON_EXE) \
	    scripts/kit_lvs.sh $(CHECKS)/cases/kit_lvs_blackbox/dst_chip/dst_chip.gds \
	    $(CHECKS)/cases/kit_lvs_blackbox/dst_chip/dst_chip.cdl $(CHECKS)/cases/kit_lvs_blackbox/dst_chip/run 1 \
	    $(KIT_REF)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
	cd $(DST_ROOT) && ! KIT_LVS_BLACK_BOXES=$(CHECKS)/cases/kit_lvs_blackbox/swapped/black_boxes.cdl PYTHON_EXE=$(PYTHON_EXE) \
	    scripts/kit_lvs.sh $(CHECKS)/cases/kit_lvs_blackbox/swapped/dst_chip.gds \
	    $(CHECKS)/cases/kit_lvs_blackbox/swapped/swapped.cdl $(CHECKS)/cases/kit_lvs_blackbox/swapped/run 1 \
	    $(KIT_REF)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl > $(CHECKS)/cases/kit_lvs_blackbox/swapped.log
	grep -q "^FAIL LVS, see" $(CHECKS)/cases/kit_lvs_blackbox/swapped.log
	mkdir -p $(CHECKS)/cases/views_no_diodes
	cp $(VIEW).lef $(VIEW)_fast.lib $(VIEW)_min.spef $(VIEW)_func.sdc $(CHECKS)/cases/views_no_diodes/
	cp $(DST_BUILD)/final.v $(CHECKS)/cases/views_no_diodes/dst_chip.v
	cd $(DST_ROOT) && ! DST_VIEWS=$(CHECKS)/cases/views_no_diodes DST_MODE=func DST_CORNER=fast \
	    $(OPENROAD) -exit -no_init -threads 1 scripts/check_views.tcl > $(CHECKS)/cases/views_no_diodes.log 2>&1
	grep -q '^FAIL hold at the fast corner in func' $(CHECKS)/cases/views_no_diodes.log

clean:
	rm -rf build/dst_chip build/signoff

# setup, hold and clock tree figures of a stage's database in every mode at the slow and fast
# corners, one session each, and the clock network's power at the typical corner; make -j3
# runs three sessions side by side
TIMING_STAGE ?= grt
TIMING_DIR = $(DST_BUILD)/timing
TIMING_RUNS = $(foreach mode,func shift capture mbist,$(foreach corner,slow fast,$(mode)_$(corner))) func_typ
.PHONY: stage-timing
stage-timing: $(foreach run,$(TIMING_RUNS),$(TIMING_DIR)/$(TIMING_STAGE)_$(run).log)
	grep -h '^timing\|^clock\|^power\|^slew\|^port \|^budget' $^

$(TIMING_DIR)/$(TIMING_STAGE)_%.log: $(DST_BUILD)/$(TIMING_STAGE).odb $(DST_ROOT)/scripts/stage_timing.tcl
	mkdir -p $(TIMING_DIR)
	cd $(DST_ROOT) && DST_ODB=$< DST_MODE=$(word 1,$(subst _, ,$*)) DST_CORNER=$(word 2,$(subst _, ,$*)) \
	    DST_PARASITICS=$(if $(filter grt,$(TIMING_STAGE)),global_routing,placement) \
	    $(OPENROAD) -exit -no_init -threads 2 scripts/stage_timing.tcl > $@.new 2>&1 || (tail -5 $@.new; exit 1)
	mv $@.new $@

# setup and hold at every clock gate's enable pin, in every mode at the slow and fast
# corners: on a stage's database with the flow's estimate, and on the final database with
# the extracted view of each corner's RC
GATE_RUNS = $(foreach mode,func shift capture mbist,$(foreach corner,slow fast,$(mode)_$(corner)))
.PHONY: gate-timing check-gate-timing
gate-timing: $(foreach run,$(GATE_RUNS),$(TIMING_DIR)/$(TIMING_STAGE)_gates_$(run).log)
	grep -h '^gates\|^FAIL' $^

$(TIMING_DIR)/$(TIMING_STAGE)_gates_%.log: $(DST_BUILD)/$(TIMING_STAGE).odb $(DST_ROOT)/scripts/gate_timing.tcl
	mkdir -p $(TIMING_DIR)
	cd $(DST_ROOT) && DST_ODB=$< DST_MODE=$(word 1,$(subst _, ,$*)) DST_CORNER=$(word 2,$(subst _, ,$*)) \
	    DST_PARASITICS=$(if $(filter grt,$(TIMING_STAGE)),global_routing,placement) \
	    $(OPENROAD) -exit -no_init -threads 2 scripts/gate_timing.tcl > $@.new 2>&1 || (tail -5 $@.new; exit 1)
	mv $@.new $@

check-gate-timing: $(DST_BUILD)/final.odb $(VIEW)_max.spef $(VIEW)_min.spef
	mkdir -p $(CHECKS)/gates
	cd $(DST_ROOT) && status=0; for mode in func shift capture mbist; do for corner in slow fast; do \
	    rc=$$([ $$corner = slow ] && echo max || echo min); \
	    DST_ODB=$(DST_BUILD)/final.odb DST_MODE=$$mode DST_CORNER=$$corner DST_SPEF=$(VIEW)_$$rc.spef \
	        $(OPENROAD) -exit -no_init -threads 2 scripts/gate_timing.tcl > $(CHECKS)/gates/$${mode}_$$corner.log 2>&1 \
	        || status=1; \
	    grep -h '^gates\|^FAIL' $(CHECKS)/gates/$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# power of the final database in the processing and input windows and over the whole workload
# run, each sign-off run in a folder of its own, side by side
POWER_DIR = build/power
POWER_WINDOWS = process input whole
.PHONY: power-windows power-plan
power-windows: finish
	mkdir -p $(POWER_DIR)
	status=0; pids=; for window in $(POWER_WINDOWS); do \
	    $(SIGNOFF) run $(CONFIG) -D power_window=$$window --only power,ir -j 4 --out $(POWER_DIR)/$$window \
	        > $(POWER_DIR)/$$window.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; tail -n 3 $(POWER_DIR)/*.log; exit $$status

# those runs by unit, class and register group, the register groups' load fractions from the
# workload on the rtl, and the expected saving of the clock gates planned for release 1.3
power-plan:
	cd $(DST_ROOT) && $(PYTHON) scripts/power_breakdown.py --netlist $(DST_BUILD)/final.v --out $(POWER_DIR)/breakdown \
	    $(foreach window,$(POWER_WINDOWS),--window $(window)=$(POWER_DIR)/$(window)/power/instances.tsv)
	cd $(DST_ROOT) && $(PYTHON) scripts/register_loads.py --work $(POWER_DIR)/loads --out $(POWER_DIR)/register_loads.tsv \
	    --jobs $(NUM_CORES)
	cd $(DST_ROOT) && $(PYTHON) scripts/gate_plan.py --plan runs/gate_plan_1_3.csv --power $(POWER_DIR)/breakdown/registers.tsv \
	    --units-process $(POWER_DIR)/breakdown/process_units.tsv --units-input $(POWER_DIR)/breakdown/input_units.tsv \
	    --loads $(POWER_DIR)/register_loads.tsv --rst $(POWER_DIR)/gate_plan.rst --groups $(POWER_DIR)/register_groups.tsv

# release power by unit, class and register group from make signoff's processing window and
# the input window beside it, and each planned gate's measured saving against the plan
.PHONY: power-release
power-release:
	cd $(DST_ROOT) && $(PYTHON) scripts/power_breakdown.py --netlist $(DST_BUILD)/final.v --out $(POWER_DIR)/release \
	    --window process=build/signoff/dst_chip/power/instances.tsv --window input=$(POWER_INPUT_OUT)/power/instances.tsv
	cd $(DST_ROOT) && $(PYTHON) scripts/gate_savings.py --plan runs/gate_plan_1_3.csv --expected runs/gate_plan_1_3_expected.tsv \
	    --before runs/power_1_2_groups.tsv --after $(POWER_DIR)/release/registers.tsv --rst $(POWER_DIR)/release/gate_savings.rst

# each clock gate's on fraction in the input and processing windows of the workload run on
# the rtl, for the specification's table of clock gates
.PHONY: gate-activity
gate-activity:
	cd $(DST_ROOT) && $(PYTHON) scripts/gate_activity.py --work $(DST_BUILD)/gate_activity --jobs $(NUM_CORES)

# placement picture for runs/ and the README, drawn from instance boxes
picture: place
	cd $(DST_ROOT) && DST_ODB=$(PLACED_ODB) DST_BOXES=$(DST_BUILD)/place_boxes.txt $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(DST_BUILD)/place_boxes.txt $(DST_BUILD)/place.png 1200
	$(PYTHON_EXE) scripts/layout_picture.py $(DST_BUILD)/place_boxes.txt $(DST_BUILD)/place_small.png 360
