set out $::env(HANDOFF_REPORTS)
set band $::env(STAGE_BAND_PCT)

# slow corner, functional mode, routed parasitics
set corners SS
set eco_vt 1
source $::env(ROOT)/flow/libraries.tcl
read_db $::env(HANDOFF_ODB)
source $platform/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

set units {
  rsqrt {^u_engine\.u_rsqrt\.rsqrt_s\d+_}
  mul {^u_engine\.u_lane_array\.g_lane\\?\[(\d+)\\?\]\.u_lane\.mul_s\d+_}
}

proc in_units {name} {
  foreach {unit pattern} $::units {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# write_stage_report groups endpoints by register name alone, and
# u_engine.u_scaler has mul_s1 and mul_s2 registers of its own. It is sourced
# into a namespace whose all_registers keeps the rsqrt and lane registers only.
namespace eval stage_scope {
  proc all_registers {args} {
    set kept {}
    foreach object [::all_registers {*}$args] {
      if {[::in_units [get_full_name $object]]} {
        lappend kept $object
      }
    }
    return $kept
  }
  source $::env(ROOT)/flow/stage_slack.tcl
}

# the report's band is fixed at 20% of the period that it is given
set period [get_property [get_clocks clk] period]
set ceiling [expr {$period * $band / 100.0}]
stage_scope::write_stage_report $out/stage_slack.txt [expr {$period * $band / 20.0}]
set found {}
set channel [open $out/stage_slack.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^((?:rsqrt|mul)_s\d+)\s+(\d+)\s+(\S+)\s} $line -> stage endpoints slack]} {
    dict set found $stage [list $endpoints $slack]
  }
}
close $channel
file delete $out/stage_slack.txt

# lanes that hold each multiplier stage, and stage registers left out
set lanes {}
set left_out {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set name [get_full_name $pin]
  if {![regexp {(rsqrt|mul)_s(\d+)_} $name -> kind number]} continue
  if {[regexp [dict get $units mul] $name -> lane]} {
    dict set lanes ${kind}_s$number $lane 1
  } elseif {![in_units $name]} {
    regexp {^(u_engine\.u_\w+|u_\w+)\.} $name -> unit
    dict incr left_out $unit
  }
}

set rows {}
set outside {}
set missing {}
foreach stage $::env(STAGE_NAMES) {
  if {![dict exists $found $stage]} {
    lappend missing $stage
    lappend rows [format "%-10s %-24s %9s %12s %s" $stage - 0 - "not found"]
  }
}
foreach stage [lsort -dictionary [dict keys $found]] {
  lassign [dict get $found $stage] endpoints slack
  if {[string match rsqrt* $stage]} {
    set unit u_engine.u_rsqrt
  } else {
    set unit "[dict size [dict get $lanes $stage]] lanes"
  }
  if {$slack < 0} {
    set verdict "below band"
  } elseif {$slack > $ceiling} {
    set verdict "above band"
  } else {
    set verdict "in band"
  }
  if {$verdict ne "in band"} {
    lappend outside "$stage $slack ps"
  }
  lappend rows [format "%-10s %-24s %9d %12.1f %s" $stage $unit $endpoints $slack $verdict]
}

set pass [expr {![llength $outside] && ![llength $missing]}]
set figures [join [lmap stage [lsort -dictionary [dict keys $found]] {format "%s %.1f" $stage [lindex [dict get $found $stage] 1]}] ", "]
set verdict [format "%s stage_balance band 0 to %.1f ps (%g%% of %g ps), %s%s%s" \
  [expr {$pass ? "PASS" : "FAIL"}] $ceiling $band $period $figures \
  [expr {[llength $outside] ? "; outside the band: [join $outside {, }]" : ""}] \
  [expr {[llength $missing] ? "; not found: [join $missing {, }]" : ""}]]
set report [open $out/stage_balance.txt w]
puts $report "worst setup slack of each pipeline stage at SS, functional mode"
puts $report "from $::env(HANDOFF_ODB) with $::env(HANDOFF_SPEF)\n"
puts $report [format "%-10s %-24s %9s %12s %s" stage unit endpoints "worst (ps)" verdict]
puts $report [join $rows \n]
puts $report ""
dict for {unit count} $left_out {
  puts $report "$count endpoints of $unit are named by stage but belong to neither pipeline, so they are left out"
}
puts $report $verdict
close $report
puts $verdict
exit [expr {$pass ? 0 : 1}]
