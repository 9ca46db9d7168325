# Hand-off views of both levels for chip integration, in build/handoff

.PHONY: handoff handoff-views handoff-files handoff-check handoff-selftest

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_FLOW := $(PROJECT_ROOT)/flow/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

HANDOFF_ENV := PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(TOP_PLATFORM) TOP_DIR=$(TOP_DIR) \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) OMP_NUM_THREADS=$(HANDOFF_THREADS)
HANDOFF_OPENROAD = /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(HANDOFF_WORK)/run_times.txt \
  env $(HANDOFF_ENV) $(2) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
  -log $(HANDOFF_WORK)/$(1).log $(HANDOFF_FLOW)/$(3).tcl

# Everything from a clean checkout. The top reads the tile's routed views only if they exist when
# its make starts, so each level is built by a make of its own, as make signoff does.
handoff:
	$(MAKE) -j1 tile-final tile-views
	$(MAKE) -j1 top-final top-views
	$(MAKE) handoff-views

# Views of the final databases as they stand. Nothing here writes outside build/handoff, and the
# folder is made afresh each time.
handoff-views:
	rm -rf $(HANDOFF_DIR)/pau_tile $(HANDOFF_DIR)/pau_top $(HANDOFF_WORK) $(HANDOFF_CHECKS) $(HANDOFF_DIR)/MANIFEST.txt
	mkdir -p $(HANDOFF_DIR)/pau_tile $(HANDOFF_DIR)/pau_top $(HANDOFF_WORK) $(HANDOFF_CHECKS)
	$(MAKE) -j1 handoff-files
	$(MAKE) -j1 handoff-check

# copies of the final databases' own views, after the views that are written here
handoff-files: $(HANDOFF_DIR)/pau_top/pau_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pau_top/pau_top_$(corner).lib \
    $(HANDOFF_DIR)/pau_top/pau_top_$(corner)_early.lib) \
  $(foreach level,pau_tile pau_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))
	cp $(TILE_DIR)/final.gds $(HANDOFF_DIR)/pau_tile/pau_tile.gds
	cp $(TILE_DIR)/views/pau_tile.lef $(HANDOFF_DIR)/pau_tile/pau_tile.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(TILE_DIR)/views/pau_tile_$(corner).lib \
	  $(TILE_DIR)/views/pau_tile_$(corner)_early.lib) $(HANDOFF_DIR)/pau_tile/
	cp $(TILE_DIR)/final.v $(HANDOFF_DIR)/pau_tile/pau_tile.v
	cp $(TILE_DIR)/final.spef $(HANDOFF_DIR)/pau_tile/pau_tile.spef
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/pau_top/pau_top.gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/pau_top/pau_top.v
	cp $(TOP_DIR)/final.spef $(HANDOFF_DIR)/pau_top/pau_top.spef

# top abstract and timing models, each corner in a run of its own
# A corner's run writes its late and its early model, and with the early pattern first make takes
# the shorter stem for an early view.
$(HANDOFF_DIR)/pau_top/pau_top.lef:
	$(call HANDOFF_OPENROAD,abstract,,abstract)

$(HANDOFF_DIR)/pau_top/pau_top_%_early.lib $(HANDOFF_DIR)/pau_top/pau_top_%.lib:
	$(call HANDOFF_OPENROAD,model_$*,HANDOFF_CORNER=$* HANDOFF_LIBS="$(call top_corner_libs,$*)",model)

# constraints of both modes
$(HANDOFF_DIR)/pau_tile/pau_tile_%.sdc:
	$(call HANDOFF_OPENROAD,pau_tile_$*,HANDOFF_LEVEL=pau_tile HANDOFF_MODE=$* HANDOFF_LEVEL_DIR=$(TILE_DIR) \
	  HANDOFF_LIBS="$(call tile_corner_libs,SS)",constraints)

