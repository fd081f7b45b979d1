set corners {SS FF}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sinks.tcl
source $::env(FLOW_DIR)/stage_slack.tcl
source $::env(FLOW_DIR)/reports.tcl
set build $::env(BUILD)
read_db $build/6_detail.odb
prepare_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]

# each clock gate goes to the centre of the pins that it clocks, the gates that
# clock only registers first and the lane gates above them last, so that every
# gated branch starts beside its own registers
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set moved 0
foreach pass {leaf upper} {
  foreach gate $gates {
    set loads [leaf_loads [[$gate findITerm GCLK] getNet]]
    set nested 0
    foreach load $loads {
      set object [lindex $load 0]
      if {[string match "*dbITerm*" $object] && [string match ICG* [[[$object getInst] getMaster] getName]]} {
        set nested 1
      }
    }
    if {($pass eq "leaf") == $nested || [llength $loads] == 0} continue
    lassign [centroid $loads] x y
    $gate setLocation $x $y
    incr moved
  }
}
detailed_placement
puts "$moved clock gates placed at the centre of their loads"

# the tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers that take their read data, so their clock pins are taken
# off the net here and hung on the register tree below
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

# root buffer at the centre of every register on clk, which keeps the far
# branches (the correlation history on the west side, the lane array on the
# east) short
set sum_x 0
set sum_y 0
set count 0
foreach cell [all_registers -clock clk] {
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set port_net [[$block findBTerm clk] getNet]
set root [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] clk_root]
set root_net [odb::dbNet_create $block clk_root_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$root setPlacementStatus PLACED
puts "clk root at [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}] um, the centre of $count registers"

# a buffer beside the clk pin drives the long wire to the root, which the port's
# own driver charged in run 08 (68 ps at SS)
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set port_buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_ROOT_BUFFER)] clk_port_buffer]
set port_buffer_net [odb::dbNet_create $block clk_port_buffer_net]
$port_buffer_net setSigType CLOCK
[$root findITerm A] disconnect
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_buffer_net
[$root findITerm A] connect $port_buffer_net
$port_buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2000)}]
$port_buffer setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# trees for clk and mgmt_clk in SLVT buffers, which only the tree may use
unset_dont_use [get_lib_cells $::env(CTS_BUFFERS)]
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  {*}$::env(CTS_ARGS) \
  -repair_clock_nets
set_dont_use [get_lib_cells $::env(CTS_BUFFERS)]

# the latency balancer pads every branch, the slowest too, with delay buffers
# (70 to 90 ps at SS on the trial tree), so they are taken out again
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers $inst
  }
}
foreach inst $delay_buffers {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$output_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "[llength $delay_buffers] delay buffers removed"

# a gate below a lane gate hangs on a leaf of the lane's tree, and its own gate
# and buffer then clock its registers about 35 ps after the lane's other
# registers (trial on release 1.2's first gated netlist), which hold repair
# paid for in buffers. Its clock pin moves up one stage, to the net that
# feeds its leaf buffer.
set raised 0
foreach gate $gates {
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![is_repeater $driver] || [is_inverter $driver]} continue
  set upper [[$driver findITerm A] getNet]
  set upper_driver NULL
  foreach iterm [$upper getITerms] {
    if {[$iterm isOutputSignal]} {
      set upper_driver [$iterm getInst]
    }
  }
  if {$upper_driver eq "NULL"} continue
  if {![is_repeater $upper_driver] && ![string match ICG* [[$upper_driver getMaster] getName]]} continue
  set nested 0
  set origin $upper_driver
  while {$origin ne "NULL" && [is_repeater $origin]} {
    set origin_net [[$origin findITerm A] getNet]
    set origin NULL
    foreach iterm [$origin_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set origin [$iterm getInst]
      }
    }
  }
  if {$origin eq "NULL" || ![string match ICG* [[$origin getMaster] getName]]} continue
  $pin disconnect
  $pin connect $upper
  incr raised
}
puts "$raised gates below lane gates raised one stage of their lane's tree"

# a leaf buffer whose loads were all raised drives nothing, and its net then has
# neither wire nor parasitics (64 lane tree leaves in run 31), so such buffers go,
# and a buffer above them that is left without loads goes too
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [string match clkload* [$inst getName]]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr unloaded
    set found 1
  }
}
puts "$unloaded clock buffers without loads removed"
set_propagated_clock [all_clocks]

# the net at the top of a clock branch, above its buffers
proc clock_root_net {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set result $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set result [clock_root_net [[$inst findITerm A] getNet]]
    }
  }
  set root_of($net) $result
  return $result
}

