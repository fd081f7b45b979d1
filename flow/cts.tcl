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

# gates in the order of their nesting, those that clock only registers first
proc gate_height {gate} {
  global height_of
  if {[info exists height_of($gate)]} {
    return $height_of($gate)
  }
  set height 0
  foreach load [leaf_loads [[$gate findITerm GCLK] getNet]] {
    set object [lindex $load 0]
    if {[string match "*dbITerm*" $object] && [is_clock_gate [$object getInst]]} {
      set height [expr {max($height, [gate_height [$object getInst]] + 1)}]
    }
  }
  set height_of($gate) $height
  return $height
}

# the SRAM gates are found by the macro clock pin that they drive. They are
# not placed by their loads, since each goes beside its SRAM's clock buffer.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set driver [net_driver [[$inst findITerm clk] getNet]]
  if {$driver ne "NULL" && [is_clock_gate $driver]} {
    dict set sram_gates $inst $driver
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && $inst ni [dict values $sram_gates]} {
    lappend gates [list [gate_height $inst] $inst]
  }
}
set gates [lmap entry [lsort -integer -index 0 $gates] {lindex $entry 1}]

# each clock gate goes to the centre of the pins that it clocks, inner gates
# before the gates above them, so that every gated branch starts beside its
# own registers
set moved 0
foreach gate $gates {
  set loads [leaf_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] == 0} continue
  lassign [centroid $loads] x y
  $gate setLocation $x $y
  incr moved
}
detailed_placement
puts "$moved clock gates placed at the centre of their loads, [dict size $sram_gates] SRAM gates set aside"

# the tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers that take their read data, so their clock pins are
# taken off the net here and hung on the register tree below. The gate of a
# gated SRAM stays a sink of the tree.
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

# a gate below another gate hangs on a leaf of that gate's tree, and its own
# gate and buffer then clock its registers about 35 ps after the other
# registers there (trial on release 1.2's first gated netlist), which hold
# repair paid for in buffers. Its clock pin moves up one stage, to the net that
# feeds its leaf buffer.
set raised 0
set gained {}
foreach gate $gates {
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_repeater $driver] || [is_inverter $driver]} continue
  set upper [[$driver findITerm A] getNet]
  set upper_driver [net_driver $upper]
  if {$upper_driver eq "NULL"} continue
  if {![is_repeater $upper_driver] && ![is_clock_gate $upper_driver]} continue
  set origin $upper_driver
  while {$origin ne "NULL" && [is_repeater $origin]} {
    set origin [net_driver [[$origin findITerm A] getNet]]
  }
  if {$origin eq "NULL" || ![is_clock_gate $origin]} continue
  $pin disconnect
  $pin connect $upper
  if {[is_repeater $upper_driver] && $upper_driver ni $gained} {
    lappend gained $upper_driver
  }
  incr raised
}
puts "$raised gates below other gates raised one stage of their gate's tree"

# a leaf buffer whose loads were all raised drives nothing, and its net then has
# neither wire nor parasitics (64 lane tree leaves in run 31), so such buffers go,
# and a buffer above them that is left without loads goes too
proc remove_unloaded_buffers {} {
  global gained
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_repeater $inst] || [string match clkload* [$inst getName]]} continue
      set output [output_iterm $inst]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
      set gained [lsearch -all -inline -not -exact $gained $inst]

      # the pins are let go first, so that the parasitics of the net above
      # are estimated again without the buffer's input
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}
puts "[remove_unloaded_buffers] clock buffers without loads removed"

# a buffer that took raised gates still sits where its old loads were. In run
# 35 lane 5's took 16 storage gates up to 19 um away, whose clock pins read
# 59.6 ps at SS after routing.
foreach buffer $gained {
  set loads {}
  foreach iterm [[[output_iterm $buffer] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list $iterm 0]
    }
  }
  $buffer setLocation {*}[centroid $loads]
}
puts "[llength $gained] buffers that took raised gates placed at the centre of their loads"
set_propagated_clock [all_clocks]

puts "[buffer_gates $gates] clock gates given a buffer of their own"

