set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/route_wires.tcl

proc setting {name {default {}}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "route_held: $name is not set"
    exit 1
  }
  return $default
}

proc read_metrics {file_name} {
  set channel [open $file_name]
  set metrics [string trim [read $channel]]
  close $channel
  return $metrics
}

set input [file normalize [setting ECO_ODB]]
set nets_file [file normalize [setting ECO_NETS]]
set output [file normalize [setting ECO_OUT]]
set work [file normalize [setting ECO_WORK [file rootname $output]_route]]
set report [file normalize [setting ECO_REPORT $work/route_held.rpt]]
set cpus [setting ROUTE_CPUS]
set threads [setting ROUTE_THREADS]
set release_limit [setting ECO_RELEASE_LIMIT 0]
set memory_limit_mb [expr {int([setting ECO_MEMORY_LIMIT_GB 40] * 1024)}]
set time_limit_s [expr {int([setting ECO_TIME_LIMIT_MIN 240] * 60)}]
set ::env(ROOT) [setting ROOT [file dirname $eco_dir]]
set ::env(FLOW_DIR) [setting FLOW_DIR $::env(ROOT)/flow]

# The router stops before its first stubborn-tile pass (the fifth), which
# doubled its memory to 21 GB on this block. Markers that the first passes
# leave are mostly against held wires, which no further pass can move.
set ::env(ECO_ROUTE_END_ITERATION) [setting ECO_ROUTE_END_ITERATION 4]
set ::env(THREADS) $threads
set ::env(ECO_WORK) $work
foreach name {PLATFORM_DIR PLACE_VT ECO_VT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER} {
  setting $name
}

# Results of an earlier run must not be read as this run's. ECO_ROUTE_RESUME=N
# takes rounds 1 to N from an earlier run of the same inputs and thread count,
# whose output of round N was kept as the failed database, and goes on from
# its check.
set resume [setting ECO_ROUTE_RESUME none]
file mkdir $work
if {$resume eq "none"} {
  foreach pattern {*.def *.txt *.rpt *.metrics *.log *.facts *.lefs} {
    foreach stale [glob -nocomplain -directory $work $pattern] {
      file delete $stale
    }
  }
  file delete $output $output.failed
} else {
  if {![file exists $output.failed]} {
    puts stderr "route_held: no $output.failed to resume from"
    exit 1
  }
  file rename -force $output.failed $output
}

# a session of an earlier run, taken as it ended
proc resumed {name} {
  global work resume
  if {$resume eq "none"} {
    return 0
  }
  if {[regexp {_(\d+)$} $name -> round] && $round > $resume} {
    return 0
  }
  lappend ::sessions [list $name 0 0 resumed]
  return 1
}

# One OpenROAD session, with its output in NAME.log. A session that passes the
# memory or time limit is stopped, because other jobs share the machine.
proc run_session {name script} {
  global work cpus threads memory_limit_mb time_limit_s
  set log [open $work/$name.log w]
  set channel [open |[list taskset -c $cpus openroad -threads $threads -no_init -exit $script 2>@1] r]
  fconfigure $channel -blocking 0
  set ::session [dict create pid [pid $channel] started [clock milliseconds] peak_mb 0 stopped {} done 0]
  fileevent $channel readable [list session_output $channel $log]
  session_watch
  vwait ::session
  while {![dict get $::session done]} {
    vwait ::session
  }
  after cancel $::watch
  fconfigure $channel -blocking 1
  set status ok
  if {[catch {close $channel} message]} {
    set status "exited with an error"
  }
  close $log
  if {[dict get $::session stopped] ne ""} {
    set status [dict get $::session stopped]
  }
  set seconds [expr {([clock milliseconds] - [dict get $::session started]) / 1000}]
  lappend ::sessions [list $name $seconds [dict get $::session peak_mb] $status]
  return [expr {$status eq "ok"}]
}