# an SRAM's clock pin gets a buffer of its own beside the pin, a twin of the
# leaf buffer that it would share, driven from that buffer's input net. In run
# 33 u_factor_ram_hi shared its leaf with registers; the clock split at global
# route then left it one register 60 um away, on the far side of the buffer, and
# its clock pin read 66.0 ps at TT (60 allowed).
proc hang_sram {sram pin net} {
  set block [ord::get_db_block]
  set leaf NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "NULL" || ![is_repeater $leaf] || [is_inverter $leaf]} {
    $pin connect $net
    return "[$net getName], which no buffer drives"
  }
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_${name}]
  set branch [odb::dbNet_create $block clknet_${name}]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  $pin connect $branch

  # beside the pin, outside the macro on the side of the edge that holds it
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$sram getBBox]
  set gap [expr {round(($::env(MACRO_HALO) + 1.0) * 1000)}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - $gap - [[$leaf getMaster] getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  return "[$branch getName], a twin of [$leaf getName]"
}

# each SRAM goes beside the leaf net that clocks most of the registers taking
# its read data, or else beside that of the nearest register of its own clock
foreach entry $sram_clocks {
  lassign $entry sram original
  set leaves {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [leaf_loads [$iterm getNet]] {
      set object [lindex $load 0]
      if {![string match "*dbITerm*" $object] || ![is_register [$object getInst]]} continue
      set net [[[$object getInst] findITerm CLK] getNet]
      if {$net ne "NULL" && [[clock_root_net $net] getName] eq $original} {
        dict incr leaves [$net getName]
      }
    }
  }
  set pin [$sram findITerm clk]
  if {[dict size $leaves]} {
    set net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
    puts "[$sram getName] clocked from [hang_sram $sram $pin $net], with [dict get $leaves [$net getName]] of its read data registers"
    continue
  }
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [[clock_root_net $net] getName] ne $original} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $inst]
    }
  }
  lassign $best distance net nearest
  puts "[$sram getName] clocked from [hang_sram $sram $pin $net], leaf of [$nearest getName] ([expr {$distance / 1000.0}] um)"
}

# the lane gates are sinks of the free-running tree, which reaches them at its
# leaf level, and the lane tree below them then clocked the lanes' registers
# about 100 ps after the free-running ones (run 30). Each lane gate moves up
# its own branch of the free-running tree to the net whose arrival lets its
# registers' mean arrival meet that of the free-running registers.
proc late_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc clocked_registers {net} {
  set found {}
  foreach load [leaf_loads $net] {
    set object [lindex $load 0]
    if {![string match "*dbITerm*" $object]} continue
    set inst [$object getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found {*}[clocked_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[is_register $inst]} {
      lappend found [$inst findITerm CLK]
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

estimate_parasitics -placement
set port_net_name [[[$block findBTerm clk] getNet] getName]
set free {}
foreach cell [all_registers -clock clk] {
  set inst [sta::sta_to_db_inst $cell]
  if {![is_register $inst]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {[[clock_root_net [$clock_pin getNet]] getName] eq $port_net_name} {
    lappend free $clock_pin
  }
}
set target [mean_arrival $free]
puts [format "free-running clk registers: %d, mean arrival %.1f ps at SS" [llength $free] $target]

set lane_gates {}
foreach gate $gates {
  foreach load [leaf_loads [[$gate findITerm GCLK] getNet]] {
    set object [lindex $load 0]
    if {[string match "*dbITerm*" $object] && [string match ICG* [[[$object getInst] getMaster] getName]]} {
      lappend lane_gates $gate
      break
    }
  }
}

set moves {}
foreach gate $lane_gates {
  set pin [$gate findITerm CLK]
  set registers [clocked_registers [[$gate findITerm GCLK] getNet]]
  set excess [expr {[mean_arrival $registers] - $target}]
  set wanted [expr {[late_arrival $pin] - $excess}]
  set best_net [$pin getNet]
  set best_error [expr {abs($excess)}]
  set net $best_net
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver] || [is_inverter $driver]} break
    set input [$driver findITerm A]
    set net [$input getNet]
    if {[$net getName] eq $port_net_name} break
    set error [expr {abs([late_arrival $input] - $wanted)}]
    if {$error < $best_error} {
      set best_net $net
      set best_error $error
    }
  }
  puts [format "%s: registers %d, %.1f ps behind the free-running mean, moved to %s" \
    [$gate getName] [llength $registers] $excess [$best_net getName]]
  lappend moves [list $pin $best_net]
}
foreach move $moves {
  lassign $move pin net
  if {$net eq [$pin getNet]} continue
  $pin disconnect
  $pin connect $net
}
estimate_parasitics -placement
foreach gate $lane_gates {
  set registers [clocked_registers [[$gate findITerm GCLK] getNet]]
  puts [format "%s: registers' mean arrival %.1f ps at SS after the move" [$gate getName] [mean_arrival $registers]]
}

# port budgets follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement
report_clock_latency -clocks clk -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

# setup at the slow corner, hold at the fast one with a margin
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_passes 4 -repair_tns 50
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $build/7_cts.odb
write_stage_reports $build/reports cts
