source [file dirname [info script]]/route_wires.tcl
set work $::env(ECO_WORK)
set round $::env(ECO_ROUND)
set platform $::env(PLATFORM_DIR)
set start [clock milliseconds]
set metrics {}

# The scratch design comes from the DEF. Read from the database, it brought
# the release's global route guides of held nets, and the router stopped on
# them with DRT-0218.
set lefs [read_names $work/before.lefs]
read_lef $platform/lef/[lindex $lefs 0].lef
foreach library [lrange $lefs 1 end] {
  read_lef $platform/lef/$library.lef
}
read_def $work/before.def
set block [ord::get_db_block]

# nets to route
set routed {}
set taken_up 0
foreach name [read_names $::env(ECO_ROUTE_LIST)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the design"
  }
  if {[$net isSpecial]} {
    error "net $name is a special net"
  }
  dict set routed $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken_up
  }
}
lappend metrics routed [dict size $routed] taken_up $taken_up

# Every other net is held as a special net. Near the routed nets' pins its
# shapes become routing blockages, and elsewhere special wires. The router
# neither moves nor rips up either, but special wires hide the corner spacing
# and end-of-line rules from it, and blockages everywhere took the router to
# 22.9 GB on this block.
set tile 10000
set margin 5000
set region {}
foreach net [dict values $routed] {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] == 0} continue
  set x1 [lindex [lsort -integer [lmap box $boxes {$box xMin}]] 0]
  set y1 [lindex [lsort -integer [lmap box $boxes {$box yMin}]] 0]
  set x2 [lindex [lsort -integer [lmap box $boxes {$box xMax}]] end]
  set y2 [lindex [lsort -integer [lmap box $boxes {$box yMax}]] end]
  for {set i [expr {($x1 - $margin) / $tile}]} {$i <= ($x2 + $margin) / $tile} {incr i} {
    for {set j [expr {($y1 - $margin) / $tile}]} {$j <= ($y2 + $margin) / $tile} {incr j} {
      dict set region $i,$j 1
    }
  }
}
lappend metrics blockage_tiles [dict size $region]

proc near_routed {x1 y1 x2 y2} {
  global tile region
  for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
      if {[dict exists $region $i,$j]} {
        return 1
      }
    }
  }
  return 0
}

set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set iterator [odb::new_dbWirePathItr]
set held 0
set shapes 0
set keepouts 0
set blockages 0
set open_nets {}
set via_boxes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  incr held
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
    continue
  }

  # A held clock trunk gets its blockages widened by its rule's extra
  # spacing, to keep new wires as far from it as the rule asks.
  set rule [$net getNonDefaultRule]
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      incr shapes
      set near [near_routed [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      incr blockages $near
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {!$near} {
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
          continue
        }
        set name [$via getName]
        if {![dict exists $via_boxes $name]} {
          set boxes {}
          foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          dict set via_boxes $name $boxes
        }
        lassign [$shape getViaXY] x y
        foreach box [dict get $via_boxes $name] {
          lassign $box layer x1 y1 x2 y2
          odb::dbObstruction_create $block $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
        continue
      }
      set layer [$shape getTechLayer]
      if {!$near} {
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        continue
      }
      set extra 0
      if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          set extra [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
          incr keepouts [expr {$extra > 0}]
        }
      }
      odb::dbObstruction_create $block $layer \
        [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
        [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]
    }
  }
  odb::dbWire_destroy $wire
}
write_lines $work/open_nets_$round.txt $open_nets
lappend metrics held $held held_shapes $shapes blockages $blockages trunk_keepouts $keepouts open_held_nets [llength $open_nets]
lappend metrics setup_seconds [expr {([clock milliseconds] - $start) / 1000}]

# timing only tells the global router which nets are clocks
set corners SS
set eco_vt 1
source $::env(FLOW_DIR)/libraries.tcl
set ::clock_tree_built 1
prepare_timing

# The flow's layer adjustments are left out, because the held wires already
# take their tracks from the global router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set step [clock milliseconds]
global_route -verbose
lappend metrics global_route_seconds [expr {([clock milliseconds] - $step) / 1000}]

set step [clock milliseconds]
detailed_route \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
  -output_drc $work/route_drc_$round.rpt \
  -verbose 1
lappend metrics detailed_route_seconds [expr {([clock milliseconds] - $step) / 1000}]

set channel [open $work/route_drc_$round.rpt]
lappend metrics markers [regexp -all -line {^violation type:} [read $channel]]
close $channel

set lines {}
set wired 0
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend lines [list $name {}]
    continue
  }
  lappend lines [list $name [wire_records $wire]]
  incr wired
}
write_lines $work/routed_$round.txt $lines
lappend metrics wired $wired seconds [expr {([clock milliseconds] - $start) / 1000}] peak_memory_mb [peak_memory_mb]
write_lines $work/scratch_$round.metrics [list $metrics]
