set corners {SS FF}
set eco_vt 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/port_registers.tcl
set build $::env(BUILD)
read_db $build/9_route.odb
read_lef -library $platform/lef/asap7sc7p5t_28_$::env(ECO_VT)_1x_220121a.lef
unset_dont_use [get_lib_cells *_ASAP7_75t_$::env(ECO_VT)]
set ::clock_tree_built 1
prepare_timing
foreach corner {SS FF} {
  read_spef -corner $corner $build/9_route.spef
}

# The last fixes swap threshold voltage flavours only. Their cells share one
# layout, so no wire moves and the routed parasitics still hold. Repair with
# new buffers and incremental routing put 1.2 million markers into the first
# pass of the detailed router on this block and ran out of memory (run 13).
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

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set inst [get_cells -of_objects [get_property $point pin]]
    if {[llength $inst]} {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

proc worst {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

set setup_before [worst SS max]
set hold_before [worst FF min]
puts [format "routed database: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $setup_before $hold_before]

# setup at SS: LVT cells of the paths under the setup target become SLVT. The
# target is 5 ps, so that sign-off keeps a margin: run 34's ECO worked only on
# paths under 0 ps and signed off at +0.4 ps; a trial of this target on run 34's
# routed database gave +5.4 ps with hold at FF unchanged (+5.3 ps)
set setup_target 5.0
set to_slvt 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_target]
  if {[llength $paths] == 0} break
  set chosen {}
  foreach path $paths {
    foreach inst [path_cells $path] {
      if {[flavour $inst] eq "L" && ![string match ICG* [get_property $inst ref_name]]} {
        dict set chosen [get_full_name $inst] $inst
      }
    }
  }

  # a path found before a swap is stale after it, so the cells are swapped last
  set swapped 0
  foreach inst [dict values $chosen] {
    incr swapped [swap_flavour $inst SL]
  }
  incr to_slvt $swapped
  puts [format "setup round %d: %d paths, %d cells to SLVT, WNS %.1f ps" $round [llength $paths] $swapped [worst SS max]]
  if {$swapped == 0} break
}

# slew at SS: the driver of every input over its limit becomes SLVT, whose
# stronger drive sharpens the edge without a new wire
set report_file $build/reports/eco_slew_before.txt
report_check_types -max_slew -violators > $report_file
set chosen {}
set over 0
set channel [open $report_file]
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  incr over
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    if {[flavour $inst] eq "L" && ![string match ICG* [get_property $inst ref_name]]} {
      dict set chosen [get_full_name $inst] $inst
    }
  }
}
close $channel
set to_sharper 0
foreach inst [dict values $chosen] {
  incr to_sharper [swap_flavour $inst SL]
}
puts [format "slew: %d pin entries over the limit, %d drivers to SLVT" $over $to_sharper]

# hold at FF: the cell that drives a register input short of hold goes one flavour
# slower (SLVT to LVT, LVT to RVT) where its setup slack at SS keeps a margin.
# The pins are read one by one, since the properties of a hold path end crash
# this OpenSTA after a cell swap.
set hold_margin $::env(ECO_HOLD_SETUP_MARGIN_PS)
set slower [dict create SL L L R]

# hold is held to 5 ps here, because shift mode counts its port budgets from a
# mean clock arrival a few picoseconds from the functional one (scan_in and
# cap_data missed by up to 3.5 ps at FF in shift mode after the tree of run 16)
set hold_target 5.0
set to_slower 0
for {set round 1} {$round <= 3} {incr round} {
  set chosen {}
  set failing 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $hold_target} continue
    incr failing
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set vt [flavour $inst]
      if {![dict exists $slower $vt] || [string match ICG* [get_property $inst ref_name]]} continue
      set setup_slack [get_property $driver slack_max]
      if {[string is double -strict $setup_slack] && $setup_slack < $hold_margin} continue
      dict set chosen [get_full_name $inst] [list $inst [dict get $slower $vt]]
    }
  }
  if {$failing == 0} break
  set swapped 0
  foreach entry [dict values $chosen] {
    incr swapped [swap_flavour {*}$entry]
  }
  incr to_slower $swapped
  puts [format "hold round %d: %d register inputs under the target, %d cells one flavour slower, hold WNS %.1f ps, setup WNS %.1f ps" \
    $round $failing $swapped [worst FF min] [worst SS max]]
  if {$swapped == 0} break
}

# a register input that is still short of hold and whose driver can go no
# slower is clocked earlier instead: the clock gate ahead of its register goes
# to SLVT. Every register behind the gate is clocked earlier with it, so the
# swap is undone if the worst setup at SS or the worst hold at FF gets worse.
# Run 23 left scan_in[7] 0.1 ps short of hold at sign-off into chain 7's first
# register, 39 ps behind the mean mgmt_clk arrival through the shadow clock gate.
set gates_faster 0
set gates {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack >= $hold_target} continue
  set clock_net [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]]
  while {[llength $clock_net]} {
    set driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
    if {[llength $driver] == 0} break
    set inst [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $inst ref_name]]} {
      if {[flavour $inst] eq "L"} {
        dict set gates [get_full_name $inst] $inst
      }
      break
    }
    set clock_net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst -filter "direction == input"]]
  }
}
foreach gate [dict values $gates] {
  set setup_now [worst SS max]
  set hold_now [worst FF min]
  if {![swap_flavour $gate SL]} continue
  if {[worst SS max] < $setup_now || [worst FF min] < $hold_now} {
    swap_flavour $gate L
    continue
  }
  incr gates_faster
}
puts [format "clock gates to SLVT: %d of %d, hold WNS %.1f ps, setup WNS %.1f ps" \
  $gates_faster [dict size $gates] [worst FF min] [worst SS max]]

