32 Release 1.2: tree without unloaded buffers, port hold at one corner
======================================================================

Run 31 routed release 1.2 with 64 leaf buffers of the lane trees that drove nothing, and
the clock-pin slew check failed on their nets. The tree step now removes such buffers
(dc74e0e). This run builds the mainline's database from that tree step on, judges it,
and closes a port hold miss that the sign-off run found at FF.

Build
-----

The stages up to detailed placement are run 31's: their scripts and inputs have the
same content at this commit, which the flow's checksums confirmed, so make kept them.
The tree step and global routing are the trial of dc74e0e on that placement, and the
detailed routing, the routed ECO, the final stage, the stream, the views and the mode
reports ran here, one ``make -f flow/Makefile -j2 final views picture mode-reports``.
The tree step removed the 64 unloaded buffers and 50 delay buffers, and changed no
timing at the tree step or at global routing:

========== ============ =========== =========== ============ ==============================
Stage      Run          Setup SS    Hold FF     Utilization  clk at SS, mean and latest
========== ============ =========== =========== ============ ==============================
grt        31           -4.3 ps     +7.8 ps     53.65%       299.2 ps, 333.4 ps
grt        32           -2.5 ps     +7.9 ps     53.51%       298.6 ps, 335.3 ps
route      31           +5.8 ps     -2.7 ps     53.65%       275.9 ps, 312.8 ps
route      32           +5.9 ps     -8.3 ps     53.51%       273.6 ps, 309.0 ps
========== ============ =========== =========== ============ ==============================

Global routing left no overflow. Detailed routing ran at twelve threads on CPUs 0 to 11
and left 28,964, 3,493, 2,435, 101 and 0 markers after its five passes (run 31:
28,285 to 0 in seven), in 1 h 55 min at a peak of 37.3 GB.

Port hold at FF
---------------

The routed ECO (flow/eco.tcl) moved two cells one flavour slower and one clock gate to
SLVT, and left the flow's worst hold at -3.0 ps on scan_in[7] with the flow's
constraints. The mode reports of the final database, which load SS, TT and FF in one
session, then read +5.2 ps at FF in both modes. The sign-off run did not agree::

    FAIL  slack        34 of 36 items passed, 841 s
            fail hold/func/FF: -0.00122 ns (at least 0), cap_data[38] to
            u_capture.skid_data[0][38]/D; 9 of 33102 endpoints miss, by 0.0055 ns in all
            fail hold/shift/FF: -0.00122 ns (at least 0), ...

The port budgets count from the mean clock arrival that the SDC measures as it is read.
With three corners loaded, that reference is set for them together, and at FF it fell
a few picoseconds from the one that a session with the FF views alone measures. Timed
alone at FF, on the flow's SPEF as on the sign-off run's, the same path read -1.2 ps.
This is the trap that already governs the hand-off views, and the flow's own hold view
had fallen into it.

The new step flow/eco_hold.tcl runs after eco.tcl in the same stage, in a session of
its own with the FF views alone and the sign-off constraints. For each register input
under 3 ps of hold, it walks back from the register through the input of least hold
slack and takes the first cell that can go one flavour slower and whose setup slack at
FF is at least 250 ps, which leaves room for the slower cell at SS. From its log::

    hold at FF, one corner: WNS -1.2 ps, target 3.0 ps
    hold round 1: 27 register inputs under the target, 27 cells one flavour slower, hold WNS 1.2 ps
    hold round 2: 13 register inputs under the target, 8 cells one flavour slower, hold WNS 1.6 ps
    hold round 3: 1 register inputs under the target, 0 cells one flavour slower, hold WNS 1.6 ps

The one input left under 3 ps is scan_in[7] into chain 7's first register (+1.6 ps on
the flow's SPEF), whose path holds no cell with a slower flavour. Swapping flavours moves
no wire, so the stage needs no routing. The ECO, final stage and stream took
about 13 min.

Sign-off
--------

