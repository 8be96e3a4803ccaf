# Helpers shared by the steps of the functional ECO.

proc read_names {file} {
  set names {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    close $channel
  }
  return $names
}

proc write_names {file names} {
  set channel [open $file w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

# cells added by the ECO so far, from the lists of the earlier steps
proc eco_cells {steps} {
  set cells [dict create]
  foreach step $steps {
    foreach name [read_names $::env(RESULTS_DIR)/$step.added] {
      dict set cells $name 1
    }
  }
  return $cells
}

# Filler cells within the given distance of each named cell are taken out,
# so that it finds free sites near the place it was given.
proc make_room {names distance} {
  set block [ord::get_db_block]
  set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr count
        break
      }
    }
  }
  return $count
}

# Every start cell is locked while the added cells are legalized, and given
# back its own status afterwards.
proc hold_start_cells {added} {
  set held [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst isPlaced]} {
      dict set held [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  return $held
}

proc release_start_cells {held} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name entry} $held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $entry status x y
    $inst setPlacementStatus $status
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
      puts "eco: start cell $name moved"
    }
  }
  return $moved
}

# pins of each cell, to find the nets that a step changed
proc connections {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
  }
  return $result
}
