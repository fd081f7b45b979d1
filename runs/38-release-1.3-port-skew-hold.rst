38 Release 1.3: port skew, SRAM hold and setup margin
=====================================================

Run 37 signed off release 1.3's RTL with SIGNOFF FAIL on slack (setup -9.0 ps at SS on
rsqrt_s2, hold -8.7 ps at FF on nine SRAM write data pins) and clocks (clk port skew
68.8 ps at SS against at most 44.4 ps). This run rebuilt the same RTL from an empty build
folder with these flow changes:

- Repair at the tree and at global routing aims 10 ps above zero for setup
  (``SETUP_MARGIN_PS``), since routing took 10.4 ps of setup from global routing in
  run 37 (a14f347).
- After the tree, early clk port registers get clock stages of their own
  (``flow/port_registers.tcl``, a14f347), and in the routed ECO the clock buffer of a
  port register still over 30 ps ahead of the mean goes one flavour slower (f24b7fd).
- SRAM inputs keep 30 ps of hold slack at the tree and at global routing
  (``flow/sram_hold.tcl``, a14f347).
- The routed ECO can put hold buffers before register and SRAM inputs and size up
  cells on setup paths, with the changed nets routed again (``flow/eco_hold_buffers.tcl``,
  ``flow/eco_route.tcl``, a14f347). Neither had anything to do in this run.

The tree and its repair are two make targets now (``7_cts_tree.odb``, ``7_cts.odb``).
The flow ran in /work/main at the pinned thread counts (eight threads on CPUs 0 to 7,
detailed routing twelve on CPUs 0 to 11), stage by stage with ``make -f flow/Makefile``,
then ``make -f flow/Makefile -j2 final views picture mode-reports REPORT_CPUS=12-14`` as
``make signoff`` does.

================================ ========== ==================================
Stage                            Ended      Time
================================ ========== ==================================
synthesis to detailed placement  16:47      7.5 min (92,574 cells)
tree                             16:52      5 min
tree repair (third attempt)      17:18      about 14 min
global routing                   17:58      about 22 min
detailed routing, extraction     19:52      1 h 53 min, peak 38.0 GB
routed ECO to mode reports       20:15      23 min
routed ECO again to reports      20:56      14 min
================================ ========== ==================================

The first two attempts at the tree repair stopped or were stopped: the first on
``all_fanout``, which OpenROAD lacks; the second was stopped once a stage for every
early group had taken 24 groups past the late side of the window, so that a stage that
makes its group worse is now taken out again. Between them, sessions of their own on the
tree's database found the port registers by a walk through the netlist (542, against
the 225 that the sign-off command counts; a first lookup by names without their bracket
escapes had found 52) and then by the timer's paths (226), which the step uses. The first routed ECO and its sign-off run are described under
Sign-off.

Layout
------

======================== ============= ============= ============= ====================
Figure                   Tree          Global route  Routed        Final (after the ECO)
======================== ============= ============= ============= ====================
setup WNS at SS          -28.7 ps      -9.5 ps       -7.3 ps       +5.3 ps
hold WNS at FF           +7.3 ps       +10.0 ps      -0.1 ps       +2.9 ps
hold WNS at SS           +16.5 ps      +26.7 ps      +21.2 ps      +22.1 ps
clk latency at SS        mean 289.4,   mean 299.2,   mean 278.4,   mean 278.4,
                         latest 332.0  latest 345.5  latest 325.4  latest 325.4 ps
clk latency at FF        latest 241.5  latest 256.9  latest 242.1  latest 242.1 ps
overflow                               0
SLVT cells               9,818 of      9,868 of      9,868         9,874 of 98,932
                         96,851        98,932                      (10.0%)
utilization              53.98%        54.55%        54.55%        54.55%
======================== ============= ============= ============= ====================

From flow/reports.tcl (tree and global route with placement parasitics, routed and
final with the extracted SPEF; both corners in one session). The detailed router's
violations went 19,809, 3,036, 2,213, 50, 6, 5, 5 and 0.

