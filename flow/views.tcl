set corners $::env(CORNER)
set eco_vt 1
source $::env(FLOW_DIR)/libraries.tcl
set build $::env(BUILD)
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
prepare_timing
read_sdc $::env(ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# one corner a session, since with several loaded the fast view takes the slow
# clock-to-output delays
write_timing_model -library_name auburn_pte_$::env(CORNER) $build/auburn_pte_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_sdc -no_timestamp $build/auburn_pte.sdc
}
