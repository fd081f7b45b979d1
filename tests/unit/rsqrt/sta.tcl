set out $::env(TIMING_DIR)
foreach lib [glob $out/lib/*.lib] {
  read_liberty $lib
}
read_verilog $out/1_synth.v
link_design pte_rsqrt

create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $inputs
set_input_delay 60 -clock clk $inputs
set_load 10 [all_outputs]

foreach stage {1 2 3 4} {
  set registers [get_cells rsqrt_s${stage}_*]
  set endpoints [get_pins -of_objects $registers -filter "direction == input && name == D"]
  set path [find_timing_paths -to $endpoints -path_delay max]
  set slack [get_property $path slack]
  puts [format "stage %d  %3d registers  worst slack %4.0f ps  %4.1f%% of the period" $stage [llength $registers] $slack [expr {100.0 * $slack / 888}]]
}
report_checks -path_delay max -digits 0 -group_path_count 4
