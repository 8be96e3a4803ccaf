# The top's changes to its built clock tree, sourced by post_cts.tcl before
# the constraints are read again and timing is repaired. tree_source comes
# from post_cts.tcl.
set block [ord::get_db_block]

# east strip clock
# The partition spans the core's height, so a net from the west reaches the
# strip east of it only through the margin round it, which holds no rows. The
# tree builder draws that branch straight across the partition and puts no
# buffer on its real path: the strip's registers saw 866 ps of clock slew.
# They are driven instead by a buffer in the strip, fed by a strong buffer at
# the partition's west edge, on the side of the die nearer the registers. The
# long net between them is about 200 um of wire with no row to hold a
# repeater, and its delay is the same at every corner while the tree's cells
# scale with the corner (76 ps of wire against a tree 47% faster at FF than
# at SS). It therefore gets a rule of double width and spacing, which halves
# its resistance, and the pair is tapped from the tree net that brings the
# strip's registers nearest the mean arrival of the top's other port
# registers at the slow and the fast corner together (the largest of the two
# misses is the smaller). Sign-off holds port registers to that mean.
proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  return [get_property $pin arrival_max_rise]
}

proc drop_dead_drivers {net} {
  # removes the buffers whose only loads were taken away, up the tree
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc tree_nets_near {root chain_slow chain_fast mean_slow mean_fast exclude count} {
  # the nets of the tree under root whose buffers' output arrivals, with the
  # strip's chain added, come nearest the port registers' mean at the slow and
  # the fast corner together, at most count of them, nearest first; nets
  # driven by the instances in exclude are passed by
  set ranked {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $exclude [[$driver getInst] getName]] >= 0 || [tree_source $net] ne $root} {
      continue
    }
    set pin [get_pins "[[$driver getInst] getName]/Y"]
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow eq "" || $slow eq "INF" || $fast eq "" || $fast eq "INF"} {
      continue
    }
    set miss [expr {max(abs($slow + $chain_slow - $mean_slow), abs($fast + $chain_fast - $mean_fast))}]
    lappend ranked [list $miss $net]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc port_register_pins {exclude} {
  # clock pins of the clk_core registers on functional port paths, but those
  # in exclude; the scan and test ports reach every scan register
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_name $port}] {^(scan_|test_mode)}]
  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_name $port}] {^scan_}]
  set cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
  set pins {}
  foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    if {$name eq "" || [lsearch -exact $exclude $name] >= 0} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq "" || "clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc strip_miss {sink_pin port_pins} {
  # the larger of the strip's misses against the port registers' mean, late
  # arrivals at the slow corner and early ones at the fast corner
  set pin [get_pins $sink_pin]
  set slow [expr {[get_property $pin arrival_max_rise] - [mean_arrival $port_pins arrival_max_rise]}]
  set fast [expr {[get_property $pin arrival_min_rise] - [mean_arrival $port_pins arrival_min_rise]}]
  return [list [expr {max(abs($slow), abs($fast))}] $slow $fast]
}

set strip_names {}

