# Balchik-PAU build. Each level's flow lives in flow/<level>/; results go to build/.

export PROJECT_ROOT := $(CURDIR)
export BUILD := $(CURDIR)/build
export NUM_CORES ?= 4
SIGNOFF_CORES ?= 10
PYTHON ?= /usr/bin/python3

.PHONY: all test test-model test-function test-flow test-checks tile-early top-early clean

all: tile-place top-place

include flow/common/level.mk
include flow/tile/tile.mk
include flow/top/change.mk
include flow/top/top.mk
include flow/top/libs.mk
include flow/handoff/handoff.mk
include flow/checks/pass_length.mk

# The test suite that CI runs: model, sign-off of the function group with coverage at both levels, the
# four-state reset simulation, the checks' own failing cases,
# and the flow through placement of the tile with the early checks.
test:
	$(MAKE) -j4 --output-sync=target test-model test-function test-flow test-checks

test-model:
	$(PYTHON) -m pytest -q model

test-function: eco-sources
	signoff run signoff/pau_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/pau_top.function
	signoff run signoff/pau_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/pau_tile.function

test-flow: tile-early top-early check-floorplan check-floorplan-selftest check-floorplan-top-selftest

test-checks: check-xprop check-xprop-selftest check-scan-selftest check-steps-selftest integration-notes-selftest \
  start-check-selftest pass-length-selftest

# The summary of make signoff on a run that passed and on one whose tile verdict failed.
check-steps-selftest:
	rm -rf $(CHECKS_DIR)/steps_selftest && mkdir -p $(CHECKS_DIR)/steps_selftest
	cp -r tests/cases/steps_pass tests/cases/steps_fail $(CHECKS_DIR)/steps_selftest/
	$(PYTHON) flow/scripts/steps.py $(CHECKS_DIR)/steps_selftest/steps_pass/steps tile-signoff check-scan
	! $(PYTHON) flow/scripts/steps.py $(CHECKS_DIR)/steps_selftest/steps_fail/steps tile-signoff check-scan
	! $(PYTHON) flow/scripts/steps.py $(CHECKS_DIR)/steps_selftest/steps_pass/steps tile-signoff check-scan top-signoff
	@echo 'check-steps-selftest PASS: a passing run is summarized as passed, a failing verdict and a step not run as failed'

tile-early: tile-place tile-macro-libs
	signoff run signoff/pau_tile.toml --early build/pau_tile/place.odb --out build/signoff/pau_tile.early

top-early: top-synth
	signoff run signoff/pau_top.toml --early build/pau_top/synth.v --out build/signoff/pau_top.early

clean:
	rm -rf build/pau_tile build/pau_top build/signoff

# own checks
.PHONY: check-xprop check-xprop-selftest check-slvt check-tile-shape check-steps-selftest

CHECKS_DIR := $(BUILD)/checks

check-xprop: eco-sources
	$(PYTHON) flow/checks/check_xprop.py --rtl $(ECO_SOURCE)/rtl --build $(CHECKS_DIR)/xprop

check-xprop-selftest:
	$(PYTHON) flow/checks/check_xprop.py --build $(CHECKS_DIR)/xprop_selftest --expect-miss drain_valid \
	  --design tests/xprop/undriven/pau_top.sv rtl/pau_reset_sync.sv rtl/pau_sync.sv

check-slvt:
	$(PYTHON) flow/checks/check_slvt.py

check-tile-shape:
	$(PYTHON) flow/checks/check_tile_shape.py

# Scan shift simulation of the routed tile and of the top's latest database with the tiles
# linked in. SCAN_TOP_DB names another top database.
.PHONY: check-scan check-scan-tile check-scan-top check-scan-selftest
SCAN_DIR := $(BUILD)/scan
SCAN_TOP_DB ?= $(or $(shell ls -t $(BUILD)/pau_top/final.odb $(BUILD)/pau_top/place.odb 2>/dev/null | head -1), \
  $(BUILD)/pau_top/place.odb)
SCAN_CASES := tests/cases/scan_bad

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(PYTHON) flow/check_scan.py --out $(SCAN_DIR)/tile $(BUILD)/pau_tile/final.odb

check-scan-top:
	$(PYTHON) flow/check_scan.py --out $(SCAN_DIR)/top $(SCAN_TOP_DB) $(BUILD)/pau_tile/final.odb

check-scan-selftest:
	$(PYTHON) flow/check_scan.py --out $(SCAN_DIR)/selftest/intact $(SCAN_CASES)/intact.v
	$(PYTHON) flow/check_scan.py --out $(SCAN_DIR)/selftest/cut_link --expect-fail "cannot be traced" \
	  $(SCAN_CASES)/cut_link.v
	$(PYTHON) flow/check_scan.py --out $(SCAN_DIR)/selftest/gated_clock --expect-fail "scan_out[0] differs" \
	  $(SCAN_CASES)/gated_clock.v

