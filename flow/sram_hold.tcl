# Hold margin at the SRAM inputs. The SRAMs need 50 ps of hold at every corner,
# their data come from registers through one or two cells, and detailed routing
# can take about 20 ps of hold from them (run 37), more than the general margin.
# An SRAM input under the target gets a buffer before it, round by round, where
# its setup slack keeps the floor. Needs a timed session with the fast corner loaded;
# parasitics is the estimate_parasitics option of the stage.

proc sram_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "clk"} continue
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc pad_sram_inputs {target setup_floor rounds parasitics} {
  set buffer_cell [lindex [get_lib_cells */$::env(SYNTH_DRIVER)] 0]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set short 0
    set worst {}
    set padded 0
    foreach pin [sram_inputs] {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack]} continue
      set worst [expr {$worst eq {} ? $slack : min($worst, $slack)}]
      if {$slack >= $target} continue
      incr short
      set setup [get_property $pin slack_max]
      if {[string is double -strict $setup] && $setup < $setup_floor} continue
      set name "sram_hold_[incr ::sram_hold_buffers]"
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
      incr padded
    }
    puts [format "SRAM hold round %d: worst %.1f ps, %d inputs under %.1f ps, %d buffers added" \
      $round $worst $short $target $padded]
    incr added $padded
    if {$padded == 0} break
    detailed_placement
    global_connect
    estimate_parasitics $parasitics
  }
  return $added
}
