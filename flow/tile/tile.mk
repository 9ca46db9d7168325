# pau_tile: synthesis, floorplan, power grid, scan and placement

TILE_DIR := $(BUILD)/pau_tile
TILE_FLOW := $(PROJECT_ROOT)/flow/tile
TILE_STAMP := python3 $(PROJECT_ROOT)/flow/scripts/stamp.py
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-image check-floorplan check-floorplan-selftest
.PHONY: FORCE
FORCE:

# libraries
TILE_VT ?= LVT RVT SLVT
TILE_MACROS := fakeram7_128x64 fakeregfile_32x46 fakeregfile_128x64
tile_vt_tag = $(patsubst %VT,%,$(1))
TILE_LEFS := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TILE_VT),$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(call tile_vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(TILE_MACROS),$(TILE_PLATFORM)/lef/$(macro).lef)
TILE_LIBS := $(foreach vt,$(TILE_VT),$(sort $(wildcard $(TILE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(foreach macro,$(TILE_MACROS),$(TILE_PLATFORM)/lib/NLDM/$(macro).lib)

# synthesis
TILE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PROJECT_ROOT)/designs/pau_tile.json))
TILE_SYNTH_HIERARCHICAL ?= 0
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# The core is fixed at the size that 54% utilization and an aspect of 1.5 gave at RTL freeze.
TILE_CORE_WIDTH ?= 116.64
TILE_CORE_HEIGHT ?= 77.76
TILE_CORE_MARGIN ?= 1.08
TILE_MACRO_HALO ?= 2.0
TILE_ACC_CHANNEL ?= 21.6
TILE_TAP_DISTANCE ?= 25

# power grid
TILE_STRAP_PITCH ?= 5.4
TILE_STRAP_WIDTH ?= 0.12

# scan
TILE_SCAN_CHAINS ?= 4
TILE_SYNC_FIRST_STAGE ?= *sync_stage1*

# placement
TILE_PLACE_DENSITY ?= 0.60
TILE_MAX_LAYER ?= M5

TILE_ENV := PROJECT_ROOT=$(PROJECT_ROOT) TILE_DIR=$(TILE_DIR) PLATFORM_DIR=$(TILE_PLATFORM) \
  TILE_LEFS="$(TILE_LEFS)" TILE_LIBS="$(TILE_LIBS)" TILE_VT="$(TILE_VT)" \
  TILE_CORE_WIDTH=$(TILE_CORE_WIDTH) TILE_CORE_HEIGHT=$(TILE_CORE_HEIGHT) TILE_CORE_MARGIN=$(TILE_CORE_MARGIN) \
  TILE_MACRO_HALO=$(TILE_MACRO_HALO) TILE_ACC_CHANNEL=$(TILE_ACC_CHANNEL) TILE_TAP_DISTANCE=$(TILE_TAP_DISTANCE) \
  TILE_STRAP_PITCH=$(TILE_STRAP_PITCH) TILE_STRAP_WIDTH=$(TILE_STRAP_WIDTH) \
  TILE_SCAN_CHAINS=$(TILE_SCAN_CHAINS) TILE_SYNC_FIRST_STAGE="$(TILE_SYNC_FIRST_STAGE)" \
  TILE_PLACE_DENSITY=$(TILE_PLACE_DENSITY) TILE_MAX_LAYER=$(TILE_MAX_LAYER) \
  OMP_NUM_THREADS=$(NUM_CORES) QT_QPA_PLATFORM=offscreen
TILE_OPENROAD = env $(TILE_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(TILE_DIR)/$(1).log $(TILE_FLOW)/$(1).tcl

$(TILE_DIR):
	mkdir -p $@

# synthesis
tile-synth: $(TILE_DIR)/synth.v

$(TILE_DIR)/synth.stamp: FORCE | $(TILE_DIR)
	@$(TILE_STAMP) $@ --var "vt=$(TILE_VT)" --var "dont_use=$(TILE_DONT_USE)" \
	  --var "hierarchical=$(TILE_SYNTH_HIERARCHICAL)" $(TILE_RTL) $(TILE_FLOW)/config.mk

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	rm -rf $(TILE_DIR)/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_DIR)/orfs \
	  CORNER=WC ASAP7_USE_VT="$(TILE_VT)" DONT_USE_CELLS="$(TILE_DONT_USE)" NUM_CORES=$(NUM_CORES) \
	  TILE_RTL="$(TILE_RTL)" TILE_MACROS="$(TILE_MACROS)" TILE_SYNTH_HIERARCHICAL=$(TILE_SYNTH_HIERARCHICAL) synth
	cp $(TILE_DIR)/orfs/reports/asap7/pau_tile/base/synth_stat.txt $(TILE_DIR)/synth_stat.txt
	cp $(TILE_DIR)/orfs/results/asap7/pau_tile/base/1_2_yosys.v $@

# floorplan
tile-floorplan: $(TILE_DIR)/floorplan.odb

$(TILE_DIR)/floorplan.stamp: $(TILE_DIR)/synth.v FORCE
	@$(TILE_STAMP) $@ --var "vt=$(TILE_VT)" --var "core=$(TILE_CORE_WIDTH)x$(TILE_CORE_HEIGHT)" \
	  --var "margin=$(TILE_CORE_MARGIN)" --var "halo=$(TILE_MACRO_HALO)" --var "channel=$(TILE_ACC_CHANNEL)" \
	  --var "taps=$(TILE_TAP_DISTANCE)" \
	  $(TILE_DIR)/synth.v $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/cells.tcl

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.stamp
	$(call TILE_OPENROAD,floorplan)

# power grid
tile-pdn: $(TILE_DIR)/pdn.odb

$(TILE_DIR)/pdn.stamp: $(TILE_DIR)/floorplan.odb FORCE
	@$(TILE_STAMP) $@ --var "pitch=$(TILE_STRAP_PITCH)" --var "width=$(TILE_STRAP_WIDTH)" \
	  --var "halo=$(TILE_MACRO_HALO)" $(TILE_DIR)/floorplan.odb $(TILE_FLOW)/pdn.tcl

$(TILE_DIR)/pdn.odb: $(TILE_DIR)/pdn.stamp
	$(call TILE_OPENROAD,pdn)

# scan
tile-scan: $(TILE_DIR)/scan.odb

$(TILE_DIR)/scan.stamp: $(TILE_DIR)/pdn.odb FORCE
	@$(TILE_STAMP) $@ --var "sync=$(TILE_SYNC_FIRST_STAGE)" --var "chains=$(TILE_SCAN_CHAINS)" \
	  $(TILE_DIR)/pdn.odb $(TILE_FLOW)/scan.tcl

$(TILE_DIR)/scan.odb: $(TILE_DIR)/scan.stamp
	$(call TILE_OPENROAD,scan)

# placement
tile-place: $(TILE_DIR)/place.odb

$(TILE_DIR)/place.stamp: $(TILE_DIR)/scan.odb FORCE
	@$(TILE_STAMP) $@ --var "vt=$(TILE_VT)" --var "density=$(TILE_PLACE_DENSITY)" --var "layer=$(TILE_MAX_LAYER)" \
	  --var "chains=$(TILE_SCAN_CHAINS)" --var "halo=$(TILE_MACRO_HALO)" \
	  $(TILE_DIR)/scan.odb $(TILE_FLOW)/place.tcl $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/stitch.tcl $(TILE_FLOW)/cells.tcl \
	  $(PROJECT_ROOT)/flow/common/stitch.tcl $(PROJECT_ROOT)/constraints/pau_tile_func.sdc

$(TILE_DIR)/place.odb: $(TILE_DIR)/place.stamp
	$(call TILE_OPENROAD,place)
	awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ {print "overflow", $$NF}' $(TILE_DIR)/place.log >> $(TILE_DIR)/place_metrics.txt

tile-image: $(TILE_DIR)/place.odb
	klayout -zz -rd input=$(TILE_DIR)/place.png -rd output=doc/images/pau_tile_place.png -rd width=400 \
	  -r flow/scripts/shrink_png.py

# floorplan and scan targets
check-floorplan: $(TILE_DIR)/place.odb
	python3 flow/check_floorplan.py tile $(TILE_DIR)/place.def --settings $(TILE_FLOW)/tile.mk

# The oversized copy has a taller die and settings with a wider core.
check-floorplan-selftest:
	python3 flow/check_floorplan.py --expect-fail tests/cases/floorplan_bad/expected.txt \
	  tile tests/cases/floorplan_bad/tile.def --settings $(TILE_FLOW)/tile.mk
	mkdir -p $(BUILD)/floorplan_selftest
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 42120 240000 ) ;/' tests/cases/floorplan_bad/tile.def \
	  > $(BUILD)/floorplan_selftest/tile_oversized.def
	sed 's/^TILE_CORE_WIDTH ?=.*/TILE_CORE_WIDTH ?= 118.80/' $(TILE_FLOW)/tile.mk > $(BUILD)/floorplan_selftest/tile_oversized.mk
	python3 flow/check_floorplan.py --expect-fail tests/cases/floorplan_bad/oversized.txt \
	  tile $(BUILD)/floorplan_selftest/tile_oversized.def --settings $(BUILD)/floorplan_selftest/tile_oversized.mk

