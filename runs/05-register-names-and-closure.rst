05 Register names kept, placement timing met
============================================

The 25 flops without a register name in runs 03 and 04 were traced in a synthesis of
one lane. Each was a register that Yosys had merged into the read port of a register
array and then rebuilt from the array with a private name::

    cell $_DFF_P_ $auto$ff.cc:337:slice$9346
      connect \D $auto$rtlil.cc:3386:Mux$670 [2]
      connect \Q $\accumulator$rdreg[0]$q [2]

Synthesis now runs with ``synth -nordff``, which leaves such registers where the RTL
has them. No flop is unnamed since, and the flop count follows the RTL (14,625
against 14,134 on the RTL of run 04).

The run was ``make -f flow/Makefile place check check-fails`` from a clean netlist on
the RTL of the moment, in 17.7 minutes on 8 threads.

=================================== ==============
Figure                              Value
=================================== ==============
cells at synthesis                  103,331
flops                               14,625
utilization after scan replacement  53.82%
die                                 154.44 x 231.66 um
registers copied                    284, into 886 copies
lane registers over 24 sinks        0 (most: 24)
SLVT cells                          14,026 of 100,020 (14.0%)
setup WNS (SS, ideal clock)         +24.0 ps
setup TNS                           0
hold WNS                            -13.6 ps
stages outside the 0 to 178 ps band 0 of 6
=================================== ==============

Every cell with a negative output slack was swapped, so the SLVT budget of 20% was
not reached. The stage report::

    mul_s1          1409         24.0 in band
    mul_s2           591         55.9 in band
    rsqrt_s1          30         66.1 in band
    rsqrt_s2          69        151.1 in band
    rsqrt_s3          47         60.1 in band
    rsqrt_s4          24        167.7 in band

The hold misses are all from scan_in ports straight into an SI pin, with no port
buffer, because scan_in had no load when the ports were buffered. Stitching now puts a
BUFx2 behind every scan port that has none. Hold repair itself is left to the clock
tree stage.

``signoff run --early`` on this 4_place.odb, with a configuration of its own in the
build folder (the level's configuration was not written yet), passed sdc,
constrained, exceptions and placement in both modes in 8.7 minutes.

Correction
----------

The setup figures above are wrong. They were reported after the SLVT swap, and
``replace_cell`` drops the estimated parasitics of the nets that it touches, so the
swapped cells were timed without wires. The database of this run no longer exists.
The same fault on the database of run 06, whose report read +2.9 ps, gave a setup WNS
of -298.4 ps and a TNS of -63,950 ps once the parasitics were estimated again (run
07), and this run's true figure is of that order. Placement timing was not met.
