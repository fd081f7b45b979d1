set out $::env(HANDOFF)
set top $::env(TOP)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# netlists: with supply pins for LVS and power analysis, and without them for
# simulation and timing, where the fill cells carry nothing
write_verilog -include_pwr_gnd $out/${top}_pg.v
write_verilog -remove_cells $::env(FILL_CELLS) $out/$top.v

# the bloated abstract also blocks M8 and M9, where the supply pins are, and
# the implant layers, so its obstructions are cut back to the signal layers
set obstruction_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend obstruction_layers [$layer getName]
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
write_abstract_lef -bloat_occupied_layers $out/logs/abstract_bloated.lef
set channel [open $out/logs/abstract_bloated.lef]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set kept {}
set section ""
set layer ""
set pin ""
set pin_layers {}
set obstructions {}
foreach line $lines {
  set words [string map {";" ""} [string trim $line]]
  switch -regexp -- $line {
    {^\s*PIN\s} {
      set section pin
      set pin [lindex $words 1]
    }
    {^\s*OBS\s*$} {
      set section obs
    }
    {^\s*END\s} {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section ""
      }
    }
    {^\s*END\s*$} {
      if {$section eq "obs"} {
        set section ""
      }
    }
    {^\s*LAYER\s} {
      set layer [lindex $words 1]
      if {$section eq "pin"} {
        dict lappend pin_layers $pin $layer
      }
    }
  }
  if {$section eq "obs" && [regexp {^\s*(LAYER|RECT|POLYGON)\s} $line]} {
    if {$layer ni $obstruction_layers} continue
    if {[regexp {^\s*LAYER\s} $line]} {
      lappend obstructions $layer
    }
  }
  lappend kept $line
}
set channel [open $out/$top.lef w]
puts $channel [join $kept \n]
close $channel

# the abstract must carry the size, every signal pin with its layer, the
# obstructions on the signal layers and the supply pins on their own layers
set errors {}
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set size [format "SIZE %g BY %g" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
if {[lsearch -regexp $kept "^\\s*$size ;"] < 0} {
  lappend errors "no '$size'"
}
set signal_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![dict exists $pin_layers $name]} {
    lappend errors "pin $name missing"
    continue
  }
  set layers [lsort -unique [dict get $pin_layers $name]]
  if {[$term getSigType] in {POWER GROUND}} {
    if {$layers ne [lsort $::env(SUPPLY_PIN_LAYERS)]} {
      lappend errors "supply pin $name on $layers"
    }
  } else {
    incr signal_pins
  }
}
if {[lsort $obstructions] ne [lsort $obstruction_layers]} {
  lappend errors "obstructions on [join $obstructions {, }], not on [join $obstruction_layers {, }]"
}
if {[llength $errors]} {
  puts "error: $out/$top.lef: [join $errors {; }]"
  exit 1
}
puts "wrote $out/$top.lef: $size, $signal_pins signal pins, supply pins on $::env(SUPPLY_PIN_LAYERS), obstructions on [join $obstructions { }]"
