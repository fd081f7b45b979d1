33 Release 1.2: the lanes' sign copies kept, the clock root left in place
========================================================================

Run 32 ended in SIGNOFF OPEN on the rtl check's random runs, and ``signoff run
--release`` failed the same check's register item. This run keeps the RTL registers that
synthesis had merged, rebuilds the block from an empty build folder, and judges it.

Synthesis
---------

Yosys ``wreduce`` shortens a register whose input is sign-extended: it took bits 39 to
41 of each lane's mul_s1_load and mul_s2_load, copies of the load value's sign, and fed
them from bit 38, despite the keep attribute that flow/synth.tcl sets on every register.
flow/synth.tcl now writes out the coarse steps of ``synth`` and runs ``wreduce`` on all
but the flops of those two registers (4e20471). Left out for every register instead,
``wreduce`` kept 699 more flops, mostly constant bits of the solver's issue pipeline, so
the change is kept to these two.

========================== ============ ============ ==========
Synthesis                  Cells        Flops        Area
========================== ============ ============ ==========
run 32                     91,822       15,338       12,090.8 um2
run 33                     91,969       15,386       12,107.7 um2
========================== ============ ============ ==========

The flop names differ only in mul_s1_load and mul_s2_load (184 bits each over the eight
lanes, against 160). The sign-off command's rtl check alone (``--only rtl``, with
``-D final=6_detail`` and each run's build folder) on the detail-placed netlists, which
already hold the register copies and the scan chains:

=========================== ==================================================== =======
Netlist                     rtl check                                            Time
=========================== ==================================================== =======
run 32, 6_detail.odb        OPEN: 45 differences in cycle 0 of the random runs,  387 s
                            accumulator bits 39 to 41
run 33, 6_detail.odb        PASS: 7 of 7 items, 40 points on random cycles       671 s
=========================== ==================================================== =======

On the synthesized netlists alone (``-D final=2_floorplan``) both passed (run 32's in
651 s with the same 40 points on random cycles, run 33's in 354 s with every point
proved), so the difference shows only once the netlist holds the placement's register
copies. tb/pending is empty again, and the own check rtl-compare, which stood in for the
random runs, was retired.

Clock split at global routing
-----------------------------

The first global routing on the new placement read a clk mean arrival of 342.2 ps at SS,
against 295.2 ps after the tree step (run 32: 296.0 and 298.6 ps). Tracing the latest
registers back to the port showed clk_port_buffer's output at 105.7 ps instead of 36.3 ps.
The clock split step of flow/grt.tcl had split the root buffer in round 3, which gave the
port buffer two loads far apart, and split the port buffer in round 4, moving it and its
twin 84 and 96 um from the clk pin. The step now leaves the port buffer and the root
that it drives alone (f15d931):

=============================== ============ ============ ============= ============
Global routing                  Setup SS     Hold FF      clk SS mean   clk SS latest
=============================== ============ ============ ============= ============
run 32                          -2.5 ps      +7.9 ps      298.6 ps      335.3 ps
run 33, port buffer split       -19.1 ps     +7.9 ps      342.2 ps      410.9 ps
run 33, port buffer kept        -19.6 ps     +7.9 ps      319.6 ps      382.7 ps
run 33, port and root kept      -24.2 ps     +7.9 ps      303.2 ps      369.8 ps
=============================== ============ ============ ============= ============

These are the flow's reports (flow.sdc, SS and FF in one session, global-route
parasitics). The mode report of the last of them, with the sign-off constraints and
parasitics estimated from placement, read +1.7 ps at SS (run 32: +16.0 ps). The worst paths end in the back accumulator's chain_value
registers, clocked about 42 ps earlier than their chain_operand sources, and the latest
registers are the correlator's history registers, three buffer levels below their gate,
whose clock input hangs on a leaf of the free-running tree (369.3 ps at SS). The routing
went on from the last global routing.

Routing and the routed ECO
--------------------------

Global routing left no overflow. Detailed routing ran at twelve threads on CPUs 0 to 11
and left 27,055, 3,423, 2,375, 70, 6, 4, 4 and 0 markers after its eight passes, in
1 h 54 min at a peak of 37.2 GB. The routed database read -22.5 ps of setup at SS with
both the flow's constraints and the sign-off constraints (lane 2's mul_s2_result[9] to
mul_s2_result[41] and rsqrt_s2), and -1.5 ps of hold at FF.

