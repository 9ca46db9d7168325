# pau_top: tile views, synthesis, floorplan, power grid, scan and placement

TOP_DIR := $(BUILD)/pau_top
TOP_FLOW := $(PROJECT_ROOT)/flow/top
TOP_STAMP := python3 $(PROJECT_ROOT)/flow/scripts/stamp.py
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
# the routed top that release 1.4's change starts from (below, and flow/top/change.mk), set here
# since rules further up name it among their prerequisites
TOP_START_BUILD ?= $(BUILD)/start/build

.PHONY: top-views top-synth top-floorplan top-pdn top-scan top-place top-image check-floorplan-top \
  check-floorplan-top-selftest

# libraries
TOP_VT ?= LVT RVT SLVT
TOP_MACROS := fakeram_256x64 fakeregfile_128x64
TILE_MACRO_VIEWS := fakeram7_128x64 fakeregfile_32x46 fakeregfile_128x64
top_vt_tag = $(patsubst %VT,%,$(1))
top_std_libs = $(foreach vt,$(TOP_VT),$(sort $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[0-2]*.lib*)))
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(call top_vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(TOP_PLATFORM)/lef/$(macro).lef) \
  $(TOP_DIR)/views/pau_tile.lef
TOP_LIBS := $(call top_std_libs,SS) \
  $(foreach macro,$(TOP_MACROS),$(TOP_PLATFORM)/lib/NLDM/$(macro).lib) \
  $(TOP_DIR)/views/pau_tile_SS.lib

# tile views
# The tile flow writes views of the routed tile (make tile-views), which the top copies once they
# exist. Until then the top writes estimates from the tile's placed database.
TILE_VIEW_CORNERS := SS TT FF
TILE_ROUTED_VIEWS := $(wildcard $(foreach corner,$(TILE_VIEW_CORNERS),$(BUILD)/pau_tile/views/pau_tile_$(corner).lib) \
  $(BUILD)/pau_tile/views/pau_tile.lef)
TILE_VIEW_SOURCE ?= $(BUILD)/pau_tile/place.odb

# synthesis
# The top is synthesized from the change's sources (flow/top/change.mk).
TOP_RTL ?= $(ECO_RTL)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ABC_AREA ?= 1

# floorplan
# The M8 strap pitch is a common multiple of the row height and of the M3 and M5 track pitches.
# The tile origins sit on it, and so do the south strip and the notch's inside corner.
TOP_STRAP_PITCH ?= 10.8
TOP_SOUTH_STRIP ?= 21.6
# The bank strip carries the force ports' sums to the banks and the banks' buses, about 1,200 nets
# across any point of it. The bank macros block M1 to M4 over 34 um of its height, and with a
# strip of 45 um global routing overflowed at their columns (4,033 after three passes). At
# 66.6 um it left 350, all on M6.
TOP_BANK_STRIP ?= 66.6
TOP_TAP_DISTANCE ?= 25
TOP_CLOCK_PIN_X ?= 221

# scan
# Both stages of every synchronizer stay out of the chains. Synthesis names the second stage
# after the synchronizer's output q, so the pattern takes every flop inside a pau_sync.
TOP_SCAN_CHAINS ?= 5
TOP_SYNC_STAGES ?= *_sync.*
# The flops of the broadcast's last stage, one copy for each tile, stand by the tile pins that
# they drive.
TOP_TILE_STAGES ?= u_bcast.*

# placement
# The top's cells take a fifth of its free area. A target density of 0.70 keeps each unit's
# cells together: at 0.55 the force queues spread out and missed setup by 89 ps.
TOP_PLACE_DENSITY ?= 0.70
TOP_MAX_LAYER ?= M7

TOP_ENV := PROJECT_ROOT=$(PROJECT_ROOT) TOP_DIR=$(TOP_DIR) TOP_FLOW=$(TOP_FLOW) PLATFORM_DIR=$(TOP_PLATFORM) \
  TOP_LEFS="$(TOP_LEFS)" TOP_LIBS="$(TOP_LIBS)" TOP_VT="$(TOP_VT)" \
  TOP_STRAP_PITCH=$(TOP_STRAP_PITCH) TOP_SOUTH_STRIP=$(TOP_SOUTH_STRIP) TOP_BANK_STRIP=$(TOP_BANK_STRIP) \
  TOP_TAP_DISTANCE=$(TOP_TAP_DISTANCE) TOP_CLOCK_PIN_X=$(TOP_CLOCK_PIN_X) TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) TOP_SYNC_STAGES="$(TOP_SYNC_STAGES)" \
  TOP_TILE_STAGES="$(TOP_TILE_STAGES)" \
  TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_MAX_LAYER=$(TOP_MAX_LAYER) OMP_NUM_THREADS=$(NUM_CORES)
