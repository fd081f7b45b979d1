# Routed ECO, hold buffers: a register or SRAM input still short of hold at FF
# after the flavour swaps gets a buffer of the slow flavour before it. Judged
# like flow/eco_hold.tcl, with the FF views alone and the sign-off constraints,
# since with SS loaded as well the port budgets' mean arrival is taken at the
# wrong corner; on a trial with placement parasitics that session read hold
# misses of up to 40 ps that no buffer changed. flow/eco_route.tcl then routes
# the changed nets. It serves inputs whose paths have no cell left to slow, such
# as an SRAM write data pin driven by its register through one inverter.
set corners FF
set eco_vt 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/sram_hold.tcl
set build $::env(BUILD)
read_db $build/10_eco.odb
# flow/eco.tcl read the slow flavour's cells into the database
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(ECO_VT)] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_$::env(ECO_VT)_1x_220121a.lef
}
source $platform/setRC.tcl
read_spef $build/9_route.spef
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# setup at FF stands in for setup at SS here, as in flow/eco_hold.tcl: only
# inputs whose setup slack at FF is large take a buffer. A pin takes at most
# three buffers, and the stage at most 300, so that the router's work stays
# small (run 13's hundreds of repair cells flooded its first pass).
set hold_target 3.0
set setup_floor 250.0
set most_per_pin 3
set most_buffers 300
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_$::env(ECO_VT)] 0]
set hold_before [worst_slack -min]
puts [format "hold at FF, one corner: WNS %.1f ps, target %.1f ps" $hold_before $hold_target]
set pins [concat [all_registers -data_pins] [sram_inputs]]
set buffers 0
set per_pin {}
for {set round 1} {$round <= $most_per_pin} {incr round} {
  set short 0
  set added 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $hold_target} continue
    incr short
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $setup_floor} continue
    if {$buffers >= $most_buffers} continue
    set name "eco_hold_[incr buffers]"
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
    incr added
  }
  puts [format "hold buffer round %d: %d inputs under %.1f ps, %d buffers, hold WNS %.1f ps" \
    $round $short $hold_target $added [worst_slack -min]]
  if {$added == 0} break
}
puts [format "hold buffers at FF: %d, hold %.1f to %.1f ps (new nets without parasitics)" \
  $buffers $hold_before [worst_slack -min]]
write_db $build/10_eco.odb
