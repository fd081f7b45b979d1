35 Release 1.2: the routed ECO with a setup target
==================================================

Run 34 signed off release 1.2 with +0.4 ps of setup at SS, because the routed ECO
(flow/eco.tcl) worked only on paths under 0 ps. Its setup steps, the flavour swap to
SLVT and the clock leaf swap to LVT, now work on every path under +5 ps at SS
(df9cb52). This run redoes the ECO and the stages after it on run 34's routed database
(build folder of run 34; every earlier stage has the same inputs and was not redone).

Routed ECO
----------

A trial with the same target on a copy of run 34's build folder gave the same log as
this run. From flow/eco.tcl's log::

    routed database: setup WNS -24.4 ps at SS, hold WNS 3.3 ps at FF
    setup round 1: 16 paths, 139 cells to SLVT, WNS 1.3 ps
    setup round 2: 2 paths, 0 cells to SLVT, WNS 1.3 ps
    hold round 1: 2 register inputs under the target, 2 cells one flavour slower, hold WNS 5.3 ps, setup WNS 1.3 ps
      clkbuf_leaf_11_u_engine.u_lane_array.g_lane[2].u_lane.g_accumulator[0].u_clock_gate.clk_regs to LVT: setup 1.3 to 4.6 ps, hold 5.3 to 5.3 ps
      clkbuf_leaf_4_u_engine.u_lane_array.g_lane[2].u_lane.g_accumulator[0].u_clock_gate.clk_regs to LVT: setup 4.6 to 5.4 ps, hold 5.3 to 5.3 ps
    clock leaf round 1: 2 paths, 2 leaf buffers to LVT, WNS 5.4 ps
    hold at FF, one corner: WNS 5.3 ps, target 3.0 ps

Against run 34's ECO (110 cells to SLVT, no leaf swap, +0.4 ps), 29 more cells went to
SLVT and two leaf buffers of lane 2's first accumulator slot to LVT. The final stage
read setup +5.4 ps at SS and hold +5.3 ps at FF (flow's session and the mode reports
with the sign-off constraints), 8,074 SLVT cells of 96,162, every stage in band.

Sign-off
--------

``signoff run signoff/auburn_pte.toml -j 6 --record --out build/signoff/full`` on CPUs
0 to 6 and ``signoff run signoff/auburn_pte.toml --release -j 6 --out
build/signoff/release`` on CPUs 7 to 13, side by side on the final database::

    SIGNOFF PASS auburn_pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

    (--release)
    SIGNOFF PASS auburn_pte: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

=================================== ================== ==================
Figure (sign-off)                   Release 1.2 (34)   Release 1.2 (35)
=================================== ================== ==================
power_mw                            82.75              82.74
clock network                       19.28              19.27
sequential                          16.34              16.34
workload_energy_nj                  3,949.0            3,948.6
setup at SS                         +0.4 ps            +5.4 ps
setup at TT, FF                     +138.6, +187.8 ps  +136.1, +187.8 ps
setup, shift mode at SS             +1,489.5 ps        +1,489.5 ps
hold at SS, TT, FF (both modes)     +25.8, +14.6, +5.3 +25.8, +14.6, +5.3
IR drop                             1.56% (10.9 mV)    1.56% (10.9 mV)
clock-pin slew at TT                34.4 ps            34.4 ps
clk mean arrival at SS, TT, FF      274.8, 219.4,      274.8, 219.4,
                                    190.9 ps           190.9 ps
=================================== ================== ==================

The worst setup path at SS is now lane 2's mul_s2_result[9] into mul_s2_result[41]
(+5.4 ps), the path that run 33's clock leaf step had mended; run 34's worst, lane 5's
mul_s2_result[3] into the adder tree, is no longer the worst. Hold at FF is run 34's,
+5.3 ps from u_capture.skid_data[1][15] into u_cap_ram1's wd_in[15]. The rtl check
proved 16,706 of 16,746 registers' next states with no difference in 64 random runs on
the other 40 points, and the mutants, coverage, equiv, gatesim, DRC (0), LVS and routing
checks passed as in run 34. runs/signoff.csv holds this run's figures.

Own checks
----------

``make -k own-checks SIM_CPU=12-13 LAYOUT_CPU=14`` on the final database, beside the
sign-off runs, exit status 0:

============================== ===================================================================
Check                          Result
============================== ===================================================================
scan shift                     PASS: 16,258 scan flops, 8 chains, 17,058 bits compared, none wrong
four-state                     PASS on the RTL and the final netlist
utilization, die, pins         PASS: 53.57%, 157.68 x 236.52 um, 0 misplaced pins
SLVT, lane sinks               PASS: 8.40% (8,074 cells), most 24 sinks (10,564 registers)
insertion of clk, latest       PASS: 325.5 ps at SS (mean 274.8 ps), 259.7 ps at TT, 225.9 ps at FF
stage band at SS               PASS: mul_s1 30.4, mul_s2 5.4, rsqrt_s1 29.2, rsqrt_s2 8.2,
                               rsqrt_s3 27.4, rsqrt_s4 73.3 ps, band 0 to 177.6 ps
clock slew of the layout       PASS at TT, both modes: register pins 34.4 ps at worst, SRAM pins
checks (clock pins at TT)      16.9 ps
clock-pin slew, every corner   PASS: register pins 38.9, 34.4, 33.7 ps and SRAM pins 20.9, 16.9,
                               15.2 ps at worst at SS, TT and FF
============================== ===================================================================

Every must-fail companion failed on its bad input, as it should.

Hand-off and power
------------------

``make handoff HANDOFF_CPUS=14 HANDOFF_THREADS=1`` wrote every view and its reports
passed (exit status 0; the strip check failed on the shrunk abstract, as it should).
Port hold at FF is thinnest on cap_port[0] (+8.4 ps), cap_data[57] (+8.6 ps) and
cap_data[30] (+9.2 ps), as in run 34; setup at SS on tap_ready (+26.8 ps, an input) and
tap_valid (+45.2 ps, an output).

``make -f flow/Makefile -f flow/power.mk power-estimate power-idle
STAGE_DB=build/flow/final.odb SPEF=build/flow/final.spef POWER_BUILD=build/power_final35
POWER_CPUS=12-13 POWER_THREADS=2`` on the final database (TT, routed parasitics): the
workload run 82.70 mW with the SRAM estimate (64.70 mW from Liberty alone; clock network
19.27, flops 16.34, SRAMs 18.95, other cells 10.14 mW) and 3,946.6 nJ; the idle stretch
of 2,000 clk cycles 55.89 mW with the SRAM estimate (37.89 mW from Liberty alone; clock
network 10.72, flops 8.02 mW), 18.9 mW without the SRAMs, as in run 34.

Open
----

- The buffer and gate inputs over 60 ps on lane 2's lane gate net (up to 115.1 ps at SS)
  are reported by the clock-pin slew check and not judged, as in runs 33 and 34.
- Run 35 was built over run 34's build folder (stages 1 to 6 from run 33, built from an
  empty folder; the tree step to routing from run 34), by the stages of ``make
  signoff``. One ``make signoff`` call from a clean checkout was not run for this
  database. The sign-off runs, own checks, hand-off and power estimate were started by
  hand.
