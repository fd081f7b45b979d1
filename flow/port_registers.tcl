# Sign-off holds the registers on the paths of a clock's ports within 5% of the
# period (44.4 ps) of the mean arrival at all that clock's registers, at every
# corner. The mean follows the gated branches, which carry most registers,
# while the port registers hang on the free-running part of the tree, up to 80
# ps ahead of the mean at SS before this step (run 38's tree). A port register
# clocked more than the window ahead of the mean gets clock buffers in series,
# one stage a round, each at the centre of the registers that it clocks, until
# it lies within the window. Registers clocked too late are counted and left.
# Needs flow/sinks.tcl and a timed session with the tree built.

# the registers that the timer finds on paths from the inputs and to the
# outputs, other than those of the ports that functional mode holds by case
# analysis (test_mode, scan_en), much as sign-off counts them (226 here, 225
# by sign-off in run 38)
proc port_registers {clock} {
  set held {test_mode scan_en}
  set clocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_register $inst]} {
      dict set clocked [get_full_name [get_cells -of_objects $pin]] $inst
    }
  }
  set found {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $held} continue
    foreach path [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {[llength $cell] && [dict exists $clocked [get_full_name $cell]]} {
        dict set found [get_full_name $cell] [dict get $clocked [get_full_name $cell]]
      }
    }
  }
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 100000] {
      set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {[llength $cell] && [dict exists $clocked [get_full_name $cell]]} {
        dict set found [get_full_name $cell] [dict get $clocked [get_full_name $cell]]
      }
    }
  }
  return [dict values $found]
}

proc clock_arrival_ps {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# the mean late arrival at SS of the clock's registers, without clock gates
# and SRAMs, as sign-off counts it
proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![is_register $inst]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc group_mean {loads} {
  set sum 0.0
  foreach load $loads {
    set sum [expr {$sum + [clock_arrival_ps [[lindex $load 0] getInst]]}]
  }
  return [expr {$sum / [llength $loads]}]
}

# a stage of the tree's smallest buffer between a net and some of its loads
proc add_port_stage {net loads clock} {
  set block [ord::get_db_block]
  set name "clkport_${clock}_[incr ::port_stages]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation {*}[centroid $loads]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_port_stage {buffer} {
  set input [[$buffer findITerm A] getNet]
  set branch [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm [$branch getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $branch
}

# one stage a round for each group of early registers on one net. A stage that
# leaves its group further from the mean than before goes again (in a trial on
# the first tree of this flow, one stage added 40 to 60 ps and took 24 groups
# past the late side of the window), and that group is left as it was.
proc delay_port_registers {clock window max_rounds} {
  set block [ord::get_db_block]
  set registers [port_registers $clock]
  set mean [register_mean_arrival $clock]
  puts [format "%s: %d port registers, mean arrival of its registers %.1f ps at SS, window %.1f ps" \
    $clock [llength $registers] $mean $window]
  set stages 0
  set kept_back {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    # the early registers, grouped by the net that clocks them
    set groups {}
    set early 0
    set late 0
    foreach inst $registers {
      set arrival [clock_arrival_ps $inst]
      if {$arrival > $mean + $window} {
        incr late
      }
      if {$arrival >= $mean - $window} continue
      incr early
      set pin [$inst findITerm CLK]
      set net_name [[$pin getNet] getName]
      if {$net_name in $kept_back} continue
      dict lappend groups $net_name [list $pin 0]
    }
    puts [format "port round %d: %d registers early, %d late, %d groups to delay" $round $early $late [dict size $groups]]
    if {[dict size $groups] == 0} break
    set trials {}
    dict for {net_name loads} $groups {
      set error [expr {abs([group_mean $loads] - $mean)}]
      set buffer [add_port_stage [$block findNet $net_name] $loads $clock]
      lappend trials [list $buffer $loads $error $net_name]
    }
    detailed_placement
    estimate_parasitics -placement
    set undone 0
    foreach trial $trials {
      lassign $trial buffer loads error net_name
      if {abs([group_mean $loads] - $mean) > $error} {
        remove_port_stage $buffer
        lappend kept_back $net_name
        incr undone
      } else {
        incr stages
      }
    }
    puts "port round $round: [expr {[llength $trials] - $undone}] stages kept, $undone taken out again"
    if {$undone} {
      detailed_placement
      estimate_parasitics -placement
    }
    global_connect
    set mean [register_mean_arrival $clock]
  }
  set arrivals [lmap inst $registers {clock_arrival_ps $inst}]
  set late 0
  set early 0
  foreach arrival $arrivals {
    if {$arrival > $mean + $window} { incr late }
    if {$arrival < $mean - $window} { incr early }
  }
  puts [format "%s: %d port stages added; port registers from %.1f to %.1f ps at SS, mean %.1f ps, %d early and %d late of the window" \
    $clock $stages [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $early $late]
  return $stages
}