if {[info exists ::env(STRIP_CLOCK_DRIVER)]} {
  set dbu [$block getDbUnitsPerMicron]
  set partition [$block findInst u_sw]
  set box [$partition getBBox]
  set core [$block getCoreArea]
  # the strip's registers: every register east of the partition
  set sinks {}
  set old_nets {}
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [lindex [$inst getLocation] 0] < [$box xMax]} {
      continue
    }
    lappend sinks $clock
    lappend old_nets [$clock getNet]
    lassign [$inst getLocation] x y
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $sinks] == 0} {
    utl::error FLW 958 "no register east of the partition"
  }
  # every strip register must hang on one ungated branch, which the tap keeps
  set root [lsort -unique [lmap net $old_nets {tree_source $net}]]
  if {[llength $root] != 1} {
    utl::error FLW 961 "the east strip's registers hang on several clock branches: $root"
  }
  # The long net runs through the margin on the side nearer the registers,
  # from a buffer beyond the partition's west row halo to one in the strip at
  # the registers' mean height. Detailed placement legalizes both.
  set mean_y [expr {round($sum_y / [llength $sinks])}]
  if {$mean_y < ([$core yMin] + [$core yMax]) / 2} {
    set row_y [expr {[$core yMin] + round(0.54 * $dbu)}]
  } else {
    set row_y [expr {[$core yMax] - round(0.81 * $dbu)}]
  }
  set west_x [expr {[$box xMin] - round(6.0 * $dbu)}]
  set strip_x [expr {[$box xMax] + round(4.0 * $dbu)}]
  set lib_block [[ord::get_db] findMaster $::env(STRIP_CLOCK_DRIVER)]
  set lib_strip [[ord::get_db] findMaster $::env(STRIP_CLOCK_BUFFER)]
  set west [odb::dbInst_create $block $lib_block strip_clock_west]
  set strip [odb::dbInst_create $block $lib_strip strip_clock_east]
  $west setLocation $west_x $row_y
  $west setPlacementStatus PLACED
  $strip setLocation $strip_x $mean_y
  $strip setPlacementStatus PLACED
  set long_net [odb::dbNet_create $block strip_clock_long]
  set leaf_net [odb::dbNet_create $block strip_clock_leaf]
  set tap_net [[lindex $sinks 0] getNet]
  [$west findITerm Y] connect $long_net
  [$strip findITerm A] connect $long_net
  [$strip findITerm Y] connect $leaf_net
  foreach clock $sinks {
    $clock disconnect
    $clock connect $leaf_net
  }
  [$west findITerm A] connect $tap_net
  create_ndr -name strip_clock -width *2 -spacing *2
  assign_ndr -ndr strip_clock -net strip_clock_long
  foreach net [lsort -unique $old_nets] {
    if {[$block findNet [$net getName]] ne "NULL"} {
      drop_dead_drivers $net
    }
  }
  global_connect
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sink_pin "[[[lindex $sinks 0] getInst] getName]/CLK"
  set chain [expr {[clock_arrival $sink_pin] - [clock_arrival strip_clock_west/A]}]
  set sink [get_pins $sink_pin]
  set west_input [get_pins strip_clock_west/A]
  set chain_fast [expr {[get_property $sink arrival_min_rise] - [get_property $west_input arrival_min_rise]}]

  set strip_names [lmap clock $sinks {[$clock getInst] getName}]
  set port_pins [port_register_pins $strip_names]
  if {[llength $port_pins] == 0} {
    utl::error FLW 962 "no clk_core port register outside the east strip"
  }
  set mean_slow [mean_arrival $port_pins arrival_max_rise]
  set mean_fast [mean_arrival $port_pins arrival_min_rise]
  # The arrival at the tap's driver leaves out the wire from it to the west
  # buffer, so the nearest candidates are each tried and measured.
  set candidates [tree_nets_near $root $chain $chain_fast $mean_slow $mean_fast {strip_clock_west strip_clock_east} 30]
  if {[llength $candidates] == 0} {
    utl::error FLW 959 "no clock tree net under $root to feed the east strip"
  }
  set best ""
  foreach net $candidates {
    [$west findITerm A] disconnect
    [$west findITerm A] connect $net
    estimate_parasitics -placement
    set miss [lindex [strip_miss $sink_pin $port_pins] 0]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  [$west findITerm A] disconnect
  [$west findITerm A] connect $best
  $west setDoNotTouch 1
  $strip setDoNotTouch 1
  $long_net setDoNotTouch 1
  estimate_parasitics -placement
  lassign [strip_miss $sink_pin $port_pins] miss slow fast
  utl::info FLW 960 [format "%d east strip registers clocked through strip_clock_west from %s: chain %.1f ps, %+.1f ps (slow) and %+.1f ps (fast) from the mean of %d port registers" \
    [llength $sinks] [$best getName] $chain $slow $fast [llength $port_pins]]
}
