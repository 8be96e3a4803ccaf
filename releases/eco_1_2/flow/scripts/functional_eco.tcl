# Copies the changed cones of the resynthesized level into the routed
# database. The edit list comes from scripts/eco_cones.py and calls the procs
# below; every cell added or removed and every net that gains or loses a pin
# is printed and kept for the later steps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set added {}
set removed {}
set touched [dict create]
set loose {}
set new_flops {}
set log [open $::env(REPORTS_DIR)/7_1_cones.rpt w]

proc note {text} {
  puts "eco: $text"
  puts $::log $text
}

proc touch {net} {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched [$net getName] 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 940 "net $name not found"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "cell $name not found"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[string map {\\[ _ \\] _ \\ {}} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_of {kind name} {
  switch $kind {
    new {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    net {
      return [find_net $name]
    }
    flop {
      return [output_net [find_inst $name] QN]
    }
  }
  utl::error FLW 942 "unknown net kind $kind"
}

proc eco_cell {name master_name} {
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLW 943 "cell $name exists already"
  }
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $name
  note "added cell $name $master_name"
  return $inst
}

# Added registers become the scan flop of the same drive and threshold
# voltage, as scan_swap.tcl makes them.
proc eco_flop {name master_name kind gate} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    utl::error FLW 944 "no scan flop for $master_name"
  }
  eco_cell $name SDFHx${drive}_ASAP7_75t_$vt
  lappend ::new_flops [list $name $kind $gate]
}

proc eco_connect {inst_name pin kind name} {
  set net [net_of $kind $name]
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 945 "$inst_name/$pin is connected already"
  }
  $iterm connect $net
  touch $net
}

proc eco_endpoint {inst_name pin kind name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    lappend ::loose $old
  }
  set net [net_of $kind $name]
  $iterm connect $net
  touch $net
  note "endpoint $inst_name/$pin now on [$net getName]"
}

# An output port keeps its buffer, whose input takes the new cone. Without a
# buffer the port gets one.
proc eco_output {port kind name} {
  set bterm [$::block findBTerm $port]
  set port_net [$bterm getNet]
  set net [net_of $kind $name]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input disconnect
        touch $old
        lappend ::loose $old
        $input connect $net
        touch $net
        note "output $port now on [$net getName] through [$driver getName]"
        return
      }
      $iterm disconnect
      set dead [odb::dbNet_create $::block "eco_unloaded_[string map {[ _ ] _} $port]"]
      $iterm connect $dead
      lappend ::loose $dead
    }
  }
  set buffer [eco_cell "eco_output_buffer_[string map {[ _ ] _} $port]" BUFx2_ASAP7_75t_R]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  touch $net
  touch $port_net
  note "output $port now on [$net getName] through a new buffer"
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
    && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

source $::env(RESULTS_DIR)/7_1_cones.tcl

# dead logic
# A net that lost a load and drives nothing else takes its driver with it,
# back to registers, clock gates, macros and ports.
while {[llength $loose] > 0} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm $drivers {
    set inst [$iterm getInst]
    if {![is_logic $inst]} {
      continue
    }
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
        touch $input_net
        lappend loose $input_net
      }
    }
    lappend removed [$inst getName]
    note "removed cell [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  note "removed net [$net getName]"
  odb::dbNet_destroy $net
}

# first positions
# Each added cell starts at the centre of the cells and ports that share its
# nets, taken again and again while added neighbours move. Wide nets are left
# out, and legal sites come in the placement step.
proc pin_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  set master [[$iterm getInst] getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

set position [dict create]
foreach name $added {
  dict set position $name {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach name $added {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $position $other_name]} {
          set point [dict get $position $other_name]
          if {$point eq {}} {
            continue
          }
        } else {
          set point [pin_point $other]
        }
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach name $added {
  set point [dict get $position $name]
  if {$point eq {}} {
    utl::error FLW 946 "$name shares no net with a placed cell"
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  note [format "first position of %s: %.2f %.2f um" $name \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
}

proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  lassign [pin_point $iterm] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# The nets below a root that drive pins of the given name, through buffers and
# inverters of the tree.
proc leaf_nets {root pin} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq $pin} {
        if {$net ni $leaves} {
          lappend leaves $net
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

proc nearest_leaf {inst leaves pin} {
  set best {}
  set best_distance {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne $pin} {
        continue
      }
      set length [distance $inst $iterm]
      if {$best eq {} || $length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
  }
  return $best
}

# Follows a scan output through buffers that serve only the chain, to the
# load that must move to the added flop: an SI pin, or the first such buffer.
proc chain_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} $master] && [scan_only [[$inst findITerm Y] getNet]]} {
      return $iterm
    }
  }
  return {}
}

proc scan_only {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[regexp {^(BUF|HB)} $master] && [scan_only [[$inst findITerm Y] getNet]]} {
      continue
    }
    return 0
  }
  return 1
}

# clock, scan enable and chain of the added flops
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_leaves [leaf_nets $scan_enable_net SE]
set start_flops {}
set used_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $added} {
    lappend start_flops $inst
  }
}
foreach entry $new_flops {
  lassign $entry name kind gate
  set flop [$block findInst $name]

  if {$kind eq "gate"} {
    set root [[[find_inst $gate] findITerm GCLK] getNet]
  } else {
    set root [[$block findBTerm $gate] getNet]
  }
  set clock_net [nearest_leaf $flop [leaf_nets $root CLK] CLK]
  if {$clock_net eq {}} {
    utl::error FLW 947 "no clock leaf below $gate for $name"
  }
  [$flop findITerm CLK] connect $clock_net
  touch $clock_net
  note "clock of $name from [$clock_net getName] below $gate"

  set enable_net [nearest_leaf $flop $scan_enable_leaves SE]
  [$flop findITerm SE] connect $enable_net
  touch $enable_net
  note "scan enable of $name from [$enable_net getName]"

  set candidates {}
  foreach start $start_flops {
    lappend candidates [list [distance $flop [$start findITerm QN]] $start]
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    set start [lindex $candidate 1]
    set start_net [[$start findITerm QN] getNet]
    if {$start ni $used_flops && $start_net ne "NULL" && [chain_load $start_net] ne {}} {
      set best $start
      break
    }
  }
  lappend used_flops $best
  set start_net [[$best findITerm QN] getNet]
  set follower [chain_load $start_net]
  set follower_name "[[$follower getInst] getName]/[[$follower getMTerm] getName]"
  $follower disconnect
  [$flop findITerm SI] connect $start_net
  set flop_net [output_net $flop QN]
  $follower connect $flop_net
  touch $start_net
  touch $flop_net
  note "scan chain: [$best getName] -> $name -> $follower_name"
}

global_connect

set nets_file [open $::env(RESULTS_DIR)/7_1_cones.nets w]
foreach name [lsort [dict keys $touched]] {
  note "touched net $name"
  puts $nets_file $name
}
close $nets_file
set added_file [open $::env(RESULTS_DIR)/7_1_cones.added w]
puts $added_file [join $added \n]
close $added_file
note "[llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"
close $log

write_db $::env(RESULTS_DIR)/7_1_cones.odb
