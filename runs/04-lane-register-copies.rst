04 Copies for every lane array register
=======================================

Run 03 left 260 lane array registers above the limit of 24 sinks, all of them control
and pipeline registers inside the lanes. ``CLONE_PATTERNS`` was widened from the
broadcast and lane enable registers to every register under ``u_lane_array``, with
the same rule (loads split by location, at most 23 a copy, one sink left for the scan
path). The registers kept through synthesis are now named separately
(``SYNTH_KEEP_PATTERNS``), so that synthesis is unchanged. The RTL had moved on to
105,736 cells and 14,134 flops.

=================================== ============== ==============
Figure                              Run 03         Run 04
=================================== ============== ==============
registers copied                    128            374
copies added                        443            889
lane registers over 24 sinks        260            0
most sinks of a lane register       214            24
setup WNS (SS, ideal clock)         -122.4 ps      -214.5 ps
setup TNS                           -101,815 ps    -70,443 ps
hold WNS                            -13.6 ps       -10.3 ps
SLVT cells                          20.0%          20.0%
=================================== ============== ==============

The sink report of run 04 ends at 24::

    sinks  register
    24     u_engine.u_lane_array.g_lane\[0\].u_lane.operand_valid$_SDFF_PP0_

TNS fell by a third. WNS grew because the worst path now starts at one of the flops
that synthesis leaves without a register name (``_195895_``, in lane 6), which no name
pattern can reach, so it was neither copied nor counted. It drives two chains of three
slew buffers before the accumulator's saturation select::

    _195895_/QN (SDFHx2_ASAP7_75t_SL)               69.9
    load_slew1926/Y (BUFx12f_ASAP7_75t_SL)          94.3
    ...
    _128272_/Y (XNOR2x1_ASAP7_75t_SL)    fanout 30  877.5
    ...accumulator[1][12]$_DFFE_PP_/D               1050.6   slack -214.5

The 25 unnamed flops stay open, since the sink and stage reports, and the copies, all
rely on register names.
