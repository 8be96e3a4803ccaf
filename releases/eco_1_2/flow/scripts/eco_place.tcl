# New cells take free sites near their first positions. Only filler cells
# near them are taken out, and no start cell moves.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NAIAD_SCRIPTS)/eco_common.tcl
load_design 7_1_cones.odb 7_0_start.sdc

set added [eco_cells 7_1_cones]
set room [make_room [dict keys $added] $::env(ECO_ROOM)]
utl::info FLW 950 "$room filler cells taken out near [dict size $added] added cells"

set held [hold_start_cells $added]
detailed_placement
set moved [release_start_cells $held]
if {$moved > 0} {
  utl::error FLW 951 "$moved start cells moved in legalization"
}
check_placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name [dict keys $added] {
  lassign [[$block findInst $name] getLocation] x y
  puts [format "eco: %s placed at %.3f %.3f um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

write_db $::env(RESULTS_DIR)/7_2_place.odb
