set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/sram_hold.tcl
set build $::env(BUILD)
read_db $build/7_cts.odb
set ::clock_tree_built 1
prepare_timing
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock buffers whose loads still see more than the split target at SS get a
# twin that drives one half of their loads, the halves cut across the wider
# side of the loads' spread, and each of the two goes to the middle of its
# half. The tree step can only size buffers up. In run 16 the step moved only
# the twin: the original kept its place, 74 um from the four rsqrt valid
# registers that stayed with it, and those read 60.3 ps at TT after routing.
set block [ord::get_db_block]
set clock_buffers $::env(CTS_BUFFERS)

# 0 for a buffer that a port drives, 1 for one that such a buffer drives, and 2
# for any other
proc clock_port_distance {buffer} {
  set net [[$buffer findITerm A] getNet]
  for {set distance 0} {$distance < 2} {incr distance} {
    if {$net eq "NULL"} {
      return 2
    }
    if {[llength [$net getBTerms]] > 0} {
      return $distance
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return 2
    }
    set net [[$driver findITerm A] getNet]
  }
  return 2
}

# the loads of the clock gate that drives a buffer, or none
proc gate_loads {buffer} {
  set net [[$buffer findITerm A] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_clock_gate $driver]} {
    return [expr {[llength [$net getITerms]] - 1}]
  }
  return 0
}
estimate_parasitics -placement
for {set round 1} {$round <= $::env(CLOCK_SPLIT_ROUNDS)} {incr round} {
  set split 0
  set worst 0.0
  foreach inst [get_cells -hierarchical *] {
    if {[lsearch -exact $clock_buffers [get_property $inst ref_name]] < 0} continue
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set output_net [get_nets -quiet -of_objects $output]

    # the tree's dummy loads drive nothing
    if {$output_net eq ""} continue

    # the port buffer is not split, and the root buffer that it drives only
    # with its twin beside it. In run 33's first global route, round 3 split
    # the root and round 4 the port buffer, which moved it and its twin 84 and
    # 96 um from the clk pin: every register's clock came 70 ps later (SS mean
    # 342.2 ps against 295.2 after the tree step). With the port buffer kept,
    # the split root moved to its loads still left it two loads 86 um apart,
    # and the SS mean was 319.6 ps.
    set buffer [sta::sta_to_db_inst $inst]
    set distance [clock_port_distance $buffer]
    if {$distance == 0} continue

    # a clock gate can't be sized, and in run 35 lane 2's gate got a twin 93 um
    # from it here, 66 and 83 um from its other two loads, which read up to
    # 115.1 ps at SS after routing. A buffer that a gate drives is split only
    # when it is the gate's one load. Its twin stays beside it, as does that of
    # a buffer that the root drives: on release 1.3's first gated netlist the
    # twins of the root's loads went up to 90 um from it, and the root's net
    # read 193 ps at SS.
    set gated [gate_loads $buffer]
    if {$gated > 1} continue
    set beside [expr {$gated || $distance == 1}]
    set driver [net_driver [[$buffer findITerm A] getNet]]
    if {$driver ne "NULL" && [is_repeater $driver] && [clock_port_distance $driver] == 1} {
      set beside 1
    }
    set slew 0.0
    foreach load [get_pins -quiet -of_objects $output_net -filter "direction == input"] {
      set load_slew [get_property $load slew_max]
      if {$load_slew < 1000.0} {
        set slew [expr {max($slew, $load_slew)}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $::env(CLOCK_SPLIT_SS_PS)} continue

    set net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [list $iterm 0]
      }
    }
    if {[llength $loads] < 2} continue
    lassign [split_loads $loads [expr {([llength $loads] + 1) / 2}]] near far
    set twin [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$round"]
    set branch [odb::dbNet_create $block "[$net getName]_split$round"]
    $branch setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm Y] connect $branch
    foreach load $far {
      set object [lindex $load 0]
      $object disconnect
      $object connect $branch
    }
    if {$beside} {
      $twin setLocation {*}[$buffer getLocation]
    } else {
      $twin setLocation {*}[centroid $far]
      $buffer setLocation {*}[centroid $near]
    }
    $twin setPlacementStatus PLACED
    incr split
  }
  puts [format "clock split round %d: worst %.1f ps at SS before, %d buffers split" $round $worst $split]
  if {$split == 0} break
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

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

# SRAM inputs keep a hold margin for detailed routing (flow/sram_hold.tcl)
set sram_hold_buffers [llength [get_cells -quiet sram_hold_*]]
pad_sram_inputs 30.0 100.0 4 -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing

write_db $build/8_grt.odb
write_stage_reports $build/reports grt
