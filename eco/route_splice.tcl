source [file dirname [info script]]/route_wires.tcl
set work $::env(ECO_WORK)
set start [clock milliseconds]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# the router's wiring replaces whatever the routed nets carried
set spliced 0
set channel [open $::env(ECO_ROUTED_WIRES)]
while {[gets $channel line] >= 0} {
  lassign $line name records
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $records] == 0} continue
  encode_wire $block $net $records
  incr spliced
}
close $channel

write_db $::env(ECO_OUT)
write_lines $work/splice.metrics [list [list spliced $spliced \
  seconds [expr {([clock milliseconds] - $start) / 1000}] peak_memory_mb [peak_memory_mb]]]
