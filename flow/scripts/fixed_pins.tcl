# Release 1.3 keeps release 1.2's pins, so that the chip's floorplan does not
# change. Every signal pin takes its shape from the committed list before the
# pin placer runs, and is fixed, which leaves the placer nothing to move.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set placed [dict create]
set pin_file [open $::env(PIN_SHAPES)]
while {[gets $pin_file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    utl::error FLW 990 "the pin list names $name on $layer_name, which the design does not have"
  }
  if {![dict exists $placed $name]} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
  dict incr placed $name
}
close $pin_file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 991 "no pin in the list for port [$bterm getName]"
  }
}
utl::info FLW 992 "[dict size $placed] pins placed as in release 1.2"
