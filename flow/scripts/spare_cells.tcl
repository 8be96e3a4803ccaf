source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp_base.odb 2_floorplan.sdc

# The reach is judged from legal places, so the global placement is
# legalized first. The steps after this one legalize again around the spares.
detailed_placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set group_width [expr {round($::env(SPARE_ROW_WIDTH) * $dbu)}]
set edge [expr {round($::env(SPARE_EDGE_CLEARANCE) * $dbu)}]
set search [expr {round($::env(SPARE_SEARCH) * $dbu)}]

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match TAPCELL* [$master getName]] && [$master getType] eq "CORE"}]
}

# placed standard cells, in buckets one pitch wide
set buckets [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend buckets "[expr {$x / $pitch}],[expr {$y / $pitch}]" [list $x $y]
  incr cell_count
}

# Points along the rows, 2.16 um apart, stand for the cells that later stages
# and later fixes place, such as the clock tree's buffers in the top's north
# channel, so that every place where a cell can stand lies in reach.
set spacing [expr {round(2.16 * $dbu)}]
set row_points 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] - [$core yMin]) % $spacing >= [$box dy]} {
    continue
  }
  for {set x [expr {[$box xMin] + $spacing / 2}]} {$x < [$box xMax]} {incr x $spacing} {
    set y [expr {[$box yMin] + [$box dy] / 2}]
    dict lappend buckets "[expr {$x / $pitch}],[expr {$y / $pitch}]" [list $x $y]
    incr row_points
  }
}

# lattice
# The points (a (i + j), a (i - j)) of pitch a cover the plane with diamonds
# of radius a, which is the rows-and-columns distance of the reach rule. A
# point is kept only where a cell or a row lies within its diamond.
set lattice {}
set row_index 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] + $pitch} {incr y $pitch} {
  set x [expr {[$core xMin] + $pitch / 2 + ($row_index % 2) * $pitch}]
  for {} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
    set near 0
    foreach bx [list [expr {$x / $pitch - 1}] [expr {$x / $pitch}] [expr {$x / $pitch + 1}]] {
      foreach by [list [expr {$y / $pitch - 1}] [expr {$y / $pitch}] [expr {$y / $pitch + 1}]] {
        if {![dict exists $buckets "$bx,$by"]} {
          continue
        }
        foreach cell [dict get $buckets "$bx,$by"] {
          lassign $cell cx cy
          if {abs($cx - $x) + abs($cy - $y) <= $pitch} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      lappend lattice [list $x $y]
    }
  }
  incr row_index
}

# rows and what is fixed in them
set site_width 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# keep-outs
# The rows along each edge that holds ports are left to the port buffers, over
# the span of those ports, and the clock port buffers that a later stage puts
# just inside the north edge get room of their own.
set die [$block getDieArea]
set spans [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {$x <= [$die xMin] + $dbu} {
      dict lappend spans west $y
    } elseif {$x >= [$die xMax] - $dbu} {
      dict lappend spans east $y
    } elseif {$y <= [$die yMin] + $dbu} {
      dict lappend spans south $x
    } elseif {$y >= [$die yMax] - $dbu} {
      dict lappend spans north $x
    }
  }
}
set keep_out {}
dict for {side positions} $spans {
  set low [expr {[tcl::mathfunc::min {*}$positions] - $edge}]
  set high [expr {[tcl::mathfunc::max {*}$positions] + $edge}]
  switch $side {
    west {lappend keep_out [list [$core xMin] $low [expr {[$core xMin] + $edge}] $high]}
    east {lappend keep_out [list [expr {[$core xMax] - $edge}] $low [$core xMax] $high]}
    south {lappend keep_out [list $low [$core yMin] $high [expr {[$core yMin] + $edge}]]}
    north {lappend keep_out [list $low [expr {[$core yMax] - $edge}] $high [$core yMax]]}
  }
}
if {[info exists ::env(CLOCK_PORT_BUFFERS)]} {
  foreach {port_name cell} $::env(CLOCK_PORT_BUFFERS) {
    set x [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set x [$x xCenter]
    lappend keep_out [list [expr {$x - 5 * $dbu}] [expr {[$core yMax] - 3 * $dbu}] [expr {$x + 5 * $dbu}] [$core yMax]]
  }
}

# the group's cells in rows of at most group_width
set group_masters {}
foreach name $::env(SPARE_GROUP) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "no spare cell master $name"
  }
  lappend group_masters $master
}
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
set layout {}
set row_cells {}
set used 0
foreach master [linsert $group_masters 0 $tie_master] {
  if {$used + [$master getWidth] > $group_width && $row_cells ne {}} {
    lappend layout $row_cells
    set row_cells {}
    set used 0
  }
  lappend row_cells $master
  incr used [$master getWidth]
}
lappend layout $row_cells
set group_rows [llength $layout]

proc row_fits {x y width} {
  global rows taken keep_out row_height
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $rows $y] {
    lassign $segment lx hx
    if {$x >= $lx && $x + $width <= $hx} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span lx hx
      if {$x < $hx && $x + $width > $lx} {
        return 0
      }
    }
  }
  foreach box $keep_out {
    lassign $box kx ky khx khy
    if {$x < $khx && $x + $width > $kx && $y < $khy && $y + $row_height > $ky} {
      return 0
    }
  }
  return 1
}

