31 Release 1.2: lane gates balanced on the free-running tree
=============================================================

Run 30 built release 1.2 through detailed routing, but its tree clocked the lanes'
registers about 100 ps after the free-running ones, and the latest clk register read
377.2 ps at SS at global routing against the 350 ps limit. The build folder of run 30
was lost with the machine, so this run rebuilt the block from an empty build folder
with one change to the clock tree step.

Cause and fix
-------------

The lane gates are sinks of the free-running tree and are reached at its leaf level.
Below each of them come the lane's own tree of four buffer levels and the storage gates,
so the lane registers start where the free-running registers end. The tree step now
measures, after the SRAM clock pins are hung on the tree, the mean arrival of the
free-running clk registers and of each lane's registers (placement parasitics, SS), and
moves each lane gate's clock pin up its own branch of the free-running tree to the net
whose arrival brings its registers' mean closest to the free-running mean. From the
tree step's log::

    free-running clk registers: 5596, mean arrival 298.9 ps at SS
    ...g_lane\[4\].u_lane.u_clock_gate.u_icg: registers 1164, 84.3 ps behind the
       free-running mean, moved to clknet_0_clk_root_net
    ...g_lane\[7\].u_lane.u_clock_gate.u_icg: registers 1164, 52.0 ps behind the
       free-running mean, moved to clknet_1_1__leaf_clk_root_net

Six lane gates went to the first level below the root buffer and two to the second.
Even there the lanes' registers stayed 3 to 51 ps behind the free-running mean before
repair, because the lane tree below the gate is deeper than the free-running tree. The
storage gates stay raised one stage of their lane's tree as in run 30.

========== ============ =========== =========== ============ ==============================
Stage      Run          Setup SS    Hold FF     Utilization  clk at SS, mean and latest
========== ============ =========== =========== ============ ==============================
cts        30           -10.1 ps    +4.3 ps     53.49%       311.7 ps, 365.0 ps
cts        31           -7.9 ps     +5.6 ps     53.37%       297.3 ps, 336.5 ps
grt        30           -16.2 ps    +5.7 ps     53.76%       317.5 ps, 377.2 ps
grt        31           -4.3 ps     +7.8 ps     53.65%       299.2 ps, 333.4 ps
========== ============ =========== =========== ============ ==============================

Hold repair at the tree step put in 3,209 buffers (run 30: 3,708), since the paths from
the free-running registers into the lanes no longer meet a capture clock 100 ps late.
Global routing left no overflow (M2 41.1%, M3 42.0%). The synthesis, the placement and
the detailed placement before the tree equal run 30's (91,822 cells, setup -122.7 ps
with ideal clocks).

At global routing the worst setup path runs inside lane 2's multiplier, from
mul_s2_result[5] to the register copy mul_s2_result[41]_clone1, and the stage band of
the lane multiplier is still missed there (mul_s1 -4.3 ps, mul_s2 -0.9 ps against a band
of 0 to 177.6 ps).

Power before routing
--------------------

``make -f flow/Makefile -f flow/power.mk power-estimate power-idle
STAGE_DB=build/flow/8_grt.odb`` read the workload run and an idle stretch on the global
routing database (TT, placement parasitics). The idle stretch is 2,000 clk cycles after
the end of the workload record, in which no job runs, both resets are released, every
input but the clocks keeps its last value and both clocks run on.

================================ ================== ================== ==================
Figure                           Run 30 workload    Run 31 workload    Run 31 idle
================================ ================== ================== ==================
total with the SRAM estimate     83.47 mW           83.55 mW           55.97 mW
Liberty only                     65.47 mW           65.55 mW           37.97 mW
clock buffers and inverters      20.04 mW           20.10 mW           10.76 mW
clock gates                      0.26 mW            0.26 mW            0.02 mW
lane storage flops               1.18 mW            1.19 mW            0.02 mW
other lane flops                 5.83 mW            5.81 mW            0.02 mW
flops outside the lanes          9.22 mW            9.22 mW            7.99 mW
SRAMs, Liberty                   18.95 mW           18.95 mW           18.95 mW
energy with the SRAM estimate    3,983.4 nJ         3,987.3 nJ         99.4 nJ (1,776 ns)
================================ ================== ================== ==================

