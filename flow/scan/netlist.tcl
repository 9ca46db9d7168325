# Netlist of a database for the scan shift simulation, without fill, tap and decap cells

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set dropped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "netlist: dropped $dropped fill, tap and decap cells, [llength [$block getInsts]] left"

write_verilog $::env(SCAN_NETLIST)