proc session_output {channel log} {
  while {[gets $channel line] >= 0} {
    puts $log $line
  }
  if {[eof $channel]} {
    fileevent $channel readable {}
    dict set ::session done 1
  }
}

proc session_watch {} {
  global memory_limit_mb time_limit_s
  set pid [dict get $::session pid]
  if {![catch {open /proc/$pid/status} channel]} {
    set status [read $channel]
    close $channel
    if {[regexp {VmHWM:\s+(\d+)} $status -> peak]} {
      dict set ::session peak_mb [expr {max([dict get $::session peak_mb], $peak / 1024)}]
    }
    set stop {}
    if {[regexp {VmRSS:\s+(\d+)} $status -> resident] && $resident / 1024 > $memory_limit_mb} {
      set stop "stopped above $memory_limit_mb MB"
    }
    if {[clock milliseconds] - [dict get $::session started] > 1000 * $time_limit_s} {
      set stop "stopped after $time_limit_s s"
    }
    if {$stop ne "" && [dict get $::session stopped] eq ""} {
      dict set ::session stopped $stop
      catch {exec kill $pid}
    }
  }
  set ::watch [after 2000 session_watch]
}

set sessions {}
set rounds {}
set failures {}
set results {}

# Held nets named by a marker of the change are taken up and routed again
# with the listed ones, up to the release limit. Clock trunks (the nets with
# a non-default rule) and supplies are never released: a marker against one of
# them leaves the next round to move the routed net instead. Stopping at such a
# marker ended the second and third attempts of runs/27 (a routed net's M3 too
# close to a VDD or VSS strap).
proc release {blocking_file reason} {
  global released route_set release_limit failures
  set releasable {}
  set fixed {}
  foreach entry [read_names $blocking_file] {
    lassign $entry name type rule
    if {$type in {SIGNAL CLOCK} && !$rule} {
      lappend releasable $name
    } else {
      lappend fixed $name
    }
  }
  if {[llength $released] + [llength $releasable] > $release_limit} {
    lappend failures "$reason, naming [llength $releasable] held nets that may be released and [llength $fixed] clock trunks or supplies ([file tail $blocking_file])"
    return 0
  }
  lappend released {*}$releasable
  lappend route_set {*}$releasable
  return [llength $releasable]
}

# the input as it stands, and the DEF that the scratch sessions start from
set ::env(ECO_FACTS_DB) $input
set ::env(ECO_FACTS_TAG) before
if {![resumed before] && ![run_session before $eco_dir/route_facts.tcl]} {
  lappend failures "the input could not be read (before.log)"
}

# New cells placed in free sites can land under held wires. Flops carry M2
# and V1 shapes of their own, and neither router nor checker flags two fixed
# shapes, so the input is checked before routing.
set listed [read_names $nets_file]
set route_set $listed
set released {}
set conflicts 0
write_lines $work/listed.txt $listed
if {[llength $failures] == 0} {
  set ::env(ECO_CHECK_DB) $input
  set ::env(ECO_CHECK_TAG) input
  set ::env(ECO_ROUTE_LIST) $work/listed.txt
  set ::env(ECO_CHECK_UNROUTED) 1
  set checked [expr {[resumed input] || [run_session input $eco_dir/route_check.tcl]}]
  unset ::env(ECO_CHECK_UNROUTED)
  if {!$checked} {
    lappend failures "the check of the input failed (input.log)"
  } else {
    set conflicts [dict get [read_metrics $work/input.metrics] changed_markers]
    if {$conflicts > 0} {
      release $work/input_blocking.txt "$conflicts markers between cells on listed nets and held wires in the input (input_markers.txt)"
    }
  }
}

# Each round routes in the scratch session, splices the wiring into the input
# and checks the result as it will be written. The checker, not the router,
# decides, because the router sees held wires only as blockages.
set round 0
set rounds_limit [setting ECO_ROUTE_ROUNDS 6]