# setup at SS under the target that no flavour swap on the path mends: the clock
# buffer that drives the register's clock pin goes from SLVT to LVT, which clocks
# that register and the others on the buffer a few picoseconds later. The swap
# is undone if the worst setup at SS gets no better, or if the worst hold at FF
# gets worse and falls under the hold target. In run 33, lane 2's
# mul_s2_result[9] to [41] was left at -0.5 ps with every cell SLVT, launched
# 52 ps after its capture, and one leaf swap brought the worst setup to +2.4 ps
# with hold unchanged.
set clock_buffers $::env(CTS_BUFFERS)
set leaves_slower 0
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 100 -endpoint_path_count 1 -slack_max $setup_target]
  if {[llength $paths] == 0} break
  set leaves {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set register [get_cells -quiet -of_objects $endpoint]
    if {[llength $register] == 0} continue
    set clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] == 0} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] == 0} continue
    set leaf [get_cells -of_objects $driver]
    if {[lsearch -exact $clock_buffers [get_property $leaf ref_name]] < 0} continue
    if {[flavour $leaf] ne "SL"} continue
    dict set leaves [get_full_name $leaf] $leaf
  }
  set swapped 0
  foreach leaf [dict values $leaves] {
    set setup_now [worst SS max]
    set hold_now [worst FF min]
    if {![swap_flavour $leaf L]} continue
    set setup_after [worst SS max]
    set hold_after [worst FF min]
    if {$setup_after <= $setup_now || ($hold_after < $hold_now && $hold_after < $hold_target)} {
      swap_flavour $leaf SL
      puts [format "  %s kept: setup %.1f to %.1f ps, hold %.1f to %.1f ps" [get_full_name $leaf] $setup_now $setup_after $hold_now $hold_after]
      continue
    }
    puts [format "  %s to LVT: setup %.1f to %.1f ps, hold %.1f to %.1f ps" [get_full_name $leaf] $setup_now $setup_after $hold_now $hold_after]
    incr swapped
  }
  incr leaves_slower $swapped
  puts [format "clock leaf round %d: %d paths, %d leaf buffers to LVT, WNS %.1f ps" $round [llength $paths] $swapped [worst SS max]]
  if {$swapped == 0} break
}

# port registers still well ahead of the mean arrival of clk: the clock buffer
# that drives them goes one flavour slower (SLVT to LVT, then LVT to RVT), which
# clocks its other registers later too. The swap is undone if the worst setup
# at SS or the worst hold at FF gets worse and falls under its target. Routed
# arrivals differ from the tree's estimate on which flow/port_registers.tcl set
# the port stages (by about 30 ps for twelve capture skid registers in run 38).
# The window is in late arrival at SS, about 8% above sign-off's midway figures.
set port_window 30.0
set port_leaves 0
set port_registers [port_registers clk]
for {set round 1} {$round <= 2} {incr round} {
  set mean [register_mean_arrival clk]
  set leaves {}
  set early 0
  foreach inst $port_registers {
    if {[clock_arrival_ps $inst] >= $mean - $port_window} continue
    incr early
    set clock_pin [get_pins [$inst getName]/CLK]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set leaf [get_cells -of_objects $driver]
    if {[lsearch -exact $clock_buffers [regsub {_ASAP7_75t_\w+$} [get_property $leaf ref_name] "_ASAP7_75t_SL"]] < 0} continue
    dict set leaves [get_full_name $leaf] $leaf
  }
  set swapped 0
  foreach leaf [dict values $leaves] {
    set vt [flavour $leaf]
    if {![dict exists $slower $vt]} continue
    set setup_now [worst SS max]
    set hold_now [worst FF min]
    if {![swap_flavour $leaf [dict get $slower $vt]]} continue
    set setup_after [worst SS max]
    set hold_after [worst FF min]
    if {($setup_after < $setup_now && $setup_after < $setup_target) || ($hold_after < $hold_now && $hold_after < $hold_target)} {
      swap_flavour $leaf $vt
      puts [format "  %s kept: setup %.1f to %.1f ps, hold %.1f to %.1f ps" [get_full_name $leaf] $setup_now $setup_after $hold_now $hold_after]
      continue
    }
    incr swapped
  }
  incr port_leaves $swapped
  puts [format "port leaf round %d: %d port registers over %.1f ps ahead of the mean %.1f ps, %d leaves one flavour slower" \
    $round $early $port_window $mean $swapped]
  if {$swapped == 0} break
}
set arrivals [lmap inst $port_registers {clock_arrival_ps $inst}]
puts [format "port registers from %.1f to %.1f ps at SS, mean %.1f ps" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [register_mean_arrival clk]]

puts [format "flavour ECO: %d cells to SLVT for setup, %d for slew, %d cells slower, %d clock leaves to LVT, %d port leaves slower; setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF" \
  $to_slvt $to_sharper $to_slower $leaves_slower $port_leaves $setup_before [worst SS max] $hold_before [worst FF min]]

write_db $build/10_eco.odb
write_stage_reports $build/reports eco