At the tree the worst setup paths ran from the engine's corr_entry registers, clocked at
328.3 ps at SS at the foot of the engine idle gate's three-level tree, into the
correlator front end's corr_wdata registers at 241.6 ps; repair left them at -28.7 ps,
and global routing's repair took them to -9.5 ps, with the worst then at a lane's
mul_s2_result.

Port registers. The tree step found 226 registers on clk port paths, 217 of them early
(from 233.5 ps against a mean of 313.2 ps, late arrival at SS with placement
parasitics), and added 39 BUFx4 stages in three rounds; one stage, for twelve capture
skid registers on one leaf, was taken out again because it took them past the late
side. That left them at 296.6 to 351.2 ps against a mean of 313.6 ps. Routed, those
twelve lay 49.9 ps ahead of the mean by the sign-off command (below). The routed ECO's
port round then swapped 10 clock buffers one flavour slower, in two rounds, and left the
port registers at 261.6 to 337.7 ps against a mean of 301.5 ps (late arrival at SS,
routed parasitics).

SRAM hold. The tree step gave 612 SRAM inputs a buffer (324, 246, 41 and 1 in four
rounds, worst from +3.5 to +29.9 ps) and global routing 639 more (366, 250, 19 and 4,
worst from +10.1 to +29.5 ps); the global route's setup repair had taken some of the
first ones out again. Routed, no SRAM input was short of hold.

Routed ECO (flow/eco.tcl, eco_hold.tcl, eco_hold_buffers.tcl, eco_route.tcl), second
pass::

    routed database: setup WNS -7.3 ps at SS, hold WNS -0.1 ps at FF
    setup round 1: 5 paths, 12 cells to SLVT, WNS 5.3 ps
    hold round 1: 11 register inputs under the target, 11 cells one flavour slower, hold WNS 2.9 ps
    port leaf round 1: 70 port registers over 30.0 ps ahead of the mean 301.5 ps, 6 leaves one flavour slower
    port leaf round 2: 26 port registers over 30.0 ps ahead of the mean 301.5 ps, 4 leaves one flavour slower
    port registers from 261.6 to 337.7 ps at SS, mean 301.5 ps
    hold at FF, one corner: WNS 3.5 ps, target 3.0 ps (no cell slower, no hold buffer)
    no hold buffer and nothing under the setup target of 3.0 ps: no cells changed

Before the trial the two new ECO scripts ran, on a copy of the global-routed database
with placement parasitics written as SPEF, to the start of detailed routing and were
stopped there: the hold buffer step hit its cap of 300 buffers, and the sizing step made
the worst setup worse (-16.4 to -17.5 ps), so it now puts the sizes back in that case.
Neither has routed a change on a routed database yet.

Sign-off
--------

First routed ECO. ``signoff run signoff/auburn_pte.toml -j 7 --record --out
build/signoff/full`` on the final database of the first routed ECO (20:16 to 20:52,
stopped once the ECO's port round had been written) had passed slack (setup +5.3 ps at
SS, hold +3.5 ps at FF) and rtl, and failed clocks: port skew of clk 49.9 ps at SS (at
most 44.4 ps), u_capture.skid_data[0][19] at 228.5 ps against a mean of 278.4 ps, 12 of
225 port registers over. The release run and the own checks started beside it were
stopped with it.

Second routed ECO (with the port round), from 20:56, side by side:
``signoff run signoff/auburn_pte.toml -j 7 --record --out build/signoff/full``,
``make -k own-checks BUILD=build/flow`` and ``signoff run signoff/auburn_pte.toml
--release -j 4 --out build/signoff/release``. The record run ended at 21:45::

    SIGNOFF PASS auburn_pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