TOP_OPENROAD = /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(TOP_DIR)/run_times.txt \
  env $(TOP_ENV) openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(TOP_DIR)/$(1).log $(TOP_FLOW)/$(1).tcl

$(TOP_DIR) $(TOP_DIR)/views:
	mkdir -p $@

# tile views
# The target is not tile-views, which is the tile flow's own.
top-views: $(foreach corner,$(TILE_VIEW_CORNERS),$(TOP_DIR)/views/pau_tile_$(corner).lib) $(TOP_DIR)/views/pau_tile.lef

ifeq ($(words $(TILE_ROUTED_VIEWS)),4)
$(TOP_DIR)/views.stamp: FORCE | $(TOP_DIR)/views
	@$(TOP_STAMP) $@ $(TILE_ROUTED_VIEWS)

$(TOP_DIR)/views/pau_tile_%.lib: $(TOP_DIR)/views.stamp
	cp $(BUILD)/pau_tile/views/pau_tile_$*.lib $@

$(TOP_DIR)/views/pau_tile.lef: $(TOP_DIR)/views.stamp
	cp $(BUILD)/pau_tile/views/pau_tile.lef $@
else
$(TOP_DIR)/views.stamp: FORCE | $(TOP_DIR)/views
	@$(TOP_STAMP) $@ --var "vt=$(TOP_VT)" $(TILE_VIEW_SOURCE) $(TOP_FLOW)/views.tcl \
	  $(PROJECT_ROOT)/flow/common/views.tcl $(PROJECT_ROOT)/constraints/pau_tile_func.sdc

$(TOP_DIR)/views/pau_tile.lef: $(TOP_DIR)/views/pau_tile_SS.lib

$(TOP_DIR)/views/pau_tile_%.lib: $(TOP_DIR)/views.stamp
	/usr/bin/time -f "views $*: %e s, %M kB" -a -o $(TOP_DIR)/run_times.txt \
	  env $(TOP_ENV) VIEW_CORNER=$* VIEW_SOURCE=$(TILE_VIEW_SOURCE) \
	  VIEW_LIBS="$(call top_std_libs,$*) $(foreach macro,$(TILE_MACRO_VIEWS),$(TOP_PLATFORM)/lib/NLDM/$(macro).lib)" \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(TOP_DIR)/views_$*.log $(TOP_FLOW)/views.tcl
endif

# synthesis
top-synth: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.stamp: $(ECO_SOURCE)/applied.stamp FORCE | $(TOP_DIR)
	@$(TOP_STAMP) $@ --var "vt=$(TOP_VT)" --var "dont_use=$(TOP_DONT_USE)" --var "abc_area=$(TOP_ABC_AREA)" \
	  $(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/netlist.py $(TOP_FLOW)/count_cells.py \
	  $(PROJECT_ROOT)/constraints/pau_top_func.sdc

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	rm -rf $(TOP_DIR)/orfs
	/usr/bin/time -f "synth: %e s, %M kB" -a -o $(TOP_DIR)/run_times.txt \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_DIR)/orfs \
	  CORNER=WC ASAP7_USE_VT="$(TOP_VT)" DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(NUM_CORES) \
	  TOP_RTL="$(TOP_RTL)" TOP_MACROS="$(TOP_MACROS)" TILE_MACROS="$(TILE_MACRO_VIEWS)" TOP_ABC_AREA=$(TOP_ABC_AREA) \
	  $(TOP_DIR)/orfs/results/asap7/pau_top/base/1_2_yosys.v
	tail -1 $(TOP_DIR)/run_times.txt
	cp $(TOP_DIR)/orfs/reports/asap7/pau_top/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt
	python3 $(TOP_FLOW)/netlist.py $(TOP_DIR)/orfs/results/asap7/pau_top/base/1_2_yosys.v $@
	python3 $(TOP_FLOW)/count_cells.py $@ | tee $(TOP_DIR)/synth_cells.txt

