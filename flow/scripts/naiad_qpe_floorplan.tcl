source $::env(FLOORPLAN_SIZE_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

set partition ""
set context_macros {}
set state_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "naiad_sw"} {
    set partition [$inst getName]
  } elseif {$master eq "fakeram_256x128"} {
    lappend context_macros [$inst getName]
  } elseif {$master eq "fakeram_256x64"} {
    lappend state_macros [$inst getName]
  }
}
if {$partition eq "" || [llength $context_macros] != 8 || [llength $state_macros] != 1} {
  utl::error FLW 930 "expected the partition, eight 256x128 and one 256x64 context macros"
}
set context_macros [lsort -dictionary $context_macros]

# partition
# The partition stands at the east on the core's south edge, with a strip of
# the top's logic between it and the east edge for the egress clamps and a
# channel of always-on rows along its north edge. Its origin is taken down to
# a multiple of 0.192 um, the common multiple of the M4 to M7 track pitches
# (48 and 64 nm), so that its pins lie on the top's tracks: at the sizing's
# (135.054, 6.48) um, 250 of them had no access point. It then reaches
# 0.144 um below the core, into the margin that holds no rows.
set lattice [expr {round(0.192 * $dbu)}]
set ::floorplan(sw_x) [expr {(round($::floorplan(sw_x) * $dbu) / $lattice) * $lattice / double($dbu)}]
set ::floorplan(sw_y) [expr {(round($::floorplan(sw_y) * $dbu) / $lattice) * $lattice / double($dbu)}]
# place_macro refuses a position outside the core, so the partition is set
# by the database.
set inst [$block findInst $partition]
$inst setOrient R0
$inst setLocation [expr {round($::floorplan(sw_x) * $dbu)}] [expr {round($::floorplan(sw_y) * $dbu)}]
$inst setPlacementStatus FIRM
utl::info FLW 935 [format "partition placed at (%.3f, %.3f) um" $::floorplan(sw_x) $::floorplan(sw_y)]

# context SRAM bank
# Upright pairs face each other across a pin channel two row halos wide (MY
# has its pins on the right, R0 on the left) and stand back to back in the
# south tier. The tier sizes come from the floorplan sizing. With four pairs
# the 256x64 stands on the westmost column. With three, the last pair lies on
# its side at the north edge, pins facing each other, and the upright 256x64
# beside it has its pins towards the top logic in the east. Positions are
# not exact, so that place_macro puts the pins on the routing tracks.
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm addr_in\[0\]] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  return [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2 ? "top" : "bottom"}]
}

set core_uy [expr {[$core yMax] / double($dbu)}]
set master [[$block findInst [lindex $context_macros 0]] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set state [$block findInst [lindex $state_macros 0]]
set state_width [expr {[[$state getMaster] getWidth] / double($dbu)}]
set state_height [expr {[[$state getMaster] getHeight] / double($dbu)}]
set channel [expr {2 * $halo_x}]
set south_pairs $::floorplan(south_pairs)

set x $core_lx
foreach {left right} [lrange $context_macros 0 [expr {2 * $south_pairs - 1}]] {
  place_macro -macro_name $left -location [list $x $core_ly] -orientation MY
  place_macro -macro_name $right -location [list [expr {$x + $macro_width + $channel}] $core_ly] -orientation R0
  set x [expr {$x + 2 * $macro_width + $channel}]
}

# The gap to the partition holds no rows, only the vias down to its M4 pins.
if {$x + 2.0 > $::floorplan(sw_x)} {
  utl::error FLW 931 [format "context bank ends at %.2f um, beyond the partition at %.2f um" $x $::floorplan(sw_x)]
}

if {$south_pairs == 4} {
  set state_y [expr {$core_ly + $macro_height + 2 * $halo_y}]
  place_macro -macro_name [$state getName] -location [list $core_lx $state_y] -orientation MY
} else {
  lassign [lrange $context_macros 6 7] lower upper
  set upper_y [expr {$core_uy - $macro_width}]
  set lower_y [expr {$upper_y - 2 * $halo_y - $macro_width}]
  foreach {name y side} [list $lower $lower_y top $upper $upper_y bottom] {
    foreach orientation {R90 R270} {
      [$block findInst $name] setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $core_lx $y] -orientation $orientation
      if {[pin_side [$block findInst $name]] eq $side} {
        break
      }
    }
  }
  place_macro -macro_name [$state getName] -orientation MY \
    -location [list [expr {$core_lx + $macro_height + $channel}] [expr {$core_uy - $state_height}]]
}

