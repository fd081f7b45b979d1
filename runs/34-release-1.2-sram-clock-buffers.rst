34 Release 1.2: a clock buffer of its own for each SRAM clock pin
=================================================================

Run 33 passed sign-off and ``--release``, but the project's own clock slew checks failed
on u_factor_ram_hi's clock pin (66.0 ps at TT, 68.8 ps at SS) and on one register
(factor_ram_wdata[94], 61.9 ps at SS). The tree step had hung the SRAM's clock pin on
the leaf net of the nearest register; the clock split at global routing then cut that
leaf in two and left the SRAM pin and that one register, 60 um apart, on the original
buffer. This run changes only the tree step and reruns the flow from it, on run 33's
detail-placed database (stages 1 to 6 unchanged, same content of every source).

Tree step
---------

Each SRAM clock pin now gets a buffer of its own: a twin (same cell) of the leaf buffer
of the net that the step chose before, driven from that leaf buffer's input net and
placed beside the pin outside the macro (flow/cts.tcl). All six SRAMs took the leaf of
their nearest register, as in run 33. A buffer that drives one pin is never split at
global routing.

======================================= ============ ============
Tree step and global routing            Run 33       Run 34
======================================= ============ ============
setup at SS after the tree              -23.2 ps     -23.2 ps
clk SS mean after the tree              295.2 ps     295.3 ps
clock split rounds, buffers split       4: 52, 12,   3: 52, 11, 0
                                        1, 2
setup at SS, global routing             -24.2 ps     -20.4 ps
TNS at SS, global routing               -207.7 ps    -100.7 ps
hold at FF, global routing              +7.9 ps      +7.9 ps
clk SS mean, latest, global routing     303.2,       302.8,
                                        369.8 ps     369.8 ps
overflow                                0            0
======================================= ============ ============

These are the flow's reports (flow.sdc, SS and FF in one session, global-route
parasitics). The six SRAM buffers stand 3.2 to 4.8 um from their pins (the buffer's origin, in
the global-routed database). The split's third round found nothing over 45 ps (run 33: one buffer,
and two more in a fourth round).

Routing and the routed ECO
--------------------------

Detailed routing ran at twelve threads on CPUs 0 to 11 and left 27,115, 3,518, 2,502,
65, 10, 10 and 0 markers after its seven passes, in 1 h 20 min of detailed routing
(1 h 34 min for the stage) at a peak of 37.1 GB. The routed database read -24.4 ps of
setup at SS and +3.3 ps of hold at FF. The flavour ECO (flow/eco.tcl) moved 110 cells
of the 10 failing paths to SLVT and made two cells slower for hold; no clock leaf was
needed::

    routed database: setup WNS -24.4 ps at SS, hold WNS 3.3 ps at FF
    setup round 1: 10 paths, 110 cells to SLVT, WNS 0.4 ps
    hold round 1: 2 register inputs under the target, 2 cells one flavour slower, hold WNS 5.3 ps, setup WNS 0.4 ps
    hold at FF, one corner: WNS 5.3 ps, target 3.0 ps

The final stage read setup +0.4 ps at SS and hold +5.3 ps at FF (flow's session and the
mode reports with the sign-off constraints), clk at SS mean 274.8 ps and latest
325.5 ps, utilization 53.57%, 8,047 SLVT cells of 96,162, every stage in band.

Sign-off
--------

``signoff run signoff/auburn_pte.toml -j 6 --record --out build/signoff/full`` on CPUs
0 to 6 and ``signoff run signoff/auburn_pte.toml --release -j 6 --out
build/signoff/release`` on CPUs 7 to 13 ran side by side on the final database, 37 and
39 min::

    PASS  rtl          7 of 7 items passed, 2179 s
    PASS  mutants      2 of 2 items passed, 2209 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS auburn_pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

    (--release)
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS auburn_pte: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

=================================== ================== ================== ==================
Figure (sign-off)                   Release 1.1 (28)   Release 1.2 (33)   Release 1.2 (34)
=================================== ================== ================== ==================
power_mw                            96.37              82.70              82.75
clock network                       26.95 [a]          19.24              19.28
sequential                          22.96 [a]          16.34              16.34
workload_energy_nj                  4,598.6 [b]        3,946.5            3,949.0
setup at SS                         +2.2 ps            +2.4 ps            +0.4 ps
setup at TT, FF                     +132.0, +187.5 ps  +136.1, +187.6 ps  +138.6, +187.8 ps
setup, shift mode at SS             +1,522.6 ps        +1,510.7 ps        +1,489.5 ps
hold at SS, TT, FF (both modes)     +26.2, +14.7, +1.9 +25.6, +14.7, +3.8 +25.8, +14.6, +5.3
IR drop                             1.78%              1.59% (11.1 mV)    1.56% (10.9 mV)
clock-pin slew at TT                47.4 ps            57.3 ps            34.4 ps
die area                            38,323 um2         37,294 um2         37,294 um2
=================================== ================== ================== ==================

[a] clock tree buffers and inverters, and flops, summed by kind of cell over run 28's
instance table (runs/30). [b] release 1.1's power estimate of run 30, read the same way.