# pau_tile: clock tree, routing, final database and GDS, views for the top

.PHONY: tile-cts tile-route tile-final tile-gds tile-views tile-macro-libs tile-route-image

# fast and typical libraries
tile_corner_libs = $(foreach vt,$(TILE_VT),$(sort $(wildcard $(TILE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[0-2]*.lib*))) \
  $(foreach macro,$(TILE_MACROS),$(TILE_PLATFORM)/lib/NLDM/$(macro).lib)
TILE_FAST_LIBS := $(call tile_corner_libs,FF)

# clock tree
TILE_CLOCK_BUFFERS ?= 4 8 12
TILE_SETUP_MARGIN ?= 10
TILE_HOLD_MARGIN ?= 10

# routing
# The router's result can follow its thread count, so the count is pinned here and not taken
# from NUM_CORES.
TILE_ROUTE_ADJUSTMENT ?= 0.25
TILE_ROUTE_THREADS ?= 6
TILE_FILL_CELLS ?= FILLERxp5 FILLER

TILE_ENV += TILE_FAST_LIBS="$(TILE_FAST_LIBS)" TILE_CLOCK_BUFFERS="$(TILE_CLOCK_BUFFERS)" \
  TILE_SETUP_MARGIN=$(TILE_SETUP_MARGIN) TILE_HOLD_MARGIN=$(TILE_HOLD_MARGIN)

# The routing and final stages are shared with the top (flow/common) and read the level's
# settings under common names.
TILE_ENV += LEVEL_DIR=$(TILE_DIR) LEVEL_FLOW=$(TILE_FLOW) LEVEL_RC=$(TILE_PLATFORM)/setRC.tcl \
  LEVEL_MAX_LAYER=$(TILE_MAX_LAYER) LEVEL_ROUTE_ADJUSTMENT=$(TILE_ROUTE_ADJUSTMENT) \
  LEVEL_SETUP_MARGIN=$(TILE_SETUP_MARGIN) LEVEL_HOLD_MARGIN=$(TILE_HOLD_MARGIN) LEVEL_REPAIR_TNS=100 \
  LEVEL_VT="$(TILE_VT)" LEVEL_FILL_CELLS="$(TILE_FILL_CELLS)" LEVEL_FINAL_SOURCE=route
TILE_TIMED = /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(TILE_DIR)/run_times.txt $(TILE_OPENROAD)

# clock tree
tile-cts: $(TILE_DIR)/cts.odb

$(TILE_DIR)/cts.stamp: $(TILE_DIR)/place.odb FORCE
	@$(TILE_STAMP) $@ --var "vt=$(TILE_VT)" --var "buffers=$(TILE_CLOCK_BUFFERS)" \
	  --var "setup=$(TILE_SETUP_MARGIN)" --var "hold=$(TILE_HOLD_MARGIN)" \
	  $(TILE_DIR)/place.odb $(TILE_FLOW)/cts.tcl $(TILE_FLOW)/corners.tcl $(TILE_FLOW)/cells.tcl \
	  $(PROJECT_ROOT)/flow/common/cts.tcl $(PROJECT_ROOT)/flow/common/timing.tcl \
	  $(PROJECT_ROOT)/constraints/pau_tile_func.sdc

$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.stamp
	$(call TILE_TIMED,cts)

# routing
tile-route: $(TILE_DIR)/route.odb

$(TILE_DIR)/route.stamp: $(TILE_DIR)/cts.odb FORCE
	@$(TILE_STAMP) $@ --var "layer=$(TILE_MAX_LAYER)" --var "adjustment=$(TILE_ROUTE_ADJUSTMENT)" \
	  --var "setup=$(TILE_SETUP_MARGIN)" --var "hold=$(TILE_HOLD_MARGIN)" --var "threads=$(TILE_ROUTE_THREADS)" \
	  $(TILE_DIR)/cts.odb $(PROJECT_ROOT)/flow/common/route.tcl $(TILE_FLOW)/corners.tcl \
	  $(PROJECT_ROOT)/flow/common/timing.tcl \
	  $(PROJECT_ROOT)/constraints/pau_tile_func.sdc

$(TILE_DIR)/route.odb: $(TILE_DIR)/route.stamp
	$(call level_route,$(TILE_DIR),$(TILE_ENV),$(TILE_ROUTE_THREADS))

# fill and final database
# tile-final also makes what sign-off reads beside the layout.
tile-final: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds tile-macro-libs

$(TILE_DIR)/final.stamp: $(TILE_DIR)/route.odb FORCE
	@$(TILE_STAMP) $@ --var "fill=$(TILE_FILL_CELLS)" $(TILE_DIR)/route.odb $(PROJECT_ROOT)/flow/common/final.tcl \
	  $(TILE_FLOW)/cells.tcl $(TILE_FLOW)/corners.tcl $(PROJECT_ROOT)/flow/common/timing.tcl

$(TILE_DIR)/final.odb: $(TILE_DIR)/final.stamp
	$(call level_final,$(TILE_DIR),$(TILE_ENV))

$(TILE_DIR)/final.def: $(TILE_DIR)/final.odb

# GDS
TILE_GDS_FILES := $(foreach vt,$(TILE_VT),$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(call tile_vt_tag,$(vt))_220121a.gds)

tile-gds: $(TILE_DIR)/final.gds

$(TILE_DIR)/klayout.lyt: $(TILE_DIR)/final.def
	$(call level_klayout_tech,$(TILE_DIR),$(TILE_PLATFORM),$(TILE_LEFS))

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def $(TILE_DIR)/klayout.lyt
	cd $(TILE_DIR) && $(call level_gds,pau_tile,$(TILE_GDS_FILES))

# macro views for sign-off
# Sign-off adds the specification's power for each macro, so its copies of the views carry
# no internal or leakage power.
tile-macro-libs: $(foreach macro,$(TILE_MACROS),$(TILE_DIR)/libs/$(macro).lib)

$(TILE_DIR)/libs/%.lib: $(TILE_PLATFORM)/lib/NLDM/%.lib $(PROJECT_ROOT)/flow/scripts/strip_power.py
	mkdir -p $(dir $@)
	python3 $(PROJECT_ROOT)/flow/scripts/strip_power.py $< $@

# views for the top
# Each corner is written by an OpenROAD run of its own.
TILE_VIEW_CORNERS := SS TT FF

tile-views: $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_DIR)/views/pau_tile_$(corner).lib \
  $(TILE_DIR)/views/pau_tile_$(corner)_early.lib) $(TILE_DIR)/views/pau_tile.lef

