package require json
set corners SS
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_IN)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

set channel [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $channel]]
close $channel
set channel [open $::env(ECO_CELLS)]
set extra [split [string trim [read $channel]]]
close $channel
set new_cells {}
foreach name [concat [dict get $patch created_cells] $extra] {
  lappend new_cells [get_cells $name]
}

# New cells come from synthesis in LVT. Those on a path with less than the
# margin at placement are swapped to their SLVT twins, which share the layout,
# so the site search and its pin check still hold. The margin is 10% of the
# clk period, above what routing took from release 1.0's paths.
set margin $::env(ECO_SETUP_MARGIN_PS)
set report [open $::env(ECO_FLAVOUR_REPORT) w]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set swaps {}
  foreach cell $new_cells {
    set ref [get_property $cell ref_name]
    if {![regexp {^(\w+)_ASAP7_75t_L$} $ref -> base]} continue
    set worst INF
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "INF" && $worst < $margin} {
      lappend swaps [list $cell ${base}_ASAP7_75t_SL $worst]
    }
  }
  if {[llength $swaps] == 0} break
  foreach swap $swaps {
    lassign $swap cell twin slack
    set ref [get_property $cell ref_name]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    puts $report [format "round %d: %s %s to %s at %.1f ps" $round [get_full_name $cell] $ref $twin $slack]
  }
}
estimate_parasitics -placement
set worst INF
foreach cell $new_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
}
puts $report [format "worst setup slack at SS through a new cell %.1f ps, margin %.1f ps" $worst $margin]
close $report
write_db $::env(ECO_OUT)
