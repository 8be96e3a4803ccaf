# Bumps stand on a lattice of BUMP_PITCH. In x it is centred on the partition
# with an even number of columns over it, so that VDD_SW and VSS alternate on
# six bumps there. In y it is centred on the die. Elsewhere the bumps carry
# VDD_AO and VSS. The east strip has no column of its own and takes VDD_AO
# from the supply ring. A bump over the channel north of the partition takes
# the top's straps there. A bump closer to the die's edge than half a pad is
# left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set partition [$block findInst u_sw]
set box [$partition getBBox]
set sw_lx [expr {[$box xMin] / double($dbu)}]
set sw_ux [expr {[$box xMax] / double($dbu)}]
set sw_ly [expr {[$box yMin] / double($dbu)}]
set sw_uy [expr {[$box yMax] / double($dbu)}]

proc strap_centres {block net_name layer_name} {
  set centres {}
  set dbu [$block getDbUnitsPerMicron]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
        [expr {[$shape yMin] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
    }
  }
  return $centres
}

set straps [dict create]
foreach net {VDD_AO VDD_SW VSS} {
  dict set straps $net [strap_centres $block $net M9]
}

# Each bump touches the M9 straps of its net that lie under its pad. The drop
# analysis takes five points along each of them, across the pad's height,
# because a single point on the thin M9 stands for a contact far smaller than
# the pad and overstates the drop.
set centre_x [expr {($sw_lx + $sw_ux + $pitch) / 2.0}]
set first_x [expr {$centre_x - floor($centre_x / $pitch) * $pitch}]
set first_y [expr {$die_height / 2.0 - floor($die_height / 2.0 / $pitch) * $pitch}]
set file [open $::env(RESULTS_DIR)/bumps.csv w]
puts $file "bump,net,layer,x_um,y_um"
set sources [dict create]
set count [dict create VDD_AO 0 VDD_SW 0 VSS 0]
set column 0
for {set x $first_x} {$x < $die_width} {set x [expr {$x + $pitch}]} {
  if {$x < $pad / 2.0 || $x > $die_width - $pad / 2.0} {
    continue
  }
  set row 0
  for {set y $first_y} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    if {$y < $pad / 2.0 || $y > $die_height - $pad / 2.0} {
      continue
    }
    set over_partition [expr {$x > $sw_lx && $x < $sw_ux && $y > $sw_ly && $y < $sw_uy}]
    if {($column + $row) % 2} {
      set net VSS
    } elseif {$over_partition} {
      set net VDD_SW
    } else {
      set net VDD_AO
    }
    set touched {}
    foreach strap [dict get $straps $net] {
      lassign $strap strap_x strap_ly strap_uy
      if {$y < $strap_ly || $y > $strap_uy || abs($strap_x - $x) > $pad / 2.0} {
        continue
      }
      set strap_y [expr {($strap_ly + $strap_uy) / 2.0}]
      if {$over_partition != ($strap_x > $sw_lx && $strap_x < $sw_ux && $strap_y > $sw_ly && $strap_y < $sw_uy)} {
        continue
      }
      lappend touched $strap_x
    }
    if {[llength $touched] == 0} {
      utl::error FLW 940 [format "no M9 strap of %s under the bump at (%.1f, %.1f)" $net $x $y]
    }
    set name [format "%s_%d_%d" $net $column $row]
    set reach [expr {$pad / 2.0 - 1.0}]
    foreach strap_x [lsort -real -unique $touched] {
      foreach step {-1.0 -0.5 0.0 0.5 1.0} {
        set point_y [expr {$y + $step * $reach}]
        puts $file [format "%s,%s,M9,%.3f,%.3f" $name $net $strap_x $point_y]
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
    dict incr count $net
    incr row
  }
  incr column
}
close $file
utl::info FLW 941 "bumps: [dict get $count VDD_SW] VDD_SW, [dict get $count VDD_AO] VDD_AO, [dict get $count VSS] VSS"

# power sources of the top, as sign-off reads them
set file [open $::env(RESULTS_DIR)/bumps.toml w]
dict for {net points} $sources {
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file

# Feed points of the partition: where the top's M8 straps cross the
# partition's M7 pins, in the partition's own coordinates.
set master [$partition getMaster]
lassign [$partition getOrigin] origin_x origin_y
set file [open $::env(RESULTS_DIR)/partition_feeds.toml w]
foreach net {VDD_SW VSS} {
  set pins {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M7"} {
        lappend pins [list [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
          [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
      }
    }
  }
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} {
        continue
      }
      foreach pin $pins {
        lassign $pin lx ly ux uy
        set x0 [expr {max($lx, [$shape xMin])}]
        set x1 [expr {min($ux, [$shape xMax])}]
        set y0 [expr {max($ly, [$shape yMin])}]
        set y1 [expr {min($uy, [$shape yMax])}]
        if {$x0 < $x1 && $y0 < $y1} {
          lappend points [format {["M7", %.3f, %.3f]} [expr {(($x0 + $x1) / 2.0 - $origin_x) / $dbu}] \
            [expr {(($y0 + $y1) / 2.0 - $origin_y) / $dbu}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 942 "no M8 strap of $net crosses the partition's M7 pins"
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
  utl::info FLW 945 "$net: [llength $points] feed points of the partition"
}
close $file
