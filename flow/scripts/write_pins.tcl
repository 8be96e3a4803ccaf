read_db $::env(PINS_DB)

set block [ord::get_db_block]
set lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set out [open $::env(PINS_FILE) w]
puts $out "# pin shapes in database units, written by make release-1.2-pins from release 1.2's final [$block getName]; do not edit"
foreach line [lsort -index 0 -dictionary $lines] {
  puts $out [join $line]
}
close $out
puts "write_pins: [llength $lines] pin shapes of [$block getName] in $::env(PINS_FILE)"
