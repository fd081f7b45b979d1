# Auburn-PTE

Auburn-PTE is the precoder training engine of a quad-port 10GBASE-T PHY. For one port at
a time it captures blocks of error samples from the port's DSP, correlates the four pairs
at lags 0 to 8, factors the 32 x 32 block-Toeplitz normal equations of a four-channel
noise predictor by Cholesky, solves for the predictors and sends 128 taps of 14 bits to
the port's training sequencer. It is one flat ASAP7 hard macro with six SRAMs, built for
888 ps (1.126 GHz) at SS, 0.63 V, 100 C.

![layout after the clock tree](runs/layout.png)

The design is not signed off. The full-size design has been placed, given its clock
trees and routed globally without overflow; detailed routing, GDS and a whole sign-off run
have not been completed yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 888 ps | WNS >= 0 | -41.4 ps after global route and repair, propagated clocks, global-route parasitics | runs/09-first-route.rst |
| Setup at SS after placement | WNS no worse than -44 ps | -22.7 ps, TNS -231 ps (rsqrt stage 1); stages rsqrt_s1 and rsqrt_s3 below the 0 to 20% band | runs/11-placement-with-registered-starts.rst |
| Hold at FF | WNS >= 0 | +6.5 ps after global route | runs/09-first-route.rst |
| Insertion delay at SS | at most 350 ps | 464 ps (not met) | runs/09-first-route.rst |
| One solve at eight lanes | at most 2,500 cycles | 2,278 cycles (SOLVE_CYCLES) | bench, run test=workload |
| Lanes | 8 | 8 (LANES register) | bench, run test=workload |
| Cells | about 50,000 | 106,867 at the first synthesis, 105,612 after placement | runs/01, runs/11 |
| SLVT share | at most 28% of cells | 8.2% after placement, 11.6% after global route | runs/11, runs/09 |
| Utilization | 54% | 53.5% after scan replacement | runs/11 |
| Lane array registers | at most 24 sinks | 24 at most after placement (not yet on a routed database) | runs/11 |
| Scan chains | 8, chain 7 on mgmt_clk | 7 x 2,227 or 2,228 clk flops, 273 mgmt_clk flops | runs/10 |
| Mutants caught | 85% general, 70% control | 28 of 30, 18 of 20 | verification plan |
| Coverage | 90% of lines and branches | 99.75% of lines, 98.9% of branches | verification plan |
| Static IR drop | at most 3% per rail | not run yet | |

The cell count is about twice the plan's estimate, and the design was neither padded nor
cut. Each lane holds five accumulator slots with their narrowed and scaled values and a
16-entry register file for the right-hand sides and the solution, which the solve
schedule needs to stay under 2,500 cycles; the Auburn-PTE engine document gives the sizes.

## Building

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the
kit is copied into the repository.

| Command | What it does |
|---|---|
| `make test` | the continuous integration (about 23 minutes): model self-test, case generator check, unit benches, lock, design, bench and mutants by `signoff`, and beside them the flow through placement with its constraint checks, `signoff run --early` on the placed database and the floorplan and scan check, which is also shown rejecting a flipped macro |
| `make function` | `signoff run --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, scan replacement, global placement and register cloning |
| `make -f flow/Makefile detail` | scan stitching and detailed placement, with the per-stage slack and sink reports |
| `make -f flow/Makefile cts grt route final` | clock tree, global and detailed routing, the routed ECO and the GDS, LEF and netlist (detailed routing has not yet finished on the full design) |

The test command is `make test`; `.ci/run` installs what it needs and calls it.
build/ holds every generated file and is not committed.

## Documents

The specification is in doc/: the overview and clocking (doc/specification.rst), the
interface with ports, protocols and registers (doc/interface.rst), the algorithm and
number formats (doc/algorithm.rst), the engine with its schedule (doc/engine.rst), the
floorplan and clocking (doc/floorplan.rst), verification (doc/verification.rst) and the
design review (doc/design_review.rst). runs/ keeps the run table and the records of the
runs that decided something.