$(HANDOFF_DIR)/pau_top/pau_top_%.sdc:
	$(call HANDOFF_OPENROAD,pau_top_$*,HANDOFF_LEVEL=pau_top HANDOFF_MODE=$* HANDOFF_LEVEL_DIR=$(TOP_DIR) \
	  HANDOFF_LIBS="$(call top_corner_libs,SS)",constraints)

# read-back checks and manifest
# Each LEF against its database, then each level's Liberty views against its layout's timing. The
# tile's views were written by the tile flow with its own copy of the SDC, the top's by model.tcl.
# Largest difference in ps that the read-back allows between an arc of a Liberty view and the
# layout's own timing of the same paths, which only the view's load tables should separate.
HANDOFF_ARC_TOLERANCE ?= 2
HANDOFF_TILE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call tile_corner_libs,$(corner))")
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call top_corner_libs,$(corner))")
HANDOFF_ABSTRACT = openroad -python -no_init -no_splash -exit $(HANDOFF_FLOW)/check_abstract.py
HANDOFF_TIMING = env PLATFORM_DIR=$(TOP_PLATFORM) $(1) python3 $(HANDOFF_FLOW)/check_timing.py \
  --tolerance $(HANDOFF_ARC_TOLERANCE) --threads $(HANDOFF_THREADS)

handoff-check:
	mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_ABSTRACT) --odb $(TILE_DIR)/final.odb --lef $(HANDOFF_DIR)/pau_tile/pau_tile.lef --supply-layer M5 \
	  --report $(HANDOFF_CHECKS)/abstract_pau_tile.txt
	$(HANDOFF_ABSTRACT) --odb $(TOP_DIR)/final.odb --lef $(HANDOFF_DIR)/pau_top/pau_top.lef --supply-layer M9 \
	  --report $(HANDOFF_CHECKS)/abstract_pau_top.txt
	$(call HANDOFF_TIMING,$(HANDOFF_TILE_LIBS)) --level pau_tile --views $(HANDOFF_DIR)/pau_tile \
	  --corners "$(HANDOFF_CORNERS)" --layout $(TILE_DIR)/final.odb --parasitics $(TILE_DIR)/final.spef \
	  --model-sdc '$(TILE_DIR)/views/pau_tile_views_{corner}.sdc' \
	  --work $(HANDOFF_WORK)/timing_pau_tile --report $(HANDOFF_CHECKS)/timing_pau_tile.txt
	$(call HANDOFF_TIMING,$(HANDOFF_TOP_LIBS)) --level pau_top --views $(HANDOFF_DIR)/pau_top \
	  --corners "$(HANDOFF_CORNERS)" --layout $(TOP_DIR)/final.odb --parasitics $(TOP_DIR)/final.spef \
	  --model-sdc '$(HANDOFF_WORK)/pau_top_model_{corner}.sdc' \
	  --work $(HANDOFF_WORK)/timing_pau_top --report $(HANDOFF_CHECKS)/timing_pau_top.txt
	python3 $(HANDOFF_FLOW)/manifest.py --build $(BUILD) --handoff $(HANDOFF_DIR)

