set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/sram_hold.tcl
set build $::env(BUILD)
read_db $build/7_cts_tree.odb
prepare_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]

# port budgets follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# port registers that the tree clocks well ahead of the mean get later clocks
# (flow/port_registers.tcl). Their window at SS is a third of sign-off's 44.4 ps,
# since routed arrivals differ from the tree's estimate (by about 30 ps for one
# group in run 38).
set port_stages 0
delay_port_registers clk 15.0 8

# leaf and branch buffers whose loads see more than the slew target at SS go
# one size up. Sign-off holds every clock pin to 60 ps at TT, and the tree builder
# left 14 pins of run 14 over it with its clusters of 30.
set clock_buffers $::env(CTS_BUFFERS)
set slew_target $::env(CTS_SLEW_SS_PS)
for {set round 1} {$round <= 4} {incr round} {
  set upsized 0
  set worst 0.0
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    set index [lsearch -exact $clock_buffers $master]
    if {$index < 0} continue
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set slew 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load_slew [get_property $load slew_max]

      # pins that the timer leaves without a slew read as infinite
      if {$load_slew < 1000.0} {
        set slew [expr {max($slew, $load_slew)}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $slew_target || $index == [llength $clock_buffers] - 1} continue
    replace_cell $inst [lindex [get_lib_cells */[lindex $clock_buffers [expr {$index + 1}]]] 0]
    incr upsized
  }
  puts [format "clock slew round %d: worst %.1f ps at SS before, %d buffers one size up" $round $worst $upsized]
  if {$upsized == 0} break
  estimate_parasitics -placement
}

# a buffer sized up under a gate loads the gate more
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
puts "[buffer_gates $gates] more clock gates given a buffer of their own after sizing"

# setup at the slow corner, hold at the fast one with a margin
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_passes 4 -repair_tns 50
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
set sram_hold_buffers 0
pad_sram_inputs 30.0 100.0 4 -placement
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $build/7_cts.odb
write_stage_reports $build/reports cts
