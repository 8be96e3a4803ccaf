# The wires that the held session made replace those of the same nets in the
# database, and every other wire stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(NAIAD_SCRIPTS)/eco_common.tcl
set ::clock_tree_built 1
load_design 7_3_repair.odb 7_0_start.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc eco_wire {name steps} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $steps] == 0} {
    return
  }
  set wire [odb::dbWire_create $net]
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $values layer_name kind
        set layer [$::tech findLayer $layer_name]
        if {$rule ne "NULL" && $kind eq "rule"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
      }
      point {
        if {[llength $values] == 3} {
          $encoder addPoint {*}$values 0
        } else {
          $encoder addPoint {*}$values
        }
      }
      rect {
        $encoder addRect {*}$values
      }
      via {
        set via [$::tech findVia $values]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          $encoder addVia [$::block findVia $values]
        }
      }
    }
  }
  $encoder end
}

source $::env(RESULTS_DIR)/7_4_wires.tcl

set open 0
foreach name [read_names $::env(RESULTS_DIR)/7_4_route.nets] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "eco: $name has no wire"
    incr open
  }
}
if {$open > 0} {
  utl::error FLW 956 "$open nets of the ECO have no wire"
}

write_db $::env(RESULTS_DIR)/7_4_route.odb
