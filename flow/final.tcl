set corners {SS FF}
set eco_vt 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
set build $::env(BUILD)
read_db $build/10_eco.odb
set ::clock_tree_built 1
prepare_timing

# fill every gap in the rows, keeping the taps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# hand-off views, written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_abstract_lef -bloat_occupied_layers $build/final.lef

extract_routed_parasitics $build/final.spef
write_stage_reports $build/reports final
lassign [write_sink_report $build/reports/final_sinks.txt $::env(LANE_ARRAY_PATTERNS) $::env(CLONE_MAX_SINKS)] registers over most
set summary [open $build/reports/final_summary.txt a]
puts $summary "lane_registers $registers"
puts $summary "lane_registers_over_limit $over"
puts $summary "lane_register_most_sinks $most"
close $summary
