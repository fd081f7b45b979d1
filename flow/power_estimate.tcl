# a table of the summary: its header's columns and its rows, each a dict by column
proc summary_table {lines first} {
  set header {}
  set rows {}
  foreach line $lines {
    if {$header eq ""} {
      if {[regexp {^(\S+)} $line -> word] && $word eq $first} {
        set header [regexp -all -inline {\S+} $line]
      }
      continue
    }
    if {[string trim $line] eq ""} {
      break
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $header]} {
      return -code error "a row of the $first table has [llength $fields] fields, the header [llength $header]: $line"
    }
    set row [dict create indented [regexp {^\s} $line]]
    foreach column $header value $fields {
      dict set row $column $value
    }
    lappend rows $row
  }
  if {$header eq ""} {
    return -code error "no $first table"
  }
  return [list $header $rows]
}

proc table_value {row column} {
  if {![dict exists $row $column]} {
    return -code error "no column $column"
  }
  set value [dict get $row $column]
  if {![string is double -strict $value]} {
    return -code error "$column is not a number: $value"
  }
  return $value
}

# the SRAM views' pin classes must add up to each view's total within 1%, and the
# units to the block's total; an error is returned for every miss
proc check_summary {path} {
  set errors {}
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set total ""
  set sram_count ""
  foreach line $lines {
    regexp {^total_mW (\S+)} $line -> total
    regexp {^sram\s+(\d+)\s} $line -> sram_count
  }
  if {![string is double -strict $total] || $sram_count eq ""} {
    return [list "no total_mW or no sram row in the class table"]
  }

  if {[catch {summary_table $lines sram_view} table]} {
    lappend errors $table
  } else {
    lassign $table header rows
    if {[llength $rows] != $sram_count + 1} {
      lappend errors "the SRAM table has [llength $rows] rows for $sram_count SRAMs and their sum"
    }
    foreach row $rows {
      if {[catch {
        set sum 0.0
        foreach column {clock_pin data_pins read_data leakage} {
          set sum [expr {$sum + [table_value $row $column]}]
        }
        set instance [table_value $row instance]
        if {$instance <= 0.0 || abs($sum - $instance) > 0.01 * $instance} {
          lappend errors [format "%s: clock pin, data pins, read data and leakage add up to %.4f mW,\
            the view draws %.4f mW" [dict get $row sram_view] $sum $instance]
        }
      } message]} {
        lappend errors "SRAM table: $message"
      }
    }
  }

  if {[catch {summary_table $lines unit} table]} {
    lappend errors $table
  } else {
    lassign $table header rows
    set sum 0.0
    set lanes 0.0
    set array ""
    foreach row $rows {
      if {[catch {
        set parts 0.0
        foreach column {clock flop sram other leakage} {
          set parts [expr {$parts + [table_value $row $column]}]
        }
        set row_total [table_value $row total]
        if {abs($parts - $row_total) > 0.003} {
          lappend errors [format "unit %s: its columns add up to %.3f mW, its total is %.3f mW" \
            [dict get $row unit] $parts $row_total]
        }
        if {[dict get $row indented]} {
          set lanes [expr {$lanes + $row_total}]
        } elseif {[dict get $row unit] ne "all"} {
          set sum [expr {$sum + $row_total}]
        }
        if {[dict get $row unit] eq "u_engine.u_lane_array"} {
          set array $row_total
        }
      } message]} {
        lappend errors "unit table: $message"
      }
    }
    if {$array eq "" || abs($lanes - $array) > 0.001 * $array + 0.01} {
      lappend errors [format "the lane rows add up to %.3f mW, the lane array is %s mW" $lanes $array]
    }
    if {abs($sum - $total) > 0.001 * $total + 0.01} {
      lappend errors [format "the units add up to %.3f mW, total_mW is %.3f" $sum $total]
    }
  }
  return $errors
}

if {[info exists ::env(CHECK_SUMMARY)]} {
  set errors [check_summary $::env(CHECK_SUMMARY)]
  foreach error $errors {
    puts "FAIL power split: $error"
  }
  if {[llength $errors] > 0} {
    exit 1
  }
  puts "PASS power split: $::env(CHECK_SUMMARY)"
  exit 0
}

set corners TT
set eco_vt 1
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(POWER_BUILD)
file mkdir $build
read_db $::env(STAGE_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# parasitics, none before placement
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "routed, $::env(SPEF)"
} elseif {$unplaced == 0} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "none, $unplaced cells not placed"
}

