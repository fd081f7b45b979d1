yosys -import
package require json

set root $::env(ROOT)
set build $::env(BUILD)
set top $::env(TOP)
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# libraries
set cell_libs [lsort [glob $build/lib/*.lib]]
set flop_lib $build/lib/SEQ.lib
set liberty_args {}
foreach lib $cell_libs {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty -lib $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# sources
set file [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $file]]
close $file
set sources {}
foreach source [dict get $design files] {
  lappend sources [file join $root $source]
}
read_slang --threads $::env(THREADS) --top $top -D SYNTHESIS --ignore-assertions {*}$sources
hierarchy -check -top $top

yosys proc -noopt

# unpacked arrays arrive as memories. They are mapped to flops here with one
# word per element, because memory_share would otherwise join neighbouring
# elements into one wide word, and the flops would lose their element index.
yosys memory -nowiden -nordff

# every RTL register is kept, so that none is merged into an equal one. Run
# 14's comparison with the RTL lost 155 registers to merging and memory words,
# and every register that reads one could then not be matched. The broadcast and
# lane enable copies depend on it too.
setattr -set keep 1 t:\$*dff*

# registers with no reset whose input is constant become constants in opt_dff,
# keep or not, since their start value is free. Those named in
# SYNTH_CONSTANT_REGISTERS stay flops: they get a start value of 0 here, which
# differs from the constant 1 that they load, and lose it again before mapping.
# Run 16's comparison with the RTL found no partner for the ten copies of
# mantissa bit 18, which always load 1 and were dropped. Keeping every such
# register instead (opt_dff -keepdc) kept 431 flops and added 1.9% of cell area.
foreach pattern $::env(SYNTH_CONSTANT_REGISTERS) {
  set dump [file join $build reports constant_registers.il]
  yosys tee -q -o $dump dump w:$pattern
  set file [open $dump]
  set widths {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*wire\s+(.*)\s+\S+$} $line -> options]} {
      set width 1
      regexp {width (\d+)} $options -> width
      lappend widths $width
    }
  }
  close $file
  file delete $dump
  set widths [lsort -unique $widths]
  if {[llength $widths] != 1} {
    error "SYNTH_CONSTANT_REGISTERS: $pattern matches no register or registers of several widths ($widths)"
  }
  setattr -set init "${widths}'b[string repeat 0 $widths]" w:$pattern
  puts "constant registers kept: $pattern, width $widths"
}

# generic synthesis. FSM recoding would rename state registers and change their
# encoding, and a register merged into a memory read port comes back without its
# name, so both are turned off. The coarse steps are those of synth, written out
# so that wreduce leaves the lanes' load registers alone: it takes the top bits
# of a register whose input is sign-extended and feeds them from the bit below,
# which lost each lane's sign copies mul_s1_load[39..41] and mul_s2_load[39..41]
# (48 RTL registers of run 32 with no partner in the netlist). Left out for every
# register, wreduce kept 699 more flops, mostly constant bits of the solver's
# issue pipeline.
set synth_args [list -top $top -flatten -noabc -nofsm -nordff -booth {*}$::env(SYNTH_EXTRA)]
synth {*}$synth_args -run begin:coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce w:*.mul_s1_load w:*.mul_s2_load %u %ci1 t:\$*dff* %i %n
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap -nordff
opt_clean
synth {*}$synth_args -run fine:

# the start values set above go before mapping
setattr -unset init w:*

# every flop instance takes the name of its register bit (token_lane[1][2])
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
opt_clean -purge

# flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt -purge

# logic
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
setundef -zero
abc -D $::env(SYNTH_DELAY_TARGET_PS) -constr $build/abc.constr {*}$liberty_args {*}$dont_use
opt_clean -purge

# ties and netlist
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell count, and the broadcast copies that must survive, one set per lane
set netlist [open $build/1_synth.v]
set cells 0
set flops 0
set copies {}
foreach line [split [read $netlist] \n] {
  if {![regexp {^\s+(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\S+)\s+\($} $line -> master name]} continue
  incr cells
  if {![string match DFF* $master]} continue
  incr flops
  if {[regexp {g_lane\[(\d+)\]\.bcast_} $name -> lane]} {
    dict incr copies $lane
  }
}
close $netlist
set summary [open $build/reports/synth_summary.txt w]
puts $summary "generated by flow/synth.tcl"
puts $summary "cells $cells"
puts $summary "flops $flops"
dict for {lane count} $copies {
  puts $summary "broadcast_flops_lane_$lane $count"
}
close $summary
if {[dict size $copies] == 0 || [llength [lsort -unique [dict values $copies]]] != 1} {
  error "broadcast registers lost in synthesis: $copies"
}
