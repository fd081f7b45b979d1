yosys -import

set root $::env(ROOT)
set out $::env(TIMING_DIR)
set dont_use {-dont_use DFFHQx4_* -dont_use DFFLQ* -dont_use DFFASRHQN* -dont_use ASYNC_DFF* -dont_use DHL* -dont_use DLL* -dont_use SDF* -dont_use ICG* -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*}

set liberty_args {}
foreach lib [lsort [glob $out/lib/*.lib]] {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
read_slang --top pte_rsqrt -D SYNTHESIS $root/rtl/pte_pkg.sv $root/rtl/pte_clock_gate.sv $root/rtl/pte_rsqrt.sv

# the same mapping as the block's synthesis
synth -top pte_rsqrt -flatten -noabc -nofsm -nordff -booth -extra-map +/choices/kogge-stone.v
yosys rename -wire t:\$_*DFF*
opt_clean -purge
dfflibmap -liberty $out/lib/SEQ.lib {*}$dont_use
opt -purge

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
setundef -zero
abc -D 700 -constr $out/abc.constr {*}$liberty_args {*}$dont_use
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr $out/1_synth.v
