source [file dirname [info script]]/route_wires.tcl
set work $::env(ECO_WORK)
set tag $::env(ECO_CHECK_TAG)
set start [clock milliseconds]
read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]

# The checker loads every global route guide, which took it past 25 GB on
# the whole die. The guides are dropped here, in this session only, and the
# check runs in windows around the routed nets and their cells.
foreach net [$block getNets] {
  $net clearGuides
}

# wiring that the routing step will take up is not judged
set routed {}
set cells {}
foreach name [read_names $::env(ECO_ROUTE_LIST)] {
  set net [$block findNet $name]
  dict set routed $name $net
  if {[info exists ::env(ECO_CHECK_UNROUTED)] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    dict set cells [[$iterm getInst] getName] [$iterm getInst]
  }
}

# windows: tiles of 10 um touched by a routed shape or cell, with 1 um around
set tile 10000
set margin 1000
set tiles {}
proc mark {x1 y1 x2 y2} {
  global tile margin tiles
  for {set i [expr {($x1 - $margin) / $tile}]} {$i <= ($x2 + $margin) / $tile} {incr i} {
    for {set j [expr {($y1 - $margin) / $tile}]} {$j <= ($y2 + $margin) / $tile} {incr j} {
      dict set tiles $j $i 1
    }
  }
}
foreach inst [dict values $cells] {
  set box [$inst getBBox]
  mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set iterator [odb::new_dbWirePathItr]
foreach net [dict values $routed] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      mark [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# Runs of tiles along a row, then runs of equal rows upward, each at most
# three tiles long. The checker took 6.4 GB on a window of 30 x 30 um.
set span_limit 3
set runs {}
foreach j [lsort -integer [dict keys $tiles]] {
  set columns [lsort -integer [dict keys [dict get $tiles $j]]]
  set first [lindex $columns 0]
  set last $first
  foreach i [concat [lrange $columns 1 end] end] {
    if {$i ne "end" && $i == $last + 1 && $last - $first + 1 < $span_limit} {
      set last $i
      continue
    }
    dict lappend runs [list $first $last] $j
    set first $i
    set last $i
  }
}
set die [$block getDieArea]
set windows {}
dict for {span rows} $runs {
  lassign $span first last
  set bottom [lindex $rows 0]
  set top $bottom
  foreach j [concat [lrange $rows 1 end] end] {
    if {$j ne "end" && $j == $top + 1 && $top - $bottom + 1 < $span_limit} {
      set top $j
      continue
    }
    lappend windows [list [expr {max([$die xMin], $first * $tile)}] [expr {max([$die yMin], $bottom * $tile)}] \
      [expr {min([$die xMax], ($last + 1) * $tile)}] [expr {min([$die yMax], ($top + 1) * $tile)}]]
    set bottom $j
    set top $j
  }
}

set markers {}
set index 0
foreach window $windows {
  incr index
  set report $work/${tag}_window_$index.rpt
  drt::check_drc -box $window -output_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)}
  foreach {- type sources bbox layer} [regexp -all -inline $pattern $text] {
    set names [lsearch -all -inline -not -exact [split [string trim $sources]] {}]
    dict set markers [list $type $layer $bbox [lsort $names]] 1
  }
}

# A marker belongs to the change when it names a routed net or a cell on one.
# The held nets that such a marker names are the ones that could be released.
set changed {}
set blocking {}
foreach marker [dict keys $markers] {
  set ours 0
  set held {}
  foreach source [lindex $marker 3] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      if {[dict exists $routed $name]} {
        set ours 1
      } else {
        lappend held $name
      }
    } elseif {[regexp {^inst:(.+)$} $source -> name] && [dict exists $cells $name]} {
      set ours 1
    }
  }
  if {!$ours} continue
  lappend changed $marker
  foreach name $held {
    set net [$block findNet $name]
    dict set blocking $name [list $name [$net getSigType] [expr {[$net getNonDefaultRule] ne "NULL"}]]
  }
}
write_lines $work/${tag}_markers.txt $changed
write_lines $work/${tag}_blocking.txt [dict values $blocking]
write_lines $work/${tag}_windows.txt $windows

set area 0
foreach window $windows {
  lassign $window x1 y1 x2 y2
  set area [expr {$area + ($x2 - $x1) / 1000.0 * ($y2 - $y1) / 1000.0}]
}
write_lines $work/$tag.metrics [list [list windows [llength $windows] window_area_um2 [expr {round($area)}] \
  markers [dict size $markers] changed_markers [llength $changed] blocking_nets [dict size $blocking] \
  seconds [expr {([clock milliseconds] - $start) / 1000}] peak_memory_mb [peak_memory_mb]]]
