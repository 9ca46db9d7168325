# pau_top power grid: M8 and M9 over the whole L, dropped to the tiles' M5 and the top's rows

source $::env(TOP_FLOW)/libs.tcl
read_db $::env(TOP_DIR)/floorplan.odb
read_sdc $::env(PROJECT_ROOT)/constraints/pau_top_func.sdc
source $::env(TOP_FLOW)/rc.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M8 run at half the pitch that the tile origins sit on, so every tile still gets the same
# drops. With M5 at 10.8 um the rows between the two macros of a bank were fed from one strap
# 8.6 um away, and the rails alone dropped 10 mV there. The sign-off analysis puts each tile
# strap's current at the strap's midpoint, 39.96 um above the tile's origin, so M8 sets a VSS
# strap 1.35 um below that line and a VDD strap 1.35 um above it: with VSS 5.4 um away the
# tile's own M5 dropped 10.8 mV. The routing obstructions over the notch keep every strap out of it.
set pitch $::env(TOP_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch [expr {$pitch / 2}] -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch [expr {$pitch / 2}] -offset 5.13
# M9 runs at 10.8 um, near its 2 um width limit. With one strap a net every 21.6 um the
# first routed top dropped 2.75% from its bumps.
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 3.6 -pitch $pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default via arrays on V6 and V8 break the deck's cut spacing. Six rows keep the stack's
# M6 pads below M6's 640 nm width limit: with the M8 strap's full 1.6 um they broke it.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# Every crossing of a tile's M5 strap with an M8 strap gets a via stack.
define_pdn_grid -name tiles -macro -cells pau_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# memories
# The macros' supply rails run on M4, crossed by M5 straps of their own.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_DIR)/pdn.odb
