foreach name {PLATFORM_DIR HANDOFF_DB HANDOFF_SPEF HANDOFF_PARTITION_LIB HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER
              HANDOFF_WORK HANDOFF_LIB} {
  if {![info exists ::env($name)]} {
    puts "handoff_model: FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_PARTITION_LIB) $::env(HANDOFF_SDC)] {
  if {![file exists $file]} {
    puts "handoff_model: $mode $corner FAIL: missing $file"
    exit 1
  }
}

# libraries of the corner, the partition by its own view
set library_work $work/liberty
source [file dirname [info script]]/handoff_libraries.tcl
read_liberty $::env(HANDOFF_PARTITION_LIB)
read_db $::env(HANDOFF_DB)
if {[get_lib_cells -quiet */naiad_sw] eq ""} {
  puts "handoff_model: $mode $corner FAIL: no timing view of naiad_sw"
  exit 1
}

# constraints of the mode
# The boundary file leaves out its driving cell when naiad_timing_view is 1,
# because the model would count the clock port's driver into every arc. The
# constraints as read are written out and searched for one all the same.
set ::naiad_timing_view 1
set ::clock_tree_built 1
if {[catch {source $::env(HANDOFF_SDC)} message]} {
  puts "handoff_model: $mode $corner FAIL: $::env(HANDOFF_SDC) stops: $message"
  exit 1
}
set read_sdc $work/naiad_qpe.$mode.$corner.sdc
write_sdc $read_sdc
set stream [open $read_sdc]
set text [read $stream]
close $stream
if {[string match *set_driving_cell* $text]} {
  puts "handoff_model: $mode $corner FAIL: the constraints set a driving cell"
  exit 1
}

# The model goes without on-chip variation, which the integration applies to
# it. The context SRAMs keep the 10% that stands for the corners, because
# their views are typical only.
unset_timing_derate
set context_srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $context_srams
set_timing_derate -cell_delay -late 1.10 $context_srams

set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
set_clock_latency -source 0 [all_clocks]

# constant outputs of the partition
# The partition's view gives an output that no register drives its constant
# and no arc (release 1.1's first layout tied tuser bits 7:6; the egress now
# registers them, so the list is expected to be empty). The flat design carries that constant through the
# clamp, so the model takes it as a case value too, or it would give the port
# the clamp enable's arc although the port never changes.
set stream [open $::env(HANDOFF_PARTITION_LIB)]
set view [read $stream]
close $stream
set constant_pins [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*same_signal : "([01])";} $view]
foreach {match name value} $constant_pins {
  foreach pin [get_pins -of_objects [get_cells u_sw]] {
    if {[get_full_name $pin] eq "u_sw/$name"} {
      set_case_analysis $value $pin
    }
  }
}
puts "handoff_model: $mode $corner: [expr {[llength $constant_pins] / 3}] constant outputs of the partition"

# mean clock arrival at the registers, by which the hand-off SDC's port
# budgets stand apart from sign-off's
if {[info commands mean_clock_arrival] eq ""} {
  puts "handoff_model: $mode $corner FAIL: the constraints did not define mean_clock_arrival"
  exit 1
}
set stream [open $work/arrival.$mode.$corner.tsv w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  puts $stream [format "%s\t%.1f" $clock [mean_clock_arrival $clock]]
}
close $stream

set written $work/naiad_qpe_${mode}_$corner.lib
file delete $written
write_timing_model -library_name naiad_qpe_${mode}_$corner -cell_name naiad_qpe $written
if {![file exists $written] || [file size $written] == 0} {
  puts "handoff_model: $mode $corner FAIL: no model written"
  exit 1
}

# first line: what the file is and how it was made
set stream [open $written]
set text [read $stream]
close $stream
if {[string match "/\\* generated-by:*" $text]} {
  set text [string range $text [expr {[string first "\n" $text] + 1}] end]
}
set title "/* naiad_qpe timing model, mode $mode, corner $corner, written by make handoff\
  (flow/scripts/handoff_model.tcl) from the routed top, its extracted parasitics and the partition's view */"
set stream [open $::env(HANDOFF_LIB) w]
puts $stream $title
puts -nonewline $stream $text
close $stream
puts "handoff_model: $mode $corner: [file size $::env(HANDOFF_LIB)] bytes in $::env(HANDOFF_LIB)"