# floorplan
top-floorplan: $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(TOP_DIR)/views/pau_tile.lef $(TOP_DIR)/views/pau_tile_SS.lib FORCE
	@$(TOP_STAMP) $@ --var "vt=$(TOP_VT)" --var "pitch=$(TOP_STRAP_PITCH)" --var "south=$(TOP_SOUTH_STRIP)" \
	  --var "bank=$(TOP_BANK_STRIP)" --var "taps=$(TOP_TAP_DISTANCE)" --var "clock=$(TOP_CLOCK_PIN_X)" \
	  $(TOP_DIR)/synth.v $(TOP_DIR)/views/pau_tile.lef $(TOP_DIR)/views/pau_tile_SS.lib \
	  $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/libs.tcl $(PROJECT_ROOT)/constraints/pau_top_func.sdc

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call TOP_OPENROAD,floorplan)

# power grid
top-pdn: $(TOP_DIR)/pdn.odb

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@$(TOP_STAMP) $@ --var "pitch=$(TOP_STRAP_PITCH)" $(TOP_DIR)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/rc.tcl \
	  $(TOP_FLOW)/libs.tcl

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call TOP_OPENROAD,pdn)

# scan
# The tile's scan script swaps the flops. Its chain count is zero here, so it leaves the chain
# outputs alone: the top's chains run through the tiles and are stitched after global placement.
top-scan: $(TOP_DIR)/scan.odb

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/pdn.odb FORCE
	@$(TOP_STAMP) $@ --var "sync=$(TOP_SYNC_STAGES)" $(TOP_DIR)/pdn.odb $(PROJECT_ROOT)/flow/tile/scan.tcl

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.stamp
	/usr/bin/time -f "scan: %e s, %M kB" -a -o $(TOP_DIR)/run_times.txt \
	  env $(TOP_ENV) TILE_DIR=$(TOP_DIR) TILE_SYNC_FIRST_STAGE="$(TOP_SYNC_STAGES)" TILE_SCAN_CHAINS=0 \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(TOP_DIR)/scan.log \
	  $(PROJECT_ROOT)/flow/tile/scan.tcl

# placement
top-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/place.stamp: $(TOP_DIR)/scan.odb FORCE
	@$(TOP_STAMP) $@ --var "density=$(TOP_PLACE_DENSITY)" --var "layer=$(TOP_MAX_LAYER)" \
	  --var "chains=$(TOP_SCAN_CHAINS)" --var "tile_stages=$(TOP_TILE_STAGES)" \
	  $(TOP_DIR)/scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/ports.tcl $(TOP_FLOW)/chains.tcl $(TOP_FLOW)/rc.tcl \
	  $(TOP_FLOW)/libs.tcl $(TOP_FLOW)/picture.py $(PROJECT_ROOT)/flow/common/stitch.tcl \
	  $(PROJECT_ROOT)/constraints/pau_top_func.sdc

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(call TOP_OPENROAD,place)

# The placed top's picture in doc/images, on request, so that a build leaves the checkout clean.
top-image:
	mkdir -p doc/images
	openroad -python -no_init -no_splash -exit $(TOP_FLOW)/picture.py $(TOP_DIR)/place.odb \
	  doc/images/pau_top_place.png

# Static IR estimate of the placed top from its bump points, to judge a grid before routing.
# Sign-off's own figure comes from the routed top.
.PHONY: top-ir-estimate
top-ir-estimate: $(TOP_DIR)/place.odb
	mkdir -p $(TOP_DIR)/ir_estimate
	env $(TOP_ENV) IR_DB=$(TOP_DIR)/place.odb IR_OUT=$(TOP_DIR)/ir_estimate \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(TOP_DIR)/ir_estimate/estimate.log \
	  $(TOP_FLOW)/ir_estimate.tcl

# floorplan targets
# The change keeps the start's floorplan, so the start's placement is the one held to it.
check-floorplan-top: $(TOP_START_BUILD)/pau_top/place.odb
	python3 flow/check_floorplan.py top $(TOP_START_BUILD)/pau_top/place.def --settings $(TOP_FLOW)/top.mk

