set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

# packet buffer
# The two buffer halves face each other across one pin channel at the south
# edge, midway between the parser at the west edge and egress at the east edge.
set buffer_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend buffer_macros [$inst getName]
  }
}
set buffer_macros [lsort $buffer_macros]
if {[llength $buffer_macros] != 2} {
  utl::error FLW 901 "expected two packet buffer macros, found [llength $buffer_macros]"
}
set macro_master [[$block findInst [lindex $buffer_macros 0]] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
# The channel is exactly two row halos wide, so that it holds no rows. The
# macros are left for place_macro to put their pins on the tracks, which moves
# them by less than a track in y.
set channel [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set pair_width [expr {2 * $macro_width + $channel}]
set pair_x [expr {round(($core_lx + 0.45 * ($core_ux - $core_lx) - $pair_width / 2) / 0.054) * 0.054}]
set pair_y $core_ly
place_macro -macro_name [lindex $buffer_macros 0] -location [list $pair_x $pair_y] -orientation MY
place_macro -macro_name [lindex $buffer_macros 1] \
  -location [list [expr {$pair_x + $macro_width + $channel}] $pair_y] -orientation R0

# Both macros are moved by the same few nm in x, so that the upright macro's
# west edge lies midway between two M5 tracks and as near to midway between
# two M3 tracks (and M4's, which share their pitch) as both grids allow, 15 nm
# from one. With the edge 4 nm from an M5 track the router left 603 spacing
# and end-of-line faults between the pins and the macros' own M4 supply bars
# (run area_layout_first). With the edge midway between M5 tracks but 3 nm
# from an M3 track it left 30 to 70 of them (run tuser_layout). The layouts
# that routed clean had the edge 22 to 26 nm from an M5 track and 13 to 17 nm
# from an M3 track (release 1.0 and run area_layout_third).
set tech [ord::get_db_tech]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] track_origin track_count track_pitch
lassign [[$block findTrackGrid [$tech findLayer M3]] getGridPatternX 0] fine_origin fine_count fine_pitch
set mirrored [$block findInst [lindex $buffer_macros 0]]
set upright [$block findInst [lindex $buffer_macros 1]]
set upright_edge [[$upright getBBox] xMin]
set pair_shift 0
set best_cost ""
# Every offset repeats within 144 nm, the least common multiple of both pitches.
for {set candidate -144} {$candidate <= 144} {incr candidate} {
  set edge [expr {$upright_edge + $candidate}]
  set coarse [expr {abs(($edge - $track_origin) % $track_pitch - $track_pitch / 2)}]
  set fine [expr {abs(($edge - $fine_origin) % $fine_pitch - $fine_pitch / 2)}]
  # the M5 grid first, then the M3 grid, then the smallest move
  set cost [format %06d%06d%06d $coarse $fine [expr {abs($candidate)}]]
  if {$best_cost eq "" || [string compare $cost $best_cost] < 0} {
    set best_cost $cost
    set pair_shift $candidate
  }
}
foreach inst [list $mirrored $upright] {
  lassign [$inst getLocation] inst_x inst_y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$inst_x + $pair_shift}] $inst_y
  $inst setPlacementStatus $status
}
set upright_edge [[$upright getBBox] xMin]
utl::info FLW 903 "packet buffer macros moved by $pair_shift nm: the upright edge lies [expr {($upright_edge - $track_origin) % $track_pitch}] nm past an M5 track and [expr {($upright_edge - $fine_origin) % $fine_pitch}] nm past an M3 track"
set upright_edge [[$upright getBBox] xMin]

# The mirrored macro is moved by a few nm in x, so that its pins meet the M5
# tracks as the other macro's do, mirrored: the nearest track lies just
# outside the pin's outer edge. With a track inside its pins the router
# left over 300 spacing and end-of-line faults between the pins and the
# macro's own M4 supply bars, which end 24 nm from them.
set outside [expr {($upright_edge - $track_origin) % $track_pitch}]
set mirrored_edge [[$mirrored getBBox] xMax]
set shift [expr {($track_origin - $outside - $mirrored_edge) % $track_pitch}]
if {$shift > $track_pitch / 2} {
  set shift [expr {$shift - $track_pitch}]
}
lassign [$mirrored getLocation] mirrored_x mirrored_y
set status [$mirrored getPlacementStatus]
$mirrored setPlacementStatus PLACED
$mirrored setLocation [expr {$mirrored_x + $shift}] $mirrored_y
$mirrored setPlacementStatus $status
utl::info FLW 902 "[$mirrored getName] moved by $shift nm to the M5 tracks"

