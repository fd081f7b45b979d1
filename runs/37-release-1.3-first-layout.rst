37 Release 1.3: first layout, with the register port mend
=========================================================

The first layout of the gated RTL of release 1.3, with the register port's mend for a
core reset (7b7a3af, 1a43312) and the tree step for the clock gates (655b21b, 1b558ae).
One ``make signoff`` in a clean clone of 3abb859 with an empty build folder, at the
pinned thread counts (synthesis and placement eight threads on CPUs 0 to 7, detailed
routing twelve on CPUs 0 to 11), started at 22:03::

    git clone /work/main r39 && cd r39
    ln -s <empty folder> build
    make signoff

Synthesis to global routing ran as in run 36. Detailed routing took 3 h 41 min
(peak 37.7 GB), against 2 h 8 min in run 36, with nothing else on its CPUs after the
continuous integration ended at 22:35; its violations went 28,219, 3,772, 2,477, 57, 3,
3 and 0. To end within the session, ``make signoff`` was stopped at 03:12, once its
flow stages (final, views, picture, mode reports) had ended and its sign-off step had
begun, and that step's two parts were started by hand in the same clone, side by side:
``signoff run signoff/auburn_pte.toml -j 7 --record --out build/signoff/full`` and
``make -k own-checks BUILD=build/flow``, with ``signoff run signoff/auburn_pte.toml
--release -j 6 --out build/signoff/release`` a minute later. They are the commands that
``make signoff-checks`` runs, one after the other.

================================ ========== ==================================
Stage                            Ended      Time
================================ ========== ==================================
synthesis to detailed placement  22:16      12 min
tree and tree repair             22:33      17 min
global routing                   22:54      21 min
detailed routing, extraction     02:45      3 h 51 min
routed ECO and final             02:56      11 min
views, picture, mode reports     03:12      16 min
================================ ========== ==================================

Trials before this run
----------------------

Two trials on other build folders judged the tree step at global routing; their build
folders were lost with the machine, and their figures are those their reports printed:

- The gated RTL before the mend (e7ce225) with the tree step of 655b21b: setup -48.4 ps
  at SS at global routing. The worst paths ran from the lanes' mul_s2_result into the
  adder tree's tree_s1_sum: the tree step had moved the adder tree's idle gate up to the
  free-running registers' mean arrival (about 255 ps at SS, now that only some 440
  registers run free), so the adder tree was clocked at about 259 ps and the lane
  registers that feed it, at the foot of the lane gates' trees, at 320 to 335 ps.
- The first mend (7b7a3af) with the adder tree's gate left at its leaf (1b558ae): setup
  -37.1 to -7.5 ps at SS after the tree, -17.7 ps at global routing, latest clk register
  343.1 ps at SS.

A release run of 1a43312 (the same flow files as 3abb859) was cut off by the machine's
stop after detailed routing; its figures up to detailed routing are this run's.

Layout
------

======================== ============== ============= ============= ====================
Figure                   Tree           Global route  Routed        Final (after the ECO)
======================== ============== ============= ============= ====================
setup WNS at SS          -2.8 ps        -18.0 ps      -28.4 ps      -9.0 ps (TNS -10.4)
hold WNS at FF           +5.8 ps        +9.6 ps       -11.9 ps      -8.7 ps (TNS -47.8)
hold WNS at SS           +16.2 ps       +26.7 ps                    +24.4 ps
clk latency at SS        mean 289.0,    mean 299.0,                 mean 277.4,
                         latest 332.0   latest 346.1                latest 324.7 ps
clk latency at FF                       latest 257.5                latest 241.4 ps
mgmt_clk latency at SS                  mean 136.6                  mean 113.7 ps
overflow                                0
SLVT cells                              9,842 of                    9,884 of 97,903
                                        97,903                      (10.1%)
utilization                             54.33%                      54.33%
======================== ============== ============= ============= ====================

The tree and routed figures are from flow/reports.tcl (tree and global route with
placement parasitics, routed and final with the extracted SPEF); the functional mode
reports with the sign-off constraints give the same final WNS, setup +112.4 ps at TT and
+163.9 ps at FF, hold +10.9 ps at TT, and in shift mode setup +1,463.0 ps at SS and the
same hold. Synthesis gave 92,574 cells and 15,579 flops.

