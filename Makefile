# Balchik-PAU build. Each level's flow lives in flow/<level>/; results go to build/.

export PROJECT_ROOT := $(CURDIR)
export BUILD := $(CURDIR)/build
export NUM_CORES ?= 4
SIGNOFF_CORES ?= 6
PYTHON ?= /usr/bin/python3

.PHONY: all test test-model test-function test-flow tile-early top-early clean

all: tile-place top-place

include flow/tile/tile.mk
include flow/top/top.mk

# The test suite that CI runs: model, sign-off of the function group at both levels,
# and the flow through placement of the tile with the early checks.
test:
	$(MAKE) -j3 --output-sync=target test-model test-function test-flow

test-model:
	$(PYTHON) -m pytest -q model

test-function:
	signoff run signoff/pau_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/pau_top.function
	signoff run signoff/pau_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/pau_tile.function

test-flow: tile-early top-early check-floorplan check-floorplan-selftest

tile-early: tile-place tile-macro-libs
	signoff run signoff/pau_tile.toml --early build/pau_tile/place.odb --out build/signoff/pau_tile.early

top-early: top-synth
	signoff run signoff/pau_top.toml --early build/pau_top/synth.v --out build/signoff/pau_top.early

clean:
	rm -rf build/pau_tile build/pau_top build/signoff

# own checks
.PHONY: check-xprop check-xprop-selftest check-slvt check-tile-shape

CHECKS_DIR := $(BUILD)/checks

check-xprop:
	$(PYTHON) flow/checks/check_xprop.py --build $(CHECKS_DIR)/xprop

check-xprop-selftest:
	$(PYTHON) flow/checks/check_xprop.py --build $(CHECKS_DIR)/xprop_selftest --expect-miss drain_valid \
	  --design tests/xprop/undriven/pau_top.sv rtl/pau_reset_sync.sv rtl/pau_sync.sv

check-slvt:
	$(PYTHON) flow/checks/check_slvt.py

check-tile-shape:
	$(PYTHON) flow/checks/check_tile_shape.py
