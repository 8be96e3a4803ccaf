# Only the nets whose pins changed are routed again. Their wires are taken
# out here, and the design is written as DEF for a routing session in which
# every other net is held (eco_route_held.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NAIAD_SCRIPTS)/eco_common.tcl
set ::clock_tree_built 1
load_design 7_3_repair.odb 7_0_start.sdc
set block [ord::get_db_block]

# nets whose pins changed, and every net of a cell that the ECO placed
set touched [dict create]
foreach step {7_1_cones 7_3_repair} {
  foreach name [read_names $::env(RESULTS_DIR)/$step.nets] {
    dict set touched $name 1
  }
}
dict for {name value} [eco_cells {7_1_cones 7_3_repair}] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}

set names {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: routing again [$net getSigType] net $name"
  lappend names $name
}
utl::info FLW 955 "[llength $names] nets routed again"
write_names $::env(RESULTS_DIR)/7_4_route.nets $names
write_def $::env(RESULTS_DIR)/7_4_open.def