# later rounds run the router's stubborn-tile passes too, which need about
# twice the memory of the first four passes
set early_iteration $::env(ECO_ROUTE_END_ITERATION)
set late_round [setting ECO_ROUTE_LATE_ROUND 3]
set late_iteration [setting ECO_ROUTE_LATE_ITERATION 8]
while {[llength $failures] == 0} {
  incr round
  set row [list $round [llength $route_set]]
  write_lines $work/route_set_$round.txt $route_set
  set ::env(ECO_ROUND) $round
  set ::env(ECO_ROUTE_END_ITERATION) [expr {$round >= $late_round ? $late_iteration : $early_iteration}]
  lappend row $::env(ECO_ROUTE_END_ITERATION)
  set ::env(ECO_ROUTE_LIST) $work/route_set_$round.txt
  if {![resumed scratch_$round] && ![run_session scratch_$round $eco_dir/route_scratch.tcl]} {
    lappend failures "scratch session $round failed (scratch_$round.log)"
    break
  }
  set metrics [read_metrics $work/scratch_$round.metrics]
  if {[dict get $metrics open_held_nets] > 0} {
    lappend failures "[dict get $metrics open_held_nets] held nets with two or more pins have no wiring (open_nets_$round.txt)"
    break
  }

  set ::env(ECO_ROUTED_WIRES) $work/routed_$round.txt
  set ::env(ECO_ODB) $input
  set ::env(ECO_OUT) $output
  if {![resumed splice_$round] && ![run_session splice_$round $eco_dir/route_splice.tcl]} {
    lappend failures "splice session $round failed (splice_$round.log)"
    break
  }
  set ::env(ECO_CHECK_DB) $output
  set ::env(ECO_CHECK_TAG) check_$round
  if {![resumed check_$round] && ![run_session check_$round $eco_dir/route_check.tcl]} {
    lappend failures "check session $round failed (check_$round.log)"
    break
  }
  set check_tag check_$round
  set check [read_metrics $work/$check_tag.metrics]
  set routed_file $work/routed_$round.txt

  # patch rects that the checker reads alone are grown into the via
  # enclosure that they abut, and the round is spliced and checked again
  set repaired 0
  if {[dict get $check changed_markers] > 0} {
    set ::env(ECO_MARKERS) $work/${check_tag}_markers.txt
    set ::env(ECO_REPAIRED_WIRES) $work/routed_${round}r.txt
    set ::env(ECO_REPAIR_TAG) repair_${round}r
    if {![run_session repair_${round}r $eco_dir/route_repair.tcl]} {
      lappend failures "repair session $round failed (repair_${round}r.log)"
      break
    }
    set repaired [dict get [read_metrics $work/repair_${round}r.metrics] repaired]
  }
  if {$repaired > 0} {
    set routed_file $work/routed_${round}r.txt
    set ::env(ECO_ROUTED_WIRES) $routed_file
    if {![run_session splice_${round}r $eco_dir/route_splice.tcl]} {
      lappend failures "splice session $round after the repair failed (splice_${round}r.log)"
      break
    }
    set check_tag check_${round}r
    set ::env(ECO_CHECK_TAG) $check_tag
    if {![run_session $check_tag $eco_dir/route_check.tcl]} {
      lappend failures "check session $round after the repair failed ($check_tag.log)"
      break
    }
    set check [read_metrics $work/$check_tag.metrics]
  }
  lappend row [dict get $metrics markers] [dict get $check changed_markers] $repaired \
    [dict get $metrics global_route_seconds] [dict get $metrics detailed_route_seconds] \
    [dict get $metrics peak_memory_mb]
  set changed [dict get $check changed_markers]
  if {$changed == 0} {
    lappend rounds [linsert $row end 0]
    break
  }

  # a round that does not reduce the markers is stopped, and its markers are
  # traced to cells whose placement needs correcting
  if {$round > 1 && $changed >= $previous_changed} {
    lappend failures "$changed markers of the change in round $round, not fewer than the $previous_changed of round [expr {$round - 1}] (${check_tag}_markers.txt)"
    lappend rounds [linsert $row end 0]
    break
  }
  set previous_changed $changed
  if {$round == $rounds_limit} {
    lappend failures "$changed markers of the change remain after $round rounds (${check_tag}_markers.txt)"
    lappend rounds [linsert $row end 0]
    break
  }
  lappend rounds [linsert $row end [release $work/${check_tag}_blocking.txt \
    "$changed markers of the change in round $round (${check_tag}_markers.txt)"]]
}
write_lines $work/released.txt $released
if {[llength $failures] && [file exists $output]} {
  file rename -force $output $output.failed
}

