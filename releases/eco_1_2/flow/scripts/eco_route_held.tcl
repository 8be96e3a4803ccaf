# Routes the ECO's nets on ECO_ROUTING_LAYERS in a session read from DEF, in
# which every other routed net is a special net. The router then neither moves
# nor rips up their wires, which it does to regular nets that are in its way.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/7_4_held.def

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_ROUTING_LAYERS)
global_route -congestion_report_file $::env(REPORTS_DIR)/7_4_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/7_4_route_drc.rpt -droute_end_iter 64 -verbose 1
write_def $::env(RESULTS_DIR)/7_4_held_routed.def