# The small case must pass. Its bad copies are made here with sed: one cuts tile 3's chain 1
# output from the first top flop, the other drives scan_out[4] from a synchronizer's first stage.
TOP_FLOORPLAN_CASE := tests/cases/floorplan_top
TOP_FLOORPLAN_SELFTEST := $(BUILD)/floorplan_selftest
TOP_FLOORPLAN_CHECK = python3 flow/check_floorplan.py $(1) top $(2) \
  --tile-lef $(TOP_FLOORPLAN_CASE)/pau_tile.lef --settings $(TOP_FLOW)/top.mk

check-floorplan-top-selftest:
	$(call TOP_FLOORPLAN_CHECK,,$(TOP_FLOORPLAN_CASE)/top.def)
	mkdir -p $(TOP_FLOORPLAN_SELFTEST)
	sed '/^    - net21 /s/ ( [^ ]* SI )//' $(TOP_FLOORPLAN_CASE)/top.def > $(TOP_FLOORPLAN_SELFTEST)/top_broken_link.def
	$(call TOP_FLOORPLAN_CHECK,--expect-fail $(TOP_FLOORPLAN_CASE)/broken_link.txt,$(TOP_FLOORPLAN_SELFTEST)/top_broken_link.def)
	sed -e '/^    - scan_out\[4\] /s/( PIN scan_out\[4\] ) //' \
	  -e '/^    - u_reset\.u_reg_sync\.u_sync\.sync_stage1 /s/ + USE/ ( PIN scan_out[4] ) + USE/' \
	  $(TOP_FLOORPLAN_CASE)/top.def > $(TOP_FLOORPLAN_SELFTEST)/top_sync_end.def
	$(call TOP_FLOORPLAN_CHECK,--expect-fail $(TOP_FLOORPLAN_CASE)/sync_end.txt,$(TOP_FLOORPLAN_SELFTEST)/top_sync_end.def)

# pau_top: clock trees, routing, final database and GDS with the tiles merged

.PHONY: top-cts top-route top-eco top-eco-vt top-final top-gds top-route-image

# fast libraries
top_corner_libs = $(call top_std_libs,$(1)) \
  $(foreach macro,$(TOP_MACROS),$(TOP_PLATFORM)/lib/NLDM/$(macro).lib) \
  $(TOP_DIR)/views/pau_tile_$(1).lib
TOP_FAST_LIBS := $(call top_corner_libs,FF)

# clock tree
TOP_CLOCK_BUFFERS ?= 4 8 12
# A trunk leg gets a repeater every TOP_TRUNK_STAGE um, and a tap's delay buffer gives about
# TOP_TAP_DELAY ps at SS.
TOP_TRUNK_STAGE ?= 90
TOP_TAP_DELAY ?= 25
# A clock leaf whose registers spread over more than TOP_LEAF_SPAN um (width plus height) is split.
TOP_LEAF_SPAN ?= 70
# A leaf buffer more than TOP_LEAF_REACH um from its farthest register moves to their centre.
TOP_LEAF_REACH ?= 30
# Every clock gate becomes this size, at the centre of its registers.
TOP_CLOCK_GATE ?= ICGx3
# Each tap buffer takes the size that brings its group nearest the target.
TOP_TAP_SIZES ?= 4 6f 8 10 12 16f 24
TOP_SETUP_MARGIN ?= 10
TOP_HOLD_MARGIN ?= 10
# Hold repair after global route aims this far above zero, to cover the spread of extracted hold
# against the estimate (doc/floorplan.rst, Parasitic estimates).
TOP_ROUTE_HOLD_MARGIN ?= 10
# Hold repair after global route leaves each endpoint this much setup slack on the estimate (ps):
# twice the spread of endpoint setup against extraction (22 ps, runs/top-correlate-1.rst). In
# top-flow-1, without it, a hold cell on the pos_valid path read +6.0 ps and extracted -41.7 ps.
# The ECO takes what it leaves, on extracted parasitics and with TOP_SETUP_MARGIN.
TOP_ROUTE_HOLD_SETUP_MARGIN ?= 45
# Slew and capacitance repair after global route keeps this share (%) of each limit free, as the
# routed nets come out longer than their estimate; the ECO repairs what still misses on extraction.
TOP_ROUTE_SLEW_MARGIN ?= 20
# The ECO repairs slew and capacitance on extracted parasitics with this share (%) of each limit
# free, for the long nets that still come out slower than their estimate once routed
TOP_ECO_SLEW_MARGIN ?= 10
# The ECO gives delay cells to every endpoint within this hold slack on extracted parasitics (ps)
TOP_ECO_HOLD_MARGIN ?= 10
# and routes again the signal nets of every cell within this distance of a changed cell (um), as
# well as the nets whose connections changed.
TOP_ECO_HOLD_CLEARANCE ?= 0
# The ECO works on the functional change's routed database, and keeps every start cell there. On
# the routed database of a full build (TOP_ECO_SOURCE = route) it also takes out the clock-tree
# stage's surplus delay cells.
TOP_ECO_SOURCE ?= change
TOP_ECO_TAKE_OUT ?= $(if $(filter route,$(TOP_ECO_SOURCE)),1,0)
# The setup ECO after it undoes a faster cell that takes a hold path below this slack
TOP_HOLD_FLOOR ?= 5
# and works on every endpoint within this setup slack at SS (ps).
TOP_VT_MARGIN ?= 25
TOP_FINAL_SOURCE ?= eco_vt
# Setup repair works on the worst share of the failing endpoints only, to bound its run time.
TOP_REPAIR_TNS ?= 30

