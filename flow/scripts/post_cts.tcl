set block [ord::get_db_block]

# SRAM clock pins
# The clock pins taken off before the tree (pre_cts.tcl) get a branch of their
# own, one buffer for each SRAM, built here in the same stage as the tree. The
# buffer is a sibling of the leaf buffer of the register nearest to the SRAM's
# clock pins: it hangs on the same parent net and has the same depth, so its
# arrival follows the register tree at every corner. Each fakeram or
# fakeregfile clock pin loads 25 fF, so a register leaf that took them over
# would be slow (167 ps of slew at 22 pins was measured that way); the SRAM's
# own buffer is sized for them (SRAM_CLOCK_BUFFER) and placed at the pins.
proc tree_source {net} {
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

if {[info exists ::macro_clocks] && [llength $::macro_clocks]} {
  set dbu [$block getDbUnitsPerMicron]
  set sources [dict create]
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $sources [$net getName]]} {
      dict set sources [$net getName] [tree_source $net]
    }
    dict lappend leaves [dict get $sources [$net getName]] $iterm
  }
  # the clock pins of each SRAM, by instance and clock net
  set groups [dict create]
  foreach entry $::macro_clocks {
    lassign $entry inst_name pin_name net_name
    dict lappend groups [list $inst_name $net_name] $pin_name
  }
  set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 954 "no cell $::env(SRAM_CLOCK_BUFFER) for the SRAM clock branches"
  }
  set count 0
  dict for {key pin_names} $groups {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    if {![dict exists $leaves $net_name]} {
      utl::error FLW 953 "no register on the clock net $net_name of $inst_name"
    }
    set x 0
    set y 0
    set iterms {}
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      lappend iterms $iterm
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set best ""
    foreach leaf [dict get $leaves $net_name] {
      lassign [[$leaf getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    # the parent of the register's leaf buffer, or the leaf net itself where
    # no buffer drives it
    set leaf_net [$best getNet]
    set parent $leaf_net
    set driver [net_driver $leaf_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
    set name naiad_sram_clkbuf_$count
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block naiad_sram_clknet_$count]
    $net setSigType CLOCK
    # just outside the SRAM's edge, level with its clock pins
    set macro_box [$inst getBBox]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
      set bx [expr {[$macro_box xMin] - 3 * $dbu}]
    } else {
      set bx [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    $buffer setLocation [expr {int($bx)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    utl::info FLW 952 [format "%s (%s) drives %s/{%s}, beside the leaf %s of %s, %.1f um away" \
      $name $::env(SRAM_CLOCK_BUFFER) $inst_name [join $pin_names ,] [$leaf_net getName] \
      [[$best getInst] getName] [expr {$best_distance / double($dbu)}]]
    incr count
  }
  detailed_placement
}

# a level's own changes to the built tree
if {[info exists ::env(LEVEL_POST_CTS_TCL)]} {
  source $::env(LEVEL_POST_CTS_TCL)
}

# Port budgets count from the built tree, so the SDC is read again once the
# tree exists. SDC_FILE is no longer set at this stage, hence NAIAD_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(NAIAD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

source $::env(NAIAD_SCRIPTS)/report_stage.tcl
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/4_cts_skew.rpt
write_stage_report 4_cts
