proc read_names {file_name} {
  set channel [open $file_name]
  set names {}
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

proc write_lines {file_name lines} {
  set channel [open $file_name w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc peak_memory_mb {} {
  set channel [open /proc/[pid]/status]
  set status [read $channel]
  close $channel
  regexp {VmHWM:\s+(\d+)} $status -> kilobytes
  return [expr {$kilobytes / 1024}]
}

# wire records by name, so that a wire can move between databases
proc wire_records {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set records {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {[$decoder getColor] ne "NULL"} {
      error "[[$wire getNet] getName]: mask colours are not carried over"
    }
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lappend records [list path [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      lappend records [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend records [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend records [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend records [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend records [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {

      # getRect returns through references, which Tcl cannot take, so the
      # four offsets are read from the wire's own data
      set index [$decoder getJunctionId]
      set offsets {}
      for {set operand 0} {$operand < 4} {incr operand} {
        lappend offsets [$wire getData [expr {$index + $operand}]]
      }
      lappend records [list rect {*}$offsets]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      lappend records [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lappend records [list bterm [[$decoder getBTerm] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      lappend records [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
    } else {
      error "[[$wire getNet] getName]: wire opcode $opcode is not carried over"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $records
}

# A rule record follows the path that it belongs to, so each path is opened
# only when the next record is known.
proc encode_wire {block net records} {
  set tech [[$block getDataBase] getTech]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  set pending {}
  lappend records end
  foreach record $records {
    set kind [lindex $record 0]
    if {[llength $pending]} {
      if {[lindex $pending 0] eq "path"} {
        lassign $pending - layer_name type
        set start [$tech findLayer $layer_name]
      } else {
        lassign $pending - junction layer_name type
        set start [dict get $junctions $junction]
      }
      set arguments [list $start $type]
      if {$kind eq "rule"} {
        set layer [$tech findLayer $layer_name]
        lappend arguments [[$block findNonDefaultRule [lindex $record 1]] getLayerRule $layer]
      }
      $encoder newPath {*}$arguments
      set pending {}
    }
    switch $kind {
      path - junction {
        set pending $record
      }
      point {
        lassign $record - x y junction
        dict set junctions $junction [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $record - x y extension junction
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $record - name junction
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "[$net getName]: via $name is not in the database"
        }
        dict set junctions $junction [$encoder addVia $via]
      }
      tech_via {
        lassign $record - name junction
        dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}[lrange $record 1 end]
      }
      iterm {
        lassign $record - inst_name term_name
        $encoder addITerm [[$block findInst $inst_name] findITerm $term_name]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $record 1]]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
