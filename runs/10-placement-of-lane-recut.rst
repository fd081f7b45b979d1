10 Placement of the re-cut lane
===============================

The RTL with the lane accumulator written in a third stage (commit d7e26cd) was taken
through the continuous integration from a clean clone, with ``make test`` on cores 8 to
14 (six flow threads, four sign-off jobs). It passed in 22.7 minutes: model self-test,
case generator check, both unit benches, design, bench (twelve runs) and mutants, the
flow through detailed placement with the constraint checks in both modes,
``signoff run --early`` (sdc, constrained, exceptions and placement passed) and the
floorplan and scan check, which also rejected the copy with u_tap_ram flipped.

=================================== ==============
Figure                              Value
=================================== ==============
cells after placement               105,506
utilization after scan replacement  53.53%
die                                 155.52 x 233.28 um
SLVT cells                          9,119 of 101,493 (9.0%)
setup WNS (SS, ideal clock, wires)  -206.9 ps
setup TNS                           -2,951 ps
hold WNS                            +7.6 ps
lane registers over 24 sinks        0
scan chains                         7 x 2,227 or 2,228 (clk), 273 (mgmt_clk)
=================================== ==============

TNS fell from -63,950 ps (run 07) to -2,951 ps. The swap ran out of LVT cells on failing
paths, so the rest needs RTL. Worst setup slack by unit::

    u_engine.u_solver        956   -206.9 u_engine.u_solver.stream_block[1]
    u_engine.u_rsqrt         170    -89.8 u_engine.u_rsqrt.rsqrt_s3_round
    u_engine.u_lane_array   9252    -34.6 ...g_lane[6].u_lane.mul_s2_result[41] (copy)
    u_engine.u_corr_front    841    -33.0 u_engine.u_corr_front.pass[4]
    u_engine.u_adder_tree    281    -25.4 u_engine.u_adder_tree.tree_s1_sum[3][5]
    u_engine.u_expander      205    -24.0 u_engine.u_expander.round_s2_value[2]
    ports                     76    -11.2 tap_valid

Stages outside the 0 to 178 ps band: mul_s2 (-34.6), rsqrt_s1 (-37.2), rsqrt_s3 (-89.8).
The placement target of -44 ps is not met on this RTL; the solver's stream_block
counter and the rsqrt's third stage are the two paths beyond it. No timing repair runs
at placement; the clock tree and global route stages repair, and on the earlier netlist
of run 09 they reached -41.4 ps.
