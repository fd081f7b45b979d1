set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
set build $::env(BUILD)
read_db $build/9_route.odb
set ::clock_tree_built 1
prepare_timing

extract_routed_parasitics $build/9_route.spef
write_stage_reports $build/reports route
