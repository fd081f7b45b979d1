06 Scan port buffers
====================

Stitching now puts a BUFx2 behind every scan_in and in front of every scan_out that
has no port buffer (the scan ports had no load when ``buffer_ports`` ran). The run was
``make -f flow/Makefile check check-fails`` from a clean netlist on the RTL of the
moment, in 15.1 minutes on 8 threads: synthesis 4, floorplan 2.7 (of which the power
grid check is most), global placement 1.5, detailed placement with repair and the swap
6.3.

=================================== ============== ==============
Figure                              Run 05         Run 06
=================================== ============== ==============
cells at synthesis                  103,331        103,400
flops                               14,625         14,717
utilization after scan replacement  53.82%         53.86%
setup WNS (SS, ideal clock)         +24.0 ps       +2.9 ps
setup TNS                           0              0
hold WNS                            -13.6 ps       +6.5 ps
SLVT cells                          14.0%          13.0%
lane registers over 24 sinks        0              0
stages outside the band             0 of 6         1 of 6
=================================== ============== ==============

The hold misses of run 05 are gone. The setup figures moved with the RTL, which
changed between the two runs. rsqrt_s4 now has 199.8 ps of slack, above the band of
0 to 178 ps, so that stage holds too little logic.

The floorplan check passed on 6_detail.odb and failed on the copy with u_tap_ram
flipped. The ``place`` checks and ``signoff run --early`` were not repeated in this run.

Correction
----------

The setup figures above are wrong for the reason given in run 07. A fresh session on
this run's 6_detail.odb gave a setup WNS of -298.4 ps and a TNS of -63,950 ps after
``estimate_parasitics -placement``, and +78 ps without it.