# port delays carry no power, so the lines that count them from the sign-off
# command's clock arrival helper are left out and the rest is read as written
set source [open $::env(ROOT)/constraints/func.sdc]
set kept [open $build/func_power.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {/opt/signoff|_edge\M} $line]} {
    puts $kept $line
  }
}
close $source
close $kept
read_sdc $build/func_power.sdc

# clock network cells
set cells {}
set registers {}
foreach register [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $register] 1
}
set tree_cells 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set name [get_full_name $inst]
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set class sram
  } elseif {[get_property $inst is_clock_gate]} {
    set class clock
  } elseif {[dict exists $registers $name]} {
    set class flop
  } else {
    set class other
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      if {[sta::is_clock $pin]} {
        set class clock
        incr tree_cells [expr {[get_property $inst is_buffer] || [get_property $inst is_inverter]}]
        break
      }
    }
  }
  lappend cells [list $inst $name $class]
}

# a database before the clock tree keeps ideal clocks
if {$tree_cells > 0} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# activity of the workload run or of an idle stretch after it, with its scope and figures
set figures [open $::env(ACTIVITY)]
set activity [dict create]
foreach line [split [read $figures] \n] {
  if {[regexp {^(\w+)\s+(.+)$} $line -> key value]} {
    dict set activity $key $value
  }
}
close $figures
read_saif -scope [dict get $activity scope] [dict get $activity saif]
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    if {$origin eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]

report_power -digits 4 > $build/power_report.txt

# power by instance, in microwatts
set scene [sta::cmd_scene]
set table [open $build/power_instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_uW\tswitching_uW\tleakage_uW\ttotal_uW"
set sums {}
foreach class {clock flop sram other} {
  dict set sums $class {0.0 0.0 0.0 0.0}
  dict set counts $class 0
}
foreach entry $cells {
  lassign $entry inst name class
  set power [lrange [sta::instance_power $inst $scene] 0 3]
  set micro [lmap value $power {expr {$value * 1e6}}]
  set instance_power($name) $micro
  puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f" $name [get_property $inst ref_name] $class {*}$micro]
  dict set sums $class [lmap sum [dict get $sums $class] value $micro {expr {$sum + $value}}]
  dict incr counts $class
}
close $table

# SRAM views by pin: the clock and data pins from the views' internal power
# tables and each pin's toggle rate, the read data and leakage as OpenSTA gives them
proc liberty_pins {path} {
  set source [open $path]
  set text [regsub -all {/\*.*?\*/} [read $source] {}]
  close $source
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text] || ![regexp {voltage_unit\s*:\s*"1V"} $text]} {
    return -code error "$path: the energy unit is not 1 pF x 1 V"
  }
  set pins {}
  set stack {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group argument]} {
      lappend stack [list $group $argument]
      if {$group eq "internal_power"} {
        set records [dict get $pins $port groups]
        lappend records {when "" rise "" fall ""}
        dict set pins $port groups $records
      } elseif {$group in {pin bus}} {
        set port $argument
        dict set pins $port [dict create bus [expr {$group eq "bus"}] clock 0 direction "" groups {}]
      }
      continue
    }
    if {[regexp {^\s*\}} $line]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set groups [lmap entry $stack {lindex $entry 0}]
    if {[lindex $groups end] in {pin bus}} {
      if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        dict set pins $port direction $direction
      }
      if {[regexp {^\s*clock\s*:\s*true} $line]} {
        dict set pins $port clock 1
      }
    } elseif {[lindex $groups end] eq "internal_power" && [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> when]} {
      set records [dict get $pins $port groups]
      lset records end [dict replace [lindex $records end] when $when]
      dict set pins $port groups $records
    } elseif {[lindex $groups end] in {rise_power fall_power} && [regexp {^\s*values\s*\((.*)\)} $line -> values]} {
      set numbers [regexp -all -inline {[-+0-9.eE]+} $values]
      if {[llength $numbers] == 0 || [llength [lsort -unique -real $numbers]] != 1} {
        return -code error "$path: the $port energy depends on the slew ($values), which this split does not read"
      }
      set records [dict get $pins $port groups]
      lset records end [dict replace [lindex $records end] [string range [lindex $groups end] 0 3] [lindex $numbers 0]]
      dict set pins $port groups $records
    }
  }

  # pJ per transition, the mean of rise and fall; groups under complementary when
  # conditions must charge the same and count once
  foreach port [dict keys $pins] {
    set plain 0.0
    set conditional {}
    foreach record [dict get $pins $port groups] {
      if {[dict get $record rise] eq "" || [dict get $record fall] eq ""} {
        return -code error "$path: an internal power group of $port lacks rise or fall power"
      }
      set energy [expr {([dict get $record rise] + [dict get $record fall]) / 2.0}]
      if {[dict get $record when] eq ""} {
        set plain [expr {$plain + $energy}]
      } else {
        lappend conditional $energy
      }
    }
    if {[llength [lsort -unique -real $conditional]] > 1} {
      return -code error "$path: the $port energy differs between its when conditions"
    }
    dict set pins $port energy [expr {$plain + ([llength $conditional] ? [lindex $conditional 0] : 0.0)}]
  }
  return $pins
}