# Flat timing of the top with its four tiles, one sta session for each mode and corner.
# Results and the summary go to build/flat.
.PHONY: flat-timing
flat_libs = $(call top_std_libs,$(1)) \
  $(foreach macro,$(sort $(TOP_MACROS) $(TILE_MACROS)),$(TOP_PLATFORM)/lib/NLDM/$(macro).lib)
FLAT_UNANNOTATED_PCT ?= 0.1

flat-timing:
	/usr/bin/time -f "flat-timing: %e s, %M kB" env PLATFORM_DIR=$(TOP_PLATFORM) \
	  FLAT_SS_LIBS="$(call flat_libs,SS)" FLAT_FF_LIBS="$(call flat_libs,FF)" \
	  FLAT_UNANNOTATED_PCT=$(FLAT_UNANNOTATED_PCT) FLAT_TOP_DB=$(FLAT_TOP_DB) sh flow/flat_timing.sh

# Sign-off of every level from a clean checkout: both levels to GDS, the sign-off command at each
# level, then the project's own checks. Every step runs even after a failure, each step's result
# goes to build/signoff/steps, and the target fails if any step did. Two steps run at a time, so
# the tile's sign-off (10 jobs) runs beside the top's build (12 threads in routing), and each
# build runs its own stages one at a time.
.PHONY: signoff signoff-steps
# SIGNOFF_FLAGS=--record writes both levels' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS_DIR := $(BUILD)/signoff/steps
SIGNOFF_STEPS := start-build tile-signoff top-build top-signoff flat-timing check-xprop check-slvt \
  check-tile-shape check-floorplan-top check-scan handoff

signoff:
	rm -rf $(SIGNOFF_STEPS_DIR)
	mkdir -p $(SIGNOFF_STEPS_DIR)
	-$(MAKE) -k -j2 signoff-steps
	$(PYTHON) flow/scripts/steps.py $(SIGNOFF_STEPS_DIR) $(SIGNOFF_STEPS)

signoff-steps: $(addprefix $(SIGNOFF_STEPS_DIR)/,$(SIGNOFF_STEPS))

# The tile and the top's start are release 1.2's, built from its commit; the top then takes the
# functional change. start-check runs here too, so that a start built before the run is held to
# release 1.2's checksums as well.
$(SIGNOFF_STEPS_DIR)/start-build:
	$(call signoff_step,start-build,$(MAKE) -j1 start start-check start-tile eco-sources)

$(SIGNOFF_STEPS_DIR)/tile-signoff: $(SIGNOFF_STEPS_DIR)/start-build
	$(call signoff_step,tile-signoff,signoff run signoff/pau_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))

$(SIGNOFF_STEPS_DIR)/top-build: $(SIGNOFF_STEPS_DIR)/start-build
	$(call signoff_step,top-build,$(MAKE) -j1 top-final top-views top-macro-libs)

$(SIGNOFF_STEPS_DIR)/top-signoff: $(SIGNOFF_STEPS_DIR)/top-build $(SIGNOFF_STEPS_DIR)/tile-signoff
	$(call signoff_step,top-signoff,signoff run signoff/pau_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS))

$(SIGNOFF_STEPS_DIR)/flat-timing: $(SIGNOFF_STEPS_DIR)/top-signoff
	$(call signoff_step,flat-timing,$(MAKE) -j1 flat-timing)

# check-xprop reads the change's sources, which start-build makes: with a start built ahead of the
# run, both steps' makes would otherwise write build/eco at once.
$(SIGNOFF_STEPS_DIR)/check-xprop: $(SIGNOFF_STEPS_DIR)/start-build
	$(call signoff_step,check-xprop,$(MAKE) -j1 check-xprop)

$(SIGNOFF_STEPS_DIR)/check-slvt: $(SIGNOFF_STEPS_DIR)/top-build
	$(call signoff_step,check-slvt,$(MAKE) -j1 check-slvt)

$(SIGNOFF_STEPS_DIR)/check-tile-shape: $(SIGNOFF_STEPS_DIR)/start-build
	$(call signoff_step,check-tile-shape,$(MAKE) -j1 check-tile-shape)

$(SIGNOFF_STEPS_DIR)/check-floorplan-top: $(SIGNOFF_STEPS_DIR)/top-build
	$(call signoff_step,check-floorplan-top,$(MAKE) -j1 check-floorplan-top)

$(SIGNOFF_STEPS_DIR)/check-scan: $(SIGNOFF_STEPS_DIR)/top-build
	$(call signoff_step,check-scan,$(MAKE) -j1 check-scan SCAN_TOP_DB=$(BUILD)/pau_top/final.odb)

$(SIGNOFF_STEPS_DIR)/handoff: $(SIGNOFF_STEPS_DIR)/top-build
	$(call signoff_step,handoff,$(MAKE) -j1 handoff-views)

# A step records its exit status and log, and the recipe itself always succeeds.
signoff_step = ( $(2) ) > $(SIGNOFF_STEPS_DIR)/$(1).log 2>&1; echo $$? > $@
