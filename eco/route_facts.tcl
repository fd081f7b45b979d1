source [file dirname [info script]]/route_wires.tcl
set work $::env(ECO_WORK)
set tag $::env(ECO_FACTS_TAG)
set start [clock milliseconds]
read_db $::env(ECO_FACTS_DB)
set db [ord::get_db]
set block [ord::get_db_block]

write_def $work/$tag.def

# what the DEF leaves out: LOCKED and FIRM are both FIXED there
set lines {}
foreach inst [$block getInsts] {
  lappend lines [list inst [$inst getName] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
foreach net [$block getNets] {
  lappend lines [list net [$net getName] [$net isDoNotTouch] [llength [$net getGuides]]]
}
lappend lines [list routing_layers [$block getMinRoutingLayer] [$block getMaxRoutingLayer] \
  [$block getMinLayerForClock] [$block getMaxLayerForClock]]
write_lines $work/$tag.facts $lines

# technology first, then the libraries, for the scratch session
set lefs [list [[$db getTech] getName]]
foreach lib [$db getLibs] {
  lappend lefs [$lib getName]
}
write_lines $work/$tag.lefs $lefs

if {[info exists ::env(ECO_FACTS_NETS)]} {
  set lines {}
  foreach name [read_names $::env(ECO_FACTS_NETS)] {
    set wire [[$block findNet $name] getWire]
    lappend lines [list $name [expr {$wire eq "NULL" ? {} : [wire_records $wire]}]]
  }
  write_lines $work/${tag}_wires.txt $lines
}

set metrics [list seconds [expr {([clock milliseconds] - $start) / 1000}]]
if {[info exists ::env(ECO_FACTS_ANTENNAS)]} {
  lappend metrics antenna_nets [check_antennas -report_file $work/${tag}_antennas.txt]
}
lappend metrics peak_memory_mb [peak_memory_mb]
write_lines $work/$tag.metrics [list $metrics]
