set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF)
set top $::env(TOP)
set tag ${mode}_$corner

# one corner a session, so that every figure belongs to it
set corners $corner
set eco_vt 1
source $::env(ROOT)/flow/libraries.tcl
read_db $::env(HANDOFF_ODB)
source $platform/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# In shift mode OpenSTA passes no edge through a clock gate whose SE is held
# at 1, which leaves the gated registers unclocked and most scan ports untimed
# and moves the port budgets' mean arrival. The mode is therefore read and
# timed with scan_en free, and its written SDC holds scan_en at 1 again.
set ::clock_tree_built 1
set sdc $::env(ROOT)/constraints/$mode.sdc
set scan_en_free [expr {$mode eq "shift"}]
if {$scan_en_free} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regsub -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text {} text] != 1} {
    error "no case analysis on scan_en in $sdc"
  }
  set sdc $out/logs/${tag}_scan_en_free.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$corner eq "SS"} {
  if {$scan_en_free} {
    set_case_analysis 1 [get_ports scan_en]
  }
  write_sdc -no_timestamp $out/${top}_${mode}_written.sdc
  if {$scan_en_free} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc open_report {name title} {
  set channel [open $::out/timing/${::tag}_$name.txt w]
  puts $channel "$title, mode $::mode, corner $::corner"
  puts $channel "from $::env(HANDOFF_ODB) with $::env(HANDOFF_SPEF)"
  if {$::scan_en_free} {
    puts $channel "scan_en is left free, since OpenSTA stops the clock at a gate that SE holds open"
  }
  puts $channel ""
  return $channel
}

# worst slack of the paths from or to an object, as report_checks finds them;
# the slack property of a pin that case analysis holds is not reliable
proc worst_slack {direction object side} {
  set slacks {}
  foreach path [find_timing_paths $direction $object -path_delay $side] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# worst path of every path group
foreach {side check} {max setup min hold} {
  close [open_report $check "worst $check path of each path group"]
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 >> $out/timing/${tag}_$check.txt
}

# worst setup and hold path of every port, clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set channel [open_report ports "worst setup and hold slack of every port"]
puts $channel [format "%-16s %-9s %12s %12s" port direction "setup (ps)" "hold (ps)"]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in $clock_ports} continue
  lappend ports $port
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  puts $channel [format "%-16s %-9s %12s %12s" [get_full_name $port] [get_property $port direction] \
    [worst_slack $direction $port max] [worst_slack $direction $port min]]
}
puts $channel "\nnone: no timed path, as for a port that case analysis holds or a false path\n"
close $channel
foreach port $ports {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  report_checks $direction $port -path_delay min_max -format full -fields {slew cap fanout} -digits 1 >> $out/timing/${tag}_ports.txt
}

# clock gates: the enable checks of every integrated gate, and the checks of
# gating that OpenSTA infers
set channel [open_report clock_gating "clock gating checks"]
puts $channel [format "%-64s %12s %12s" "gate enable" "setup (ps)" "hold (ps)"]
set enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    lappend enables $pin
    puts $channel [format "%-64s %12s %12s" [get_full_name $pin] \
      [worst_slack -to $pin max] [worst_slack -to $pin min]]
  }
}
puts $channel "\nnone: no timed path, as for a pin that case analysis holds\n"
close $channel
set file $out/timing/${tag}_clock_gating.txt
report_checks -to $enables -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 >> $file
report_checks -to $enables -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $file
report_check_types -clock_gating_setup -clock_gating_hold -verbose -digits 1 >> $file

# insertion delay at the register clock pins, midway between the early and the
# late arrival, SRAMs and clock gates left out
set channel [open_report insertion "clock insertion delay at the register clock pins, midway between early and late arrival"]
puts $channel [format "%-10s %10s %10s %10s %10s %10s" clock registers "mean (ps)" "min (ps)" "max (ps)" "spread"]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin arrivals} $pins {
    dict for {name time} $arrivals {
      lappend times [sta::time_sta_ui $time]
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $channel [format "%-10s %10d %10.1f %10.1f %10.1f %10.1f" $clock [llength $times] $mean $low $high [expr {$high - $low}]]
}
puts $channel ""
close $channel
set file $out/timing/${tag}_insertion.txt
report_clock_skew -setup -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