The thinnest margins: setup at SS +0.4 ps on the same path as in run 33, lane 5's
mul_s2_result[3] into the adder tree's tree_s1_sum[2][13]; hold at FF +5.3 ps from
u_capture.skid_data[1][15] into u_cap_ram1's wd_in[15]. IR drop is worst on VSS
(1.56%, at hold3867) and 1.43% on VDD at the buffer of u_corr_ram's clock pin. The rtl
check proved 16,706 of 16,746 registers' next states, all 16,273 flops' clocks and
resets, 71 outputs and 450 macro inputs, with no difference in 64 random runs of
20,000 cycles on the other 40 points; mutants 28 of 30 and 17 of 20, the survivors of
run 33; coverage 99.76% and 99.10%; equiv, gatesim (24 of 24), DRC (0), LVS and routing
pass. Port skew at SS: clk 25.4 ps (limit 44.4), mgmt_clk 21.2 ps. runs/signoff.csv
holds this run's figures.

Own checks
----------

``make -k own-checks SIM_CPU=12-13 LAYOUT_CPU=14`` on the final database, beside the
sign-off runs, exit status 0:

============================== ===================================================================
Check                          Result
============================== ===================================================================
scan shift                     PASS: 16,258 scan flops, 8 chains (7 of 2,277 or 2,278, one of 315),
                               17,058 bits compared, none wrong
four-state                     PASS on the RTL and the final netlist
utilization, die, pins         PASS: 53.57%, 157.68 x 236.52 um, 0 misplaced pins
SLVT, lane sinks               PASS: 8.37% (8,047 cells), most 24 sinks (10,564 registers)
insertion of clk, latest       PASS: 325.5 ps at SS (mean 274.8 ps), 259.7 ps at TT, 225.9 ps at FF
stage band at SS               PASS: mul_s1 30.4, mul_s2 1.3, rsqrt_s1 29.2, rsqrt_s2 8.1,
                               rsqrt_s3 27.4, rsqrt_s4 73.3 ps, band 0 to 177.6 ps
clock slew of the layout       PASS at TT, both modes: register pins 34.4 ps at worst, SRAM pins
checks (clock pins at TT)      16.9 ps (u_factor_ram_hi; run 33: 66.0 ps)
clock-pin slew, every corner   PASS: register pins 38.9, 34.4, 33.7 ps and SRAM pins 20.9, 16.9,
                               15.2 ps at worst at SS, TT and FF
============================== ===================================================================

Every must-fail companion failed on its bad input, as it should (scan shift, four-state,
layout checks, stage balance, lane sinks, and the clock pin slew check on both of its
bad inputs).

The clock-pin slew check also reports tree pins that it does not judge: 7, 4 and 7
buffer and gate pins over 60 ps at SS, TT and FF, the worst on lane 2's lane gate net
(the gate's output 110.3 ps at SS, the input of the split twin
``clkbuf_0_..._g_accumulator[0].u_clock_gate.clk_split2`` 115.1 ps at SS, 84.5 ps at TT).
The gate, an ICGx2, drives three BUFx24 inputs, one of them the twin that the split at
global routing placed 66 and 83 um from the other two. This is as in run 33 and is not
mended here.

Hand-off
--------

``make handoff HANDOFF_CPUS=14 HANDOFF_THREADS=1`` wrote every view (GDS, LEF abstract,
netlists, Liberty and SPEF at SS, TT and FF, SDC of both modes, timing reports), each
Liberty view and timing corner in a session of its own, and its reports passed: stage
balance, lane sinks, the strip check (which failed on the shrunk abstract, as it should)
and the clock pin slew report; exit status 0. From the port reports: hold at FF
thinnest on cap_port[0] (+8.4 ps), cap_data[57] (+8.6 ps) and cap_data[30] (+9.2 ps),
scan_in[7] +31.0 ps; setup at SS thinnest on tap_ready (+27.4 ps, an input) and
tap_valid (+44.5 ps, an output). Mean arrivals at the register clock pins (sign-off
run): clk 274.8, 219.4 and 190.9 ps and mgmt_clk 169.1, 136.2 and 119.4 ps at SS, TT
and FF (the integration notes give them beside releases 1.0 and 1.1).

Power
-----

``make -f flow/Makefile -f flow/power.mk power-estimate power-idle
STAGE_DB=build/flow/final.odb SPEF=build/flow/final.spef POWER_BUILD=build/power_final34
POWER_CPUS=12-13 POWER_THREADS=2`` read the workload run and the idle stretch of 2,000
clk cycles on the final database (TT, routed parasitics):

================================ ================== ==================
Figure                           Workload           Idle
================================ ================== ==================
total with the SRAM estimate     82.71 mW           55.89 mW
Liberty only                     64.71 mW           37.89 mW
clock network                    19.28 mW           10.72 mW
flops                            16.34 mW           8.02 mW
SRAMs, Liberty                   18.95 mW           18.95 mW
other cells                      10.14 mW           0.20 mW
energy with the SRAM estimate    3,947.0 nJ         99.3 nJ (1,776 ns)
================================ ================== ==================

Without the SRAMs, whose views charge access energy on every edge, the idle stretch
draws 18.9 mW, as in runs 32 and 33.

Open
----

- Setup at SS is +0.4 ps (run 33: +2.4 ps) and hold at FF +5.3 ps: met at sign-off, with
  little margin. The ECO's setup step stops at 0 ps. Run 35 gives it a target of
  +5 ps (runs/35).
- The buffer and gate inputs over 60 ps on lane 2's lane gate net (up to 115.1 ps at SS)
  are reported by the clock-pin slew check and not judged. Keeping the split step from
  cutting a buffer that a clock gate drives, or placing the twin nearer the gate, is not
  done.
- Run 34 was built over run 33's build folder from the tree step on, by the stages of
  ``make signoff``; stages 1 to 6 are run 33's, built from an empty folder with the same
  sources. One ``make signoff`` call from a clean checkout was not run for this
  database. The sign-off runs, own checks, hand-off and power estimate were started by
  hand.
