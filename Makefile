# Inesite-DST: dst_chip
PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/dst_chip.toml
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all ci bench early check-floorplan cases check-model unit picture clean

all: place

include flow/flow.mk

# model and test cases
cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/check_model.py

# sign-off groups used while working
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/bench

unit:
	tests/unit/run.sh build/unit

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(NUM_CORES) --out build/signoff/early

check-floorplan: place
	$(CHECK_FLOORPLAN)

ci: check-model bench check-floorplan early

clean:
	rm -rf build/dst_chip build/signoff

# placement picture for runs/ and the README, drawn from instance boxes
picture: place
	cd $(DST_ROOT) && DST_ODB=$(PLACED_ODB) DST_BOXES=$(DST_BUILD)/place_boxes.txt $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(DST_BUILD)/place_boxes.txt $(DST_BUILD)/place.png 1200
	$(PYTHON_EXE) scripts/layout_picture.py $(DST_BUILD)/place_boxes.txt $(DST_BUILD)/place_small.png 360
