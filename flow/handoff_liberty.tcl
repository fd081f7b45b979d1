set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF)
set top $::env(TOP)

# one corner a session, since with several loaded the fast view takes the slow
# clock-to-output delays
set corners $corner
set eco_vt 1
source $::env(ROOT)/flow/libraries.tcl
read_db $::env(HANDOFF_ODB)
source $platform/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# the functional constraints without the port driving cells, because
# write_timing_model counts the clock port's driving cell into every arc
set channel [open $::env(ROOT)/constraints/func.sdc]
set constraints [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\s}]
close $channel
set undriven $out/logs/liberty_func_$corner.sdc
set channel [open $undriven w]
puts $channel [join $constraints \n]
close $channel

set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
