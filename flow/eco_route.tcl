# Routed ECO with new cells, after the flavour swaps (flow/eco.tcl,
# flow/eco_hold.tcl) and the hold buffers (flow/eco_hold_buffers.tcl): a path
# still short of setup at SS gets its cells sized up, and then only the nets
# whose pins changed, the hold buffers' among them, are routed again. It serves
# paths with no flavour left to swap. With no hold buffer and nothing short of
# the setup target, the database is left as it is. Run 13's repair with buffers and
# incremental routing, hundreds of cells on this block, put 1.2 million markers
# into the router's first pass, so the edits here are few: setup sizing only on
# the failing paths.
set corners {SS FF}
set eco_vt 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
set build $::env(BUILD)
read_db $build/10_eco.odb
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(ECO_VT)] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_$::env(ECO_VT)_1x_220121a.lef
}
set ::clock_tree_built 1
prepare_timing
unset_dont_use [get_lib_cells *_ASAP7_75t_$::env(ECO_VT)]
foreach corner {SS FF} {
  read_spef -corner $corner $build/9_route.spef
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc worst {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

set setup_target 3.0
set block [ord::get_db_block]
set setup_before [worst SS max]
set hold_before [worst FF min]
puts [format "after the flavour ECO and hold buffers: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_before $hold_before]
set spef $build/10_eco.spef

# the hold buffers have no wires yet; they and the nets they were put into are
# routed below
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {$setup_before >= $setup_target && [llength $hold_buffers] == 0} {
  puts "no hold buffer and nothing under the setup target of $setup_target ps: no cells changed"
  file copy -force $build/9_route.spef $spef
  exit 0
}

# the instances and their masters before the edits; the hold buffers count as new
set before {}
foreach inst [$block getInsts] {
  if {$inst ni $hold_buffers} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental

# setup: cells of the failing paths one size up, nothing buffered or cloned
# The sizes are put back if the worst setup gets worse (on a trial with
# placement parasitics, 28 cells one size up took it from -16.4 to -17.5 ps).
if {[worst SS max] < $setup_target} {
  set setup_sized [worst SS max]
  repair_timing -setup -setup_margin $setup_target -sequence sizeup -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -max_passes 4
  if {[worst SS max] < $setup_sized} {
    set restored 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
        incr restored
      }
    }
    puts [format "sizing took setup from %.1f to a worse figure: %d cells given their sizes back, %.1f ps" \
      $setup_sized $restored [worst SS max]]
  }
}
puts [format "after the edits: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" [worst SS max] [worst FF min]]

# only new and resized cells move in legalisation
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "[llength $changed] cells new or resized"

# the wires of every net on a changed cell go, and those nets are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/eco_route_congestion.rpt
global_connect
detailed_route \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -output_drc $build/reports/eco_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

write_db $build/10_eco.odb
extract_routed_parasitics $spef
puts [format "routed ECO: %d hold buffers, %d cells new or resized; setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF" \
  [llength $hold_buffers] [llength $changed] $setup_before [worst SS max] $hold_before [worst FF min]]
write_stage_reports $build/reports eco
