# Auburn-PTE

Auburn-PTE is the precoder training engine of a quad-port 10GBASE-T PHY. For one port at
a time it captures blocks of error samples from the port's DSP, correlates the four pairs
at lags 0 to 8, factors the 32 x 32 block-Toeplitz normal equations of a four-channel
noise predictor by Cholesky, solves for the predictors and sends 128 taps of 14 bits to
the port's training sequencer. It is one flat ASAP7 hard macro with six SRAMs, built for
888 ps (1.126 GHz) at SS, 0.63 V, 100 C.

![placed layout](runs/layout.png)

The design is not signed off. It has been taken through detailed placement at full size;
clock tree, routing, GDS and a whole sign-off run are the next work.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 888 ps, setup WNS >= 0 | placed, ideal clock: see runs/README.rst | runs/README.rst |
| Placed WNS (trial netlist) | no worse than -44 ps | see runs/README.rst | runs/README.rst |
| One solve at eight lanes | at most 2,500 cycles | 2,253 cycles (SOLVE_CYCLES) | bench, run test=workload |
| Lanes | 8 | 8 (LANES register) | bench, run test=workload |
| Cells | about 50,000 | 105,564 at synthesis | runs/03-placement-with-swap.rst |
| SLVT share | at most 28% of cells | 20.0% at placement | runs/03-placement-with-swap.rst |
| Utilization | 54% | 53.9% after scan replacement | runs/03-placement-with-swap.rst |
| Scan chains | 8, chain 7 on mgmt_clk | 8 (7 x 2,020 clk, 273 mgmt_clk) | runs/03-placement-with-swap.rst |
| Insertion delay at SS | at most 350 ps | not built yet | |
| Static IR drop | at most 3% per rail | not run yet | |

The cell count is about twice the plan's estimate. Each lane holds five accumulator slots
with their narrowed and scaled values and a 16-entry register file for the right-hand
sides and the solution, which the solve schedule needs to stay under 2,500 cycles; the
Auburn-PTE engine document gives the sizes.

## Building

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the
kit is copied into the repository.

| Command | What it does |
|---|---|
| `make test` | the continuous integration: model self-test, case generator check, unit benches, lock, design, bench and mutants by `signoff`, the flow through placement with its constraint checks, `signoff run --early` on the placed database and the floorplan check |
| `make function` | `signoff run --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, scan replacement, global placement and register cloning |
| `make -f flow/Makefile detail` | scan stitching and detailed placement, with the per-stage slack and sink reports |

The test command is `make test`; `.ci/run` installs what it needs and calls it.
build/ holds every generated file and is not committed.

## Documents

The specification is in doc/: the overview and clocking (doc/specification.rst), the
interface with ports, protocols and registers (doc/interface.rst), the algorithm and
number formats (doc/algorithm.rst), the engine with its schedule (doc/engine.rst), the
floorplan and clocking (doc/floorplan.rst), verification (doc/verification.rst) and the
design review (doc/design_review.rst). runs/ keeps the run table and the records of the
runs that decided something.