# The read-back checks on bad views, each of which they must reject: the tile's LEF without one
# pin, the top's LEF without the notch on M7, the tile's FF model in place of its SS one, and its
# late SS model in place of the early one.
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	awk '/^  PIN pair_valid$$/ {skip = 1} !skip {print} /^  END pair_valid$$/ {skip = 0}' \
	  $(HANDOFF_DIR)/pau_tile/pau_tile.lef > $(HANDOFF_SELFTEST)/pau_tile_no_pin.lef
	$(HANDOFF_ABSTRACT) --odb $(TILE_DIR)/final.odb --lef $(HANDOFF_SELFTEST)/pau_tile_no_pin.lef --supply-layer M5 \
	  --report $(HANDOFF_SELFTEST)/abstract_no_pin.txt --expect-fail "missing from the LEF: pair_valid"
	awk '/# notch/ {notch = 1} notch && /LAYER M7 ;/ {drop = 2} drop && drop-- {next} {print}' \
	  $(HANDOFF_DIR)/pau_top/pau_top.lef > $(HANDOFF_SELFTEST)/pau_top_no_notch.lef
	$(HANDOFF_ABSTRACT) --odb $(TOP_DIR)/final.odb --lef $(HANDOFF_SELFTEST)/pau_top_no_notch.lef --supply-layer M9 \
	  --report $(HANDOFF_SELFTEST)/abstract_no_notch.txt --expect-fail "open on M7 in the LEF"
	$(call HANDOFF_TIMING,$(HANDOFF_TILE_LIBS)) --level pau_tile --views $(HANDOFF_DIR)/pau_tile --corners SS \
	  --liberty $(HANDOFF_DIR)/pau_tile/pau_tile_FF.lib \
	  --layout $(TILE_DIR)/final.odb --parasitics $(TILE_DIR)/final.spef \
	  --model-sdc '$(TILE_DIR)/views/pau_tile_views_{corner}.sdc' \
	  --work $(HANDOFF_SELFTEST)/timing --report $(HANDOFF_SELFTEST)/timing_wrong_corner.txt --expect-fail "differs by"
	$(call HANDOFF_TIMING,$(HANDOFF_TILE_LIBS)) --level pau_tile --views $(HANDOFF_DIR)/pau_tile --corners SS \
	  --early-liberty '$(HANDOFF_DIR)/pau_tile/pau_tile_{corner}.lib' \
	  --layout $(TILE_DIR)/final.odb --parasitics $(TILE_DIR)/final.spef \
	  --model-sdc '$(TILE_DIR)/views/pau_tile_views_{corner}.sdc' --work $(HANDOFF_SELFTEST)/timing_late_as_early \
	  --report $(HANDOFF_SELFTEST)/timing_late_as_early.txt --expect-fail "SS clock to output, early"

# Tables of the integration notes from a release build: make integration-notes RUN=name COMMIT=sha
# The recipe names no database as a prerequisite, so that make never rebuilds a release's layout:
# the generator fails on any file that is missing. Views that a later commit wrote from the
# release's databases need VIEWS_COMMIT=sha and RUN_MANIFEST, the release's own MANIFEST.txt, whose
# database checksums they must match.
.PHONY: integration-notes integration-notes-latency integration-notes-selftest
NOTES_DIR := $(BUILD)/notes
NOTES_TABLES := doc/integration
NOTES_CORNERS := SS TT FF
NOTES = python3 $(HANDOFF_FLOW)/notes.py
RUN ?=
COMMIT ?=
VIEWS_COMMIT ?=
RUN_MANIFEST ?=
NOTES_VIEWS := $(if $(VIEWS_COMMIT),--views-commit '$(VIEWS_COMMIT)' --run-manifest '$(RUN_MANIFEST)')

integration-notes: integration-notes-latency
	$(NOTES) --build $(BUILD) --latency $(NOTES_DIR) --run '$(RUN)' --commit '$(COMMIT)' $(NOTES_VIEWS) \
	  --out $(NOTES_TABLES)

# one corner a session
define notes_latency
	env PROJECT_ROOT=$(PROJECT_ROOT) PLATFORM_DIR=$(TOP_PLATFORM) OMP_NUM_THREADS=$(HANDOFF_THREADS) \
	  NOTES_CORNER=$(1) NOTES_LIBS="$(call top_corner_libs,$(1))" NOTES_DB=$(TOP_DIR)/final.odb \
	  NOTES_SPEF=$(TOP_DIR)/final.spef NOTES_OUT=$(NOTES_DIR)/latency_$(1).txt \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) -log $(NOTES_DIR)/latency_$(1).log \
	  $(HANDOFF_FLOW)/clock_latency.tcl

endef

integration-notes-latency:
	test -n '$(RUN)' -a -n '$(COMMIT)' || { echo 'integration-notes: give RUN=name COMMIT=sha'; exit 1; }
	rm -rf $(NOTES_DIR)
	mkdir -p $(NOTES_DIR)
	$(foreach corner,$(NOTES_CORNERS),$(call notes_latency,$(corner)))