# the free place nearest a lattice point, in steps of four sites
proc find_place {px py} {
  global group_width group_rows row_height site_width search core
  set step [expr {4 * $site_width}]
  set best {}
  set best_distance [expr {2 * $search + 1}]
  set first_row [expr {[$core yMin] + (($py - [$core yMin]) / $row_height) * $row_height}]
  for {set dy 0} {$dy <= $search} {incr dy $row_height} {
    if {$dy >= $best_distance} {
      break
    }
    foreach y [list [expr {$first_row - $dy}] [expr {$first_row + $dy}]] {
      for {set dx 0} {$dy + $dx < $best_distance && $dx <= $search} {incr dx $step} {
        foreach x [list [expr {$px - $group_width / 2 - $dx}] [expr {$px - $group_width / 2 + $dx}]] {
          set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
          set fits 1
          for {set r 0} {$r < $group_rows} {incr r} {
            if {![row_fits $x [expr {$y + $r * $row_height}] $group_width]} {
              set fits 0
              break
            }
          }
          if {$fits} {
            set best [list $x $y]
            set best_distance [expr {$dx + $dy}]
            break
          }
        }
      }
    }
  }
  return $best
}

# clock of the spare flops
# The flops hang on the level's ungated clock, so that the tree builder
# balances them with the other sinks. That net is the clock port's own or,
# behind the test clock mux, the mux's output.
set clock_port [$block findBTerm $::env(SPARE_CLOCK_PORT)]
set clock_net [$clock_port getNet]
set most 0
foreach candidate [list $clock_net {*}[lmap iterm [[$clock_port getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set driven {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set driven [$output getNet]
    }
  }
  if {$driven eq {}} continue
  set driven
}]] {
  set flops 0
  foreach iterm [$candidate getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > $most} {
    set most $flops
    set clock_net $candidate
  }
}
utl::info FLW 981 "spare flops clocked from [$clock_net getName] ($most flops)"

# groups
proc place_group {name gx gy} {
  global block rows layout group_rows row_height tie_master clock_net taken groups
  set tie_net [odb::dbNet_create $block ${name}_low]
  set cell_index 0
  for {set r 0} {$r < $group_rows} {incr r} {
    set y [expr {$gy + $r * $row_height}]
    set orient [lindex [lindex [dict get $rows $y] 0] 2]
    set x $gx
    foreach master [lindex $layout $r] {
      if {$master eq $tie_master} {
        set inst [odb::dbInst_create $block $master ${name}_tie]
      } else {
        set inst [odb::dbInst_create $block $master [format "%s_%02d" $name $cell_index]]
        incr cell_index
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {$master eq $tie_master} {
            $iterm connect $tie_net
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if {![string match *DF* [$master getName]]} {
        $inst setDoNotTouch 1
      }
      dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
      incr x [$master getWidth]
    }
  }
  $tie_net setDoNotTouch 1
  lappend groups [list $name $gx $gy]
}

set groups {}
set missed 0
foreach point $lattice {
  lassign $point px py
  set px [expr {max([$core xMin] + $group_width / 2, min([$core xMax] - $group_width / 2, $px))}]
  set py [expr {max([$core yMin], min([$core yMax] - $group_rows * $row_height, $py))}]
  set place [find_place $px $py]
  if {$place eq {}} {
    incr missed
    utl::warn FLW 982 "no free place for a spare group near ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}])"
    continue
  }
  place_group [format "spare_%02d" [llength $groups]] {*}$place
}
set lattice_groups [llength $groups]

# cells out of reach
# A group that had to move far from its lattice point, or found no place at
# all, can leave cells beyond the reach. Each such cell gets a group of its
# own at the free place nearest to it, until every cell is in reach. The
# reach is taken one margin short, because later stages move cells.
set reach [expr {round(($::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)) * $dbu)}]
set group_width_half [expr {$group_width / 2}]
set group_height_half [expr {$group_rows * $row_height / 2}]
for {set round 0} {$round < 100} {incr round} {
  set uncovered {}
  dict for {key cells} $buckets {
    foreach cell $cells {
      lassign $cell cx cy
      set covered 0
      foreach group $groups {
        lassign $group name gx gy
        if {abs($cx - $gx - $group_width_half) + abs($cy - $gy - $group_height_half) <= $reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set uncovered $cell
        break
      }
    }
    if {$uncovered ne {}} {
      break
    }
  }
  if {$uncovered eq {}} {
    break
  }
  set place [find_place {*}$uncovered]
  if {$place eq {}} {
    utl::error FLW 985 "no free place for a spare group near the cell at ([join [lmap v $uncovered {expr {$v / double($dbu)}}] {, }])"
  }
  place_group [format "spare_%02d" [llength $groups]] {*}$place
}
global_connect

utl::info FLW 984 "[llength $groups] spare groups of [expr {[llength $group_masters] + 1}] cells placed for $cell_count standard cells and $row_points points along the rows, $lattice_groups on the lattice and [expr {[llength $groups] - $lattice_groups}] for cells out of reach, $missed lattice points without a place"

set list [open $::env(RESULTS_DIR)/3_3_spares.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $list "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
  }
}
close $list

write_db $::env(RESULTS_DIR)/3_3_place_spares.odb
