# A hand-off netlist with one of its SDCs, read as the integrator would (sta)

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -format end -group_path_count 1
puts "read_sdc done"
