proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB\d|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# leaf loads of a net, seen through buffers and inverters, as
# {object polarity} pairs, where object is an ITerm or a BTerm
proc leaf_loads {net {polarity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set out [output_iterm $inst]
    if {[is_repeater $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend loads {*}[leaf_loads [$out getNet] [expr {$polarity ^ [is_inverter $inst]}]]
    } else {
      lappend loads [list $iterm $polarity]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm $polarity]
  }
  return $loads
}

# buffers and inverters between a net and its leaf loads
proc repeater_tree {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set out [output_iterm $inst]
    if {[is_repeater $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend found $inst {*}[repeater_tree [$out getNet]]
    }
  }
  return $found
}

proc load_location {load} {
  if {[string match "*dbITerm*" $load]} {
    return [[$load getInst] getLocation]
  }
  set box [$load getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# split loads into groups of at most limit, halving across the wider side
proc split_loads {loads limit} {
  set count [llength $loads]
  if {$count <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach load $loads {
    lassign [load_location [lindex $load 0]] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $load]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  set left {}
  set right {}
  foreach entry [lrange $sorted 0 [expr {$first - 1}]] {
    lappend left [lindex $entry 2]
  }
  foreach entry [lrange $sorted $first end] {
    lappend right [lindex $entry 2]
  }
  return [concat [split_loads $left $limit] [split_loads $right $limit]]
}

proc centroid {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [load_location [lindex $load 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

proc register_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN|SDFL|DFFLQN)} [[$inst getMaster] getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# sink count of every register whose name matches, one line each, worst first
proc write_sink_report {file_name patterns limit} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || ![matches_any [$inst getName] $patterns]} continue
    set net [register_output $inst]
    set count [expr {$net eq "NULL" ? 0 : [llength [leaf_loads $net]]}]
    lappend rows [list $count [$inst getName]]
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set over 0
  set report [open $file_name w]
  puts $report [format "%-6s %s" sinks register]
  foreach row $rows {
    puts $report [format "%-6d %s" {*}$row]
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  close $report
  return [list [llength $rows] $over [lindex $rows 0 0]]
}

# a tree of buffers under a high-fanout net, each driving at most limit loads,
# built bottom up from groups of nearby loads
proc build_buffer_tree {net limit master} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list $iterm 0]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm 0]
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $limit} {
    set next {}
    foreach group [split_loads $loads $limit] {
      set name "[$net getName]_tree${level}_$buffers"
      # instance and net take different names, since a netlist can't give both one name
      set buffer [odb::dbInst_create $block $master "${name}_buf"]
      set branch [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach load $group {
        set object [lindex $load 0]
        $object disconnect
        $object connect $branch
      }
      $buffer setLocation {*}[centroid $group]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] 0]
      incr buffers
    }
    set loads $next
    incr level
  }
  return $buffers
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the worst slew at the inputs on a net, from the pins that the timer times
proc load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set load_slew [get_property $pin slew_max]
    if {$load_slew < 1000.0} {
      set slew [expr {max($slew, $load_slew)}]
    }
  }
  return $slew
}

# the gate's ICGx2 can't be sized, and in run 35 lane 2's gate drove its two
# tree buffers 13 and 36 um away with 64 ps at SS before the split at global
# route added a third, 93 um away. A gate whose loads see more than the tree's
# slew target drives one buffer beside it instead, which takes its loads.
proc buffer_gates {gates} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  estimate_parasitics -placement
  set buffered 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set slew [load_slew $net]
    if {$slew <= $::env(CTS_SLEW_SS_PS)} continue
    set name [string map {. _ \\ {} \[ _ \] _} [$gate getName]]
    set buffer [odb::dbInst_create $block $master clkbuf_gate_$name]
    set branch [odb::dbNet_create $block clknet_gate_$name]
    $branch setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "%s drives %s, its loads had seen %.1f ps at SS" [$gate getName] [$buffer getName] $slew]
    incr buffered
  }
  if {$buffered} {
    detailed_placement
    estimate_parasitics -placement
  }
  return $buffered
}