# The estimates give the clock trunk's legs, under a rule of double spacing, these shares of the
# capacitance that they give other wires (doc/floorplan.rst, Parasitic estimates).
TOP_NDR_CAP_SCALE_PLACEMENT ?= 0.625
TOP_NDR_CAP_SCALE_GLOBAL_ROUTING ?= 0.575

# routing
# The router's result can follow its thread count, so the count is pinned here and not taken
# from NUM_CORES: twelve of the machine's fifteen cores, as the top's route runs beside light
# steps only.
TOP_ROUTE_ADJUSTMENT ?= 0.25
TOP_ROUTE_THREADS ?= 12
TOP_FILL_CELLS ?= FILLERxp5 FILLER

TOP_ENV += TOP_FAST_LIBS="$(TOP_FAST_LIBS)" TOP_CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)" \
  TOP_TRUNK_STAGE=$(TOP_TRUNK_STAGE) TOP_TAP_DELAY=$(TOP_TAP_DELAY) TOP_LEAF_SPAN=$(TOP_LEAF_SPAN) TOP_LEAF_REACH=$(TOP_LEAF_REACH) \
  TOP_CLOCK_GATE=$(TOP_CLOCK_GATE) TOP_TAP_SIZES="$(TOP_TAP_SIZES)" TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_REPAIR_TNS=$(TOP_REPAIR_TNS) \
  TOP_HOLD_FLOOR=$(TOP_HOLD_FLOOR) TOP_VT_MARGIN=$(TOP_VT_MARGIN) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_HOLD_CLEARANCE=$(TOP_ECO_HOLD_CLEARANCE) \
  TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) TOP_ECO_SOURCE=$(TOP_ECO_SOURCE) TOP_ECO_TAKE_OUT=$(TOP_ECO_TAKE_OUT)

# The routing and final stages are shared with the tile (flow/common) and read the level's
# settings under common names.
TOP_ENV += LEVEL_NDR_CAP_SCALE_PLACEMENT=$(TOP_NDR_CAP_SCALE_PLACEMENT) \
  LEVEL_NDR_CAP_SCALE_GLOBAL_ROUTING=$(TOP_NDR_CAP_SCALE_GLOBAL_ROUTING)
TOP_ENV += LEVEL_DIR=$(TOP_DIR) LEVEL_FLOW=$(TOP_FLOW) LEVEL_RC=$(TOP_FLOW)/rc.tcl \
  LEVEL_MAX_LAYER=$(TOP_MAX_LAYER) LEVEL_ROUTE_ADJUSTMENT=$(TOP_ROUTE_ADJUSTMENT) \
  LEVEL_SETUP_MARGIN=$(TOP_SETUP_MARGIN) LEVEL_HOLD_MARGIN=$(TOP_HOLD_MARGIN) LEVEL_REPAIR_TNS=$(TOP_REPAIR_TNS) \
  LEVEL_VT="$(TOP_VT)" LEVEL_FILL_CELLS="$(TOP_FILL_CELLS)" LEVEL_FINAL_SOURCE=$(TOP_FINAL_SOURCE)