set sram_rows {}
set sram_totals {0.0 0.0 0.0 0.0 0.0 0.0 0.0}
foreach entry $cells {
  lassign $entry inst name class
  if {$class ne "sram"} continue
  set path [get_property [$inst liberty_cell] filename]
  if {![info exists view_pins($path)]} {
    set view_pins($path) [liberty_pins $path]
  }

  # OpenSTA charges no internal power on the pins of a Liberty bus (addr_in, wd_in),
  # so their table energy is kept apart from the sum that is checked against it
  set split {clock 0.0 data 0.0 output 0.0 bus 0.0}
  foreach pin [get_pins -of_objects $inst] {
    set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if {![dict exists $view_pins($path) $port]} {
      error "no pin $port in $path"
    }
    set view [dict get $view_pins($path) $port]
    set density [lindex [get_property $pin activity] 0]
    set micro [expr {[dict get $view energy] * 1e-12 * $density * 1e6}]
    if {[dict get $view clock]} {
      dict set split clock [expr {[dict get $split clock] + $micro}]
    } elseif {[dict get $view bus] && [dict get $view direction] eq "input"} {
      dict set split bus [expr {[dict get $split bus] + $micro}]
    } elseif {[dict get $view direction] eq "input"} {
      dict set split data [expr {[dict get $split data] + $micro}]
    } else {
      dict set split output [expr {[dict get $split output] + $micro}]
    }
  }
  lassign $instance_power($name) sta_internal sta_switching sta_leakage sta_total
  set row [list [expr {[dict get $split clock] / 1e3}] [expr {[dict get $split data] / 1e3}] \
    [expr {([dict get $split output] + $sta_switching) / 1e3}] [expr {$sta_leakage / 1e3}]]
  lappend row [expr {[tcl::mathop::+ {*}$row]}] [expr {$sta_total / 1e3}] [expr {[dict get $split bus] / 1e3}]
  lappend sram_rows [list $name [get_property $inst ref_name] $row]
  set sram_totals [lmap sum $sram_totals value $row {expr {$sum + $value}}]
}

# units: a cell whose name holds a hierarchy belongs to the unit of its longest
# listed prefix, the others are placed by connectivity below
set unit_names {u_capture u_sequencer u_regs u_status_cdc u_tap_out u_engine.u_lane_array u_engine.u_solver
  u_engine.u_corr_front u_engine.u_broadcast u_engine.u_row_operands u_engine.u_rsqrt u_engine.u_scaler
  u_engine.u_quantizer u_engine.u_back_accumulator u_engine.u_expander u_engine.u_adder_tree u_engine}
foreach entry $cells {
  if {[lindex $entry 2] eq "sram"} {
    lappend unit_names [lindex [split [lindex $entry 1] .] 0]
  }
}

proc name_unit {name} {
  if {[regexp {^u_engine\.u_lane_array\.(g_lane\[\d+\])\.} $name -> lane]} {
    return u_engine.u_lane_array.$lane
  }
  foreach unit $::unit_names {
    if {[string first "$unit." $name] == 0} {
      return $unit
    }
  }
  return [expr {[string first . $name] > 0 ? "rest" : ""}]
}

# loads and drivers of every cell, from the database, whose names keep the
# escapes that the timer's names drop
set block [ord::get_db_block]
foreach odb_inst [$block getInsts] {
  set database_inst([string map {\\ {}} [$odb_inst getName]]) $odb_inst
}
foreach entry $cells {
  lassign $entry inst name class
  set cell_class($name) $class
  set cell_loads($name) {}
  set cell_drivers($name) {}
  if {![info exists database_inst($name)]} {
    error "no instance $name in the database"
  }
  foreach iterm [$database_inst($name) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend cell_loads($name) [string map {\\ {}} [[$load getInst] getName]]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend cell_drivers($name) [string map {\\ {}} [[$driver getInst] getName]]
        }
      }
    }
  }
}

