package require json
set_thread_count $::env(THREADS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file
set created [dict get $patch created_cells]

# every cell of release 1.0 stays where it is: only the new cells are legalized
set new_cells [dict create]
foreach name $created {
  dict set new_cells $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach name $created {
  dict set before $name [[$block findInst $name] getLocation]
}

# the new cells keep two sites clear on each side. Packed side by side in the
# crowded register port, 24 of their nets were still shorted or too close after
# two rounds of the held-net router (runs/27, second attempt).
set new_insts [lmap name $created {get_cells $name}]
set_placement_padding -instances $new_insts -left 2 -right 2
detailed_placement -max_displacement {60 20}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# how far the legalizer took each new cell from its start
set report [open $::env(ECO_PLACE_REPORT) w]
set worst 0.0
foreach name $created {
  lassign [dict get $before $name] x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  set worst [expr {max($worst, $distance)}]
  puts $report [format "%s %.3f" $name $distance]
}
close $report
puts [format "placed %d new cells, largest move %.3f um, %d cells held" [llength $created] $worst [llength $locked]]
check_placement -verbose
global_connect
write_db $::env(ECO_OUT)