# clock tree
top-cts: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb $(TOP_DIR)/views/pau_tile_FF.lib FORCE
	@$(TOP_STAMP) $@ --var "vt=$(TOP_VT)" --var "buffers=$(TOP_CLOCK_BUFFERS)" \
	  --var "trunk=$(TOP_TRUNK_STAGE)" --var "tap_delay=$(TOP_TAP_DELAY)" --var "leaf=$(TOP_LEAF_SPAN)" --var "reach=$(TOP_LEAF_REACH)" \
	  --var "gate=$(TOP_CLOCK_GATE)" --var "tap_sizes=$(TOP_TAP_SIZES)" --var "setup=$(TOP_SETUP_MARGIN)" --var "hold=$(TOP_HOLD_MARGIN)" --var "tns=$(TOP_REPAIR_TNS)" \
	  --var "ndr=$(TOP_NDR_CAP_SCALE_PLACEMENT)" $(PROJECT_ROOT)/flow/scripts/scale_spef.py \
	  $(TOP_DIR)/place.odb $(TOP_DIR)/views/pau_tile_SS.lib $(TOP_DIR)/views/pau_tile_FF.lib \
	  $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/ports.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/rc.tcl $(PROJECT_ROOT)/flow/tile/cells.tcl \
	  $(PROJECT_ROOT)/flow/common/cts.tcl $(PROJECT_ROOT)/flow/common/timing.tcl \
	  $(PROJECT_ROOT)/constraints/pau_top_func.sdc

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call TOP_OPENROAD,cts)

# clock distribution at each corner, one run a corner, judged before routing
.PHONY: top-cts-check
top-cts-check: $(foreach corner,SS TT FF,$(TOP_DIR)/cts_clock_$(corner).rpt)

$(TOP_DIR)/cts_clock_%.rpt: $(TOP_DIR)/cts.odb $(TOP_FLOW)/clock_check.tcl
	env $(TOP_ENV) CLOCK_CORNER=$* CLOCK_DB=$(TOP_DIR)/cts.odb CLOCK_LIBS="$(call top_corner_libs,$*)" \
	  CLOCK_TILE_VIEW=$(TOP_DIR)/views/pau_tile_$*.lib CLOCK_REPORT=$@ \
	  openroad -no_init -no_splash -exit -threads 2 -log $(TOP_DIR)/cts_clock_$*.log $(TOP_FLOW)/clock_check.tcl
	sed -n 1,16p $@

# routing
top-route: $(TOP_DIR)/route.odb

$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.odb FORCE
	@$(TOP_STAMP) $@ --var "layer=$(TOP_MAX_LAYER)" --var "adjustment=$(TOP_ROUTE_ADJUSTMENT)" \
	  --var "setup=$(TOP_SETUP_MARGIN)" --var "hold=$(TOP_ROUTE_HOLD_MARGIN)" --var "hold_setup=$(TOP_ROUTE_HOLD_SETUP_MARGIN)" \
	  --var "slew=$(TOP_ROUTE_SLEW_MARGIN)" --var "tns=$(TOP_REPAIR_TNS)" \
	  --var "threads=$(TOP_ROUTE_THREADS)" --var "ndr=$(TOP_NDR_CAP_SCALE_GLOBAL_ROUTING)" \
	  $(PROJECT_ROOT)/flow/scripts/scale_spef.py $(TOP_DIR)/cts.odb $(PROJECT_ROOT)/flow/common/route.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/rc.tcl \
	  $(PROJECT_ROOT)/flow/common/timing.tcl \
	  $(PROJECT_ROOT)/constraints/pau_top_func.sdc

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(call level_route,$(TOP_DIR),$(TOP_ENV) LEVEL_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) LEVEL_HOLD_SETUP_MARGIN=$(TOP_ROUTE_HOLD_SETUP_MARGIN) \
	  LEVEL_SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) LEVEL_CAP_MARGIN=$(TOP_ROUTE_SLEW_MARGIN),$(TOP_ROUTE_THREADS))

# functional change on the routed start
# The start is the routed top of TOP_START_BUILD, whose synthesized netlist the patch is taken
# against. The registers whose function the change touches are named by TOP_CHANGE_REGISTERS, a
# regular expression: the read data bits that the pair counts reach, the counts themselves, and
# the register port's handshake registers on both sides (its synchronizer stages keep their logic).
TOP_CHANGE_REGISTERS ?= ^u_regs\.core_rdata\[([0-9]|1[0-6])\]|^g_port\[[0-3]\]\.u_count\.|^u_regs\.acknowledge_level\$$|^u_reg_port\.(request_|reg_ack\$$|reg_rdata|abandoned\$$)
TOP_CHANGE_LEFS := $(filter-out %tech_1x_201209.lef,$(TOP_LEFS))
# new registers that one clock leaf takes at most
TOP_CHANGE_LEAF_SINKS ?= 4

