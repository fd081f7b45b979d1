source $::env(ROOT)/flow/sinks.tcl
set out $::env(HANDOFF_REPORTS)
set limit $::env(SINK_LIMIT)
read_db $::env(HANDOFF_ODB)

# sink count of every lane array register, through buffers and inverters
set patterns $::env(LANE_ARRAY_PATTERNS)
lassign [write_sink_report $out/sink_table.txt $patterns $limit] registers over most
set channel [open $out/sink_table.txt]
set table [read $channel]
close $channel
file delete $out/sink_table.txt

set at_limit {}
set above {}
foreach line [lrange [split [string trimright $table \n] \n] 1 end] {
  regexp {^(\d+)\s+(.*)$} $line -> count name
  if {$count > $limit} {
    lappend above $name
  } elseif {$count == $limit} {
    lappend at_limit $name
  }
}

set pass [expr {$registers > 0 && $over == 0}]
set verdict [format "%s lane_sinks %d lane array registers, most %s sinks, %d at the limit of %d, %d above it" \
  [expr {$pass ? "PASS" : "FAIL"}] $registers [expr {$registers ? $most : "no"}] [llength $at_limit] $limit [llength $above]]
set report [open $out/lane_sinks.txt w]
puts $report "sinks of the lane array registers ($patterns), counted through buffers and inverters"
puts $report "from $::env(HANDOFF_ODB)\n"
puts $report "registers above the limit of $limit: [llength $above]"
foreach name $above {
  puts $report "  $name"
}
puts $report "registers at the limit: [llength $at_limit]"
foreach name $at_limit {
  puts $report "  $name"
}
puts $report "\nevery register, most sinks first"
puts -nonewline $report $table
puts $report $verdict
close $report
puts $verdict
exit [expr {$pass ? 0 : 1}]