# The generator on the read-back of the views that 5f3e6ba wrote from release-1.1's databases, with
# the paths in the reports cut to the checkout's, and release-1.1's own manifest. It must pass on
# them as they are, and fail on the top's timing report cut short after its first arcs, on a tile
# abstract report with a line that it does not know and on the tile's SS arc records without their
# end. Views whose commit had only the recorded figures (runs/signoff.csv) changed pass, as a release
# run with --record writes them before its hand-off step; one more changed file fails.
NOTES_CASE := tests/cases/integration_notes
NOTES_SELFTEST := $(BUILD)/notes_selftest
NOTES_CASE_RUN := --tables readback --run release-1.1 --commit 54bd7cb --views-commit 5f3e6ba \
  --run-manifest $(NOTES_CASE)/release/MANIFEST.txt

integration-notes-selftest:
	rm -rf $(NOTES_SELFTEST)
	mkdir -p $(NOTES_SELFTEST)
	$(NOTES) $(NOTES_CASE_RUN) --handoff $(NOTES_CASE) --out $(NOTES_SELFTEST)/intact
	cp -r $(NOTES_CASE) $(NOTES_SELFTEST)/truncated
	cp $(NOTES_CASE)/timing_pau_top_truncated.txt $(NOTES_SELFTEST)/truncated/checks/timing_pau_top.txt
	$(NOTES) $(NOTES_CASE_RUN) --handoff $(NOTES_SELFTEST)/truncated --out $(NOTES_SELFTEST)/truncated/out \
	  --expect-fail "timing_pau_top.txt: does not run from its header line to its verdict"
	cp -r $(NOTES_CASE) $(NOTES_SELFTEST)/unparsed
	sed -i '/^abstract: PASS/i\  antenna: no data in the LEF' $(NOTES_SELFTEST)/unparsed/checks/abstract_pau_tile.txt
	$(NOTES) $(NOTES_CASE_RUN) --handoff $(NOTES_SELFTEST)/unparsed --out $(NOTES_SELFTEST)/unparsed/out \
	  --expect-fail "unparsed line '  antenna: no data in the LEF'"
	cp -r $(NOTES_CASE) $(NOTES_SELFTEST)/unended
	sed -i '$$d' $(NOTES_SELFTEST)/unended/work/timing_pau_tile/view_SS.txt
	$(NOTES) $(NOTES_CASE_RUN) --handoff $(NOTES_SELFTEST)/unended --out $(NOTES_SELFTEST)/unended/out \
	  --expect-fail "view_SS.txt: does not close with its one end record"
	cp -r $(NOTES_CASE) $(NOTES_SELFTEST)/recorded
	sed -i '/^commit /s/$$/ with changes to runs\/signoff.csv/' $(NOTES_SELFTEST)/recorded/MANIFEST.txt
	$(NOTES) $(NOTES_CASE_RUN) --handoff $(NOTES_SELFTEST)/recorded --out $(NOTES_SELFTEST)/recorded/out
	cp -r $(NOTES_CASE) $(NOTES_SELFTEST)/changed
	sed -i '/^commit /s/$$/ with changes to runs\/signoff.csv, flow\/handoff\/views.tcl/' \
	  $(NOTES_SELFTEST)/changed/MANIFEST.txt
	$(NOTES) $(NOTES_CASE_RUN) --handoff $(NOTES_SELFTEST)/changed --out $(NOTES_SELFTEST)/changed/out \
	  --expect-fail "not from a clean commit"
	test ! -e $(NOTES_SELFTEST)/truncated/out -a ! -e $(NOTES_SELFTEST)/unparsed/out -a ! -e $(NOTES_SELFTEST)/unended/out \
	  -a ! -e $(NOTES_SELFTEST)/changed/out
	@echo 'integration-notes-selftest PASS: the read-back reports and arc records as written give the tables, also from views whose commit had only the recorded figures changed; a report cut short, one with an unknown line, arc records cut short and views written with a changed flow file stop the generator before it writes'
