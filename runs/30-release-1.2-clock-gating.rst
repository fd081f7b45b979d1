30 Release 1.2: clock gating of the lane storage
================================================

Release 1.1 drew 96.37 mW on the workload run (run 28), and release 1.2 must draw at
most 86.7 mW with every other target unchanged. This run chose the register groups from
run 28's power by instance, gated them, sized the outline again from the gated
synthesis, and built the block by ``make signoff`` from an empty build folder.

Power breakdown of release 1.1
------------------------------

Run 28's sign-off run wrote the power of every instance (power/instances.tsv, TT, the
workload's activity from a gate-level simulation). Summed by kind of cell and, for the
flops, by unit and register group (Liberty power only, so the 18.00 mW SRAM estimate is
not in it):

================================================ ======== ===========
Kind                                             Cells    Power (mW)
================================================ ======== ===========
clock tree buffers and inverters (1,028 BUFx24)  3,131    26.95
flops (SDFHx1, SDFHx2, SDFHx4, DFFHQNx1)         16,102   22.96
SRAM macros, Liberty                             6        18.97
XNOR, XOR and MAJ cells (multipliers, adders)    9,739    2.98
AO21x1, the hold multiplexers among them         21,184   1.28
clock gates                                      12       0.06
other logic and buffers                          57,588   5.17
all, fill and taps included                      667,432  78.37
================================================ ======== ===========

The sums were taken with awk over the instance table, by cell name and, for the tree,
by the instance names that the tree builder and the slew repair give (clkbuf, clkload,
wire, split and the two root buffers). The leaf buffers of the tree dominate: 470 BUFx24 leaves of the lanes' trees drew
11.23 mW and 286 leaves of the free-running tree 7.77 mW. The eight lanes' flops drew
13.61 mW of the flops' 22.96 mW, 1.46 uW each, so the lane clock ran in nearly every
cycle of the workload. The lane storage alone, which holds through feedback
multiplexers, took 7.47 mW of flop power:

=============================== ====== ===========
Lane register group (8 lanes)   Flops  Power (mW)
=============================== ====== ===========
solution (register file)        2,560  3.10
accumulator                     1,680  2.21
narrowed                        920    1.16
scaled                          800    1.01
mul_s2_result                   344    0.98
operand_digits                  302    0.78
mul_s1_sum, _addend, _carry     976    1.74
operand_a                       168    0.57
other lane registers            1,543  2.07
=============================== ====== ===========

Outside the lanes, the broadcast copies (1,111 flops) drew 1.63 mW, the correlation
front 1.64 mW, the solver 1.36 mW, the back accumulator 1.21 mW and the row operands
0.96 mW. The hold multiplexers themselves draw little. A gated group saves its flops'
clock-pin power and the leaf buffers that clock them, both in every cycle that it is
not written. The lane storage is written in a small share of the cycles (one accumulator
slot at most per cycle, one register file entry at most), so it was chosen first, with
the lanes' reciprocal copies, whose enable is already a register. The row operand file
was built and passed the function checks but was left out, because its 32 gates on the
free-running clock pushed the bench's simulation time from 36.4 s to 38.8 s of the
40 s that the sign-off command advises. The pipeline registers of the lane are loaded
in most cycles in which the lane runs.

RTL and synthesis
-----------------

Each lane's storage loads behind 32 gates of its own below the lane gate, and each
lane's reciprocal copy behind one on recip_load (Auburn-PTE engine, Storage clock
gates). The function checks on the gated RTL (49e6f6c) pass: bench 16 of 16 items with
bench_cycles 53,252 as in release 1.1, coverage 99.76% and 99.10%, mutants 28 of 30 and
17 of 20, the engine, rsqrt and control unit benches, and ``make formal`` with the new
proof of mutant 104 (Auburn-PTE verification, Release 1.2). Mutant 92 has no passing
proof.

============================ ============== ==============
Synthesis                    Release 1.1    Release 1.2
============================ ============== ==============
cells                        104,943        91,822
flops                        15,210         15,338
clock gates                  12             276
AO21x1                       21,434         16,078
area                         13,169 um2     12,091 um2
============================ ============== ==============

Outline
-------

The first build (attempt 1) used a die of 155.52 x 233.28 um, sized with release 1.0's
growth factor of 8.1%, for 53.77% expected. After the clock tree it stood at 54.99%,
with 3,698 hold buffers (release 1.0: 2,223) and setup at -15.5 ps, too close to the
band's upper edge for what routing adds. It was stopped there. The growth to the tree
was 11.2%, and the die became 157.68 x 236.52 um (37,294 um2) with that factor, for
53.41% expected. The die area lies inside the specification's 37,000 to 38,400 um2, so
the die area goal stays as locked.

Build
-----

``make signoff`` was started from an empty build folder at 9b97ec7's settings
(attempt 2), with the flow's stages pinned to CPUs 7 to 14 at their eight threads while
release 1.1's clean build of run 29 held CPUs 0 to 7. The mode reports of the clock tree
step were written before flow/mode_reports.tcl was changed to read the shift
constraints with scan_en free; every later stage's reports use the new script.

