# Auburn-PTE

Auburn-PTE is the precoder training engine of a quad-port 10GBASE-T PHY. For one port at
a time it captures blocks of error samples from the port's DSP, correlates the four pairs
at lags 0 to 8, factors the 32 x 32 block-Toeplitz normal equations of a four-channel
noise predictor by Cholesky, solves for the predictors and sends 128 taps of 14 bits to
the port's training sequencer. It is one flat ASAP7 hard macro with six SRAMs, built for
888 ps (1.126 GHz) at SS, 0.63 V, 100 C.

![routed layout of run 16: SRAMs, standard cells shaded by unit, pins](runs/layout.png)

The design is not signed off. The full-size block was rebuilt on the locked outline of
159.84 x 239.76 um (run 16, with the flow of e646a12, whose stage scripts the later
commits leave unchanged) and judged by one whole `signoff run`. It ends in SIGNOFF OPEN
with 26 checks passed and two open, each with its row in signoff/pending: the clock-pin
slew at TT (60.3 ps against 60 ps on 3 of 16,014 pins) and the RTL comparison (25
registers reached through 10 constant register bits that synthesis drops). Among the
project's own checks, the layout check misses the utilization (55.16% against 54% +- 1)
and the clock slew at TT; the scan shift, four-state, stage balance and lane sink checks
pass. The RTL is frozen (Auburn-PTE specification, RTL freeze). The layout was built
stage by stage with make in a clean clone, not by one `make signoff`.

## Targets and results

Figures come from the sign-off run of run 16 and from the project's own checks on the
same database; runs/signoff.csv holds what that run recorded. SRAM power and IR drop rest
on the typical-only SRAM views and sign-off's SRAM power estimate, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 888 ps | WNS >= 0 at every corner and mode | functional +1.7 ps at SS, +135.8 ps at TT, +198.2 ps at FF; shift mode at 10 ns +1,551.6 ps at SS | runs/16 (sign-off) |
| Hold | WNS >= 0 at every corner and mode | +19.4 ps at SS, +13.7 ps at TT, +3.4 ps at FF, both modes (shift mode was -18.4 ps at FF in run 14) | runs/16 (sign-off) |
| Insertion delay of clk | at most 350 ps | SS mean 289.0 ps, latest register 338.3 ps; TT 271.6 ps, FF 237.2 ps latest (both modes) | runs/16 (layout checks) |
| Clock-pin slew | at most 60 ps at TT (sign-off) | 60.3 ps at worst, 3 of 16,014 pins over (not met; 66.2 ps and 14 pins in run 14) | runs/16 (sign-off) |
| Slew, load, fanout | Liberty's limits | no pin over, both modes (204 pins over 320 ps at SS in run 14) | runs/16 (sign-off) |
| Static IR drop | at most 3% per rail | VDD 1.36% (9.5 mV), VSS 1.37% (9.6 mV) (8.33% and 3.70% in run 14) | runs/16 (sign-off) |
| Stage slack band, rsqrt and lane multiplier | 0 to 20% of the period at SS | mul_s1 6.9, mul_s2 11.1, rsqrt_s1 76.2, rsqrt_s2 5.6, rsqrt_s3 24.0, rsqrt_s4 60.2 ps, all in band | runs/16 (stage balance report) |
| Lane array register sinks | at most 24 | 24 at most, 10,390 registers, 338 at 24 | runs/16 (lane sink report) |
| One solve at eight lanes | at most 2,500 cycles | 2,278 cycles (SOLVE_CYCLES) | bench, run test=workload |
| Lanes | 8 | 8 (LANES register) | bench, run test=workload |
| Cells | about 50,000 | 104,917 at synthesis, 111,997 placed (fill, taps and SRAMs aside) | runs/16 |
| SLVT share | at most 28% of cells | 6.94% (7,774 cells) | runs/16 (layout checks) |
| Die area | 37,000 to 38,400 um2 | 38,323 um2 (159.84 x 239.76 um) | runs/16 |
| Utilization | 54% of the core, +- 1 | 55.16% (not met) | runs/16 (layout checks) |
| Scan | 8 chains, shift through all | 7 x 2,248 or 2,249 clk flops, 273 mgmt_clk flops, 16,810 bits shifted, none wrong | runs/16 (scan shift) |
| Mutants caught | 85% general, 70% control | 29 of 30, 19 of 20; the two survivors have SBY proofs (tests/formal) | runs/16 (sign-off) |
| Coverage | 90% of lines and branches | passed (sign-off coverage check) | runs/16 (sign-off) |
| Power | reported | 95.79 mW at 888 ps on the workload (SRAM power estimated) | runs/16 (sign-off) |
| DRC, LVS, routing | clean | DRC, LVS and routing pass; the router left no marker | runs/16 (sign-off) |
| RTL against the final netlist | proved | 25 registers differ, all through 10 constant bits that synthesis drops (not met; 6,164 in run 14); equiv with the synthesized netlist and gatesim pass | runs/16 (sign-off), runs/21 |

The cell count is about twice the plan's estimate, and the design was neither padded nor
cut. Each lane holds five accumulator slots with their narrowed and scaled values and a
16-entry register file for the right-hand sides and the solution, which the solve
schedule needs to stay under 2,500 cycles; the Auburn-PTE engine document gives the sizes.

The outline was locked on the areas of run 13 (19,738.6 um2 of cells, taps and SRAMs,
53.9% of the locked core). Run 16 grew the cell area by 11.1% after scan replacement,
against 8.1% in run 13, which left the routed block at 55.16%.

## Building

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the
kit is copied into the repository.

| Command | What it does |
|---|---|
| `make test` | the continuous integration (13.8 min on a clean clone of 3944cb6): model self-test, case generator check, unit benches, the SBY proofs of tests/formal, lock, design, bench, coverage and mutants by `signoff`, and beside them the flow through global placement and stitching with its constraint checks, `signoff run --early` on the placed database and the floorplan and scan check, which is also shown rejecting a flipped macro |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, floorplan, scan replacement, global placement and register cloning |
| `make -f flow/Makefile final views picture` | every stage to the routed ECO, fill, the final database, netlist, SPEF, LEF abstract, GDS, the Liberty view of each corner with the SDC, and the layout picture |
| `make -f flow/Makefile mode-reports` | setup and hold of both modes at SS, TT and FF after every stage from the clock tree on, in sessions of their own |
| `make signoff` | the whole sign-off: the layout rebuilt from an empty build folder, then `signoff run`, then the project's own checks (below); it takes about four hours (run 16: 2.9 h to the final database, of which 78 min detailed routing, then 54 min of sign-off with 8 jobs) |
| `make signoff-checks` | the same without the rebuild, on the layout in build/flow |

The project's own checks run after the sign-off command, each with a target that shows it
failing on a bad input: the scan shift simulation through every chain of the final
netlist (`scan-shift`, `scan-shift-fails`), the four-state simulation in Icarus of the RTL
and of the final netlist (`four-state`, `four-state-fails`), and the layout targets that the
command does not measure (`layout-checks`, `layout-checks-fails`: utilization, outline, pin
edges, SLVT share, lane register sinks, and at each corner and mode the insertion delay,
the clock slew at every pin of the trees, judged at TT on the clock pins, and the per-stage slack band), the stage balance report (`stage-balance`) and the lane array sink report (`lane-sinks`). The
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