$(TILE_DIR)/views.stamp: $(TILE_DIR)/final.odb FORCE
	@$(TILE_STAMP) $@ --var "vt=$(TILE_VT)" $(TILE_DIR)/final.odb $(TILE_FLOW)/views.tcl \
	  $(PROJECT_ROOT)/flow/common/views.tcl $(PROJECT_ROOT)/constraints/pau_tile_func.sdc

$(TILE_DIR)/views/pau_tile.lef: $(TILE_DIR)/views/pau_tile_SS.lib

# The run writes both models of its corner. With the early pattern first, make takes the shorter
# stem for an early view and the run's corner is right for either file.
$(TILE_DIR)/views/pau_tile_%_early.lib $(TILE_DIR)/views/pau_tile_%.lib: $(TILE_DIR)/views.stamp
	mkdir -p $(TILE_DIR)/views
	env $(TILE_ENV) VIEW_CORNER=$* VIEW_LIBS="$(call tile_corner_libs,$*)" \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(TILE_DIR)/views_$*.log $(TILE_FLOW)/views.tcl

# picture of the routed tile
tile-route-image: $(TILE_DIR)/final.odb
	env $(TILE_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(TILE_DIR)/image.log \
	  $(PROJECT_ROOT)/flow/common/image.tcl
	klayout -zz -rd input=$(TILE_DIR)/final.png -rd output=doc/images/pau_tile.png -rd width=400 \
	  -r flow/scripts/shrink_png.py

# estimated against extracted parasitics of the routed tile; the final stage adds only fill, so
# its SPEF serves for the routed database
TILE_CORRELATE_DB ?= $(TILE_DIR)/route.odb
TILE_CORRELATE_SPEF ?= $(TILE_DIR)/final.spef
TILE_CORRELATE_OUT ?= $(TILE_DIR)/correlate
.PHONY: tile-correlate
tile-correlate:
	mkdir -p $(TILE_CORRELATE_OUT)
	/usr/bin/time -f "correlate: %e s, %M kB" -a -o $(TILE_CORRELATE_OUT)/run_times.txt env $(TILE_ENV) \
	  CORR_CLOCK_WIRE=M5 CORR_DB=$(TILE_CORRELATE_DB) CORR_SPEF=$(TILE_CORRELATE_SPEF) CORR_OUT=$(TILE_CORRELATE_OUT) \
	  openroad -no_init -no_splash -exit -threads 2 -log $(TILE_CORRELATE_OUT)/correlate.log \
	  $(PROJECT_ROOT)/flow/common/correlate.tcl
