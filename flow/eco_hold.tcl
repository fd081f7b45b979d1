# Hold at FF is judged here with the FF views alone. With SS and FF loaded in one
# session, the port budgets' mean clock arrival is taken at the wrong corner, and
# eco.tcl read cap_data[38] at +5.2 ps where the sign-off run, one corner a
# session, read -1.2 ps (run 32).
set corners FF
set eco_vt 1
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD)
read_db $build/10_eco.odb
source $platform/setRC.tcl
read_spef $build/9_route.spef

# the sign-off constraints, parasitics first, since the port budgets follow the
# clock arrival measured as the SDC is read
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

proc flavour {inst} {
  regexp {_ASAP7_75t_(\w+)$} [get_property $inst ref_name] -> vt
  return $vt
}

proc swap_flavour {inst vt} {
  set master [get_property $inst ref_name]
  regsub {_ASAP7_75t_\w+$} $master "_ASAP7_75t_$vt" target
  set cell [get_lib_cells -quiet */$target]
  if {[llength $cell] == 0} {
    return 0
  }
  replace_cell $inst [lindex $cell 0]
  return 1
}

proc worst {side} {
  return [worst_slack -$side]
}

# A cell on a short path goes one flavour slower, nearest the register first.
# The path is walked back through the input of least hold slack at each cell,
# since the points of a hold path crash this OpenSTA. Setup is not timed at SS in
# this session, so only cells whose setup slack at FF is large are taken, and
# the final reports time setup at SS again.
set hold_target 3.0
set setup_floor 250.0
set slower [dict create SL L L R]
set hold_before [worst min]
puts [format "hold at FF, one corner: WNS %.1f ps, target %.1f ps" $hold_before $hold_target]

proc slower_cell {pin} {
  global slower setup_floor
  for {set level 0} {$level < 6} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[regexp {^(ICG|SDF|DFF|DHL|DLL|fakeram)} $master]} {
      return {}
    }
    set vt [flavour $inst]
    set setup_slack [get_property $driver slack_max]
    if {[dict exists $slower $vt] && [string is double -strict $setup_slack] && $setup_slack >= $setup_floor} {
      return [list $inst [dict get $slower $vt]]
    }
    set next {}
    set least {}
    foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set slack [get_property $input slack_min]
      if {![string is double -strict $slack]} continue
      if {$least eq {} || $slack < $least} {
        set least $slack
        set next $input
      }
    }
    if {$next eq {}} {
      return {}
    }
    set pin $next
  }
  return {}
}

set swapped_total 0
for {set round 1} {$round <= 4} {incr round} {
  set chosen {}
  set failing 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $hold_target} continue
    incr failing
    set entry [slower_cell $pin]
    if {[llength $entry]} {
      dict set chosen [get_full_name [lindex $entry 0]] $entry
    }
  }
  if {$failing == 0} break

  # slacks read before a swap are stale after it, so the cells are swapped last
  set swapped 0
  foreach entry [dict values $chosen] {
    incr swapped [swap_flavour {*}$entry]
  }
  incr swapped_total $swapped
  puts [format "hold round %d: %d register inputs under the target, %d cells one flavour slower, hold WNS %.1f ps" \
    $round $failing $swapped [worst min]]
  if {$swapped == 0} break
}

puts [format "hold ECO at FF: %d cells slower, hold %.1f to %.1f ps, setup at FF %.1f ps" \
  $swapped_total $hold_before [worst min] [worst max]]
write_db $build/10_eco.odb
