11 Placement with registered engine starts
==========================================

The RTL of commit 459a262, whose engine registers corr_start, solve_start and
corr_first at its boundary, was taken through ``make -f flow/Makefile detail`` into a
build folder of its own on 8 threads (synthesis at 04:29, detailed placement at 04:44).

=================================== ============== ==============
Figure                              Run 10         Run 11
=================================== ============== ==============
cells after placement               105,506        105,612
utilization after scan replacement  53.53%         53.54%
SLVT cells                          9.0%           8.2%
setup WNS (SS, ideal clock, wires)  -206.9 ps      -22.7 ps
setup TNS                           -2,951 ps      -231 ps
hold WNS                            +7.6 ps        +7.8 ps
lane registers over 24 sinks        0              0
stages outside the slack band       3 of 6         2 of 6
=================================== ============== ==============

The solver's stream_block path (-206.9 ps) is gone, and placed setup is within the
-44 ps target. Worst setup slack by unit::

    u_engine.u_rsqrt         170    -22.7 u_engine.u_rsqrt.rsqrt_s1_normalized[36]
    u_engine.u_adder_tree    281    -16.0 u_engine.u_adder_tree.tree_s1_sum[2][8]
    u_capture                178      4.6 u_capture.frame_errors[9]
    u_engine.u_lane_array   9251      5.5 ...g_lane[3].u_lane.mul_s1_addend[11]

Per-stage worst slack against the 0 to 178 ps band::

    mul_s1          1404          5.5 in band
    mul_s2           804         11.2 in band
    rsqrt_s1          30        -22.7 below band
    rsqrt_s2          69         14.0 in band
    rsqrt_s3          47        -14.1 below band
    rsqrt_s4          24        111.7 in band

rsqrt_s1 and rsqrt_s3 are still below the band. The floorplan check and signoff --early
were not run on this database; run 10 ran them on the previous RTL.
