# Liberty at the slow corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