The flavour ECO (flow/eco.tcl) moved 112 cells of the 12 failing paths to SLVT and left
one path at -0.5 ps: lane 2's mul_s2_result[9] to [41], every cell already SLVT, launched
at 318.8 ps and captured at 266.2 ps. The ECO now has a last step for such a path: the
clock buffer that drives the failing register goes from SLVT to LVT, so that the
register is clocked later, and the swap is kept only if the worst setup at SS improves
and hold at FF stays at its target (8635378). From its log::

    setup round 1: 12 paths, 112 cells to SLVT, WNS -0.5 ps
    setup round 2: 1 paths, 0 cells to SLVT, WNS -0.5 ps
    hold round 1: 3 register inputs under the target, 3 cells one flavour slower, hold WNS 1.6 ps, setup WNS -0.5 ps
      clkbuf_leaf_11_u_engine.u_lane_array.g_lane[2].u_lane.g_accumulator[0].u_clock_gate.clk_regs to LVT: setup -0.5 to 2.4 ps, hold 1.6 to 1.6 ps
    clock leaf round 1: 1 paths, 1 leaf buffers to LVT, WNS 2.4 ps
    hold at FF, one corner: WNS 1.3 ps, target 3.0 ps
    hold round 1: 3 register inputs under the target, 3 cells one flavour slower, hold WNS 3.8 ps

The final stage then read setup +2.4 ps at SS and hold +5.1 ps at FF (flow's session),
clk at SS mean 276.1 ps and latest 328.1 ps, utilization 53.64%, 8,045 SLVT cells of
96,536 (8.3%), and every stage in band (mul_s2 +3.5 ps, rsqrt_s2 +8.7 ps).

Sign-off
--------

``signoff run signoff/auburn_pte.toml -j 6 --record --out build/signoff/full`` on CPUs
0 to 6 and ``signoff run signoff/auburn_pte.toml --release -j 6 --out
build/signoff/release`` on CPUs 7 to 13 ran side by side on the final database, 50 and
51 min::

    PASS  slack        36 of 36 items passed, 949 s
    PASS  power        4 of 4 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 2744 s
    PASS  rtl          7 of 7 items passed, 2990 s
    PASS  mutants      2 of 2 items passed, 3042 s
    SIGNOFF PASS auburn_pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

    (--release)
    PASS  rtl          7 of 7 items passed, 3055 s
    PASS  mutants      2 of 2 items passed, 3065 s
    SIGNOFF PASS auburn_pte: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults

=================================== ================== ================== ==================
Figure (sign-off)                   Release 1.1 (28)   Release 1.2 (32)   Release 1.2 (33)
=================================== ================== ================== ==================
power_mw                            96.37              82.20              82.70
clock network                       26.95 [a]          18.94              19.24
sequential                          22.96 [a]          16.25              16.34
workload_energy_nj                  4,598.6 [b]        3,923.0            3,946.5
setup at SS                         +2.2 ps            +5.9 ps            +2.4 ps
setup at TT, FF                     +132.0, +187.5 ps  +152.4, +207.1 ps  +136.1, +187.6 ps
hold at SS, TT, FF (both modes)     +26.2, +14.7, +1.9 +22.5, +10.7, +1.6 +25.6, +14.7, +3.8
IR drop                             1.78%              1.21% (8.5 mV)     1.59% (11.1 mV)
clock-pin slew at TT                47.4 ps            39.8 ps            57.3 ps
die area                            38,323 um2         37,294 um2         37,294 um2
synthesis cells (sign-off count)    104,755 [c]        91,816             91,963
=================================== ================== ================== ==================

[a] clock tree buffers and inverters, and flops, summed by kind of cell over run 28's
instance table (runs/30). [b] release 1.1's power estimate of run 30, read the same way.
[c] release 1.0's synthesis, which release 1.1 kept.

The rtl check proved 16,706 of 16,746 registers' next states, clocks and resets of all
16,273 flops, all 71 outputs and 450 macro inputs, and found no difference in 64 random
runs of 20,000 cycles on the other 40 points, the expander's half_mask and sticky_mask
and the solver's local_wait[2]. At the release bars it passed the same way, where run
32's failed its register item. The mutants are those of run 32 (28 of 30, 17 of 20, the
same survivors). The thinnest margins are setup at SS, +2.4 ps from lane 5's
mul_s2_result[3] into the adder tree's tree_s1_sum[2][13], and hold at FF, +3.8 ps from
cap_data[13] into u_capture.skid_data[1][13]. The clock-pin slew at TT rose to 57.3 ps
(u_engine.factor_ram_wdata[94]/CLK, limit 60 ps; the command judges the register clock
pins), and IR drop to 1.59% at clkload70 (59.7, 41.9 um); both pass. runs/signoff.csv holds this run's
figures.

Own checks
----------

``make -k own-checks SIM_CPU=12-13 LAYOUT_CPU=14`` on the final database, beside the
sign-off runs and after them:

============================== ===================================================================
Check                          Result
============================== ===================================================================
scan shift                     PASS: 16,258 scan flops, 8 chains (7 of 2,277 or 2,278, one of 315),
                               17,058 bits compared, none wrong
four-state                     PASS on the RTL and the final netlist
utilization, die, pins         PASS: 53.64%, 157.68 x 236.52 um, 0 misplaced pins
SLVT, lane sinks               PASS: 8.33% (8,045 cells), most 24 sinks (10,564 registers)
insertion of clk, latest       PASS: 328.1 ps at SS (mean 276.1 ps), 262.0 ps at TT, 228.1 ps at FF
stage band at SS               PASS: mul_s1 32.5, mul_s2 3.5, rsqrt_s1 35.7, rsqrt_s2 8.7,
                               rsqrt_s3 28.6, rsqrt_s4 73.4 ps, band 0 to 177.6 ps
