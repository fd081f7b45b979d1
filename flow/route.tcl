set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
set build $::env(BUILD)
read_db $build/8_grt.odb
set ::clock_tree_built 1
prepare_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $build/reports/route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# ASAP7 has no antenna rules, so this is expected to find nothing
check_antennas -report_file $build/reports/route_antenna.txt

write_db $build/9_route.odb

extract_routed_parasitics $build/9_route.spef
write_stage_reports $build/reports route
