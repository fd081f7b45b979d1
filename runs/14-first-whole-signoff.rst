14 First whole sign-off run
===========================

``signoff run signoff/auburn_pte.toml -j 6 --out build/signoff/full --record`` ran on the
final database, GDS and netlist of run 13 (commit 5219b06), in both modes at SS, TT and
FF. It took 79 minutes. The project's own checks ran beside it on the same files. The
verdict::

    SIGNOFF FAIL auburn_pte (not signed off): 22 passed; failed: rtl, structure, ir,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

What passed: lock, design, bench (16 items), coverage (99.76% of lines, 98.91% of
branches), mutants (28 of 30, 18 of 20), gatesim (24 items, both netlists from three
random starts and all ones), size, equiv, crossings, placement, macros, grid, routing
(no router marker), power, drc (no marker outside the 15 rules that stock blocks break,
on 85 of 425 windows), lvs, corners, parasitics, sdc, constrained, exceptions and goals.
The record check wrote runs/signoff.csv.

=================================== ==================================================
Figure                              Run 14
=================================== ==================================================
setup slack, func SS / TT / FF      +2.9 / +158.1 / +212.9 ps
hold slack, func SS / TT / FF       +20.5 / +9.5 / +0.2 ps
hold slack, shift SS / TT / FF      -12.9 / -14.9 / -18.4 ps (rst_n, one endpoint)
clk arrival at SS, mean             266.2 ps, skew 66.1 ps, port skew 26.1 ps
clock-pin slew at TT                66.2 ps at worst (limit 60 ps), 14 pins over
slew at SS                          204 pins over 320 ps, worst 353.5 ps
power                               88.87 mW (SRAMs 36.97 mW, clock 19.15 mW,
                                    leakage 1.03 mW)
static IR drop                      VDD 8.33% (58.3 mV), VSS 3.70% (25.9 mV)
placed cells                        109,513 (fill, taps and SRAMs aside)
wire length                         633,466 um
DRC markers judged                  0 (26,644 in rules that stock blocks break)
=================================== ==================================================

Misses
------

structure
    tap_data[31:29] are constant. The tap word format reserves them as 0, so they are now
    listed under [[allow]] with that reason. The check passed with it in run 15.

slack, hold in shift mode
    rst_n to ``u_core_reset_sync.reset_stage1`` misses hold by 12.9 to 18.4 ps. In
    functional mode rst_n has a hold false path, and the flow times the functional
    constraints only, so repair never saw this path. Shift mode times it as a
    synchronous input with a minimum delay of 0.

electrical
    204 pins over the 320 ps slew limit at SS. The flow's own reports showed 65 pins
    over after the tree, 78 at global route and 204 after routing, and repair_design did
    not clear them. The routed ECO now swaps those drivers to SLVT (run 15).

clocks
    14 register clock pins of the rsqrt and lane branches exceed 60 ps of slew at TT, at
    most 66.2 ps. The clusters of 30 sinks are too large for those leaves.

ir
    The supply enters over the five M9 block pins, and the drop peaks at
    u_factor_ram_lo in the south-east corner, 8.33% on VDD and 3.70% on VSS against 3%.
    The SRAM power is the 3 mW estimate, so these figures are estimates.

rtl
    6,163 registers' next states were not matched to the RTL and one,
    ``u_engine.u_corr_front.token_lane[0]``, differs. 1,064 registers of the netlist
    have no RTL partner, 909 of them register copies made after placement, and 155 RTL
    registers have no netlist partner. equiv (final against synthesized netlist) and
    gatesim of both netlists pass, so the synthesized netlist's relation to the RTL is
    where the check fails. The synthesized netlist holds token_lane[0] as gates rather
    than flops, and the RTL registers without a partner include constant bits such as
    rsqrt_s3_sum[1:0]. Whether these unmatched registers alone explain the rest has not
    been settled.

Own checks
----------

The scan shift simulation, the four-state simulation and the layout checks ran on the
same final database and netlist (doc/verification.rst gives the figures), and each was
seen to fail on its bad input. Every layout check passed except utilization, 52.45% of
the core against 54% +- 1, since the block grew 8.1% from scan replacement and not the
11% that sized the core. The areas to lock the outline are in the README.