# the net at the top of a clock branch, above its buffers
proc clock_root_net {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set result $net
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_repeater $driver]} {
    set result [clock_root_net [[$driver findITerm A] getNet]]
  }
  set root_of($net) $result
  return $result
}

# an SRAM's clock pin gets a buffer of its own beside the pin. In run 33
# u_factor_ram_hi shared its leaf with registers; the clock split at global
# route then left it one register 60 um away, on the far side of the buffer,
# and its clock pin read 66.0 ps at TT (60 allowed).
proc hang_sram {sram master input} {
  set block [ord::get_db_block]
  set pin [$sram findITerm clk]
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $master clkbuf_${name}]
  set branch [odb::dbNet_create $block clknet_${name}]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $branch
  $pin connect $branch

  # beside the pin, outside the macro on the side of the edge that holds it
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$sram getBBox]
  set gap [expr {round(($::env(MACRO_HALO) + 1.0) * 1000)}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a gated SRAM keeps the BUFx24 beside its pin, and the gate goes beside the
# buffer and drives only its input, because the ICGx2 would edge the 25 fF pin
# in about 154 ps at SS and 47 ps later. The gate is then moved up its branch
# like any gate, by the arrival at the pin.
proc hang_gated_sram {sram gate} {
  set buffer [hang_sram $sram [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] [[$gate findITerm GCLK] getNet]]
  lassign [$buffer getLocation] x y
  if {$x < [[$sram getBBox] xMin]} {
    set x [expr {$x - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {$x + [[$buffer getMaster] getWidth]}]
  }
  $gate setLocation $x $y
  return "[$buffer getName], gated by [$gate getName]"
}

# each ungated SRAM goes beside the leaf net that clocks most of the registers
# taking its read data, or else beside that of the nearest register of its own
# clock, on a twin of that leaf's buffer driven from the leaf's input net
foreach entry $sram_clocks {
  lassign $entry sram original
  if {[dict exists $sram_gates $sram]} {
    puts "[$sram getName] clocked from [hang_gated_sram $sram [dict get $sram_gates $sram]]"
    continue
  }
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
  if {[dict size $leaves]} {
    set net [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
    set found "with [dict get $leaves [$net getName]] of its read data registers"
  } else {
    set box [[$sram findITerm clk] getBBox]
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
    set found "leaf of [$nearest getName] ([expr {$distance / 1000.0}] um)"
  }
  set leaf [net_driver $net]
  if {$leaf eq "NULL" || ![is_repeater $leaf] || [is_inverter $leaf]} {
    set buffer [hang_sram $sram [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $net]
  } else {
    set buffer [hang_sram $sram [$leaf getMaster] [[$leaf findITerm A] getNet]]
  }
  puts "[$sram getName] clocked from [$buffer getName], $found"
}
detailed_placement

# every gate on a free-running tree is a sink of that tree, which reaches it at
# its leaf level, and the tree below the gate then clocked its registers about
# 100 ps after the free-running ones (the lane gates in run 30). Each such gate
# moves up its own branch to the net whose arrival lets its registers' mean
# arrival meet that of the free-running registers of its clock.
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
    if {[is_clock_gate $inst]} {
      lappend found {*}[clocked_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[is_register $inst] || [[$inst getMaster] isBlock]} {
      lappend found $object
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

proc balance_gates {clock gates} {
  set block [ord::get_db_block]
  set port_net_name [[[$block findBTerm $clock] getNet] getName]
  set free {}
  foreach cell [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[[clock_root_net [$clock_pin getNet]] getName] eq $port_net_name} {
      lappend free $clock_pin
    }
  }
  set target [mean_arrival $free]
  puts [format "free-running %s registers: %d, mean arrival %.1f ps at SS" $clock [llength $free] $target]

  # the nets of the port and of the port and root buffers stay as they are, as
  # at the clock split. On the first gated netlist of release 1.3, twelve gates
  # that went onto the root's net slowed it to 180 ps at SS and every branch
  # with it, the free-running registers too.
  set top_nets [list $port_net_name]
  foreach name {clk_port_buffer_net clk_root_net} {
    if {[$block findNet $name] ne "NULL"} {
      lappend top_nets $name
    }
  }
  # the adder tree takes the lane products, whose registers sit 50 to 90 ps
  # behind the free-running mean at the foot of the lane gates' trees. Moved
  # up, its gate clocked it about 70 ps before them (-48.4 ps at global routing
  # on the gated netlist, the block's worst path), so it stays at its leaf.
  set at_leaf {u_engine.u_adder_tree.u_idle_gate.u_icg}
  set moves {}
  foreach gate $gates {
    set pin [$gate findITerm CLK]
    if {[$pin getNet] eq "NULL" || [[clock_root_net [$pin getNet]] getName] ne $port_net_name} continue
    if {[$gate getName] in $at_leaf} {
      puts "[$gate getName]: stays at its leaf"
      continue
    }
    set registers [clocked_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set excess [expr {[mean_arrival $registers] - $target}]
    set wanted [expr {[late_arrival $pin] - $excess}]
    set best_net [$pin getNet]
    set best_error [expr {abs($excess)}]
    set net $best_net
    while 1 {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_repeater $driver] || [is_inverter $driver]} break
      set input [$driver findITerm A]
      set net [$input getNet]
      if {[$net getName] in $top_nets} break
      set error [expr {abs([late_arrival $input] - $wanted)}]
      if {$error < $best_error} {
        set best_net $net
        set best_error $error
      }
    }
    set verb [expr {$best_net eq [$pin getNet] ? "stays on" : "moved to"}]
    puts [format "%s: registers %d, %.1f ps behind the free-running mean, %s %s" \
      [$gate getName] [llength $registers] $excess $verb [$best_net getName]]
    lappend moves [list $pin $best_net]
  }

  # the gates that go up to a net share twins of its driver, one for every four
  # gates, so that the net keeps its own load. On the first gated netlist of
  # release 1.3 about twenty gates moved onto the first net below the root gave
  # it 260 ps at SS. The twins stay beside the driver, because placed among
  # their gates they stretched the net above them, the root's net there.
  set raised {}
  foreach move $moves {
    lassign $move pin net
    if {$net ne [$pin getNet]} {
      dict lappend raised $net [list $pin 0]
    }
  }
  dict for {net loads} $raised {
    set driver [net_driver $net]
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      foreach load $loads {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      continue
    }
    foreach group [split_loads $loads 4] {
      set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_gates[incr ::twins]"]
      set branch [odb::dbNet_create $block "[$net getName]_gates$::twins"]
      $branch setSigType CLOCK
      [$twin findITerm A] connect $input
      [$twin findITerm Y] connect $branch
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $branch
      }
      $twin setLocation {*}[$driver getLocation]
      $twin setPlacementStatus PLACED
    }
  }
}
set twins 0
estimate_parasitics -placement
foreach clock {clk mgmt_clk} {
  balance_gates $clock [concat $gates [dict values $sram_gates]]
}
detailed_placement
puts "$twins twins of tree buffers drive the gates that went up"
estimate_parasitics -placement
set clock_roots [lmap clock {clk mgmt_clk} {[[$block findBTerm $clock] getNet] getName}]
foreach gate [concat $gates [dict values $sram_gates]] {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] eq "NULL" || [[clock_root_net [$pin getNet]] getName] ni $clock_roots} continue
  set registers [clocked_registers [[$gate findITerm GCLK] getNet]]
  if {[llength $registers]} {
    puts [format "%s: registers' mean arrival %.1f ps at SS after the moves" [$gate getName] [mean_arrival $registers]]
  }
}

puts "[remove_unloaded_buffers] clock buffers left without loads by the moves removed"
detailed_placement

# the edits above leave the parasitics estimator in a state that the resizer
# rejects (EST-0104) or crashes on (signal 11 in repair_design on release
# 1.3's first gated netlist), while a new session on the same database
# repairs cleanly, so sizing and repair run in a session of their own
# (flow/cts_repair.tcl)
write_db $build/7_cts_tree.odb