# a clock cell is shared among the units of the register, gate and SRAM clock pins below it
proc clock_sinks {name} {
  if {[info exists ::sinks($name)]} {
    return $::sinks($name)
  }
  set counts {}
  foreach load $::cell_loads($name) {
    if {![info exists ::cell_class($load)]} continue
    if {$::cell_class($load) eq "clock"} {
      dict for {unit count} [clock_sinks $load] {
        dict incr counts $unit $count
      }
    } else {
      set unit [name_unit $load]
      dict incr counts [expr {$unit eq "" ? "rest" : $unit}]
    }
  }
  set ::sinks($name) $counts
  return $counts
}

proc majority {votes} {
  set best ""
  foreach unit [lsort [dict keys $votes]] {
    if {$best eq "" || [dict get $votes $unit] > [dict get $votes $best]} {
      set best $unit
    }
  }
  return $best
}

# a cell without a hierarchy in its name takes the unit that most of its loads
# lead to, through other such cells, up to the registers and named cells. SRAM
# pins do not count, so that an SRAM's row holds its view and its clock buffer.
proc load_unit {name} {
  if {[info exists ::load_label($name)]} {
    return $::load_label($name)
  }
  set ::load_label($name) ""
  set votes {}
  foreach load $::cell_loads($name) {
    if {![info exists ::cell_class($load)] || $::cell_class($load) eq "sram"} continue
    if {$::cell_class($load) eq "clock"} {
      set unit [majority [clock_sinks $load]]
    } else {
      set unit [name_unit $load]
      if {$unit eq ""} {
        set unit [load_unit $load]
      }
    }
    if {$unit ne ""} {
      dict incr votes $unit
    }
  }
  set ::load_label($name) [majority $votes]
  return $::load_label($name)
}

# what leads to no register (an SRAM input's buffer, an output port's buffer)
# takes the unit that most of its drivers come from
proc driver_unit {name} {
  if {[info exists ::driver_label($name)]} {
    return $::driver_label($name)
  }
  set ::driver_label($name) ""
  set votes {}
  foreach driver $::cell_drivers($name) {
    if {![info exists ::cell_class($driver)] || $::cell_class($driver) in {clock sram}} continue
    set unit [name_unit $driver]
    if {$unit eq ""} {
      set unit [load_unit $driver]
    }
    if {$unit eq ""} {
      set unit [driver_unit $driver]
    }
    if {$unit ne ""} {
      dict incr votes $unit
    }
  }
  set ::driver_label($name) [majority $votes]
  return $::driver_label($name)
}

interp recursionlimit {} 100000
set by_name {flop 0 sram 0 other 0}
set by_loads 0
set by_drivers 0
set unplaced_units 0
set shared_clock_cells 0
set shared_clock_uw 0.0
set unnamed {}
foreach entry $cells {
  lassign $entry inst name class
  if {$class eq "clock"} {
    if {[dict size [clock_sinks $name]] > 1} {
      incr shared_clock_cells
      set shared_clock_uw [expr {$shared_clock_uw + [lindex $instance_power($name) 3]}]
    }
    continue
  }
  set cell_unit($name) [name_unit $name]
  if {$cell_unit($name) ne ""} {
    dict incr by_name $class
  } else {
    lappend unnamed $name
    load_unit $name
  }
}
foreach name $unnamed {
  if {$load_label($name) ne ""} {
    set cell_unit($name) $load_label($name)
    incr by_loads
  } elseif {[driver_unit $name] ne ""} {
    set cell_unit($name) $driver_label($name)
    incr by_drivers
  } else {
    set cell_unit($name) rest
    incr unplaced_units
  }
}