# pins
# The context response enters on the west edge level with the SRAMs of the
# top that drive it: 128 bits from each 256x128 SRAM of the south tier of the
# bank, from 1.0 um up to the tier's top. With four pairs in the south tier
# (all 1,024 bits), the 64 bits of the 256x64 SRAM (1087:1024), which stands
# above the westmost pair, enter level with it, between the tier and the
# north band, and the other west pins face the top's logic in the north band.
# With three pairs, the bits of the two turned SRAMs and of the 256x64 enter
# in the north band and the other west pins lie between the bands. Each scan
# chain has its ports in its own band of the west edge.
source $::env(FLOORPLAN_SIZE_FILE)
set south_top [expr {$::floorplan(south_top) - $::floorplan(sw_y)}]
set north_bottom [expr {$::floorplan(north_bottom) - $::floorplan(sw_y)}]
set south_bits [expr {2 * 128 * $::floorplan(south_pairs)}]
set egress {}
set context_south {}
set context_north {}
set scan {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match m_axis_* $name]} {
    lappend egress $name
  } elseif {[regexp {^response_context\[(\d+)\]$} $name -> bit]} {
    if {$bit < $south_bits} {
      lappend context_south $name
    } else {
      lappend context_north $name
    }
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    dict lappend scan $chain $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $egress -region right:*

# Each south macro drives 128 bits of the context from read data pins that
# rise with the bit index along its pin edge. The pins are kept in that order
# (bit within the macro, then macro) from south to north, so that the wires
# over the bank run side by side without crossing. The context store packs
# the two last macros' top 32 bits after their low 96 (response_context of
# qpe_ctx_store), and the 256x64 SRAM's 64 bits come last.
proc macro_bit {bit} {
  if {$bit < 768} {
    return [list [expr {$bit % 128}] [expr {$bit / 128}]]
  } elseif {$bit < 1024} {
    set offset [expr {$bit - 768}]
    set low [expr {$offset < 192}]
    set offset [expr {$low ? $offset : $offset - 192}]
    set width [expr {$low ? 96 : 32}]
    return [list [expr {($low ? 0 : 96) + $offset % $width}] [expr {6 + $offset / $width}]]
  }
  return [list [expr {$bit - 1024}] 8]
}
proc bit_order {a b} {
  regexp {\[(\d+)\]} $a -> first
  regexp {\[(\d+)\]} $b -> second
  lassign [macro_bit $first] first_bit first_macro
  lassign [macro_bit $second] second_bit second_macro
  set order [expr {$first_bit - $second_bit}]
  expr {$order != 0 ? $order : $first_macro - $second_macro}
}
# An ordered group must fit on one layer, and only M4 has no straps to break
# it. At the placer's two-track spacing the tier's height holds 875 pins, so
# the band of the 1,024 bits reaches above the tier by the rest.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set south_band_top [expr {max($south_top, 4.0 + [llength $context_south] * 2 * $m4_pitch)}]
set_io_pin_constraint -pin_names $context_south -region [format "left:%.2f-%.2f" 1.0 $south_band_top]
set context_south [lsort -command bit_order $context_south]
set_io_pin_constraint -pin_names $context_south -group -order
set south_top $south_band_top
set north_band [format "left:%.2f-%.2f" $north_bottom [expr {$die_height - 1.0}]]
set middle_band [format "left:%.2f-%.2f" $south_top $north_bottom]
if {$::floorplan(south_pairs) == 4} {
  set context_north [lsort -command bit_order $context_north]
  set_io_pin_constraint -pin_names $context_north -region $middle_band
  set_io_pin_constraint -pin_names $context_north -group -order
  set_io_pin_constraint -pin_names $west -region $north_band
} else {
  set_io_pin_constraint -pin_names $west -region $middle_band
  set_io_pin_constraint -pin_names $context_north -region $north_band
}
set chains [lsort -integer [dict keys $scan]]
set band [expr {($die_height - 2.0) / [llength $chains]}]
foreach chain $chains {
  set low [expr {1.0 + $chain * $band}]
  set_io_pin_constraint -pin_names [dict get $scan $chain] \
    -region [format "left:%.2f-%.2f" [expr {$low + 0.3 * $band}] [expr {$low + 0.7 * $band}]]
}