# the written database, read back and compared with the input
if {[llength $failures] == 0} {
  set ::env(ECO_FACTS_DB) $output
  set ::env(ECO_FACTS_TAG) after
  set ::env(ECO_FACTS_NETS) $work/route_set_$round.txt
  set ::env(ECO_FACTS_ANTENNAS) 1
  if {![run_session after $eco_dir/route_facts.tcl]} {
    lappend failures "the output could not be read back (after.log)"
  }
}
if {[llength $failures] == 0} {
  set python [setting PYTHON_EXE python3]
  set compare_failed [catch {exec $python $eco_dir/route_compare.py $work \
    $work/route_set_$round.txt $routed_file 2>@1} compare_output]
  foreach line [split $compare_output \n] {
    if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
      dict set results {*}$line
    }
  }
  if {$compare_failed} {
    lappend failures "the comparison of the input and output failed (compare.txt)"
  }
  set after [read_metrics $work/after.metrics]
  dict set results antenna_nets [dict get $after antenna_nets]
  if {[dict get $after antenna_nets] != 0} {
    lappend failures "[dict get $after antenna_nets] nets break antenna rules (after_antennas.txt)"
  }
}

# report
set lines {}
lappend lines "Routing of changed nets with every other net held: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
lappend lines ""
foreach failure $failures {
  lappend lines "  $failure"
}
if {[llength $failures]} {
  lappend lines ""
}
lappend lines [format "%-34s %s" input $input]
lappend lines [format "%-34s %s" "nets to route" $nets_file]
lappend lines [format "%-34s %s" output [expr {[file exists $output] ? $output : "not written"}]]
lappend lines ""
lappend lines [format "%-34s %8d" "nets listed" [llength $listed]]
lappend lines [format "%-34s %8d" "placement conflicts in the input" $conflicts]
lappend lines [format "%-34s %8d" "held nets released" [llength $released]]
set figures {
  routed_nets_wired "routed nets with wiring"
  routed_nets_open "routed nets left open"
  routed_nets_reconnected "routed nets with changed pins"
  held_nets "held nets"
  held_nets_changed "held nets with changed wiring"
  sections_changed "other DEF sections changed"
  facts_changed "placement status and flags changed"
  splice_mismatches "spliced nets unlike the router's"
  antenna_nets "nets breaking antenna rules"
}
foreach {key label} $figures {
  lappend lines [format "%-34s %8s" $label [expr {[dict exists $results $key] ? [dict get $results $key] : "not run"}]]
}
lappend lines ""
lappend lines [format "%-6s %7s %7s %8s %8s %9s %8s %8s %10s %9s" round routed passes router checker "rects grown" "grt (s)" "drt (s)" "peak (MB)" released]
foreach row $rounds {
  lappend lines [format "%-6s %7d %7d %8d %8d %9d %8d %8d %10d %9d" {*}$row]
}
lappend lines ""
lappend lines [format "%-12s %9s %10s  %s" session "time (s)" "peak (MB)" status]
set total 0
foreach entry $sessions {
  lappend lines [format "%-12s %9d %10d  %s" {*}$entry]
  incr total [lindex $entry 1]
}
lappend lines [format "%-12s %9d" total $total]
lappend lines ""
lappend lines "Router markers are listed in route_drc_N.rpt, checker markers of the change in check_N_markers.txt"
lappend lines "and differences in compare.txt, all in $work."
write_lines $report $lines
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
