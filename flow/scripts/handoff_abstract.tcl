foreach name {HANDOFF_DB HANDOFF_WORK} {
  if {![info exists ::env($name)]} {
    puts "handoff_abstract: FAIL: $name is not set"
    exit 1
  }
}
set work $::env(HANDOFF_WORK)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every layer in use is blocked over the whole outline, so that nothing of the
# block's own wiring needs to stand in the abstract.
write_abstract_lef -bloat_occupied_layers $work/naiad_qpe.abstract.lef

# supply straps on M8 and M9
# The writer gives the supply pins only on the M9 straps that the grid made
# pins, and blocks M8 and M9 whole. The chip's bumps land on the M9 straps, so
# the straps of both layers become the pins in place of those obstructions.
set stream [open $work/naiad_qpe.supplies.tsv w]
puts $stream "net\tlayer\tx0_um\ty0_um\tx1_um\ty1_um"
set count 0
foreach net {VDD_AO VDD_SW VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    puts "handoff_abstract: FAIL: no net $net"
    exit 1
  }
  foreach swire [$supply getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts $stream [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $net $layer [expr {[$shape xMin] / double($dbu)}] \
        [expr {[$shape yMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      incr count
    }
  }
}
close $stream
puts "handoff_abstract: $count supply shapes on M8 and M9"