clock slew of the layout       FAIL at TT, both modes: u_factor_ram_hi.u_macro/clk 66.0 ps
checks (clock pins at TT)      (limit 60 ps); register pins 57.3 ps at worst
clock-pin slew, every corner   FAIL at SS, TT and FF: 9, 5 and 2 tree pins over 60 ps; judged
                               pins over: at SS factor_ram_wdata[94]/CLK 61.9 ps and the SRAM
                               pin 68.8 ps, at TT the SRAM pin 66.0 ps, at FF the SRAM pin
                               64.6 ps
============================== ===================================================================

Every must-fail companion failed on its bad input, as it should (scan shift, four-state,
layout checks, stage balance, lane sinks, and the clock pin slew check on both of its bad inputs).

Both judged misses hang on one leaf. The SRAM's clock pin shares the leaf buffer
clkbuf_leaf_199_clk_root_net_regs (BUFx24, SLVT) with one register, factor_ram_wdata[94],
60 um away: the buffer's output edge is 13.0 ps, and the two pins read 66.0 and 57.3 ps
at TT at the ends of the wire. The worst pins that the check reports and does not judge
are on lane 2's lane gate net: the gate drives three BUFx24 inputs, two of them the
original and the twin of a buffer that the split step at global routing cut in two
(clk_split2), far apart, and the gate's output reads 108.6 ps at SS and the buffer inputs
up to 117.6 ps. The routed ECO swaps flavours only, and every cell on these nets
is SLVT already, so neither can be mended without moving cells and wires. Run 32's tree
passed both checks.

Hand-off
--------

``make handoff-views`` and ``make handoff-strips`` on CPU 14 wrote every view (GDS, LEF
abstract, netlists, Liberty and SPEF at SS, TT and FF, SDC of both modes, timing reports)
and the strip check passed, and failed on the shrunk abstract as it should. From the
port reports: hold at FF thinnest on cap_data[13] (+3.8 ps), cap_data[40] (+4.1 ps) and
cap_last (+6.6 ps), scan_in[7] +32.6 ps; setup at SS thinnest on tap_ready (+28.4 ps, an
input) and tap_valid (+40.4 ps, an output). Mean arrivals at the register clock pins:
clk 276.1, 220.8 and 192.4 ps and mgmt_clk 169.3, 136.3 and 119.5 ps at SS, TT and FF
(the integration notes give them beside releases 1.0 and 1.1).

Power
-----

``make -f flow/Makefile -f flow/power.mk power-estimate power-idle
STAGE_DB=build/flow/final.odb SPEF=build/flow/final.spef POWER_BUILD=build/power_final33
POWER_CPUS=8-11 POWER_THREADS=4`` read the workload run and the idle stretch of 2,000 clk
cycles on the final database (TT, routed parasitics), 24 min:

================================ ================== ==================
Figure                           Workload           Idle
================================ ================== ==================
total with the SRAM estimate     82.66 mW           55.85 mW
Liberty only                     64.66 mW           37.85 mW
clock network                    19.24 mW           10.68 mW
flops                            16.34 mW           8.03 mW
SRAMs, Liberty                   18.95 mW           18.95 mW
other cells                      10.13 mW           0.20 mW
energy with the SRAM estimate    3,944.5 nJ         99.2 nJ (1,776 ns)
================================ ================== ==================

Without the SRAMs, whose views charge access energy on every edge, the idle stretch
draws 18.9 mW, as in run 32. The sign-off figure of the workload rose by 0.5 mW from
run 32's (82.70 against 82.20 mW), of which the clock network 0.30 mW and the flops
0.09 mW.

Open
----

- The clock slew at u_factor_ram_hi's clock pin (66.0 ps at TT, 68.8 ps at SS) and at
  factor_ram_wdata[94]'s at SS (61.9 ps) break the 60 ps limit of the project's own
  clock slew checks, so ``make signoff`` fails on them although the sign-off command
  passes; release 1.2 is therefore not released. The next build wants the SRAM clock
  pins hung on a leaf of their own near the pin, and the split step kept from cutting a
  buffer that a clock gate drives.
- The buffer and gate inputs over 60 ps (lane 2's gate net, up to 117.6 ps at SS, and
  the history gate's, 78.8 ps) are reported by the clock-pin slew check and not judged,
  as in run 32.
- Setup at SS is +2.4 ps and hold at FF +3.8 ps: thin margins, met at sign-off.
- Run 33 was built by the stages of ``make signoff`` from an empty build folder, but not
  by one ``make signoff`` call: global routing ran three times and the routed ECO twice
  while grt.tcl and eco.tcl were mended, each time over the kept earlier stages, so
  every stage of the final database ran with the scripts as committed; the sign-off
  runs, own checks and hand-off were started by hand.
