# ORFS synthesis of pau_tile (CORNER, ASAP7_USE_VT and DONT_USE_CELLS come from tile.mk)

export DESIGN_NAME = pau_tile
export DESIGN_NICKNAME = pau_tile
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pau_tile_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# macros as black boxes
export ADDITIONAL_LEFS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The stock FA/HA adder map and yosys' own abc pass gave slow ripple adders; the flow's
# abc script maps the adders and multipliers for delay instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = $(TILE_SYNTH_HIERARCHICAL)
export SYNTH_MINIMUM_KEEP_SIZE = 0
