# Release 1.4: the pair counters and the repaired register port as one functional change on
# release 1.2's routed top

# change sources
# The RTL and tests of release 1.2 stay as they are in rtl/, tb/, model/ and tests/, so that make
# rebuilds the start from them. The change is a series of patches, applied in order to a copy of
# them in ECO_SOURCE: the pair counters of release 1.3, then the register port's handshake with
# its tests, then the workload position sets of the pass-length run.
ECO_SOURCE := $(BUILD)/eco
ECO_PATCHES := $(PROJECT_ROOT)/eco/pair_counts.patch $(PROJECT_ROOT)/eco/reg_port.patch \
  $(PROJECT_ROOT)/eco/pass_length.patch
ECO_NEW_RTL := pau_top_count.sv
ECO_RTL := $(addprefix $(ECO_SOURCE)/rtl/,$(sort $(notdir $(wildcard $(PROJECT_ROOT)/rtl/*.sv)) $(ECO_NEW_RTL)))

.PHONY: eco-sources start start-tile

eco-sources: $(ECO_SOURCE)/applied.stamp

$(ECO_SOURCE)/applied.stamp: $(ECO_PATCHES) $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/rtl/macros/*.sv \
  $(PROJECT_ROOT)/tb/* $(PROJECT_ROOT)/model/*.py $(PROJECT_ROOT)/tests/cases/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/model $(PROJECT_ROOT)/tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# start
# Release 1.2's commit, built in a folder of its own: the tile as it is, and the routed top that
# the change starts from. Its make must not see this one's variables. Each level is built by a make
# of its own, as release 1.2's make signoff did: the top copies the tile's routed views only if they
# exist when its make starts, and in one make with the tile it reads views of the unrouted tile.
START_COMMIT ?= 3b9f833
START_DIR := $(BUILD)/start

start: $(START_DIR)/build.stamp

$(START_DIR)/source.stamp:
	rm -rf $(START_DIR)
	mkdir -p $(START_DIR)
	git -C $(PROJECT_ROOT) archive --format=tar $(START_COMMIT) | tar -x -C $(START_DIR)
	echo $(START_COMMIT) > $@

$(START_DIR)/build.stamp: $(START_DIR)/source.stamp
	cd $(START_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u BUILD -u PROJECT_ROOT \
	  make -j1 tile-final tile-views tile-macro-libs
	cd $(START_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u BUILD -u PROJECT_ROOT \
	  make -j1 top-final top-views top-macro-libs
	$(MAKE) -j1 start-check
	touch $@

# The start must be release 1.2's layout byte for byte: its tile, the tile views that its top read,
# and its top's final DEF and netlist against release 1.2's checksums. The self-test holds a build
# folder without the files and one with a wrong view to a failure.
START_CHECK_DIR ?= $(START_DIR)/build
START_SUMS := $(PROJECT_ROOT)/flow/top/start.sha256

.PHONY: start-check start-check-selftest
start-check:
	cd $(START_CHECK_DIR) && grep -v '^#' $(START_SUMS) | sha256sum --strict -c -
	@echo 'start-check PASS: the start is release 1.2 byte for byte'

start-check-selftest:
	rm -rf $(BUILD)/checks/start_selftest && mkdir -p $(BUILD)/checks/start_selftest/empty \
	  $(BUILD)/checks/start_selftest/wrong/pau_top/views
	! $(MAKE) -s start-check START_CHECK_DIR=$(BUILD)/checks/start_selftest/empty
	cp tests/cases/start_wrong_view.lib $(BUILD)/checks/start_selftest/wrong/pau_top/views/pau_tile_SS.lib
	! $(MAKE) -s start-check START_CHECK_DIR=$(BUILD)/checks/start_selftest/wrong
	@echo 'start-check-selftest PASS: a start without the files and one with a wrong view fail'

# The tile of release 1.4 is a copy of the start's, which its sign-off holds to the start's. Its
# GDS goes into the top's from the start's build, which no rule here remakes.
TOP_TILE_GDS := $(START_DIR)/build/pau_tile/final.gds

start-tile: $(START_DIR)/build.stamp
	rm -rf $(BUILD)/pau_tile
	cp -a $(START_DIR)/build/pau_tile $(BUILD)/pau_tile

# The cells that the change removed, as the top's [frozen] exceptions
.PHONY: frozen-except
frozen-except:
	python3 $(PROJECT_ROOT)/flow/top/frozen_except.py $(BUILD)/pau_top/change_removed.txt signoff/pau_top.toml

# The change's cells on the final top, on request, so that a build leaves the checkout clean: every
# cell that the start's final top lacks, registers in magenta and the rest in green.
.PHONY: top-change-image
top-change-image:
	mkdir -p doc/images
	openroad -python -no_init -no_splash -exit $(TOP_FLOW)/picture.py $(TOP_DIR)/final.odb \
	  doc/images/pau_top_change.png change $(START_DIR)/build/pau_top/final.odb
