# clock arrivals of the east strip's registers against the port registers and the whole tree, one corner a session
# env: LIBS (file, one per line), ODB, SPEF, SDC, CORNER
set file [open $env(LIBS)]
foreach lib [split [string trim [read $file]] \n] { read_liberty $lib }
close $file
read_db $env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $env(SPEF)] 1]
read_spef $env(SPEF)
sta::set_path_divider /
set env(SIGNOFF_CORNER) $env(CORNER)
set env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set box [[$block findInst u_sw] getBBox]
proc mid {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
proc on_core {pin} {
  expr {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]}
}
set tree {}
set strip {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock] || ![on_core $pin]} continue
  lappend tree $pin
  if {[lindex [$inst getLocation] 0] > [$box xMax]} { lappend strip $pin }
}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] {^(scan_|test_mode)}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^scan_}]
set cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
set ports {}
foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin ne "" && [on_core $pin]} { lappend ports $pin }
}
proc mean {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [mid $pin]}] }
  expr {$total / [llength $pins]}
}
set tree_mean [mean $tree]
set port_mean [mean $ports]
puts [format "arrivals %s: tree %d registers mean %.1f ps, port registers %d mean %.1f ps" \
  $env(CORNER) [llength $tree] $tree_mean [llength $ports] $port_mean]
set worst 0.0
foreach pin $ports {
  set gap [expr {[mid $pin] - $port_mean}]
  if {abs($gap) > abs($worst)} { set worst $gap; set worst_pin [get_full_name $pin] }
}
puts [format "arrivals %s: widest port register %s at %+.1f ps from the port mean" $env(CORNER) $worst_pin $worst]
foreach pin $strip {
  set time [mid $pin]
  puts [format "strip %s %s %.1f ps, %+.1f from the port mean, %+.1f from the tree mean%s" $env(CORNER) [get_full_name $pin] \
    $time [expr {$time - $port_mean}] [expr {$time - $tree_mean}] \
    [expr {$pin in $ports ? ", port register" : ""}]]
}
