03 Placement of the current RTL with Kogge-Stone adders and the SLVT swap
=========================================================================

``make -f flow/Makefile place check check-fails`` from a clean ``build/flow`` on the RTL
that ``design.json`` lists, with Yosys's FSM recoding turned off (``synth -nofsm``).
The run took 20 minutes on 8 threads, of which synthesis took 4, global placement 2
and detailed placement with repair and the swap 7. Eight of the 20 minutes went to the
``place`` checks, which estimated parasitics that they do not use. That step has been
taken out since.

=================================== =====================
Figure                              Value
=================================== =====================
cells at synthesis                  105,564
flops                               13,974
broadcast flops per lane            43 in each of 8
utilization after scan replacement  53.90%
register copies                     443, for 128 of 632 broadcast and enable registers
scan chains                         7 x 2,020 flops (clk), 273 flops (mgmt_clk)
SLVT cells                          20,390 of 101,951 (20.0%)
setup WNS (SS, ideal clock)         -122.4 ps
setup TNS                           -101,815 ps
hold WNS                            -13.6 ps
=================================== =====================

The ``place`` checks passed in both modes, and the floorplan check passed on the
detailed placement and failed, as it must, on the copy with u_tap_ram flipped::

    utilization after scan replacement 53.90%, target 54% +- 1.0
    FAIL u_tap_ram pins face west, the plan has them facing east
    floorplan check: 1 failures

Worst setup slack by unit and by stage::

    u_engine.u_scaler                  224       -122.4 u_engine.u_scaler.mul_s1_sum[24]
    u_engine.u_lane_array             8008       -119.4 ...g_lane[1].u_lane.accumulator[3][38]
    u_engine.u_rsqrt                   170       -117.1 u_engine.u_rsqrt.rsqrt_s4_mantissa[7]
    u_capture                          178        -39.0 u_capture.frame_errors[13]
    u_engine.u_corr_front              801        -20.5 u_engine.u_corr_front.corr_wdata[19]
    u_engine.u_solver                  955        -10.6 u_engine.u_solver.back_column[0]

    mul_s1          1003       -122.4 below band
    mul_s2           463        -90.8 below band
    rsqrt_s1          30          4.3 in band
    rsqrt_s2          69        -24.2 below band
    rsqrt_s3          47        -13.3 below band
    rsqrt_s4          24       -117.1 below band

The WNS misses the placement target of -44 ps by 78 ps. The three worst units hold
multiplier and rsqrt stages whose logic is longer than one period, which only the RTL
can cut.

The sink report found 260 lane array registers above 24 sinks that are neither
broadcast nor lane enable registers, led by each lane's operand_valid (214 sinks) and
mul_s1_valid (104). The copies are extended to every lane array register in run 04.

25 flops (three in each lane, one at the top) come out of synthesis without a register
name, with or without FSM recoding. They are not found by the stage report.