The tree change moved the workload estimate by 0.08 mW. With no job running, the lane
gates stop the lanes' half of the tree and every lane register, and what remains is the
free-running tree and the registers outside the lanes. The SRAM views charge their access
energy on every clock edge whatever the chip enable, so their 18.95 mW from Liberty and
the sign-off command's estimate of 3 mW each are the same in the idle stretch and are
not a measurement of the SRAMs at rest. Without them the idle stretch draws 19.0 mW.

Routing and the routed ECO
--------------------------

Detailed routing ran at twelve threads on CPUs 0 to 11 with the power estimates and a
formal proof beside it on CPUs 12 to 14. Its markers after each pass were 28,285,
3,520, 2,307, 36, 4, 4 and 0 (run 30: 3,487, 2,287, 40 and 0 from the second pass
on), in 2 h 17 min at a peak of 37.8 GB, and the stage wrote 9_route.odb 2 h 24 min
after global routing ended. The whole build from the empty folder to the stream took
3 h 15 min.

============================== =========== =========== ===========
Routed timing (flow reports)   9_route     10_eco      final
============================== =========== =========== ===========
setup, SS                      +5.8 ps     +5.8 ps     +5.8 ps
hold, FF, flow constraints     -2.7 ps     +2.6 ps
hold, FF, functional mode      +0.4 ps     +5.2 ps     +5.2 ps
hold, FF, shift mode           +0.4 ps     +5.2 ps     +5.2 ps
clk at SS, mean and latest     275.9 ps, 312.8 ps
mgmt_clk at SS, mean, latest   180.6 ps, 209.5 ps
stage band, lane multiplier    mul_s1 +6.1 ps, mul_s2 +5.8 ps, all six stages in band
============================== =========== =========== ===========

The one hold miss of the routed database was scan_in[7] into chain 7's first register,
u_regs.shadow_pivot_floor[0], at -2.7 ps at FF with the flow's constraints. The routed
ECO (flow/eco.tcl) took four cells one flavour slower and one clock gate to SLVT, and
changed no wire::

    routed database: setup WNS 5.8 ps at SS, hold WNS -2.7 ps at FF
    hold round 1: 4 register inputs under the target, 4 cells one flavour slower, hold WNS 0.9 ps, setup WNS 5.8 ps
    clock gates to SLVT: 1 of 1, hold WNS 2.6 ps, setup WNS 5.8 ps

Routing took about 22 ps off the latest arrival and 23 ps off the mean, as it did for
release 1.0.

Sign-off
--------

``signoff run signoff/auburn_pte.toml -j 7 --record --out build/signoff/full`` on the
final database (45 min, beside the own checks and the hand-off views)::

    PASS  slack        36 of 36 items passed, 756 s
    PASS  power        4 of 4 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2403 s
    FAIL  rtl          6 of 7 items passed, 2442 s
            fail random: 15 differences from the RTL in 64 random runs of 20000 cycles:
            u_engine.u_lane_array.g_lane[3].u_lane.g_accumulator[0].entry[39] in cycle 0, ...
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL auburn_pte (not signed off): 27 passed; failed: rtl; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

=================================== ================== ==================
Figure (sign-off)                   Release 1.1 (28)   Release 1.2 (31)
=================================== ================== ==================
power_mw                            96.37              83.53
clock network                       26.95 [c]          20.24
sequential                          22.96 [c]          16.25
workload_energy_nj                  4,598.6 [a]        3,986.2
setup at SS                         +2.2 ps            +5.8 ps
hold at FF, both modes              +1.9 ps            +5.2 ps
IR drop                             1.78%              1.24%
die area                            38,323 um2         37,294 um2
synthesis cells                     104,755 [b]        91,816
=================================== ================== ==================

[a] release 1.1's power estimate of run 30, read the same way. [b] release 1.0's
synthesis, which release 1.1 kept. [c] clock tree buffers and inverters, and flops,
summed by kind of cell over run 28's instance table (runs/30), not the sign-off
command's own groups.