========== ============ ============ =========== ============ ==========================
Stage      Setup SS     TNS          Hold FF     Utilization  clk at SS, mean and latest
========== ============ ============ =========== ============ ==========================
detail     -122.7 ps    -1,569 ps    +13.8 [a]   n/a          ideal
cts        -10.1 ps     -51 ps       +4.3 ps     53.49%       311.7 ps, 365.0 ps
grt        -16.2 ps     -337 ps      +5.7 ps     53.76%       317.5 ps, 377.2 ps
========== ============ ============ =========== ============ ==========================

[a] at SS with ideal clocks, before the tree.

Global routing left no overflow (M2 41%, M3 42% of their capacity). The clock tree
step placed every one of the 276 gates at the centre of its loads and raised the 256
gates below the lane gates one stage; repair then put in 3,708 hold buffers for 3,574
endpoints. The worst setup paths at global routing run from the lanes' mul_s2_result
into the adder tree (-16.2 ps), launched at 374.9 ps and captured at 269.7 ps at SS:
the adder tree's registers sit on the free-running tree, which reaches them about 100
ps before the lanes' registers. The stage band of the lanes' multiplier is missed at
global routing too (mul_s1 -7.0 ps, mul_s2 -0.5 ps, against a band of 0 to 177.6 ps).

The latest register's insertion at global routing, 377.2 ps at SS on the placement
estimate, is above the layout check's 350 ps. Release 1.0 went from 344.1 ps at global
routing to 318.7 ps routed, about 25 ps less, which would leave release 1.2 near the
limit. The latest registers are the lanes' own, such as lane 4's mul_s2_result at
374.9 ps. Walking lane 4's tree on both global-routing databases (placement
parasitics, SS) shows where the time goes: the lane gate's clock pin is reached at
225.0 ps in release 1.2 against 181.9 ps in release 1.0, and below it the lane tree
has the same four buffer levels in both. The clock tree step now moves the lane gates
too, to the centre of their loads (69.6, 83.2 um for lane 4, against 53.9, 139.9 um
where placement had left it in release 1.0), and the free-running tree then reaches
them at its leaf level. A trial on the first gated netlist's placement (the 155.52 x
233.28 um die) refuted the obvious remedy: with the lane gates left where placement put
them and every other step the same, the tree came out later, not earlier (clk at SS
306.6 ps mean and 366.1 ps latest against 298.0 and 358.1 ps, setup -43.7 against
-20.4 ps, 3,014 hold buffers against 2,771). The lane gates' late arrival is therefore
not explained by their position alone, and the next build needs the tree to start the
lane branches earlier by another means, such as raising the lane gates up the
free-running tree as the gates below them are raised.

Power before routing
--------------------

flow/power.mk (``make -f flow/Makefile -f flow/power.mk power-estimate``) simulated the
workload run on each netlist at gate level and read the whole run's activity at TT with
placement parasitics. On release 1.1's routed block with its SPEF it reads 78.197 mW from
Liberty against the sign-off run's 78.367 mW, with the clock network equal.

================================ ================== ==================
Figure                           Release 1.1        Release 1.2
                                 (5_flavour.odb)    (8_grt.odb)
================================ ================== ==================
total with the SRAM estimate     96.36 mW           83.47 mW
Liberty only                     78.36 mW           65.47 mW
clock network (buffers, gates)   26.42 mW           20.30 mW
flops                            22.84 mW           16.23 mW
SRAMs, Liberty                   18.95 mW           18.95 mW
other cells                      10.16 mW           10.00 mW
leakage                          1.05 mW            1.16 mW
workload cycles                  53,252             53,252
workload energy with the         4,598.6 nJ         3,983.4 nJ
SRAM estimate
================================ ================== ==================

================================ ================== ==================
Group                            Release 1.1        Release 1.2
================================ ================== ==================
lane storage flops               7.59 mW (6,120)    1.18 mW (6,240)
other lane flops                 5.92 mW (3,173)    5.83 mW (3,076)
flops outside the lanes          9.33 mW (6,809)    9.22 mW (6,900)
clock buffers and inverters      26.34 mW (1,520)   20.04 mW (2,285)
clock gates                      0.08 mW (12)       0.26 mW (276)
================================ ================== ==================

The groups are taken by instance name from the estimate's instance tables. The lane
storage includes its enable registers in release 1.2 and the scale result in both. The
gates took 6.4 mW off the lane storage's flops and 6.3 mW off the tree, and cost 0.2 mW
in the gates themselves. The estimate at global routing is 3.2 mW under the goal of
86.7 mW. The power of a stretch with no job running was not read, because the estimate
reads the whole run only.

Not done
--------

Detailed routing converged at the end of this session: 3,487 markers after the first
optimization pass, 2,287, 40 and then 0 after the fourth (release 1.0: 3,373, 2,109, 39,
0), and 9_route.odb was written about 2 h 32 min after global routing, slowed by the
continuous integration and a clock tree trial beside it. The routed timing was not
read. The final database, the sign-off run (``--record`` and ``--release``), the project's own checks,
``make handoff`` with release 1.2's port tables and mean arrivals, the layout picture
and the power of an idle stretch are not there yet. tb/pending stays the locked list.
Mutant 92's proof is undecided.
