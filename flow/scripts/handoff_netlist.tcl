foreach name {HANDOFF_DB HANDOFF_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "handoff_netlist: FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(HANDOFF_DB)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
