# Setup and hold are repaired with margins of 0, so that paths that meet are
# left alone. Release 1.1's extracted parasitics stand for every net that
# kept its pins, and the nets that the ECO changed are estimated from the
# placement.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NAIAD_SCRIPTS)/eco_common.tcl
source $::env(NAIAD_SCRIPTS)/report_stage.tcl
set ::clock_tree_built 1
load_design 7_2_place.odb 7_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics
set changed [dict create]
foreach name [read_names $::env(RESULTS_DIR)/7_1_cones.nets] {
  dict set changed [string map {\\ {}} $name] 1
}
set source [open $::env(RESULTS_DIR)/7_0_start.spef]
set kept [open $::env(RESULTS_DIR)/7_3_kept.spef w]
set names [dict create]
set skip 0
while {[gets $source line] >= 0} {
  if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
    dict set names $index [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
    set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ {}} $index]}]
    set skip [dict exists $changed $name]
  }
  if {!$skip} {
    puts $kept $line
  }
  if {$skip && [string match {\*END*} $line]} {
    set skip 0
  }
}
close $source
close $kept
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_3_kept.spef
}

# paths that the ECO changed
set added [eco_cells 7_1_cones]
set endpoints {}
set startpoints {}
foreach line [read_names $::env(REPORTS_DIR)/7_1_cones.rpt] {
  if {[regexp {^endpoint (\S+)/(\S+) now on} $line -> inst pin]} {
    lappend endpoints [get_pins -quiet $inst/$pin]
  } elseif {[regexp {^output (\S+) now on} $line -> port]} {
    lappend endpoints [get_ports -quiet $port]
  }
}
foreach name [dict keys $added] {
  if {[string match SDFH* [[[$block findInst $name] getMaster] getName]]} {
    lappend startpoints [get_pins -quiet $name/CLK]
    lappend endpoints [get_pins -quiet $name/SI]
  }
}
proc report_changed_paths {stem} {
  set report [open $::env(REPORTS_DIR)/${stem}_changed.rpt w]
  foreach {delay corner} {max slow min fast} {
    foreach {option pins} [list -to $::endpoints -from $::startpoints] {
      if {[llength $pins] == 0} {
        continue
      }
      sta::redirect_string_begin
      report_checks -path_delay $delay -corner $corner $option $pins -group_path_count 3 -digits 1 -fields {slew cap fanout}
      puts $report [sta::redirect_string_end]
    }
  }
  foreach {delay corner} {max slow min fast} {
    set slack {}
    foreach pin [concat $::endpoints] {
      set value [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
      if {$value ne "" && ($slack eq {} || $value < $slack)} {
        set slack $value
      }
    }
    puts $report "worst $delay slack at the changed endpoints: $slack"
    puts "eco: $stem worst $delay slack at the changed endpoints: $slack"
  }
  close $report
}
write_stage_report 7_3_before
report_changed_paths 7_3_before

# repair
# The flow's barred cells hold here too: the fractional-drive hold buffers that
# the repair would take otherwise are cells that the flow never places.
set_dont_use $::env(DONT_USE_CELLS)
set before [connections]
set held [hold_start_cells $added]
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp
# A hold margin of 0 would also pad ends that meet narrowly, release 1.1's
# scan paths among them.
repair_timing -hold -hold_margin -0.5

# hold margin of the changed paths
# Release 1.1 keeps about 10 ps of hold in the partition, and a block's hold reads
# 4 to 6 ps worse in flat timing than alone. A changed endpoint short of that
# margin gets hold buffers at its pin, one at a time, and no other path is touched.
set hold_buffers 0
foreach pin $endpoints {
  for {set round 0} {$round < 3} {incr round} {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $::env(ECO_HOLD_MARGIN)} {
      break
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr hold_buffers
  }
}
utl::info FLW 954 "$hold_buffers hold buffers at the changed endpoints"
set moved [release_start_cells $held]
if {$moved > 0} {
  utl::error FLW 952 "$moved start cells moved in repair"
}
set after [connections]

# what the repair changed
set log [open $::env(REPORTS_DIR)/7_3_repair_changes.rpt w]
proc note {text} {
  puts "eco: $text"
  puts $::log $text
}
set repaired {}
set touched [dict create]
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    lappend repaired $name
    note "repair added [lindex $entry 0] $name"
  } elseif {[dict get $before $name] eq $entry} {
    continue
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
    note "repair resized $name from [lindex [dict get $before $name] 0] to [lindex $entry 0]"
  } else {
    note "repair rewired $name"
  }
  foreach {pin net} [lindex $entry 3] {
    dict set touched $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 3] {
      if {[$block findNet $net] ne "NULL"} {
        dict set touched $net 1
      }
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    note "repair removed [lindex $entry 0] $name"
  }
}
foreach name [lsort [dict keys $touched]] {
  note "touched net $name"
}
close $log
write_names $::env(RESULTS_DIR)/7_3_repair.added $repaired
write_names $::env(RESULTS_DIR)/7_3_repair.nets [dict keys $touched]

# legal sites for the repair's cells
if {[llength $repaired] > 0} {
  make_room $repaired $::env(ECO_ROOM)
  set held [hold_start_cells [eco_cells {7_1_cones 7_3_repair}]]
  detailed_placement
  set moved [release_start_cells $held]
  if {$moved > 0} {
    utl::error FLW 953 "$moved start cells moved in legalization"
  }
}

# fill
# Filler goes in before routing, because the routed database is read back
# from DEF, which keeps no rules for connecting supplies.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_3_kept.spef
}
write_stage_report 7_3_after
report_changed_paths 7_3_after

write_db $::env(RESULTS_DIR)/7_3_repair.odb
