source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD)

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design $::env(TOP)
prepare_timing

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# core size from the netlist after scan replacement
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]
      && ![regexp {reset_stage[12]} [$inst getName]]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($micron * $micron)}]
    incr scan_flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# the outline comes from settings.mk, sized once per RTL freeze. The growth
# factor that repair, hold buffers and the clock tree bring after scan
# replacement only predicts the routed utilization here.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set growth $::env(CELL_AREA_GROWTH)
set margin $::env(DIE_MARGIN)
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set width [expr {$die_width - 2 * $margin}]
set height [expr {$die_height - 2 * $margin}]
initialize_floorplan \
  -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}*u_macro" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance for $name"
}

proc place_sram {name x y orient} {
  set inst [find_macro $name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
  return $inst
}

proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

# macros start on a multiple of 2.16 um from the die origin, so their M4 pins
# fall on the M4 tracks and their edges on rows
proc next_slot {y} {
  return [expr {ceil($y / 2.16 - 1e-6) * 2.16}]
}

set halo $::env(MACRO_HALO)
set y $margin
foreach name {u_cap_ram0 u_cap_ram1 u_tap_ram} {
  place_sram $name $margin $y MY
  set y [next_slot [expr {$y + [lindex [macro_size $name] 1] + $halo}]]
}
set west_top [expr {$y - $halo}]

set y $margin
foreach name {u_factor_ram_lo u_factor_ram_hi} {
  lassign [macro_size $name] macro_width macro_height
  place_sram $name [expr {$margin + $width - $macro_width}] $y R0
  set y [next_slot [expr {$y + $macro_height + $halo}]]
}

set west_width [lindex [macro_size u_cap_ram0] 0]
set corr_x [expr {$margin + round(($west_width + $::env(CORR_RAM_CHANNEL)) / $site_width) * $site_width}]
place_sram u_corr_ram $corr_x $margin MY

# taps and endcaps, with rows cut around the macros
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block supply pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4

# M8 and M9 carry supply only, so their VDD and VSS straps alternate every 5.4 um
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts its M6 to M8 cuts closer than the deck allows, so their pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid, M5 straps across the M4 supply pins of each macro
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo "$halo $halo $halo $halo"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# M7 straps of both nets over every SRAM, placed from the macro and not from the
# core, because a core strap pair at the east core edge loses its VDD strap
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.078 0.078}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# pins, the links on the west edge beside their macros and the register port and
# scan on the north edge, each on a free track between the supply straps
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[[ord::get_db_block] findBTerm $pattern] ne "NULL"} {
      lappend names $pattern
      continue
    }
    set matched {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend matched [$term getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc free_tracks {layer_name from to} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set keepout [expr {[$layer getSpacing] + [$layer getWidth]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$vertical} {
          lappend straps [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
        } else {
          lappend straps [list [expr {[$box yMin] - $keepout}] [expr {[$box yMax] + $keepout}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    if {$track < $from * $micron || $track > $to * $micron} continue
    set blocked 0
    foreach strap $straps {
      if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free [expr {$track / double($micron)}]
    }
  }
  return $free
}

proc place_edge_pins {pins side layer from to} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slots [free_tracks $layer $from $to]
  set step [expr {[llength $slots] / [llength $pins]}]
  if {$step < 1} {
    error "[llength $pins] pins need more than the [llength $slots] free $layer tracks on the $side edge"
  }
  set index [expr {$step / 2}]
  foreach pin $pins {
    set track [lindex $slots $index]
    if {$side eq "west"} {
      place_pin -pin_name $pin -layer $layer -location [list 0.144 $track] -pin_size {0.288 0.032} -force_to_die_boundary
    } else {
      set top [expr {[$die yMax] / double($micron) - 0.144}]
      place_pin -pin_name $pin -layer $layer -location [list $track $top] -pin_size {0.024 0.288} -force_to_die_boundary
    }
    incr index $step
  }
}

set cap_top [expr {[[[find_macro u_cap_ram1] getBBox] yMax] / double($micron)}]
set tap_bottom [expr {[[[find_macro u_tap_ram] getBBox] yMin] / double($micron)}]
set capture_pins [port_names {cap_valid cap_ready cap_last cap_port* cap_data*}]
set clock_pins [port_names {clk rst_n}]
set tap_pins [port_names {tap_valid tap_ready tap_last tap_port* tap_data*}]
set north_pins [port_names {mgmt_clk mgmt_rst_n scan_in[7] scan_out[7] reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* reg_irq test_mode scan_en}]

# each clk chain covers a strip of the core from west to east, so its scan pins
# go above the middle of its strip
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set register_pins [llength $north_pins]
for {set chain [expr {$core_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set index [expr {round(($chain + 0.5) / $core_chains * $register_pins)}]
  set north_pins [linsert $north_pins $index "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
place_edge_pins $capture_pins west $::env(WEST_PIN_LAYER) $margin $cap_top
place_edge_pins $clock_pins west $::env(WEST_PIN_LAYER) $cap_top $tap_bottom
place_edge_pins $tap_pins west $::env(WEST_PIN_LAYER) $tap_bottom $west_top
place_edge_pins $north_pins north $::env(NORTH_PIN_LAYER) [expr {2 * $margin}] [expr {$die_width - 2 * $margin}]
set placed_pins [concat $capture_pins $clock_pins $tap_pins $north_pins]
foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getName] ni $placed_pins} {
    error "port [$term getName] is on no edge"
  }
}

# report
set placed_area [expr {$cell_area + $macro_area}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set placed_area [expr {$placed_area + $tap_area}]
  }
}
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.2f x %.2f" $die_width $die_height]
puts $report [format "core_um %.2f x %.2f" $width $height]
puts $report "cell_area_after_scan_um2 [format %.1f $cell_area]"
puts $report "scan_flops $scan_flops"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * $placed_area / ($width * $height)}]]"
puts $report "expected_final_utilization_pct [format %.2f [expr {100.0 * ($placed_area + ($growth - 1) * $cell_area) / ($width * $height)}]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  }
}
close $report

write_db $build/2_floorplan.odb