top-change: $(TOP_DIR)/change.odb

# The patch takes pin directions from the LEFs, the tile's among them, so the top's copies of the
# tile views come first.
$(TOP_DIR)/change_patch.tcl: $(TOP_DIR)/synth.v $(TOP_START_BUILD)/pau_top/synth.v $(TOP_FLOW)/change.py \
  $(foreach corner,$(TILE_VIEW_CORNERS),$(TOP_DIR)/views/pau_tile_$(corner).lib) $(TOP_DIR)/views/pau_tile.lef
	python3 $(TOP_FLOW)/change.py $(TOP_START_BUILD)/pau_top/synth.v $(TOP_DIR)/synth.v '$(TOP_CHANGE_REGISTERS)' \
	  $@ $(TOP_DIR)/change_registers.txt $(TOP_CHANGE_LEFS)

$(TOP_DIR)/change.stamp: $(TOP_DIR)/change_patch.tcl FORCE
	@$(TOP_STAMP) $@ --var "threads=$(TOP_ROUTE_THREADS)" --var "setup=$(TOP_SETUP_MARGIN)" --var "slew=$(TOP_ROUTE_SLEW_MARGIN)" \
	  --var "ndr=$(TOP_NDR_CAP_SCALE_PLACEMENT)" --var "leaf=$(TOP_CHANGE_LEAF_SINKS)" $(TOP_START_BUILD)/pau_top/final.odb $(TOP_DIR)/change_patch.tcl \
	  $(TOP_FLOW)/change.tcl $(TOP_FLOW)/eco.sh $(TOP_FLOW)/access.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/rc.tcl \
	  $(PROJECT_ROOT)/flow/common/timing.tcl \
	  $(PROJECT_ROOT)/flow/scripts/scale_spef.py \
	  $(PROJECT_ROOT)/flow/tile/cells.tcl $(PROJECT_ROOT)/constraints/pau_top_func.sdc

$(TOP_DIR)/change.odb: $(TOP_DIR)/change.stamp
	env $(TOP_ENV) TOP_CHANGE_START=$(TOP_START_BUILD)/pau_top/final.odb TOP_CHANGE_PATCH=$(TOP_DIR)/change_patch.tcl \
	  TOP_ROUTE_SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) TOP_CHANGE_LEAF_SINKS=$(TOP_CHANGE_LEAF_SINKS) \
	  sh $(TOP_FLOW)/eco.sh $(TOP_DIR) $(TOP_ROUTE_THREADS) change

# hold ECO on the routed database, routing only the nets it changes and their neighbours
top-eco: $(TOP_DIR)/eco.odb

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/$(TOP_ECO_SOURCE).odb FORCE
	@$(TOP_STAMP) $@ --var "setup=$(TOP_SETUP_MARGIN)" --var "margin=$(TOP_ECO_HOLD_MARGIN)" --var "slew=$(TOP_ECO_SLEW_MARGIN)" \
	  --var "clearance=$(TOP_ECO_HOLD_CLEARANCE)" --var "threads=$(TOP_ROUTE_THREADS)" --var "take_out=$(TOP_ECO_TAKE_OUT)" \
	  $(TOP_DIR)/$(TOP_ECO_SOURCE).odb \
	  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco.sh $(TOP_FLOW)/access.tcl $(PROJECT_ROOT)/flow/common/extract.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/rc.tcl \
	  $(PROJECT_ROOT)/flow/common/timing.tcl $(PROJECT_ROOT)/flow/tile/cells.tcl $(PROJECT_ROOT)/constraints/pau_top_func.sdc

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	/usr/bin/time -f "eco extraction: %e s, %M kB" -a -o $(TOP_DIR)/run_times.txt env $(TOP_ENV) \
	  EXTRACT_DB=$(TOP_DIR)/$(TOP_ECO_SOURCE).odb EXTRACT_SPEF=$(TOP_DIR)/eco_before.spef \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) -log $(TOP_DIR)/eco_extract.log \
	  $(PROJECT_ROOT)/flow/common/extract.tcl
	env $(TOP_ENV) LEVEL_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) LEVEL_HOLD_SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	  sh $(TOP_FLOW)/eco.sh $(TOP_DIR) $(TOP_ROUTE_THREADS)

