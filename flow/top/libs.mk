# pau_top: the top's macro views for sign-off

.PHONY: top-macro-libs

# Sign-off counts each macro at the specification's figure (power.macro_mw), so power and IR read
# copies of the macros' Liberty views without internal or leakage power. They are made as
# tile-macro-libs makes the tile's. This file uses top.mk's TOP_DIR, TOP_PLATFORM and TOP_MACROS,
# so the Makefile includes it after top.mk.

top-macro-libs: $(foreach macro,$(TOP_MACROS),$(TOP_DIR)/libs/$(macro).lib)

$(TOP_DIR)/libs/%.lib: $(TOP_PLATFORM)/lib/NLDM/%.lib $(PROJECT_ROOT)/flow/scripts/strip_power.py
	mkdir -p $(dir $@)
	python3 $(PROJECT_ROOT)/flow/scripts/strip_power.py $< $@

# signoff/pau_top.toml names these copies, so every sign-off run of the top needs them, as the
# tile's early run and final database need tile-macro-libs.
top-early top-final: top-macro-libs
