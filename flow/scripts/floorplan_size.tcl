# Usage: tclsh floorplan_size.tcl OUTDIR SW_NETLIST TOP_NETLIST LEF...
lassign $argv out_dir sw_netlist top_netlist
set lef_files [lrange $argv 3 end]

set utilization 0.54
set row 0.27
set site 0.054
set top_margin 6.48
set sw_margin 1.08
set east_strip 17.28
set row_halo_x 2.16
set row_halo_y 1.08
set channel_rows 8

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# cell sizes
set size [dict create]
foreach lef $lef_files {
  set file [open $lef]
  set master ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set size $master [list $width $height]
      set master ""
    }
  }
  close $file
}

# Flops are counted at the size of their scan twin, because the swap happens
# before placement and the starting utilization is taken after it.
proc netlist_area {path} {
  global size
  set cells 0.0
  set macros 0.0
  set count 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master]} {
      continue
    }
    if {![dict exists $size $master]} {
      continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master -> drive vt]} {
      set master SDFHx${drive}_ASAP7_75t_$vt
    }
    lassign [dict get $size $master] width height
    if {[string match fake* $master]} {
      set macros [expr {$macros + $width * $height}]
    } else {
      set cells [expr {$cells + $width * $height}]
      incr count
    }
  }
  close $file
  return [list $cells $macros $count]
}

lassign [netlist_area $sw_netlist] sw_cells sw_macros sw_count
lassign [netlist_area $top_netlist] top_cells top_macros top_count
if {$sw_count == 0 || $top_count == 0 || $top_macros == 0.0} {
  puts stderr "floorplan_size: no cells or macros found in the netlists"
  exit 1
}

# whole die: core height h from (2h + 2m) h = area / utilization
set area [expr {($sw_cells + $sw_macros + $top_cells + $top_macros) / $utilization}]
set m $top_margin
set core_height [expr {(-2.0 * $m + sqrt(4.0 * $m * $m + 8.0 * $area)) / 4.0}]
set core_height [snap_up $core_height $row]
set die_height [expr {$core_height + 2.0 * $m}]
set die_width [expr {2.0 * $die_height}]
set core_width [expr {$die_width - 2.0 * $m}]

# context SRAM bank
# The eight 256x128 macros stand upright in one south tier, as four pairs
# that face each other across a pin channel two row halos wide and stand back
# to back; the upright 256x64 stands above the westmost pair. A macro turned
# on its side has its pins on a horizontal edge, where M4, which runs
# horizontally, can't leave them and a via's landing lies in the macro's M4
# obstruction: no pin of a turned 256x128 had an access point.
lassign [dict get $size fakeram_256x128] sram_width sram_height
lassign [dict get $size fakeram_256x64] state_width state_height
set pair_width [expr {2 * $sram_width + 2 * $row_halo_x}]
set south_pairs 4
set bank_width [expr {$south_pairs * $pair_width}]
set south_top [expr {$m + $sram_height + $row_halo_y}]
set north_bottom [expr {$south_top + $row_halo_y + $state_height}]

# partition
# It takes the width that the bank, a 2 um gap and the east strip leave. Its
# own starting utilization is then above the die's 54%, and the top's below.
# It stops short of the core's north edge by a channel of always-on rows
# beyond its row halo, through which the clock tree reaches the east strip
# from the root in the north-west. Without it the strip's clock ran round the
# partition in the margin, which has no rows for the tree's buffers.
set north_channel [expr {$row_halo_y + $channel_rows * $row}]
set sw_die_height [expr {$core_height - $north_channel}]
set sw_core_height [expr {$sw_die_height - 2.0 * $sw_margin}]
set free_width [expr {$core_width - $bank_width - 2.0 - $east_strip}]
set sw_core_width [expr {floor(($free_width - 2.0 * $sw_margin) / $site + 1e-9) * $site}]
set sw_die_width [expr {$sw_core_width + 2.0 * $sw_margin}]
set sw_x [expr {$m + $core_width - $east_strip - $sw_die_width}]
set sw_y $m
set sw_utilization [expr {($sw_cells + $sw_macros) / ($sw_core_width * $sw_core_height)}]
if {$sw_utilization > 0.65} {
  puts stderr [format "floorplan_size: the partition would start at %.1f%% utilization" [expr {100 * $sw_utilization}]]
  exit 1
}

file mkdir $out_dir
set file [open $out_dir/naiad_sw.mk w]
puts $file "export DIE_AREA = 0 0 [format %.3f $sw_die_width] [format %.3f $sw_die_height]"
puts $file "export CORE_AREA = $sw_margin $sw_margin [format %.3f [expr {$sw_margin + $sw_core_width}]] [format %.3f [expr {$sw_margin + $sw_core_height}]]"
close $file
set file [open $out_dir/naiad_qpe.mk w]
puts $file "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
puts $file "export CORE_AREA = $m $m [format %.3f [expr {$m + $core_width}]] [format %.3f [expr {$m + $core_height}]]"
close $file

set file [open $out_dir/sizes.tcl w]
foreach name {utilization sw_cells sw_macros sw_count top_cells top_macros top_count
    die_width die_height core_width core_height top_margin
    sw_die_width sw_die_height sw_core_width sw_core_height sw_margin sw_x sw_y east_strip north_channel
    sw_utilization south_pairs south_top north_bottom} {
  puts $file [format "set ::floorplan(%s) %.6g" $name [set $name]]
}
close $file

puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "partition %.2f x %.2f um at (%.2f, %.2f), %d cells %.0f um2, macros %.0f um2" \
  $sw_die_width $sw_die_height $sw_x $sw_y $sw_count $sw_cells $sw_macros]
puts [format "top %d cells %.0f um2, macros %.0f um2, west region %.2f um wide" \
  $top_count $top_cells $top_macros [expr {$sw_x - $m}]]
