# Auburn-PTE

Auburn-PTE is the precoder training engine of a quad-port 10GBASE-T PHY. For one port at
a time it captures blocks of error samples from the port's DSP, correlates the four pairs
at lags 0 to 8, factors the 32 x 32 block-Toeplitz normal equations of a four-channel
noise predictor by Cholesky, solves for the predictors and sends 128 taps of 14 bits to
the port's training sequencer. It is one flat ASAP7 hard macro with six SRAMs, built for
888 ps (1.126 GHz) at SS, 0.63 V, 100 C.

![routed layout, M1 to M7](runs/layout.png)

The design is not signed off. The full-size design has been routed, repaired by a
scripted ECO and streamed to GDS. The whole sign-off run on that database (run 14) ends
in SIGNOFF FAIL with 22 checks passed, and every miss stands in signoff/pending with its
figure: shift-mode hold on rst_n, slew at SS, clock-pin slew at TT, static IR drop, the
RTL comparison and the utilization. The RTL is frozen (Auburn-PTE specification, RTL
freeze).

## Targets and results

Figures from the flow come from its own reports on the final database (run 13); figures
from the sign-off run are marked as such (run 14). SRAM power and IR drop rest on the
typical-only SRAM views and the 3 mW estimate, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 888 ps | WNS >= 0 at every corner and mode | +2.9 ps at SS, +158.1 ps at TT, +212.9 ps at FF (functional mode, sign-off) | runs/14 |
| Hold | WNS >= 0 at every corner and mode | functional +0.2 ps at FF; shift mode -18.4 ps at FF on rst_n alone (not met) | runs/14 |
| Insertion delay of clk | at most 350 ps | SS mean 266.2 ps, latest register 304.0 ps; TT 247.3 ps, FF 219.2 ps latest (both modes) | runs/14 (layout checks) |
| Stage slack band, rsqrt and lane multiplier | 0 to 20% of the period at SS | mul_s1 19.3, mul_s2 10.1, rsqrt_s1 49.1, rsqrt_s2 3.8, rsqrt_s3 37.8, rsqrt_s4 168.3 ps, all in band | runs/14 (layout checks) |
| Lane array register sinks | at most 24 | 24 at most, 10,352 registers, routed | runs/14 (layout checks) |
| One solve at eight lanes | at most 2,500 cycles | 2,278 cycles (SOLVE_CYCLES) | bench, run test=workload |
| Lanes | 8 | 8 (LANES register) | bench, run test=workload |
| Cells | about 50,000 | 104,878 at synthesis, 109,513 placed (fill, taps and SRAMs aside) | runs/12, runs/14 |
| SLVT share | at most 28% of cells | 7.03% (7,703 cells) | runs/14 (layout checks) |
| Utilization | 54% of a 3:2 outline | 52.45% (not met), die 162.00 x 243.00 um | runs/14 (layout checks) |
| Scan | 8 chains, shift through all | 7 x 2,235 or 2,236 clk flops, 273 mgmt_clk flops, 16,719 bits shifted, none wrong | runs/14 (scan shift) |
| Mutants caught | 85% general, 70% control | 28 of 30, 18 of 20 | runs/14, CI on c0c3e79 |
| Coverage | 90% of lines and branches | 99.76% of lines, 98.91% of branches | runs/14, CI on c0c3e79 |
| Static IR drop | at most 3% per rail | VDD 8.33%, VSS 3.70% (not met; SRAM power estimated at 3 mW) | runs/14 |
| Clock-pin slew | at most 60 ps at TT (sign-off) | 66.2 ps at worst, 14 of 15,923 pins over (not met) | runs/14 |
| Slew at SS | Liberty's 320 ps | 204 pins over in run 14; 4 pins, worst 322.7 ps, after the slew ECO (not met) | runs/14, runs/15 |
| Power | reported | 88.87 mW at 888 ps on the workload (SRAMs 36.97 mW, an estimate) | runs/14 |
| DRC, LVS, routing | clean | no judged DRC marker, LVS and routing pass | runs/14 |
| RTL against the final netlist | proved | 6,164 registers not matched or differing (not met); equiv with the synthesized netlist and gatesim pass | runs/14 |

The cell count is about twice the plan's estimate, and the design was neither padded nor
cut. Each lane holds five accumulator slots with their narrowed and scaled values and a
16-entry register file for the right-hand sides and the solution, which the solve
schedule needs to stay under 2,500 cycles; the Auburn-PTE engine document gives the sizes.

