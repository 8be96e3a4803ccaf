# The east strip's clock, balanced again on the routed top. At the clock tree
# the strip's buffer pair was tapped by wire estimates, which drew its long net
# straight across the partition: the routed net round it came out faster, and
# the strip's registers were clocked 186 ps before the mean of the top's
# registers, against sign-off's port skew bar of 57 ps. Here the arrivals come
# from the extracted parasitics at the slow and the fast corner. The west
# buffer is tapped from the tree net whose buffer stands within 60 um of it and
# which brings the strip's registers nearest the mean of the top's other port
# registers at both corners together, and the two changed nets are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_eco.odb 5_eco.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/5_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_eco.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [$block findInst strip_clock_west]
if {$west eq "NULL"} {
  utl::error FLW 963 "no strip_clock_west to balance"
}
set box [[$block findInst u_sw] getBBox]

proc arrival {pin} {
  # latest rising arrival at the slow corner
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF"} {
    utl::error FLW 964 "no clock arrival at $pin"
  }
  return $value
}

# the strip's registers and the mean of the other port registers
# Late arrivals are the slow corner's and early ones the fast corner's.
set strip_pin ""
set strip_names {}
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock] && [lindex [$inst getLocation] 0] > [$box xMax]} {
    set strip_pin [get_full_name $pin]
    lappend strip_names [$inst getName]
  }
}
set port_pins {}
# the scan and test ports reach every scan register, so they are left out
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] {^(scan_|test_mode)}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^scan_}]
set cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
  set pin [get_pins -quiet $name/CLK]
  if {$name eq "" || $name in $strip_names || $pin eq ""} {
    continue
  }
  if {"clk_core" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend port_pins $pin
  }
}
if {$strip_pin eq "" || [llength $port_pins] == 0} {
  utl::error FLW 965 "no register in the east strip or no port register outside it"
}
set mean_slow 0.0
set mean_fast 0.0
foreach pin $port_pins {
  set mean_slow [expr {$mean_slow + [get_property $pin arrival_max_rise] / [llength $port_pins]}]
  set mean_fast [expr {$mean_fast + [get_property $pin arrival_min_rise] / [llength $port_pins]}]
}
proc early {pin} {
  set value [get_property [get_pins $pin] arrival_min_rise]
  if {$value eq "" || $value eq "INF"} {
    utl::error FLW 964 "no clock arrival at $pin"
  }
  return $value
}
set before_slow [arrival $strip_pin]
set before_fast [early $strip_pin]
set chain_slow [expr {$before_slow - [arrival strip_clock_west/A]}]
set chain_fast [expr {$before_fast - [early strip_clock_west/A]}]

proc tree_source {net} {
  # the net at the root of the buffer tree that net belongs to
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# candidates: clock buffers within 60 um of the west buffer, on the same
# branch of the tree as the current tap, so that the strip keeps its clock
lassign [$west getLocation] west_x west_y
set old_net [[$west findITerm A] getNet]
set root [tree_source $old_net]
set best ""
foreach inst [$block getInsts] {
  if {$inst eq $west || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $west_x) + abs($y - $west_y) > 60 * $dbu} {
    continue
  }
  if {[[$output getNet] getName] in {strip_clock_long strip_clock_leaf} || [tree_source [$output getNet]] ne $root} {
    continue
  }
  set slow [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  set fast [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
  if {$slow eq "" || $slow eq "INF" || $fast eq "" || $fast eq "INF"} {
    continue
  }
  set miss_slow [expr {$slow + $chain_slow - $mean_slow}]
  set miss_fast [expr {$fast + $chain_fast - $mean_fast}]
  set miss [expr {max(abs($miss_slow), abs($miss_fast))}]
  if {$best eq "" || $miss < $best_miss} {
    set best [$output getNet]
    set best_miss $miss
    set best_slow $miss_slow
    set best_fast $miss_fast
  }
}
if {$best eq ""} {
  utl::error FLW 966 "no clock buffer within 60 um of strip_clock_west"
}

if {[$best getName] ne [$old_net getName]} {
  source $::env(NAIAD_SCRIPTS)/cell_padding.tcl
  global_route -start_incremental
  set iterm [$west findITerm A]
  $west setDoNotTouch 0
  $iterm disconnect
  $iterm connect $best
  $west setDoNotTouch 1
  foreach net [list $old_net $best] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_strip_balance_drc.rpt -droute_end_iter 64 -verbose 1
}
utl::info FLW 967 [format "east strip tapped from %s under %s: before %+.1f ps (slow) and %+.1f ps (fast), expected %+.1f and %+.1f ps from the mean of %d port registers" \
  [$best getName] $root [expr {$before_slow - $mean_slow}] [expr {$before_fast - $mean_fast}] $best_slow $best_fast \
  [llength $port_pins]]
write_db $::env(RESULTS_DIR)/5_eco.odb
