07 SLVT swap on estimated parasitics
====================================

The placed figures of runs 03 to 06 were taken after the SLVT swap, and
``replace_cell`` drops the estimated parasitics of every net that it touches. The
reports then timed the swapped cells without wires, so they were optimistic. On the
6_detail.odb of run 06, a fresh session gave::

    without parasitics                          worst slack max 78.0
    after estimate_parasitics -placement        worst slack max -298.4
                                                tns max -63949.6

The TNS above is taken with scan_en held low, as every placement report is. With
scan_en free, as the flow's own constraints leave it, it is -103,411 ps.

The swap now runs in rounds. Before each round and after the last, the parasitics are
estimated again, and each round picks its cells from that timing, so the swap itself
and every report after it see the wires. The detail stage was rerun on the netlist of
run 06 with ``make -f flow/Makefile detail`` in 7.8 minutes on 4 threads.

=================================== ============== ==============
Figure                              Run 06 as      Run 07
                                    reported
=================================== ============== ==============
setup WNS (SS, ideal clock)         +2.9 ps        -298.4 ps
setup TNS                           0              -63,950 ps
hold WNS                            +6.5 ps        +8.5 ps
SLVT cells                          13.0%          13.0%
LVT cells with negative slack       not counted    0
=================================== ============== ==============

The first round swapped the same 13,090 cells as before. The second found no LVT cell
left with a negative output slack, so every failing path is SLVT already and the
remaining 7 points of the placement budget cannot help. The misses must be repaired
after the clock tree or cut in the RTL.

Worst setup slack by unit::

    unit                         endpoints   worst (ps) worst endpoint
    u_engine.u_solver                  956       -298.4 u_engine.u_solver.body_column[2]
    ports                               76       -158.0 tap_valid
    u_engine.u_expander                175        -95.3 u_engine.u_expander.round_s2_value[18]
    u_engine.u_broadcast              1100        -81.1 ...g_lane[2].bcast_row_copy[16]
    u_engine.u_rsqrt                   170        -52.5 u_engine.u_rsqrt.rsqrt_s3_round
    u_engine.u_corr_front              841        -23.7 u_engine.u_corr_front.corr_wdata[0]
    u_engine.u_lane_array             9050          0.1 ...g_lane[4].u_lane.scaled[4][6]

rsqrt_s3 is below the band at -52.5 ps, and the other five stages are inside it. The
run 05 database no longer exists, so its own figure was not measured again.