Areas for locking the outline (run 13): standard cells 15,400.8 um2, taps 124.4 um2,
SRAMs 4,213.4 um2, 19,738.6 um2 in all. At 54% that gives a core of 36,553 um2, against
the 37,635.1 um2 (157.68 x 238.68 um) of this layout.

## Building

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the
kit is copied into the repository.

| Command | What it does |
|---|---|
| `make test` | the continuous integration (15.5 min on a clean clone of 265b413): model self-test, case generator check, unit benches, lock, design, bench, coverage and mutants by `signoff`, and beside them the flow through global placement and stitching with its constraint checks, `signoff run --early` on the placed database and the floorplan and scan check, which is also shown rejecting a flipped macro |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan replacement, global placement and register cloning |
| `make -f flow/Makefile final views picture` | every stage to the routed ECO, fill, the final database, netlist, SPEF, LEF abstract, GDS, the Liberty view of each corner with the SDC, and the layout picture |
| `make signoff` | the whole sign-off: the layout rebuilt from an empty build folder, then `signoff run`, then the project's own checks (below); it takes about three hours |
| `make signoff-checks` | the same without the rebuild, on the layout in build/flow |

The project's own checks run after the sign-off command, each with a target that shows it
failing on a bad input: the scan shift simulation through every chain of the final
netlist (`scan-shift`, `scan-shift-fails`), the four-state simulation in Icarus of the RTL
and of the final netlist (`four-state`, `four-state-fails`), and the layout targets that the
command does not measure (`layout-checks`, `layout-checks-fails`: utilization, outline, pin
edges, SLVT share, lane register sinks, and at each corner and mode the insertion delay,
the clock-path slew where the constraints limit it and the per-stage slack band). The
design is one flat level, so flat timing across a hierarchy does not apply.

The test command is `make test`; `.ci/run` installs what it needs and calls it.
build/ holds every generated file and is not committed.

## Hand-off views

`make handoff` writes the views for chip integration from the final database that
`make -f flow/Makefile final` leaves in build/flow (final.odb, final.spef, final.def and
final.gds), and then runs the stage balance and lane array sink reports, which
`make signoff` runs too. `BUILD`, `ODB`, `SPEF` and `HANDOFF` point it at another build or
output folder. Each Liberty view and each timing corner is written in a session of its
own. The Liberty views are written without the port driving cells, because
write_timing_model would count the clock port's driving cell into every arc. Each report
exits non-zero when its rule is broken, and its -fails target shows it failing on a
tightened limit.

| View | Command | Where it lands |
|---|---|---|
| GDS, with the library cells kept as instances and the SRAMs as empty cells | `make handoff` | build/handoff/auburn_pte.gds |
| LEF abstract: size, signal pins, obstructions on M1 to M7, supply pins on M8 and M9 | `make handoff` | build/handoff/auburn_pte.lef |
| Netlist without supply pins and fill cells, and with both | `make handoff` | build/handoff/auburn_pte.v, auburn_pte_pg.v |
| Liberty at SS, TT and FF, functional mode | `make handoff` | build/handoff/auburn_pte_SS.lib, _TT.lib, _FF.lib |
| SPEF, one extraction copied under each corner's name, since the kit has a single set of extraction rules | `make handoff` | build/handoff/auburn_pte_SS.spef, _TT.spef, _FF.spef |
| SDC of each mode as signed off, and as OpenSTA writes it back at SS with the reference pins resolved | `make handoff` | build/handoff/auburn_pte_func.sdc, _shift.sdc, _func_written.sdc, _shift_written.sdc |
| Timing at SS and FF in both modes: worst setup and hold path of each path group, every port, the clock gates and the insertion delay | `make handoff` | build/handoff/timing/ |
| Stage balance of rsqrt_s1 to rsqrt_s4 and of the lanes' mul_s1 and mul_s2, at SS on the extracted database | `make stage-balance`, `make stage-balance-fails` | build/handoff/reports/stage_balance.txt |
| Sinks of every lane array register, through buffers and inverters | `make lane-sinks`, `make lane-sinks-fails` | build/handoff/reports/lane_sinks.txt |

## Documents

The specification is in doc/: the overview and clocking (doc/specification.rst), the
interface with ports, protocols and registers (doc/interface.rst), the algorithm and
number formats (doc/algorithm.rst), the engine with its schedule (doc/engine.rst), the
floorplan and clocking (doc/floorplan.rst), verification (doc/verification.rst) and the
design review (doc/design_review.rst). runs/ keeps the run table and the records of the
runs that decided something.
The integration notes for placing the macro are in doc/integration.rst.