The rtl item's register proof passed (16,716 of 16,756 registers' next states equal to
the RTL, the 40 others the expander bits that rest on random runs as in release 1.0),
and so did the outputs, clocks, resets and macro inputs. The random runs then found the
15 registers entry[39] to entry[41] of lane 3's five accumulator slots different from
the RTL in cycle 0, and nowhere later. Their next states are among the proved ones, so
the difference comes from the start state of something that feeds them, and lane 3's
sum bits 39 to 41 are the only place where it shows. In lane 3 the copy of
mul_s2_result[41] that the clone step made (mul_s2_result[41]_clone1, with the same D
and clock) feeds the accumulator slots' merge logic, while in lane 2 it feeds only the
scaled values' sign bits. How the random runs start such a copy was not traced, and the
equiv check, which compares the same netlist with the synthesis, passed. The item is
listed in tb/pending with this figure.

A second draw (``signoff run --only rtl --seed 2``, 9 min, with the pending row in
place) gave 45 differences, again all in cycle 0 and all on bits 39 to 41 of accumulator
slots, now in lane 2 and further lanes::

    OPEN  rtl          6 of 7 items passed, 517 s
            fail random: 45 differences from the RTL in 64 random runs of 20000 cycles:
            u_engine.u_lane_array.g_lane[2].u_lane.g_accumulator[0].entry[39] in cycle 0, ...

The difference thus follows the draw, never outlives the first cycle, and falls only on
registers whose next states are proved. This points at the start states that the random
runs give to registers that the netlist has and the RTL lacks, but that was not shown,
so the row in tb/pending does not blame the tool.

Own checks
----------

``make -k own-checks`` on the same database (37 min): scan shift (16,212 flops, 8
chains, 17,012 bits, none wrong), four-state on the RTL and the final netlist, layout
checks (utilization 53.65%, SLVT 9.16%, insertion, stages), stage balance and lane sinks
passed, and each of their must-fail runs failed as it should. The clock-pin slew check
failed at every corner::

    FAIL clock_pin_slew TT 20680 clock tree pins, 14 over 60 ps (4 buffer, 10 gate, 0 register,
      0 sram), worst 123.7 ps at wire2825_split1/A; ports clk 13.6 ps, mgmt_clk 44.7 ps;
      judged on register sram: tree nets without parasitics: 64

No judged pin is over the limit (register clock pins 37.3 ps at worst at TT). The 64
nets are the outputs of leaf buffers of the lane trees, eight in each lane, that drive
nothing: their loads were all storage gates, and the tree step raised every one of them
to the net above. A net with no load has no wire and no parasitics. Because the bad
input of its must-fail run adds one unannotated net to these 64, that run failed too
("passed a SPEF without the mgmt_clk net"). The buffers cost area and clock power
without a load. The tree step now removes them (flow/cts.tcl after dc74e0e), which on
this placement took out all 64 and changed no timing at the tree step or at global
routing; that change was not routed.

Hand-off
--------

``make handoff`` wrote release 1.2's views from build/flow. The mean clock arrivals and
the port hold at FF beside release 1.1's are in the integration notes. At FF the
thinnest port hold is scan_in[7] at +5.6 ps (release 1.1: +21.3 ps) and cap_last at
+8.5 ps (+1.9 ps); the worst port setup at SS is tap_ready at +56.1 ps.

Not done or not met
-------------------

- SIGNOFF PASS: not reached. The rtl check fails on its random runs (above), and the
  item is in tb/pending. The sign-off run was not repeated with the pending list, and
  ``signoff run --release`` was not run.
- The clock-pin slew own check fails on the 64 unloaded leaf buffers of this database.
  The flow's fix is in the tree step, and the block was not routed again with it.
- The mainline's tree step (dc74e0e) no longer builds this database; run 31 is the build
  of a1c4ed7's flow with 6205ac6's power scripts.
- Release 1.1's full port tables and its TT and mgmt_clk arrivals were not written
  again, because its build folder was lost with the machine.
