set_thread_count $::env(THREADS)
set build $::env(BUILD)
read_db $build/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan_replace crashes on this platform, so every flop is swapped for its scan
# twin by hand. The reset synchronizers stay plain flops, and SI is tied low
# until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[regexp {reset_stage[12]} $name]} {
    lappend kept $name
    continue
  }
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
global_connect

set report [open $build/reports/scan_replace.txt w]
puts $report "scan_flops $swapped"
puts $report "plain_flops [llength $kept]"
foreach name [lsort $kept] {
  puts $report "plain $name"
}
close $report
puts "swapped $swapped flops, kept [llength $kept] synchronizer flops"

write_db $build/3_scan.odb
