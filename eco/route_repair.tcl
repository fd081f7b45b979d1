source [file dirname [info script]]/route_wires.tcl
set work $::env(ECO_WORK)
set start [clock milliseconds]
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The router closes the minimum area of a via's landing with patch rects
# that abut the via's enclosure. In a large window the checker reads such a
# rect alone and reports a minimum width, on release 1.0's signed-off nets
# too (runs/28). A rect named by such a marker is grown into the enclosure
# that it abuts, which leaves the union of the net's shapes as it was.
set markers {}
foreach marker [read_names $::env(ECO_MARKERS)] {
  lassign $marker type layer bbox sources
  if {$type ne "Min Width" || [llength $sources] != 1 || ![regexp {^net:(.+)$} [lindex $sources 0] -> name]} continue
  if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $bbox -> x1 y1 x2 y2]} continue
  dict lappend markers $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
}

proc via_boxes {name layer} {
  global tech
  set boxes {}
  foreach box [[$tech findVia $name] getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# the rect grown by its own thickness into an enclosure box, where the part
# added lies inside that box
proc grown_rect {rect box} {
  lassign $rect x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  if {$x1 >= $bx1 && $x2 <= $bx2} {
    if {$y2 == $by1} {
      return [list $x1 $y1 $x2 [expr {min($by2, $y2 + ($y2 - $y1))}]]
    }
    if {$y1 == $by2} {
      return [list $x1 [expr {max($by1, $y1 - ($y2 - $y1))}] $x2 $y2]
    }
  }
  if {$y1 >= $by1 && $y2 <= $by2} {
    if {$x2 == $bx1} {
      return [list $x1 $y1 [expr {min($bx2, $x2 + ($x2 - $x1))}] $y2]
    }
    if {$x1 == $bx2} {
      return [list [expr {max($bx1, $x1 - ($x2 - $x1))}] $y1 $x2 $y2]
    }
  }
  return {}
}

set lines {}
set repaired 0
set unmatched 0
set channel [open $::env(ECO_ROUTED_WIRES)]
while {[gets $channel line] >= 0} {
  lassign $line name records
  if {![dict exists $markers $name]} {
    lappend lines $line
    continue
  }

  # vias by the point they stand on
  set vias {}
  set point {}
  foreach record $records {
    switch [lindex $record 0] {
      point - point_ext {
        set point [lrange $record 1 2]
      }
      tech_via {
        dict lappend vias $point [lindex $record 1]
      }
    }
  }

  set layer {}
  set point {}
  set edited {}
  foreach record $records {
    switch [lindex $record 0] {
      path - junction {
        set layer [lindex $record end-1]
      }
      point - point_ext {
        set point [lrange $record 1 2]
      }
      rect {
        lassign $point x y
        lassign [lrange $record 1 end] x1 y1 x2 y2
        foreach found [dict get $markers $name] {
          if {[lindex $found 0] ne $layer || [lrange $found 1 end] ne [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]} continue
          set grown {}
          foreach via [expr {[dict exists $vias $point] ? [dict get $vias $point] : {}}] {
            foreach box [via_boxes $via $layer] {
              set grown [grown_rect [list $x1 $y1 $x2 $y2] $box]
              if {$grown ne ""} break
            }
            if {$grown ne ""} break
          }
          if {$grown eq ""} {
            incr unmatched
            continue
          }
          set record [list rect {*}$grown]
          incr repaired
          puts "repaired $name on $layer at $x $y: rect $x1 $y1 $x2 $y2 grown to $grown"
        }
      }
    }
    lappend edited $record
  }
  lappend lines [list $name $edited]
}
close $channel
write_lines $::env(ECO_REPAIRED_WIRES) $lines
write_lines $work/$::env(ECO_REPAIR_TAG).metrics [list [list repaired $repaired unmatched $unmatched \
  marked_nets [dict size $markers] seconds [expr {([clock milliseconds] - $start) / 1000}] peak_memory_mb [peak_memory_mb]]]
