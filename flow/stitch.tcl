set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/sinks.tcl
set build $::env(BUILD)
read_db $build/4_place.odb

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      break
    }
  }
  return ""
}

# a port buffer beside the pin, for the scan ports that had no load when the
# ports were buffered
proc port_buffer {port} {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$port getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the net that a chain starts from, behind the port buffer
proc scan_input_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[is_repeater [$iterm getInst]] && ![is_inverter [$iterm getInst]]} {
      return [[output_iterm [$iterm getInst]] getNet]
    }
  }
  set buffer [port_buffer $port]
  set branch [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  return $branch
}

# the pin that a chain ends on, the port buffer's input
proc connect_scan_output {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set driver [net_driver [$port getNet]]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]] && ![is_inverter [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  set buffer [port_buffer $port]
  set output [$port getNet]
  $port disconnect
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  } elseif {[$output getName] eq [$port getName]} {
    # the tie net kept the port's name, which the netlist would read as a second driver
    $output rename "[$port getName]_tie"
  }
  set branch [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_out"]
  $port connect $branch
  [$buffer findITerm Y] connect $branch
  [$buffer findITerm A] connect $net
}

proc flop_output_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
  }
  return [$qn getNet]
}

# the clock gate, or the clock port, that clocks a register
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    if {![is_repeater $gate]} {
      return [$gate getName]
    }
    foreach input [$gate getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# order a group down its west half and back up its east half, so that both
# ends of the chain lie toward the scan pins on the north edge. Each half goes
# in bands of SCAN_BAND_UM, and within a band one clock gate's registers after
# another, each in a sweep that turns at the band's edge. The tree reaches the
# registers of different clock gates up to 82 ps apart at SS (run 16), and a
# shift link between two of them needed hold buffers in 35% of cases, against
# 5% within one gate: 2,898 and 380 of run 16's 15,903 links.
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list {*}[$inst getLocation] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set band [expr {round($::env(SCAN_BAND_UM) * 1000)}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {-decreasing -increasing} {
    # bands, then clock gates in the order in which the sweep meets them
    set bands [dict create]
    foreach entry [lsort -integer $direction -index 1 $part] {
      set inst [lindex $entry 2]
      dict lappend bands [expr {[lindex $entry 1] / $band}] [list [lindex $entry 1] [clock_domain $inst] $inst]
    }
    set up [expr {$direction eq "-increasing"}]
    dict for {index members} $bands {
      set domains [dict create]
      foreach member $members {
        dict lappend domains [lindex $member 1] $member
      }
      dict for {domain entries} $domains {
        set sweep [lsort -integer [expr {$up ? "-increasing" : "-decreasing"}] -index 0 $entries]
        foreach entry $sweep {
          lappend order [lindex $entry 2]
        }
        set up [expr {!$up}]
      }
    }
  }
  return $order
}

# scan flops by clock domain
set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  switch $clock {
    clk {lappend core_flops $inst}
    mgmt_clk {lappend mgmt_flops $inst}
    default {error "scan flop [$inst getName] has no clock port behind it"}
  }
}

# clk chains in strips of equal length from west to east, mgmt_clk in the last chain
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set keyed {}
foreach inst $core_flops {
  lappend keyed [list [lindex [$inst getLocation] 0] $inst]
}
set keyed [lsort -integer -index 0 $keyed]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $keyed] / $core_chains}]
  set last [expr {($chain + 1) * [llength $keyed] / $core_chains - 1}]
  set strip {}
  foreach entry [lrange $keyed $first $last] {
    lappend strip [lindex $entry 1]
  }
  lappend chains [serpentine $strip]
}
lappend chains [serpentine $mgmt_flops]

# a chain must not end on a synchronizer's first stage, so such a flop is
# swapped with the one before it
set ordered {}
foreach order $chains {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match *sync_stage1* [[lindex $order $end] getName]]} {
    set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
    incr end -1
  }
  lappend ordered $order
}

# stitch, QN to SI, so every flop of a chain inverts
set report [open $build/reports/scan_chains.txt w]
puts $report "generated by flow/stitch.tcl"
puts $report "chain clock length inversions"
set chain 0
foreach order $ordered {
  set clock [expr {$chain == $::env(SCAN_MGMT_CHAIN) ? "mgmt_clk" : "clk"}]
  puts $report "$chain $clock [llength $order] [llength $order]"
  set source [scan_input_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [flop_output_net $inst]
  }
  connect_scan_output "scan_out\[$chain\]" $source
  incr chain
}
puts $report ""
puts $report "chain position instance parity (1: the flop holds the shifted-in bit inverted)"
set chain 0
foreach order $ordered {
  set position 0
  foreach inst $order {
    puts $report "$chain $position [$inst getName] [expr {$position % 2}]"
    incr position
  }
  incr chain
}
close $report

# the low tie that held SI until now
set tie [$block findInst scan_tie_low]
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] > 1} {
  error "SI pins still on the low tie"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

write_db $build/5_stitch.odb
