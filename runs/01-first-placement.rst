01 First synthesis and placement
================================

The complete RTL was taken through the flow for the first time, with
``make -f flow/Makefile detail`` on 8 threads. Adders were mapped by Yosys's default
techmap, and ABC mapped the logic for a delay target of 700 ps.

Synthesis gave 106,867 cells and 13,263 um2, with 13,963 flops, on the RTL of that
moment. This is about twice the 50,000 cells of the plan. The lanes hold 8,272 of the
flops, 1,034 per lane, of which the solution register file is 320 and the accumulators
200. The 45 broadcast flops of each lane survived synthesis.

Placement then stopped in ``repair_design``. It ran for over 20 minutes at its first
iteration, inside the parasitic reduction of one net::

    #1 sta::ReduceToPi::reducePiDfs(...)
    #7 rsz::RepairDesign::repairNet
    (14412, 'net113', 'input113/Y')

net113 is scan_en, which reaches the SE pin of every scan flop and clock gate. The
SI pins, tied low until stitching, formed a second net of the same size. Repair was
moved after stitching, so the tie net is gone by then, and the detailed placement
stage now builds a tree of BUFx4 under every net of more than 64 loads (each buffer
drives at most 24) before it calls ``repair_design``. scan_en got 634 buffers, and the
whole stage took under five minutes.

The RTL had changed by the rerun (101,926 cells, 14,094 flops). It placed at a
utilization of 54.06% after scan replacement.

=========================== ================
Figure                      Value
=========================== ================
setup WNS (SS, ideal clock) -1,430 ps
setup TNS                   -3,303,298 ps
hold WNS                    -10 ps
flow time, synthesis to     14 min
detailed placement
=========================== ================

The worst paths by unit::

    unit                         endpoints   worst (ps) worst endpoint
    u_engine.u_corr_front              801      -1429.9 u_engine.u_corr_front.corr_wdata[1]
    u_engine.u_lane_array             8008      -1378.6 ...g_lane[7].u_lane.accumulator[0][8]
    u_engine.u_rsqrt                   267      -1339.4 u_engine.u_rsqrt.rsqrt_s4_product[47]
    u_engine.u_adder_tree              280      -1072.8 u_engine.u_adder_tree.tree_s1_sum[3][10]
    u_engine.u_expander                108       -962.8 u_engine.u_expander.round_s1_biased[39]

The worst path, in the correlator front end, runs through 40 MAJx2 cells in a row,
which is a ripple-carry adder. Every adder of the design was mapped that way. The rsqrt
fourth stage holds a whole 24 x 24 product, which the RTL has to split.

Not checked in this run: hold, which is left to the clock tree stage, and the shift
mode, which the flow does not time.