Detailed routing lost 10.4 ps of setup and 21.5 ps of hold at FF against global routing.
The routed ECO (flow/eco.tcl) gave::

    routed database: setup WNS -28.4 ps at SS, hold WNS -11.9 ps at FF
    setup round 1: 29 paths, 43 cells to SLVT, WNS -13.2 ps
    hold round 1: 65 register inputs under the target, 65 cells one flavour slower, hold WNS -8.7 ps
    clock leaf round 1: 4 paths, 1 leaf buffers to LVT, WNS -9.0 ps
    flavour ECO: 43 cells to SLVT for setup, 0 for slew, 65 cells slower, 1 clock leaves to LVT;
      setup -28.4 to -9.0 ps at SS, hold -11.9 to -8.7 ps at FF
    hold ECO at FF: 6 cells slower, hold -8.7 to -8.7 ps, setup at FF 163.2 ps

What is left:

- Setup at SS, three endpoints of the rsqrt unit's second stage (rsqrt_s2, below the
  stage band): rsqrt_s1_normalized[39] through 15 cells into rsqrt_s2_cube[4] (-9.0
  ps), rsqrt_s2_triple[2] (-1.2 ps) and rsqrt_s2_triple[1] (-0.2 ps). The launch
  register is clocked at 284.7 ps and the capture register at 244.5 ps (33.8 ps of
  reconvergence pessimism removed), both behind the rsqrt unit's idle gate. At global
  routing this stage read +0.7 ps; the worst path then was a lane's mul_s2_result
  (-18.0 ps), which the routed ECO brought to +9.3 ps.
- Hold at FF, in both modes, nine SRAM write data pins: u_factor_ram_lo's wd_in[5],
  [6], [7], [0], [8], [9] and [4] (-8.7, -8.1, -7.1, -6.4, -6.3, -6.0 and -3.3 ps) and
  u_factor_ram_hi's wd_in[20] and [14] (-1.3 and -0.8 ps). At the worst,
  factor_ram_wdata[5] drives wd_in[5] through one INVx1 (58.1 ps of data path), while
  the SRAM clock pin is reached at 206.3 ps and the register at 191.7 ps, against the
  SRAM's hold time of 50 ps. The ECO's hold rounds found no cell left to slow on these
  paths. The tree step's hold repair, with placement parasitics, had left them met.

The routed ECO swaps flavours only. Closing both needs hold buffers before those pins
on the routed database with an incremental route, and setup margin on rsqrt_s2 before
routing (or a leaf moved on the routed database); neither was run in this session.

Sign-off
--------

``signoff run signoff/auburn_pte.toml -j 7 --record --out build/signoff/full``, 03:12 to
04:26::

    SIGNOFF FAIL auburn_pte (not signed off): 25 passed; failed: rtl, slack, clocks; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup -8.961 ps at SS (3 of 33,646 endpoints, rsqrt_s2 as above), hold
  -8.704 ps at FF in both modes (9 endpoints, the SRAM write data pins above). Setup
  +111.6 ps at TT and +163.2 ps at FF, hold +24.4 ps at SS and +10.9 ps at TT, shift
  mode setup +1,463.0 ps at SS.
- clocks: port skew of clk 68.8 ps at SS against at most 44.4 ps (40 of 225 port
  registers over at TT, 8 at FF, 146 at SS): u_capture.skid_last[1] is clocked at
  208.7 ps against the mean of 277.4 ps. The capture link's skid registers sit on the
  free-running part of the tree near the clk pin, while the tree step moved the gated
  branches' gates up to balance the mean arrival, which the port budget counts from.
- rtl: 6,111 of 16,452 registers' next states differ from the RTL, every difference
  through registers without a partner: 105 lane registers of the RTL (accumulator_write,
  narrowed_write and scaled_write of every lane, the write enables that the lane storage
  gates load from) match none of the final netlist, which lists 105 registers under the
  same names as its own; and bits 16 to 31 of u_status_cdc.final_status, which nothing
  reads, are in the final netlist only. The check's note says to keep such registers'
  names or list them as retimed. Why the lane enables do not pair was not investigated
  in this run; release 1.2, without these registers, passed the check.