# power by unit, in microwatts: clock, flop, sram, other (internal and switching), leakage, cells
set unit_rows {}
foreach entry $cells {
  lassign $entry inst name class
  lassign $instance_power($name) internal switching leakage
  if {$class eq "clock"} {
    # the tree's dummy loads count with the net that they load
    set pins [clock_sinks $name]
    foreach driver $cell_drivers($name) {
      if {[dict size $pins] == 0 && [info exists cell_class($driver)] && $cell_class($driver) eq "clock"} {
        set pins [clock_sinks $driver]
      }
    }
    if {[dict size $pins] == 0} {
      set pins {rest 1}
    }
    set shares [dict create]
    set weight [tcl::mathop::+ {*}[dict values $pins]]
    dict for {unit count} $pins {
      dict set shares $unit [expr {double($count) / $weight}]
    }
  } else {
    set shares [dict create $cell_unit($name) 1.0]
  }
  set column [lsearch {clock flop sram other} $class]
  dict for {unit share} $shares {
    if {![dict exists $unit_rows $unit]} {
      dict set unit_rows $unit {0.0 0.0 0.0 0.0 0.0 0}
    }
    set row [dict get $unit_rows $unit]
    lset row $column [expr {[lindex $row $column] + $share * ($internal + $switching)}]
    lset row 4 [expr {[lindex $row 4] + $share * $leakage}]
    if {$class ne "clock"} {
      lset row 5 [expr {[lindex $row 5] + 1}]
    }
    dict set unit_rows $unit $row
  }
}

# summary in milliwatts
lassign [lmap value [lrange [sta::design_power $scene] 0 3] {expr {$value * 1e3}}] internal switching leakage total
set sram_count [dict get $counts sram]
set sram_estimate [expr {$sram_count * $::env(SRAM_ESTIMATE_MW)}]
set summary [open $build/power_summary.txt w]
puts $summary "generated by flow/power_estimate.tcl"
puts $summary "database $::env(STAGE_DB)"
puts $summary "parasitics $parasitics"
puts $summary "clocks $clocks, $tree_cells clock buffers and inverters"
set run [dict get $activity plusargs]
if {[dict exists $activity stream]} {
  set run "streaming idle after $run from [dict get $activity idle_start_ps] ps"
} elseif {[dict exists $activity idle_cycles]} {
  set run "idle after $run from [dict get $activity idle_start_ps] ps"
}
puts $summary "activity [dict get $activity saif], $run, [dict get $activity duration_ps] ps"
puts $summary [format "annotated_pins %d of %d (%.2f%%)" $annotated [expr {$annotated + $unannotated}] $annotated_pct]
puts $summary "corner TT, functional constraints"
puts $summary [format "total_mW %.3f" $total]
puts $summary [format "internal_mW %.3f" $internal]
puts $summary [format "switching_mW %.3f" $switching]
puts $summary [format "leakage_mW %.3f" $leakage]
puts $summary [format "sram_estimate_mW %.3f (%d SRAMs at %s mW)" $sram_estimate $sram_count $::env(SRAM_ESTIMATE_MW)]
puts $summary [format "total_with_sram_estimate_mW %.3f" [expr {$total + $sram_estimate}]]
set bus_pins [lindex $sram_totals 6]
puts $summary [format "sram_bus_pins_mW %.3f (address and write data pins by the views' tables, not in total_mW)" \
  $bus_pins]
puts $summary [format "total_with_sram_bus_pins_mW %.3f" [expr {$total + $bus_pins}]]

# the power is the mean over the span that the SAIF covers, so the energy is taken over that span
set length [expr {[dict get $activity duration_ps] / 1e3}]
set span workload
if {[dict exists $activity idle_cycles]} {
  set span idle
  puts $summary "idle_cycles [dict get $activity idle_cycles]"
  foreach key {stream stream_blocks stream_words stream_words_taken frame_counter_toggles} {
    if {[dict exists $activity $key]} {
      puts $summary "$key [dict get $activity $key]"
    }
  }
} elseif {[dict exists $activity cycles]} {
  puts $summary "workload_cycles [dict get $activity cycles]"
}
puts $summary [format "run_ns %.3f" $length]
puts $summary [format "%s_energy_nj %.1f (with the SRAM estimate %.1f)" $span \
  [expr {$total * $length / 1e3}] [expr {($total + $sram_estimate) * $length / 1e3}]]
puts $summary ""
puts $summary [format "%-8s %7s %10s %10s %10s %10s %7s" class cells internal switching leakage total share]
foreach class {clock flop sram other} {
  lassign [lmap value [dict get $sums $class] {expr {$value / 1e3}}] class_internal class_switching class_leakage class_total
  puts $summary [format "%-8s %7d %10.3f %10.3f %10.3f %10.3f %6.1f%%" $class [dict get $counts $class] \
    $class_internal $class_switching $class_leakage $class_total [expr {100.0 * $class_total / $total}]]
}

