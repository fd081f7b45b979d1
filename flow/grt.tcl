set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
set build $::env(BUILD)
read_db $build/7_cts.odb
set ::clock_tree_built 1
prepare_timing
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity kept back for the detailed router, more on the crowded lower layers
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
  -congestion_iterations 100 \
  -congestion_report_file $build/reports/grt_congestion.rpt \
  -verbose
estimate_parasitics -global_routing

# repair with the global routes, rerouting only the nets that change
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_passes 4 -repair_tns 50
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing

write_db $build/8_grt.odb
write_stage_reports $build/reports grt
