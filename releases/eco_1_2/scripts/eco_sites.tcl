# free sites near the ECO's cones: filler area within 10 um of the centre of
# the cells that each pattern matches
read_db $::env(ECO_SITES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius 10.0

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers $inst
  }
}

foreach pattern $::env(ECO_SITES_PATTERNS) {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr count
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
  }
  if {$count == 0} {
    puts "eco_sites: FAIL: nothing matches $pattern"
    exit 1
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]

  set area 0.0
  foreach inst $fillers {
    lassign [$inst getLocation] x y
    if {abs($x / double($dbu) - $centre_x) < $radius && abs($y / double($dbu) - $centre_y) < $radius} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts [format "eco_sites: %-40s %3d cells around (%.1f, %.1f) um, filler %.1f um2 within %.0f um" \
    $pattern $count $centre_x $centre_y $area $radius]
}