# pins on the tracks
# Each SRAM pin is a 24 nm square on M4 at the macro's edge, and its pins
# stand on a 48 nm lattice. The router reaches a pin through a via to M5, so
# its centre must lie on an M4 track in y and on an M5 track in x. An upright
# macro's pins face sideways and are reached along M4, on which place_macro
# puts them; the two turned ones face north or south and came 10 and 26 nm off
# the M5 tracks. Each turned macro is moved by the offset of its first address
# pin.
proc track_offset {block layer_name direction centre} {
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(double($centre - $origin) / $step)}]
  return [expr {$origin + $index * $step - $centre}]
}
set moved 0
foreach name [concat $context_macros $state_macros] {
  set inst [$block findInst $name]
  if {[lsearch {R90 R270 MXR90 MYR90} [$inst getOrient]] < 0} {
    continue
  }
  set pin [[$inst findITerm addr_in\[0\]] getBBox]
  set dx [track_offset $block M5 x [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set dy [track_offset $block M4 y [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  if {$dx != 0 || $dy != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    incr moved
  }
  $inst setPlacementStatus FIRM
}
utl::info FLW 936 "$moved turned SRAMs moved onto the M4 and M5 tracks"

# context read nets
# The SRAM's clock-to-output does not depend on its load, and its read data
# pins drive up to 500 fF, so each read net runs unbuffered from the macro to
# the partition's pin. Buffers on these nets can only be legalized in rows
# away from the bank, which made detours of several hundred microns.
set read_nets 0
foreach name [concat $context_macros $state_macros] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match rd_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getInst] getName] eq $partition} {
        $net setDoNotTouch 1
        incr read_nets
        break
      }
    }
  }
}
utl::info FLW 932 "$read_nets context read nets kept unbuffered"

# east strip
# The egress clamps, the sequencer's egress copy of the clamp enable and the
# counters' egress sample registers are kept in the strip east of the
# partition, so that none of their paths crosses the die in one cycle.
set strip_lx [expr {round(($::floorplan(sw_x) + $::floorplan(sw_die_width) + $halo_x) * $dbu)}]
set region [odb::dbRegion_create $block east_strip]
odb::dbBox_create $region $strip_lx [$core yMin] [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region east_strip]
set strip_cells 0
foreach inst [$block getInsts] {
  foreach pattern $::env(EAST_STRIP_INSTANCES) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr strip_cells
      break
    }
  }
}
if {$strip_cells == 0} {
  utl::error FLW 933 "no cell matches EAST_STRIP_INSTANCES"
}
# Logic without a name of its own that feeds only the strip joins it, such as
# the gate that forms the egress clamp enable from its register, the egress
# reset and test_mode: placed in the west, it took the clamp enable across
# the die and back.
set members [dict create]
foreach inst [$group getInsts] {
  dict set members [$inst getName] 1
}
set joined 1
while {$joined} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        incr outside
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        if {![dict exists $members [[$load getInst] getName]]} {
          incr outside
        }
      }
    }
    if {$loads > 0 && $outside == 0} {
      $group addInst $inst
      dict set members [$inst getName] 1
      incr strip_cells
      incr joined
    }
  }
}
utl::info FLW 934 "$strip_cells cells kept in the east strip"

# pins
set ingress {}
set egress {}
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_axis_* $name]} {
    lappend ingress $name
  } elseif {[string match m_axis_* $name]} {
    lappend egress $name
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    lappend south $name
  } else {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $ingress \
  -region [format "left:%.2f-%.2f" [expr {$::floorplan(south_top) + 1.0}] [expr {$::floorplan(north_bottom) - 1.0}]]
set_io_pin_constraint -pin_names $egress -region right:*
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" 1.0 [expr {$::floorplan(sw_x) - 1.0}]]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" 1.0 [expr {$::floorplan(sw_x) - 1.0}]]
