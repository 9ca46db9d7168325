# ORFS synthesis of pau_top (CORNER, ASAP7_USE_VT and DONT_USE_CELLS come from top.mk)

export DESIGN_NAME = pau_top
export DESIGN_NICKNAME = pau_top
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pau_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# The tile is hardened on its own and the macros come from the kit, so all are black boxes.
# The tile's macros are read too, because their wrappers are among the RTL files, though
# only the black-boxed tile uses them.
export SYNTH_BLACKBOXES = pau_tile
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS) $(TILE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# as for the tile: adders and multipliers mapped for delay by the flow's abc script
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The flow's area script for abc maps for delay, and it shortens the accumulators' adders.
export ABC_AREA = $(TOP_ABC_AREA)
export SYNTH_HIERARCHICAL = 0
