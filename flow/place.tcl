source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD)
read_db $build/3_scan.odb
prepare_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# buffers from mapping are dropped, so that repair sizes the nets from placement
remove_buffers

# global placement
global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY)

# port buffers, placed beside their pins
buffer_ports -inputs -outputs
detailed_placement
global_connect

report_design_area
write_db $build/4_1_global.odb