# setup ECO by threshold voltage on the routed database, with no routing
top-eco-vt: $(TOP_DIR)/eco_vt.odb

$(TOP_DIR)/eco_vt.stamp: $(TOP_DIR)/eco.odb FORCE
	@$(TOP_STAMP) $@ --var "margin=$(TOP_VT_MARGIN)" --var "floor=$(TOP_HOLD_FLOOR)" \
	  $(TOP_DIR)/eco.odb $(TOP_DIR)/eco_after.spef \
	  $(TOP_FLOW)/eco_vt.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/rc.tcl $(PROJECT_ROOT)/flow/common/timing.tcl \
	  $(PROJECT_ROOT)/flow/tile/cells.tcl $(PROJECT_ROOT)/constraints/pau_top_func.sdc

$(TOP_DIR)/eco_vt.odb: $(TOP_DIR)/eco_vt.stamp
	$(call TOP_OPENROAD,eco_vt)

# fill and final database
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds

$(TOP_DIR)/final.stamp: $(TOP_DIR)/$(TOP_FINAL_SOURCE).odb FORCE
	@$(TOP_STAMP) $@ --var "fill=$(TOP_FILL_CELLS)" $(TOP_DIR)/$(TOP_FINAL_SOURCE).odb $(PROJECT_ROOT)/flow/common/final.tcl \
	  $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/rc.tcl $(PROJECT_ROOT)/flow/tile/cells.tcl $(PROJECT_ROOT)/flow/common/timing.tcl

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	$(call level_final,$(TOP_DIR),$(TOP_ENV))

$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb

# GDS
# The tiles' layout comes from their own GDS.
TOP_GDS_FILES := $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(call top_vt_tag,$(vt))_220121a.gds) \
  $(BUILD)/pau_tile/final.gds

top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/klayout.lyt: $(TOP_DIR)/final.def
	$(call level_klayout_tech,$(TOP_DIR),$(TOP_PLATFORM),$(TOP_LEFS))

# The tile's GDS is the file of TOP_TILE_GDS, which the change flow takes from its start without
# a rule, so that a merge never rebuilds the tile.
TOP_TILE_GDS ?= $(BUILD)/pau_tile/final.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt $(TOP_TILE_GDS)
	cd $(TOP_DIR) && /usr/bin/time -f "gds: %e s, %M kB" -a -o run_times.txt \
	  env $(call level_gds,pau_top,$(TOP_GDS_FILES))

# picture of the routed top
top-route-image: $(TOP_DIR)/final.odb
	env $(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(TOP_DIR)/image.log \
	  $(PROJECT_ROOT)/flow/common/image.tcl
	klayout -zz -rd input=$(TOP_DIR)/final.png -rd output=doc/images/pau_top.png -rd width=800 \
	  -r flow/scripts/shrink_png.py

# estimated against extracted parasitics of a routed database (flow/scripts/correlate.py reads the dumps)
TOP_CORRELATE_DB ?= $(TOP_DIR)/route.odb
TOP_CORRELATE_SPEF ?= $(TOP_DIR)/eco_before.spef
TOP_CORRELATE_OUT ?= $(TOP_DIR)/correlate
TOP_CORRELATE_RC ?= $(TOP_FLOW)/rc.tcl
TOP_CORRELATE_CLOCK_WIRE ?=
.PHONY: top-correlate
top-correlate:
	mkdir -p $(TOP_CORRELATE_OUT)
	/usr/bin/time -f "correlate: %e s, %M kB" -a -o $(TOP_CORRELATE_OUT)/run_times.txt env $(TOP_ENV) \
	  LEVEL_DIR=$(TOP_CORRELATE_OUT) LEVEL_RC=$(TOP_CORRELATE_RC) CORR_CLOCK_WIRE=$(TOP_CORRELATE_CLOCK_WIRE) CORR_DB=$(TOP_CORRELATE_DB) CORR_SPEF=$(TOP_CORRELATE_SPEF) CORR_OUT=$(TOP_CORRELATE_OUT) \
	  openroad -no_init -no_splash -exit -threads 2 -log $(TOP_CORRELATE_OUT)/correlate.log \
	  $(PROJECT_ROOT)/flow/common/correlate.tcl
