# swap the cells on the worst paths from LVT to their SLVT twins, worst output
# slack first, until the share of SLVT cells reaches the budget
proc slvt_candidates {} {
  set cells 0
  set slvt 0
  set candidates {}
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $ref -> base vt]} continue
    if {[string match TAPCELL* $base]} continue
    incr cells
    if {$vt eq "SL"} {
      incr slvt
      continue
    }
    set worst INF
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "INF" && $worst < 0} {
      lappend candidates [list $worst $cell ${base}_ASAP7_75t_SL]
    }
  }
  return [list $cells $slvt $candidates]
}

# replace_cell drops the estimated parasitics of the nets it touches, so the
# wires are estimated again after every round, and the next round picks its
# cells from the timing that the swapped cells really see
proc swap_to_slvt {budget_pct {parasitics placement} {rounds 4}} {
  set failing 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -$parasitics
    lassign [slvt_candidates] cells slvt candidates
    set failing [llength $candidates]
    set room [expr {int($cells * $budget_pct / 100.0) - $slvt}]
    if {$failing == 0 || $room <= 0} break
    set swapped 0
    foreach candidate [lsort -real -index 0 $candidates] {
      if {$swapped >= $room} break
      lassign $candidate slack cell twin
      if {[get_lib_cells -quiet */$twin] eq ""} continue
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      incr swapped
    }
    puts "slvt swap round $round: $swapped of $failing failing cells swapped, $slvt SLVT before"
  }
  estimate_parasitics -$parasitics
  lassign [slvt_candidates] cells slvt candidates
  return [list $cells $slvt [llength $candidates]]
}