- slack: setup +5.288 ps at SS (u_engine.u_lane_array.g_lane[2].u_lane.mul_s2_result[7]
  into the adder tree), +122.9 ps at TT, +174.3 ps at FF; hold +3.458 ps at FF, +10.2 ps
  at TT, +22.1 ps at SS, the same in shift mode; shift mode setup +1,499.6 ps at SS.
- clocks: clk port skew 35.9 ps at SS, 28.6 ps at TT and 25.7 ps at FF (at most 44.4 ps,
  0 of 225 port registers over, worst u_capture.skid_data[0][19], at 242.5 ps at SS
  against a mean of 278.4 ps); mgmt_clk 10.2 ps at SS; clock slew 39.95 ps at TT.
- rtl: 71 of 71 outputs and 16,785 of 16,825 registers' next states proved equal to the
  RTL, passed.
- Other figures: power 71.01 mW on the workload run at TT (goal at most 86.7 mW),
  workload energy 3,388.7 nJ, IR drop 1.55% (10.9 mV), DRC (258 rules), LVS and routing
  clean (0 router violations, 0 open nets of 98,673), bench 16 of 16, gatesim 24 of 24,
  coverage 99.93% of lines and 99.17% of branches, mutants 90% and 85%, crossings 9 of 9,
  utilization 54.55%, wire 604,506 um.

The record step wrote runs/signoff.csv with this run's figures.

``signoff run signoff/auburn_pte.toml --release -j 4 --out build/signoff/release`` on the
same layout, 20:57 to 22:11::

    SIGNOFF FAIL auburn_pte (not signed off): 28 passed; failed: rtl; not applicable:
    frozen, antenna, rebuilt, levels, faults

- rtl: 6,111 of 16,452 registers' next states differ from the RTL, every difference
  through 105 registers of the RTL without a partner (the lanes' accumulator_write,
  narrowed_write and scaled_write) and 1,012 of the final netlist without one. The
  record run's rtl check, on the same netlist and RTL, paired 16,825 registers and
  proved 16,785 equal. Why the two runs pair differently was not investigated; run 37's
  record and release runs both failed rtl in this way.
- Every other check passed with the record run's figures; record 21 of 21.

Own checks
----------

``make -k own-checks BUILD=build/flow``, from 20:56:

============================== ===================================================================
Check                          Result
============================== ===================================================================
scan shift                     PASS: 16,466 scan flops, 8 chains, 17,266 bits compared, none wrong
four-state                     PASS on the RTL and the final netlist
utilization, die, pins         PASS: 54.55%, 157.68 x 236.52 um, 0 misplaced pins
SLVT, lane sinks               PASS: 9.98% (9,874 cells), most 24 sinks (10,587 registers)
insertion of clk, latest       PASS: 325.4 ps at SS (mean 278.4 ps), 269.6 ps at TT, 242.1 ps at FF
stage band at SS               PASS: mul_s1 30.6, mul_s2 5.3, rsqrt_s1 43.0, rsqrt_s2 7.8,
                               rsqrt_s3 31.2, rsqrt_s4 77.4 ps, all in the band of 0 to 177.6 ps
clock slew of the layout       PASS at TT, both modes: no clock pin over 60 ps
clock-pin slew, every corner   PASS: no register or SRAM clock pin over 60 ps at SS, TT or FF;
                               buffer and gate inputs over 60 ps, reported and not judged: 17
                               at SS, 13 at TT and FF, worst 89.5 ps at FF at clk_root/A
clock edges                    PASS: 18 unit gates, 282 other gates, 6 SRAM clock pins, no edge
                               in the quiet or streaming stretch of 2,000 cycles
late read, final settled       PASS: each must-fail tripped its assertion, the run without the
                               fault passed
idle power                     PASS: 4.688 mW in the quiet stretch (at most 5.0 mW) and 5.102
                               mW in the streaming stretch (at most 8.0 mW), at TT from the
                               final database with its SPEF, with the SRAM bus pins
============================== ===================================================================

Every must-fail companion failed on its bad input, as it should, and ``make -k
own-checks`` ended with exit status 0 at 22:12.