- Passed with figures: power 70.75 mW on the workload run (goal 86.7 mW; release 1.2
  82.74 mW), workload energy 3,376.6 nJ, IR drop 1.48% (10.4 mV), DRC, LVS and routing
  clean (0 router markers), bench 16 of 16 and gatesim 24 of 24, coverage 99.93% of
  lines and 99.17% of branches, mutants 90% and 85%, clock slew 38.1 ps at TT,
  equivalence of the final netlist with the synthesis, crossings 9 of 9 (with the core
  state copy's qualified crossing).

The record step wrote runs/signoff.csv with this run's 19 figures (setup_slack_ns
-0.008961, hold_slack_ns -0.008704, power_mw 70.7544, synth_cells 92,568,
wire_length_um 601,709), although the run did not pass.

``signoff run signoff/auburn_pte.toml --release -j 6 --out build/signoff/release``, from
03:13, side by side, ended at 04:35 with the same three failures and the same items::

    SIGNOFF FAIL auburn_pte (not signed off): 26 passed; failed: rtl, slack, clocks; not
    applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make -k own-checks BUILD=build/flow``, from 03:12:

============================== ===================================================================
Check                          Result
============================== ===================================================================
scan shift                     PASS: 16,466 scan flops, 8 chains, 17,266 bits compared, none wrong
four-state                     PASS on the RTL and the final netlist
utilization, die, pins         PASS: 54.33%, 157.68 x 236.52 um, 0 misplaced pins
SLVT, lane sinks               PASS: 10.10% (9,884 cells), most 24 sinks (10,587 registers)
insertion of clk, latest       PASS: 324.7 ps at SS (mean 277.4 ps), 268.8 ps at TT, 241.4 ps at FF
stage band at SS               FAIL: rsqrt_s2 -9.0 ps below the band of 0 to 177.6 ps; mul_s1
                               30.4, mul_s2 9.3, rsqrt_s1 41.7, rsqrt_s3 26.4, rsqrt_s4 79.1 ps
                               (layout-checks and stage-balance)
clock slew of the layout       PASS at TT, both modes: no clock pin over 60 ps; register pins
checks                         38.1 ps at worst
clock-pin slew, every corner   PASS: no register or SRAM clock pin over 60 ps at SS, TT or FF;
                               buffer and gate inputs over 60 ps, reported and not judged: 12
                               at SS, 10 at TT and FF, worst 88.4 ps at FF at clk_root/A
clock edges                    PASS: 18 unit gates, 282 other gates, 6 SRAM clock pins, no edge
                               in the quiet or streaming stretch of 2,000 cycles
late read, final settled       PASS: each must-fail tripped its assertion, the run without the
                               fault passed
idle power                     not judged: the estimate on the final database was still in the
                               workload's gate-level simulation at 04:49, when the session's
                               time ran out, and was stopped
============================== ===================================================================

Every must-fail companion that had ended failed on its bad input, as it should;
idle-power-fails did not run. ``make -k own-checks`` therefore did not pass: the stage
band failed, and the idle power judgement did not end.

Idle power
----------

Before this run, the power estimate of flow/power.mk on the global-routed database of
the cut-off release run of 1a43312 (whose global routing gave this run's figures), at TT
from Liberty with placement parasitics and without the fixed SRAM estimate:

========================== ========= ========= =========
Figure (mW)                Workload  Quiet     Streaming
========================== ========= ========= =========
total with SRAM bus pins   52.90     4.650     5.011
goal                                 5.0       8.0
release 1.2 (run 36)       65.71     37.89     39.32
========================== ========= ========= =========

The quiet stretch split into clock network 2.864, flops 0.794, SRAM leakage 0.773 and
other cells 0.218 mW; the workload energy was 2,524.6 nJ. The quiet margin is thin
(0.35 mW), and these figures are not the routed block's.

The estimate on this run's final database and SPEF (``make idle-power``) did not end in
this run, so the idle goals of 5.0 and 8.0 mW are not judged on the routed block.