``signoff run signoff/auburn_pte.toml -j 7 --record --out build/signoff/full`` on the
final database without the hold step ended in SIGNOFF FAIL on the slack check above (26
passed, rtl open). After the hold step, the same command (47 min, beside the own checks
and the hand-off views)::

    PASS  slack        36 of 36 items passed, 946 s
    PASS  power        4 of 4 items passed, 1584 s
    OPEN  rtl          6 of 7 items passed, 2390 s
            fail random: 15 differences from the RTL in 64 random runs of 20000 cycles:
            u_engine.u_lane_array.g_lane[3].u_lane.g_accumulator[0].entry[39] in cycle 0, ...
    PASS  drc          3 of 3 items passed, 2521 s
    SIGNOFF OPEN auburn_pte (not signed off): 27 passed; open: rtl; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

=================================== ================== ================== ==================
Figure (sign-off)                   Release 1.1 (28)   Release 1.2 (31)   Release 1.2 (32)
=================================== ================== ================== ==================
power_mw                            96.37              83.53              82.20
clock network                       26.95 [a]          20.24              18.94
sequential                          22.96 [a]          16.25              16.25
workload_energy_nj                  4,598.6 [b]        3,986.2            3,923.0
setup at SS                         +2.2 ps            +5.8 ps            +5.9 ps
setup at TT, FF                     +132.0, +187.5 ps  +154.3, +208.7 ps  +152.4, +207.1 ps
hold at SS, TT, FF (both modes)     +26.2, +14.7, +1.9 +22.7, +12.5, +5.2 +22.5, +10.7, +1.6
IR drop                             1.78%              1.24%              1.21% (8.5 mV)
die area                            38,323 um2         37,294 um2         37,294 um2
synthesis cells                     104,755 [c]        91,816             91,816
=================================== ================== ================== ==================

[a] clock tree buffers and inverters, and flops, summed by kind of cell over run 28's
instance table (runs/30). [b] release 1.1's power estimate of run 30, read the same way.
[c] release 1.0's synthesis, which release 1.1 kept.

The clock network drew 1.3 mW less than in run 31, whose tree held the 64 buffers. Setup, the mutants (28 of 30, 17 of 20),
coverage, the bench (16 of 16 on the RTL, 24 of 24 on the netlists), the comparison with
the synthesis, DRC, LVS and routing are as in run 31. The thinnest hold is scan_in[7] at
FF, +1.6 ps in both modes. runs/signoff.csv holds this run's figures.

The rtl item is unchanged from run 31: 16,716 of 16,756 registers' next states proved,
and 15 differences in cycle 0 on lane 3's accumulator bits 39 to 41. Run 31's record put
them down to a register copy of the clone step. Tracing the fan-in of those bits in the
final netlist showed another cause. Each lane's RTL registers mul_s2_load[39] to [41] hold
copies of the load value's sign, and synthesis merged them into mul_s2_load[38], so the
netlist has no register of their names. Every slot's data input takes bits 39 to 41 from
mul_s2_load[38], and bit 38 never differs. The random runs start the three RTL
registers apart from the netlist's one, a start that the netlist cannot have, and the
slots load these registers during reset, when their gates are enabled. The item is now
a 'tool:' row in tb/pending, and the own check rtl-compare stands in for the random runs.

Own checks
----------

``make -k own-checks`` on the final database (1 h 12 min with ``RTL_COMPARE_JOBS=3``,
beside the sign-off run):

============================== ===================================================================
Check                          Result
============================== ===================================================================
scan shift                     PASS: 16,212 scan flops, 8 chains (7 of 2,271, one of 315), none wrong
four-state                     PASS on the RTL and the final netlist
rtl-compare                    PASS: 36 of 36 runs (12 bench runs, 3 starts), 0 differences, 1,479 s
utilization, die, pins         PASS: 53.51%, 157.68 x 236.52 um, 0 misplaced pins
SLVT, lane sinks               PASS: 9.12% (8,768 cells), most 24 sinks
insertion of clk, latest       PASS: 309.0 ps at SS (mean 273.6 ps), 247.2 ps at TT, 216.0 ps at FF
stage band at SS               PASS: mul_s1 26.2, mul_s2 5.9, rsqrt_s1 102.6, rsqrt_s2 35.7,
                               rsqrt_s3 34.8, rsqrt_s4 93.3 ps, band 0 to 177.6 ps
