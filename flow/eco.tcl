set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
set build $::env(BUILD)
read_db $build/9_route.odb
set ::clock_tree_built 1
prepare_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
extract_routed_parasitics $build/9_route.spef

set block [ord::get_db_block]
set slow [sta::find_scene SS]
set fast [sta::find_scene FF]
set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
puts [format "routed database: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup $hold]

# every cell with its master, place and nets, to find what repair touched
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $cells
}

if {$setup < 0 || $hold < 0} {
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -max_passes 2 -skip_buffering
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 2

  # only new and resized cells may move, so that few routed nets are touched
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set after [cell_snapshot]

  # the wires of every net on a new, resized, moved or removed cell are taken
  # up, so that the incremental routes join them again
  set touched {}
  dict for {name cell} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
      lappend touched {*}[lindex $cell 2]
      if {[dict exists $before $name]} {
        lappend touched {*}[lindex [dict get $before $name] 2]
      }
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend touched {*}[lindex $cell 2]
    }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "$rerouted nets to reroute"
  global_route -end_incremental
  global_connect
  detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -verbose 1
  check_antennas -report_file $build/reports/eco_antenna.txt

  # extraction drops the router's patches, so the database is written first
  write_db $build/10_eco.odb
  extract_routed_parasitics $build/10_eco.spef
} else {
  puts "no setup or hold miss, so the routed database is kept as it is"
  write_db $build/10_eco.odb
}
write_stage_reports $build/reports eco