puts $summary ""
puts $summary "SRAM views by pin in mW: clock and data pins from the views' internal power tables and each pin's"
puts $summary "toggle rate, read data (the nets it drives) and leakage from OpenSTA, against OpenSTA's total of the"
puts $summary "view. bus_pins, the address and write data pins, are charged by the tables but not by OpenSTA."
set format "%-24s %-16s %9s %9s %9s %9s %9s %9s %9s"
puts $summary [format $format sram_view cell clock_pin data_pins read_data leakage sum instance bus_pins]
foreach entry [concat $sram_rows [list [list all - $sram_totals]]] {
  lassign $entry name master row
  puts $summary [format $format $name $master {*}[lmap value $row {format %.4f $value}]]
}

puts $summary ""
set flops [dict get $by_name flop]
set named [dict get $by_name other]
set clock_cells [dict get $counts clock]
set shared_mw [format %.3f [expr {$shared_clock_uw / 1e3}]]
puts $summary "power by unit in mW: clock network, flops, SRAM views and other cells, each internal and switching,"
puts $summary "and the leakage of all of them. $flops flops, [dict get $by_name sram] SRAMs and $named other cells are"
puts $summary "placed by the hierarchy in their names. Of the other cells without one, $by_loads take the unit that"
puts $summary "most of their loads lead to (through such cells, up to a register or a named cell), $by_drivers the unit"
puts $summary "of most of their drivers, and $unplaced_units are left to the rest. A clock cell is shared among the"
puts $summary "units of the register, gate and SRAM clock pins below it by pin count, and $shared_clock_cells of the"
puts $summary "$clock_cells clock cells ($shared_mw mW) drive more than one unit."
set order {}
foreach unit $unit_names {
  lappend order $unit {}
  if {$unit eq "u_engine.u_lane_array"} {
    foreach key [lsort -dictionary [dict keys $unit_rows u_engine.u_lane_array.g_lane*]] {
      lappend order $unit [string range $key [string length u_engine.u_lane_array.] end]
    }
    lappend order $unit array
  }
}
lappend order rest {}
set printed {}
set format "%-32s %7s %9s %9s %9s %9s %9s %9s %7s"
puts $summary [format $format unit cells clock flop sram other leakage total share]
set unit_total {0.0 0.0 0.0 0.0 0.0 0}
foreach {unit part} $order {
  set keys [list $unit]
  set label $unit
  if {$part eq "array"} {
    set label "  array"
  } elseif {$part ne ""} {
    set keys [list $unit.$part]
    set label "  $part"
  } elseif {$unit eq "u_engine.u_lane_array"} {
    set keys [dict keys $unit_rows u_engine.u_lane_array*]
  }
  set row {0.0 0.0 0.0 0.0 0.0 0}
  foreach key $keys {
    if {[dict exists $unit_rows $key]} {
      set row [lmap sum $row value [dict get $unit_rows $key] {expr {$sum + $value}}]
      lappend printed $key
    }
  }
  if {$part eq ""} {
    set unit_total [lmap sum $unit_total value $row {expr {$sum + $value}}]
  }
  lassign $row clock_uw flop_uw sram_uw other_uw leakage_uw count
  set row_total [expr {($clock_uw + $flop_uw + $sram_uw + $other_uw + $leakage_uw) / 1e3}]
  puts $summary [format "%-32s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %6.1f%%" $label $count \
    {*}[lmap value [lrange $row 0 4] {expr {$value / 1e3}}] $row_total [expr {100.0 * $row_total / $total}]]
}
lassign $unit_total clock_uw flop_uw sram_uw other_uw leakage_uw count
set row_total [expr {($clock_uw + $flop_uw + $sram_uw + $other_uw + $leakage_uw) / 1e3}]
puts $summary [format "%-32s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %6.1f%%" all $count \
  {*}[lmap value [lrange $unit_total 0 4] {expr {$value / 1e3}}] $row_total [expr {100.0 * $row_total / $total}]]
close $summary

set missed {}
foreach key [dict keys $unit_rows] {
  if {$key ni $printed} {
    lappend missed $key
  }
}
if {[llength $missed] > 0} {
  puts "Error: no row of the unit table holds [join $missed {, }]"
  exit 1
}
set summary [open $build/power_summary.txt]
puts [read $summary]
close $summary

if {$annotated_pct < 95.0} {
  puts "Error: only [format %.1f $annotated_pct]% of the pins have activity from the simulation"
  exit 1
}

set errors [check_summary $build/power_summary.txt]
foreach error $errors {
  puts "Error: $error"
}
if {[llength $errors] > 0} {
  exit 1
}