clock-pin slew                 PASS at SS, TT and FF: registers 45.7, 39.8 and 37.5 ps at worst;
                               two mgmt_clk buffer inputs over 60 ps (123.8 ps at TT), not judged
============================== ===================================================================

Every must-fail companion failed on its bad input but one. The clock-pin slew check's
second bad input is a limit of 40 ps under the register clock pins at TT, and these now
peak at 39.8 ps (run 25: 47.4 ps), so that check passed and the companion failed. Its
limit is now 30 ps (6086609), and ``make clock-pin-slew-fails`` then failed on both bad
inputs as it should (260 pins over 30 ps, 41 of them register pins).

The clock-pin slew check passed where run 31's failed: the tree has no net without
parasitics.

Power
-----

``make -f flow/Makefile -f flow/power.mk power-estimate power-idle
STAGE_DB=build/flow/final.odb SPEF=build/flow/final.spef`` read the workload run and
the idle stretch of 2,000 clk cycles on the final database before the hold step (TT,
routed parasitics):

================================ ================== ==================
Figure                           Workload           Idle
================================ ================== ==================
total with the SRAM estimate     82.16 mW           55.87 mW
Liberty only                     64.16 mW           37.87 mW
clock network                    18.94 mW           10.69 mW
flops                            16.25 mW           8.03 mW
SRAMs, Liberty                   18.95 mW           18.95 mW
other cells                      10.03 mW           0.21 mW
energy with the SRAM estimate    3,921.0 nJ         99.2 nJ (1,776 ns)
================================ ================== ==================

Without the SRAMs, whose views charge access energy on every edge, the idle stretch
draws 18.9 mW (run 31 at global routing: 19.0 mW).

Hand-off
--------

``make handoff-views`` and ``make handoff-strips`` wrote release 1.2's views from
build/flow (strip check passed, and failed on the shrunk abstract as it should). One
corner a session, the thinnest port hold at FF is scan_in[7] at +1.6 ps and the capture
data from +3.0 ps (cap_data[39]), and the worst port setup at SS is tap_valid at +54.4 ps
as an output and tap_ready at +56.2 ps as an input. The integration notes give these
beside release 1.1's.

Not done or not met
-------------------

- SIGNOFF PASS: not reached. The rtl check's random runs stay open as a 'tool:' row, and
  the own check rtl-compare stands in. The cause rests on the netlist's structure and on
  reasoning; the command's random runs cannot be started from a chosen state to show it.
- ``signoff run signoff/auburn_pte.toml -j 7 --release --out build/signoff/release``
  (50 min) ended in SIGNOFF FAIL with 28 checks passed. At the release bars the rtl check
  runs no random cycles, and its register item failed::

      FAIL  rtl          5 of 6 items passed, 2924 s
              fail registers: 5714 of 16350 registers' next states differ from the RTL:
              u_engine.factor_ram_wdata[0], ...
              note: 148 registers of the RTL have no partner:
              ...g_lane[7].u_lane.mul_s1_load[40], ...mul_s2_load[39], ...
              note: 978 registers of the final netlist have no partner:
              u_engine.u_broadcast.g_lane[0].lane_en_command_copy[0]_clone1, ...
              note: every difference comes through those registers: ... keep their names
              or list them in [[retimed]]

  The 978 are the clone step's register copies, and the 148 include the merged sign
  copies. The normal run proved these registers. Keeping the names or listing the
  registers was not tried, and the release bars stay unmet.
- The run did not build the database from an empty build folder: synthesis to detailed
  placement are run 31's, kept because their scripts and inputs did not change, and the
  tree step and global routing come from the trial of dc74e0e on them.
- The hold step at FF checks setup only at FF (a floor of 250 ps) and leaves SS to the
  final reports and the sign-off run, which read +5.9 ps, as before the step.
- scan_in[7] stays at +1.6 ps of hold at FF, the thinnest margin of the block.
