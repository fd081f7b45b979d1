# Auburn-PTE

Auburn-PTE is the precoder training engine of a quad-port 10GBASE-T PHY. For one port at
a time it captures blocks of error samples from the port's DSP, correlates the four pairs
at lags 0 to 8, factors the 32 x 32 block-Toeplitz normal equations of a four-channel
noise predictor by Cholesky, solves for the predictors and sends 128 taps of 14 bits to
the port's training sequencer. It is one flat ASAP7 hard macro with six SRAMs, built for
888 ps (1.126 GHz) at SS, 0.63 V, 100 C.

![routed layout of run 38 (the mainline's RTL with the flow of f24b7fd): SRAMs, standard cells shaded by unit, pins](runs/layout.png)

Release 1.3 stops the clocks of the engine's units and of the SRAMs between jobs, for
an idle power of at most 5.0 mW with no job running and 8.0 mW while blocks of other
ports stream past (from Liberty at TT, without the fixed SRAM estimate; release 1.2 draws
37.89 and 39.32 mW) (Auburn-PTE specification, Idle clocking; Auburn-PTE verification,
Release 1.3). The mainline also mends three faults of the register port around a core
reset, which releases 1.0 to 1.2 carry (below). The function at the ports is otherwise
release 1.2's: the locked bench passes with 53,252 cycles.

Run 38 laid out the mainline's RTL (the same RTL as at 3abb859) from an empty build
folder with the flow of f24b7fd, and its sign-off run with `--record` ends in SIGNOFF
PASS with 28 checks passed (runs/38): setup +5.3 ps at SS and hold +3.5 ps at FF in both
modes, clk port skew 35.9 ps at SS, 28.6 ps at TT and 25.7 ps at FF against at most
44.4 ps, power 71.01 mW on the workload run (goal 86.7 mW; release 1.2 82.74 mW), IR drop
1.55%, DRC, LVS and routing clean, bench 16 of 16, gatesim 24 of 24, coverage 99.93% of
lines and 99.17% of branches, mutants 90% and 85%. `signoff run --release` on the same layout ends in SIGNOFF
FAIL on rtl alone (28 passed): its RTL comparison paired 16,452 registers and found
6,111 next states different, all through 105 lane storage write enables
(accumulator_write, narrowed_write, scaled_write) that it left without a partner, where
the record run's comparison paired 16,825 registers and proved 16,785 equal. Both ran on
the same netlist and RTL; why the two runs pair the registers differently was not
investigated, and run 37's two runs both failed rtl so. Every own check passes
(`make -k own-checks` exit 0), the idle power on the routed block among them: 4.688 mW
in the quiet stretch and 5.102 mW while blocks stream past, against 5.0 and 8.0 mW
(runs/38).
The flow keeps the clk port registers near the mean clock arrival with clock stages
after the tree and a flavour round in the routed ECO, keeps 30 ps of hold at the SRAM
inputs before routing, and repairs to 10 ps of setup before routing (Auburn-PTE floorplan
and clocking, Clock tree plan). Release 1.3's RTL is not frozen and the release is not made.

Releases 1.0, 1.1 and 1.2 carry three faults of the register port around a core reset
(rst_n); the Auburn-PTE interface (Resets; Requests that meet) gives the mainline's
behaviour:

- An ABORT sampled in the mgmt_clk cycle in which the register port first sees the core
  reset is lost: ABORTED is never set, and firmware waiting for it waits for ever.
- A job whose tap_last was taken up to about 50 ns before rst_n fell is reported as
  aborted (ABORTED, OUTCOME 3, no JOB_DONE), and a block discarded up to about 32 ns
  before rst_n fell sets no FRAME_ERROR, since the register port learned of both only
  from a status snapshot that the reset overtook.
- A block discarded within about the first 20 ns after the core leaves reset sets no
  FRAME_ERROR, since the first snapshot after the reset became the new baseline.

The mainline mends all three: the core's state at the first clk edge that sees rst_n
low reaches the register port as one more snapshot, an ABORT sampled in that cycle
completes as a pending one does, and after a core reset the baseline counts are 0. The
idle bench's runs abort_at_reset, reset_after_job, frame_error_before_reset and
frame_error_after_reset fail on every seed tried (1 to 16) on the mainline's RTL before
the mend (e7ce225), whose register port, status crossing and sequencer are release 1.2's,
and pass on the mainline's (Auburn-PTE verification, Core reset at the register port).

Release 1.2 recovers power by clock gating. The lane storage (five accumulator slots with
their narrowed and scaled values, the scale result and the 16-entry register file of each
lane) and the lanes' reciprocal copies load behind 264 new clock gates at their own write
enables, without hold multiplexers, and the outline was derived again from the gated
synthesis. The function is release 1.1's, and the bench and cases are locked with the
limits, which now hold a power goal of at most 86.7 mW on the workload run. Release 1.2's
RTL is frozen at 49e6f6c (the gates) with 9b97ec7 (outline and growth factor).

Release 1.2 is signed off on run 35. Run 33 built the block from an empty build folder
with the mainline's flow, in which synthesis keeps each lane's sign copies of the load
value as registers, the clock split at global routing leaves the port and root buffers in
place, and the routed ECO can clock a register later by one leaf buffer's flavour. Run 34
rerouted it from the tree step, which now gives each SRAM clock pin a clock buffer of its
own beside the pin, and run 35 redid the routed ECO with a setup target of +5 ps at SS.
Its sign-off run with `--record` ended in SIGNOFF PASS with 28 checks passed, and
`signoff run --release` in SIGNOFF PASS with 29: power 82.74 mW on the workload run
(goal 86.7 mW, release 1.1 96.37 mW), setup +5.4 ps at SS, hold +5.3 ps at FF, IR drop
1.56%, DRC and LVS clean, and the RTL comparison proved with no difference in its random
runs. Every own check passed, the clock slew checks among them (SRAM clock pins 16.9 ps
at TT, 66.0 ps in run 33; register pins 34.4 ps), so the stages of `make signoff` pass
(runs/35). Releases 1.0 and 1.1 stay signed off with the figures below.

## Releases

| Release | Content | Built by | Signed off |
|---|---|---|---|
| 1.3 | idle gates in the engine's units and the SRAM clocks, idle goals 5.0 and 8.0 mW; the register port's three faults around a core reset mended | `make signoff` on the mainline | no: run 38's sign-off run passes (SIGNOFF PASS), its `--release` run fails rtl (see above); RTL not frozen |
| 1.2 | clock gating of the lane storage, power goal 86.7 mW | at e45be46: `make signoff` (run 36, from a clean checkout) | yes, runs 35 and 36 (SIGNOFF PASS, and SIGNOFF PASS with `--release`) |
| 1.1 | count of clipped taps per port (Auburn-PTE interface, Clipped taps) | at f662cfd: `make -f flow/Makefile final`, then `make eco` | yes, run 28; rebuilt from a clean checkout in run 29 |
| 1.0 | first release | at 39ca042: `make signoff` | yes, run 25 |

The lock holds the current release's limits and bench. A rebuild of release 1.0 or 1.1
at its own commit therefore fails the lock check alone against the current lock, while
each release's record keeps its sign-off against the lock of its time. Run 29 shows this
for release 1.1: `make eco` at f662cfd in a clean clone rebuilt release 1.1's databases
byte for byte (GDS and SPEF time stamps aside), and its sign-off run passed every check
but lock, which failed on the limits and the bench that release 1.2 locked. At f662cfd
release 1.0's database is built first with `make -f flow/Makefile final`, because
eco/Makefile exports eight routing threads, which a `make eco` that builds release 1.0
itself would pass on to release 1.0's routing, recorded at twelve.

## Release 1.2 targets and results

Figures come from run 35. Run 33 built stages 1 to 6 (synthesis to detailed placement)
with the mainline's flow from an empty build folder; run 34 reran the flow over that
build folder from the tree step on, after flow/cts.tcl changed, and run 35 from the
routed ECO on, after flow/eco.tcl changed, each by the stages of `make signoff` (`make
-f flow/Makefile final`, then `make -f flow/Makefile -j2 views picture mode-reports`):
the build folder redoes a stage when the content of its inputs changes, and the earlier
stages had the same inputs. Then came the sign-off run with `--record` on build/flow,
`signoff run --release` in its own folder, the project's own checks (`make -k
own-checks`), `make handoff`, and the power estimate of `flow/power.mk` on the final
database for the idle stretch. Run 36 then ran `make signoff` once in a clean clone of
e45be46 with an empty build folder: it gave run 35's database byte for byte (date lines
aside), SIGNOFF PASS with 28 checks, SIGNOFF PASS with 29 under `--release`, the same
recorded figures and every own check passing, in 4 h 6 min (runs/36).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power on the workload run | at most 86.7 mW | 82.74 mW (release 1.1: 96.37 mW) | runs/35 (sign-off) |
| Workload energy | reported | 3,948.6 nJ over 53,252 cycles (release 1.1: 4,598.6 nJ estimated the same way in run 30) | runs/35 (sign-off) |
| Power with no job running | reported | 55.89 mW estimated on the routed database with the SRAM estimate, 18.9 mW without the SRAMs (run 34: the same; run 33: 55.85 and 18.9 mW) | runs/35 (power estimate, idle) |
| Bench | every run passes | 16 of 16 items on the RTL, 24 of 24 on the netlists | runs/35 (sign-off) |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.10% of branches | runs/35 (sign-off) |
| Mutants caught | 85% general, 70% control | 28 of 30, 17 of 20; survivors 92 and 104 proved equivalent in tests/formal, 29, 32 and 101 as for release 1.0 | runs/35 (sign-off), make formal |
| RTL against the final netlist | proved | 16,706 of 16,746 registers' next states proved equal, the other 40 (expander and solver bits without reset) with no difference in 64 random runs of 20,000 cycles | runs/35 (sign-off) |
| Final netlist against the synthesis | proved | equiv passes | runs/35 (sign-off) |
| Setup, 888 ps | WNS >= 0 at every corner and mode | functional +5.4 ps at SS, +136.1 ps at TT, +187.8 ps at FF; shift mode +1,489.5 ps at SS | runs/35 (sign-off) |
| Hold | WNS >= 0 at every corner and mode | +25.8 ps at SS, +14.6 ps at TT, +5.3 ps at FF, both modes | runs/35 (sign-off) |
| Insertion delay of clk | at most 350 ps | SS mean 274.8 ps, latest register 325.5 ps; TT 259.7 ps, FF 225.9 ps latest | runs/35 (layout checks) |
| Clock-pin slew | at most 60 ps at TT (sign-off); own check at every corner | sign-off 34.4 ps at worst at TT (u_engine.u_broadcast.g_lane[0].lane_en_command_copy[12]); own check: register pins 38.9, 34.4 and 33.7 ps, SRAM pins 20.9, 16.9 and 15.2 ps at worst at SS, TT and FF; tree buffer and gate inputs up to 115.1 ps at SS (lane 2's lane gate net), reported and not judged | runs/35 (sign-off, layout checks, clock-pin slew) |
| Stage slack band | 0 to 20% of the period at SS | mul_s1 30.4, mul_s2 5.4, rsqrt_s1 29.2, rsqrt_s2 8.2, rsqrt_s3 27.4, rsqrt_s4 73.3 ps, all in band | runs/35 (layout checks) |
| Lane array register sinks | at most 24 | 24 at most, 10,564 registers | runs/35 (layout checks, lane sinks) |
| SLVT share | at most 28% of cells | 8.40% (8,074 cells) | runs/35 (layout checks) |
| Die area | 37,000 to 38,400 um2 | 37,294 um2 (157.68 x 236.52 um) | runs/35 (sign-off) |
| Utilization | 54% +- 1 | 53.57% | runs/35 (layout checks) |
| Static IR drop | at most 3% per rail | 1.56% (10.9 mV) on VSS, 1.43% on VDD | runs/35 (sign-off) |
| DRC, LVS, routing | clean | DRC 0, LVS and routing pass, 0 router markers | runs/35 (sign-off) |
| Scan | 8 chains, shift through all | 16,258 scan flops, 7 chains of 2,277 or 2,278 and one of 315, 17,058 bits compared, none wrong | runs/35 (scan shift) |
| Four-state | no unknown control output after reset | RTL and final netlist pass | runs/35 (four-state) |

Run 34, the same routed database with the routed ECO's setup steps stopping at 0 ps,
signed off with setup +0.4 ps at SS and 82.75 mW, every own check passing (runs/34).
Run 33, the same build up to the tree step with the SRAM clock pins hung directly on
register leaf nets, passed sign-off and `--release` (82.70 mW, setup +2.4 ps, hold
+3.8 ps at FF), but its own clock slew checks failed on u_factor_ram_hi's clock pin
(66.0 ps at TT), which shared one leaf buffer with a register 60 um away (runs/33).
Run 32, the same RTL synthesized with the sign copies merged, ended in SIGNOFF OPEN on
the rtl check's random runs (15 differences in cycle 0 on accumulator bits 39 to 41),
and `--release` failed the same check's register item. Run 33's synthesis keeps those
48 registers, and the own check `rtl-compare` that stood in for the random runs was
retired (Auburn-PTE verification, RTL comparison). Run 32 gave 82.20 mW, setup +5.9 ps
and hold +1.6 ps at FF (runs/32).

## Release 1.1 targets and results

Release 1.1 is built at f662cfd. The commands below are those of that commit.

Figures come from run 28 at 50223c9: `make eco-function` with four jobs, the timing
checks before routing (`make -f eco/Makefile synth-timing place-timing`), the held-net
routing, the sign-off run with `--record` on build/eco/tap_clip (29 checks passed) and the
project's own checks on the same database (`make eco-own-checks`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench, with CLIPPED and TAPS_CLIPPED checked on every job | every run passes | every run BENCH PASS (16 of 16 items), on the RTL and, as gatesim, on both netlists (24 of 24) | runs/28 (sign-off) |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.10% of branches | runs/28 (sign-off) |
| Mutants caught | 85% general, 70% control | 29 of 30, 19 of 20; release 1.0's two survivors, covered by tests/formal | runs/28 (sign-off) |
| Setup through new cells before routing | at least 88.8 ps at SS | +97.6 ps on the placed database with placement parasitics (run 27: -135.2 ps), +277.4 ps on the synthesized netlist | runs/28 (place-timing, synth-timing) |
| Release 1.0 paths before routing | no loss | not met: 1,422 of 32,562 endpoints lose more than 0.05 ps, 53 of them end under 88.8 ps, worst u_capture.stored_blocks[0] 108.3 to 83.4 ps; new loads on release 1.0 nets | runs/28 (place-timing) |
| Setup, 888 ps | WNS >= 0 at every corner and mode | functional +2.2 ps at SS, +132.0 ps at TT, +187.5 ps at FF; shift mode +1,522.6 ps at SS | runs/28 (sign-off) |
| Hold | WNS >= 0 at every corner and mode | +26.2 ps at SS, +14.7 ps at TT, +1.9 ps at FF, both modes | runs/28 (sign-off) |
| Hold of scan_in[7] and scan_in[1] at FF | at least release 1.0's (+1.6, +0.6 ps) | scan_in[7] +21.3 ps, scan_in[1] +2.6 ps, both modes; 58 of 202 ports read less than in release 1.0, by 4.3 ps at most (runs/28) | runs/28 (hand-off timing) |
| ECO cells | cells_added at most 300, cells_moved 0 | 284 added (72 flops, 211 gates, 1 hold buffer), 20 removed, 0 moved, 21 given another flavour | runs/28 (sign-off goals) |
| Nets rerouted | at most 651 (430 listed, 20 swept, 200 releasable) | 456 | runs/28 (sign-off goals) |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | pass | runs/28 (sign-off) |
| Insertion delay of clk | at most 350 ps | SS mean 287.5 ps, latest register 319.5 ps; TT 254.1 ps, FF 222.4 ps latest | runs/28 (layout checks) |
| Clock-pin slew | at most 60 ps at TT (sign-off) | 47.4 ps at worst | runs/28 (sign-off) |
| Static IR drop | at most 3% per rail | 1.78% (12.5 mV) | runs/28 (sign-off) |
| Power | reported | 96.37 mW at 888 ps on the workload (SRAM power estimated) | runs/28 (sign-off) |
| DRC, LVS, routing | clean | DRC 0 violations, LVS and routing pass, no router marker | runs/28 (sign-off) |
| Final netlist against the new synthesis, RTL against the final netlist | proved | equiv passes; rtl passes with the same 40 expander bits on random cycles | runs/28 (sign-off) |
| Scan | 8 chains, shift through all | 16,098 scan flops, chains of 2,280, 2,250, 2,251, 2,250, 2,251, 2,250, 2,251 and 315; 16,898 bits compared, none wrong | runs/28 (scan shift) |
| Four-state | no unknown control output after reset | RTL and ECO netlist pass | runs/28 (four-state) |
| Stage band, lane sinks, SLVT share, utilization | as release 1.0 | all stages in band; most sinks 24; 6.54% SLVT; 54.42% | runs/28 (layout checks) |

The ECO's own figures (runs/28): synthesis of the patched RTL 3 min; patch, site
placement, hook-up, hold buffer and flavour choice 7 min; routing 78 min (three rounds of
19 minutes at 22.4 to 23.0 GB, eight threads); flavour repair, fill, views, extraction,
GDS and mode reports 36 min; sign-off 58 min with seven jobs and own checks 56 min, side
by side.


## Release 1.0 targets and results

Figures come from the sign-off run and the project's own checks of run 25, the
`make signoff` at 39ca042. runs/signoff.csv holds what that sign-off run recorded. SRAM power and IR drop rest on
the typical-only SRAM views and sign-off's SRAM power estimate, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 888 ps | WNS >= 0 at every corner and mode | functional +1.6 ps at SS, +157.4 ps at TT, +215.5 ps at FF; shift mode at 10 ns +5,165 ps at SS | runs/25 (sign-off) |
| Hold | WNS >= 0 at every corner and mode | +10.5 ps at SS, +5.5 ps at TT, +0.6 ps at FF, both modes | runs/25 (sign-off) |
| Insertion delay of clk | at most 350 ps | SS mean 286.7 ps, latest register 318.7 ps; TT 253.4 ps, FF 221.7 ps latest (both modes) | runs/25 (layout checks) |
| Clock-pin slew | at most 60 ps at TT (sign-off) | 47.4 ps at worst, none of 16,030 pins over (run 16: 60.3 ps, 3 over) | runs/25 (sign-off) |
| Slew, load, fanout | Liberty's limits | no pin over, both modes; worst slew 298.9 ps at SS | runs/25 (sign-off) |
| Static IR drop | at most 3% per rail | VDD 1.78% (12.4 mV), VSS 1.31% (9.2 mV) | runs/25 (sign-off) |
| Stage slack band, rsqrt and lane multiplier | 0 to 20% of the period at SS | mul_s1 29.7, mul_s2 9.6, rsqrt_s1 15.6, rsqrt_s2 16.1, rsqrt_s3 31.5, rsqrt_s4 103.7 ps, all in band | runs/25 (stage balance report) |
| Lane array register sinks | at most 24 | 24 at most, 10,404 registers, 300 at 24 | runs/25 (lane sink report) |
| One solve at eight lanes | at most 2,500 cycles | 2,278 cycles (SOLVE_CYCLES) | bench, run test=workload |
| Lanes | 8 | 8 (LANES register) | bench, run test=workload |
| Cells | about 50,000 | 104,761 at synthesis, 107,492 placed (fill, taps and SRAMs aside) | runs/25 |
| SLVT share | at most 28% of cells | 6.55% (7,036 cells) | runs/25 (layout checks) |
| Die area | 37,000 to 38,400 um2 | 38,323 um2 (159.84 x 239.76 um) | runs/25 (sign-off) |
| Utilization | 54% of the core, +- 1 | 54.30% (run 16: 55.16%) | runs/25 (layout checks) |
| Scan | 8 chains, shift through all | 7 x 2,250 or 2,251 clk flops, 273 mgmt_clk flops, 16,826 bits shifted, none wrong | runs/25 (scan shift) |
| Mutants caught | 85% general, 70% control | 29 of 30, 19 of 20; the two survivors have SBY proofs (tests/formal) | runs/25 (sign-off) |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.09% of branches | runs/25 (sign-off) |
| Power | reported | 95.90 mW at 888 ps on the workload (SRAM power estimated) | runs/25 (sign-off) |
| DRC, LVS, routing | clean | DRC, LVS and routing pass; the router left no marker | runs/25 (sign-off) |
| RTL against the final netlist | proved | 16,614 of 16,654 registers proved, the other 40 with no difference in 64 random runs of 20,000 cycles (run 16: 25 registers differed) | runs/25 (sign-off) |

The cell count is about twice the plan's estimate, and the design was neither padded nor
cut. Each lane holds five accumulator slots with their narrowed and scaled values and a
16-entry register file for the right-hand sides and the solution, which the solve
schedule needs to stay under 2,500 cycles; the Auburn-PTE engine document gives the sizes.

The outline was locked on the areas of run 13 (19,738.6 um2 of cells, taps and SRAMs,
53.9% of the locked core). Run 25 grew the cell area by 9.0% after scan replacement (14,260.9 to 15,544.8 um2),
against 11.1% in run 16, mostly because the scan chains now run one clock gate after
another and need 2,223 hold buffers instead of 5,890.

## Building

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the
kit is copied into the repository.

| Command | What it does |
|---|---|
| `make test` | the continuous integration (20 min 27 s for .ci/run on a clean clone of 657038c, beside a trial clock tree run): model self-test, case generator check (with the streaming stimulus), unit benches (with the idle bench), the SBY proofs of tests/formal, lock, design, bench, coverage and mutants by `signoff`, and beside them the flow through global placement and stitching with its constraint checks, `signoff run --early` on the placed database and the floorplan and scan check, which is also shown rejecting a flipped macro |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan replacement, global placement and register cloning |
| `make -f flow/Makefile final views picture` | every stage to the routed ECO, fill, the final database, netlist, SPEF, LEF abstract, GDS, the Liberty view of each corner with the SDC, and the layout picture |
| `make -f flow/Makefile mode-reports` | setup and hold of both modes at SS, TT and FF after every stage from the clock tree on, in sessions of their own |
| `make signoff` | the whole sign-off: the layout rebuilt from an empty build folder, then `signoff run --record`, then the project's own checks (below); it takes four hours or more (run 25: 2 h 3 min to the final database, of which 71 min routing, 51 min of sign-off with 7 jobs and 42 min of own checks, 3 h 48 min in all; run 37: 3 h 51 min of detailed routing alone, 5 h 9 min to the start of sign-off; run 38, stage by stage: 1 h 53 min of detailed routing, 50 min of the sign-off run with 7 jobs) |
| `make signoff-checks` | the same without the rebuild, on the layout in build/flow |
| `make -f flow/Makefile -f flow/power.mk power-estimate STAGE_DB=... POWER_BUILD=...` | the power of a stage's database on the workload run at TT, from a gate-level simulation of its netlist, with placement parasitics or a given SPEF, split into clock network, flops, SRAMs and other cells |
| `make -f flow/Makefile -f flow/power.mk power-idle STAGE_DB=... POWER_BUILD=...` | the same estimate for the quiet idle stretch after the workload record, in which every input but the two clocks keeps its last value for `POWER_IDLE_CYCLES` clk cycles (2,000 unless given), written to idle/power_summary.txt in the power build folder |
| `make -f flow/Makefile -f flow/power.mk power-stream STAGE_DB=... POWER_BUILD=...` | the streaming idle stretch: the same, with the capture link driven from tests/cases/idle_stream.link.hex, written to stream/power_summary.txt; every summary also splits the SRAM views into clock pin, data pins and leakage and gives the power by unit |
| `make -f flow/Makefile -f flow/power.mk power-checks-fails STAGE_DB=... POWER_BUILD=...` | the SRAM split's sum check and the stream's framing check, each shown rejecting bad inputs |
| `make idle-power`, `make idle-power-fails` | the three estimates on build/flow/final.odb and its SPEF, the quiet and streaming stretches judged against 5.0 and 8.0 mW (with the SRAM address and write data pins, which OpenSTA leaves out), and the judgement shown failing on bad inputs |

The project's own checks run after the sign-off command, each with a target that shows it
failing on a bad input: the scan shift simulation through every chain of the final
netlist (`scan-shift`, `scan-shift-fails`), the four-state simulation in Icarus of the RTL
and of the final netlist (`four-state`, `four-state-fails`), and the layout targets that the
command does not measure (`layout-checks`, `layout-checks-fails`: utilization, outline, pin
edges, SLVT share, lane register sinks, and at each corner and mode the insertion delay,
the clock slew at every pin of the trees, judged at TT on the clock pins, and the per-stage slack band), the stage balance report (`stage-balance`), the lane array sink report (`lane-sinks`), the clock pin slew report (`clock-pin-slew`), the clock edge check of the RTL through both idle stretches (`clock-edges`, `clock-edges-fails`), the SRAM read assertion's must-fail (`late-read-fails`), the must-fail of the idle bench's check that the register port reads the core state copy only once it has settled (`final-settled-fails`) and the idle power judgement (`idle-power`, `idle-power-fails`). The
design is one flat level, so flat timing across a hierarchy does not apply.

The test command is `make test`; `.ci/run` installs what it needs and calls it.
build/ holds every generated file and is not committed.

## Hand-off views

`make handoff` writes the views for chip integration from the final database that
`make -f flow/Makefile final` leaves in build/flow (final.odb, final.spef, final.def and
final.gds), and which make builds there when it is missing, and then runs the stage
balance and lane array sink reports, the strip check of the abstract and the clock pin
slew report. Releases 1.0 and 1.1 write theirs at their own commits. `BUILD`, `ODB`,
`SPEF` and `HANDOFF` point either at another build or output folder. Each Liberty view and
each timing corner is written in a session of its own. The Liberty views are written
without the port driving cells, because write_timing_model would count the clock port's
driving cell into every arc. Each report exits non-zero when its rule is broken, and its
-fails target shows it failing on a tightened limit.

| View | Command | Where it lands |
|---|---|---|
| GDS, with the library cells kept as instances and the SRAMs as empty cells | `make handoff` | build/handoff/auburn_pte.gds |
| LEF abstract: size, signal pins, obstructions on M1 to M7, supply pins on M8 and M9 | `make handoff` | build/handoff/auburn_pte.lef |
| Netlist without supply pins and fill cells, and with both | `make handoff` | build/handoff/auburn_pte.v, auburn_pte_pg.v |
| Liberty at SS, TT and FF, functional mode | `make handoff` | build/handoff/auburn_pte_SS.lib, _TT.lib, _FF.lib |
| SPEF, one extraction copied under each corner's name, since the kit has a single set of extraction rules | `make handoff` | build/handoff/auburn_pte_SS.spef, _TT.spef, _FF.spef |
| SDC of each mode as signed off, and as OpenSTA writes it back at SS with the reference pins resolved | `make handoff` | build/handoff/auburn_pte_func.sdc, _shift.sdc, _func_written.sdc, _shift_written.sdc |
| Timing at SS and FF in both modes: worst setup and hold path of each path group, every port, the clock gates and the insertion delay (the shift mode with scan_en free, since the timer stops the clock at a gate that SE holds open) | `make handoff` | build/handoff/timing/ |
| Stage balance of rsqrt_s1 to rsqrt_s4 and of the lanes' mul_s1 and mul_s2, at SS on the extracted database | `make stage-balance`, `make stage-balance-fails` | build/handoff/reports/stage_balance.txt |
| Sinks of every lane array register, through buffers and inverters | `make lane-sinks`, `make lane-sinks-fails` | build/handoff/reports/lane_sinks.txt |
| Shapes on M1 to M7 that no obstruction or pin of the abstract covers (none on release 1.0), and the same check on an abstract with a shrunk obstruction, which must fail | `make handoff-strips` | build/handoff/reports/strips.txt |
| Clock tree pins over 60 ps at SS, TT and FF, and the slew at the clock ports | `make clock-pin-slew`, `make clock-pin-slew-fails` | build/handoff/reports/clock_pin_slew_*.txt |

## Documents

The specification is in doc/: the overview and clocking (doc/specification.rst), the
interface with ports, protocols and registers (doc/interface.rst), the algorithm and
number formats (doc/algorithm.rst), the engine with its schedule (doc/engine.rst), the
floorplan and clocking (doc/floorplan.rst), verification (doc/verification.rst) and the
design review (doc/design_review.rst). runs/ keeps the run table and the records of the
runs that decided something.
The integration notes for placing the macro are in doc/integration.rst.
