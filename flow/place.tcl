source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD)
read_db $build/3_scan.odb
prepare_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# buffers from mapping are dropped, so that repair sizes the nets from placement
remove_buffers

# register port band along the north edge, under the span of the north pins.
# Unbound, the placer left the mgmt_clk registers mid-west, about 130 um below
# their pins (run 35). Their clk peers are not in the band and go by their loads.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set north {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [$die yMax]} {
      lappend north [$box xMin] [$box xMax]
    }
  }
}
set band_height [expr {round($::env(REGISTER_PORT_BAND_UM) * [$block getDbUnitsPerMicron])}]
set region [odb::dbRegion_create $block register_port]
odb::dbBox_create $region [tcl::mathfunc::min {*}$north] [expr {[$core yMax] - $band_height}] \
  [tcl::mathfunc::max {*}$north] [$core yMax]
set group [odb::dbGroup_create $region register_port]
foreach cell [all_registers -clock mgmt_clk] {
  $group addInst [sta::sta_to_db_inst $cell]
}
set band [$group getInsts]
puts "[llength $band] mgmt_clk registers bound to the register port band"

# the placer keeps every other cell out of a region, so the band only finds
# the registers' places. They are then held there while the placement is
# made again without the band, whose rows the other cells need too.
global_placement -skip_io -density $::env(PLACE_DENSITY)
foreach inst $band {
  $group removeInst $inst
  $inst setPlacementStatus FIRM
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# global placement
global_placement -timing_driven -skip_io -density $::env(PLACE_DENSITY)
foreach inst $band {
  $inst setPlacementStatus PLACED
}

# port buffers, placed beside their pins
buffer_ports -inputs -outputs
detailed_placement
global_connect

report_design_area
write_db $build/4_1_global.odb
