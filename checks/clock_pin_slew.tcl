set corner $::env(CLOCK_SLEW_CORNER)
set limit $::env(CLOCK_SLEW_PS)
set judged $::env(CLOCK_SLEW_JUDGED)
set out $::env(HANDOFF_REPORTS)

# one corner a session, functional constraints as signed off
set corners $corner
set eco_vt 1
source $::env(ROOT)/flow/libraries.tcl
read_db $::env(HANDOFF_ODB)
source $platform/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# registers by their database names, which keep the escapes that the timer's
# names drop
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# every pin from the clock ports to the register and SRAM clock pins, with the
# drivers of the tree's nets
set block [ord::get_db_block]
set pins {}
set drivers {}
set nets {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    lappend clock_ports $port
    lappend drivers $port
    lappend nets [[$block findBTerm $port] getNet]
  }
}
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      lappend pins [list $name sram [$net getName]]
      continue
    }
    set gate [string match ICG* [$master getName]]
    if {!$gate && [dict exists $registers [$inst getName]]} {
      lappend pins [list $name register [$net getName]]
      continue
    }
    set kind [expr {$gate ? "gate" : "buffer"}]
    lappend pins [list $name $kind [$net getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set output_name "[$inst getName]/[[$output getMTerm] getName]"
        lappend pins [list $output_name $kind [[$output getNet] getName]]
        lappend drivers $output_name
        lappend nets [$output getNet]
      }
    }
  }
}

# a tree net without parasitics would be timed as a bare pin load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  dict set unannotated [string map {\\ ""} [string trim $line]] 1
}
set bare {}
foreach driver $drivers {
  if {[dict exists $unannotated [string map {\\ ""} $driver]]} {
    lappend bare $driver
  }
}

# slew at each pin, the larger of rise and fall
proc worst_slew {object} {
  set rise [get_property $object slew_max_rise]
  set fall [get_property $object slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

set kinds {buffer gate register sram}
foreach kind $kinds {
  dict set counts $kind 0
  dict set over $kind {}
  dict set worst $kind {0 none}
}
set unmeasured {}
set highest {0 none}
foreach entry $pins {
  lassign $entry name kind net
  dict incr counts $kind
  # an exact lookup, since get_pins matches a pattern against every pin
  set pin [sta::find_pin $name]
  set slew [expr {$pin eq "NULL" || $pin eq "" ? "" : [worst_slew $pin]}]
  if {$slew eq "" || $slew <= 0} {
    lappend unmeasured $name
    continue
  }
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$slew > [lindex $highest 0]} {
    set highest [list $slew $name]
  }
  if {$slew > $limit} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    dict lappend over $kind [list $slew $kind $cell $net $name]
  }
}

# the ports carry the slew of the driving cell that the constraints name
set port_slews {}
foreach port $clock_ports {
  set rise [get_property [get_ports $port] slew_max_rise]
  set fall [get_property [get_ports $port] slew_max_fall]
  dict set port_slews $port [list $rise $fall]
}

set report [open $out/clock_pin_slew_$corner.txt w]
puts $report "clock tree pin slew at $corner, functional mode, limit $limit ps"
puts $report "from $::env(HANDOFF_ODB) with $::env(HANDOFF_SPEF)"
puts $report ""
puts $report [format "%-10s %10s %10s" port "rise (ps)" "fall (ps)"]
dict for {port slews} $port_slews {
  puts $report [format "%-10s %10.1f %10.1f" $port {*}$slews]
}
puts $report ""
puts $report [format "%-10s %6s %6s %10s  %s" kind pins over "worst (ps)" pin]
foreach kind $kinds {
  puts $report [format "%-10s %6d %6d %10.1f  %s" $kind [dict get $counts $kind] \
    [llength [dict get $over $kind]] {*}[dict get $worst $kind]]
}
set listed [lsort -real -decreasing -index 0 [concat {*}[dict values $over]]]
puts $report ""
puts $report "pins over $limit ps: [llength $listed]"
if {[llength $listed]} {
  puts $report [format "%-10s %-9s %-22s %-40s %s" "slew (ps)" kind cell net pin]
}
foreach entry $listed {
  lassign $entry slew kind cell net name
  puts $report [format "%-10.1f %-9s %-22s %-40s %s" $slew $kind $cell $net $name]
}
foreach name $unmeasured {
  puts $report "no slew: $name"
}
foreach driver $bare {
  puts $report "no parasitics: net of $driver"
}
close $report

# only the kinds in CLOCK_SLEW_JUDGED fail the check when over the limit
set failed {}
foreach kind $judged {
  if {[llength [dict get $over $kind]]} {
    lappend failed "$kind pins over $limit ps: [llength [dict get $over $kind]]"
  }
}
if {![llength $pins]} {
  lappend failed "no clock tree pin found"
}
if {[llength $unmeasured]} {
  lappend failed "pins without a slew: [llength $unmeasured]"
}
if {[llength $bare]} {
  lappend failed "tree nets without parasitics: [llength $bare]"
}
set counted [join [lmap kind $kinds {format "%d %s" [llength [dict get $over $kind]] $kind}] ", "]
set ports [join [lmap {port slews} $port_slews {format "%s %.1f ps" $port [tcl::mathfunc::max {*}$slews]}] ", "]
set text [format "%s %d clock tree pins, %d over %g ps (%s), worst %.1f ps at %s; ports %s" \
  $corner [llength $pins] [llength $listed] $limit $counted {*}$highest $ports]
if {[llength $failed]} {
  puts "FAIL clock_pin_slew $text; judged on $judged: [join $failed {, }]"
  exit 1
}
puts "PASS clock_pin_slew $text; judged on $judged"
