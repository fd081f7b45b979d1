25 Clean sign-off
=================

Run 24 signed the block off on run 23's routed database taken through the ECO stages
of a later commit, so it was not one ``make signoff`` from an empty build folder. Run
25 is that build: ``make signoff`` in a clean clone of 39ca042, whose stage scripts are
those of d5cdf06, with an empty build folder.

The run
-------

``make signoff`` ran from 22:24 to 02:12 UTC. The flow took 2 h 3 min to the final
database (the routing stage 71 minutes on twelve threads, 37.8 GB at most, no marker
left) and reached 00:39 with its mode reports. The sign-off command then took 51 minutes
with 7 jobs (00:39 to 01:30), and the project's own checks the rest.

Every database of the flow equals run 23's and run 24's byte for byte: synthesis
netlist, floorplan, scan, placement, stitch, detailed placement, global route, the
routed database and the ECO's database (9_route.odb and 10_eco.odb equal run 24's), and
the final database, DEF and netlist. The final SPEF differs only in its date line and
the GDS only in the time stamps of its library and structure records. The hand-off views
built from both are equal file for file. The flow repeats at its fixed thread counts, as
it should.

The ECO did what it did on run 24::

    hold round 1: 26 register inputs under the target, 26 cells one flavour slower, hold WNS -3.8 ps, setup WNS 1.6 ps
    hold round 2: 7 register inputs under the target, 0 cells one flavour slower, hold WNS -3.8 ps, setup WNS 1.6 ps
    clock gates to SLVT: 1 of 1, hold WNS -2.1 ps, setup WNS 1.6 ps

Sign-off
--------

::

    SIGNOFF PASS auburn_pte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.001606 ns (at least 0), u_engine.u_solver.issue_pipe[7][37]/QN to u_engine.u_solver.diagonal_sum[13]/D
    hold/func/FF pass 0.000631 ns (at least 0), scan_in[1] to u_engine.u_back_accumulator.chain_value[2][2]/SI
    slew/func/TT pass 47.39 ps (at most 60), u_engine.factor_ram_wdata[70]/CLK; 0 of 16030 pins over
    drop/VDD pass 1.7786 % (at most 3), 12.4 mV at clkload38 (59.832, 20.25)
    rtl registers pass 16614 of 16654 registers' next states proved equal to the RTL

The ``--record`` of the run wrote runs/signoff.csv, and it equals run 24's record line
for line.

=============================== ====================== ======================
Figure                          Run 24                 Run 25
=============================== ====================== ======================
setup at SS                     +1.606 ps              +1.606 ps
hold at FF, both modes          +0.631 ps              +0.631 ps
hold at TT, both modes          +5.491 ps              +5.491 ps
hold at SS, both modes          +10.457 ps             +10.457 ps
static drop VDD / VSS           1.78% / 1.31%          1.78% / 1.31%
power on the workload           95.90 mW               95.90 mW
checks passed                   28                     28
verdict                         SIGNOFF PASS           SIGNOFF PASS
=============================== ====================== ======================

Own checks
----------

Every own check passed, and every failing demonstration failed on its bad input::

    scan shift PASS: build/flow/final.v, 8 chains, 16026 of 16026 scan flops, 4602 shift cycles, 16826 bits compared, 0 wrong, 450 s
    four-state PASS: build/flow/final.v, reset 32.0 ns, 7 control bits at 2701 clk and 300 mgmt_clk edges, 0 unknown, 113 s
    PASS utilization  54.30% of 36615.6 um2 (cells 15544.8, taps 122.6, macros 4213.4 um2, 557001 fill cells left out), target 54% +- 1
    PASS slvt         7036 of 107492 cells (6.55%), 7.98% of their area, 100430 LVT, limit 28%
    PASS insertion    clk func_SS mean 286.7 min 262.4 max 318.7 ps, 15755 registers, limit 350 ps on the latest
    PASS clock_slew   func_TT 18591 clock tree pins, 0 clock pins over 60 ps, buffer and gate pins 5 over, worst 135.6 ps at wire3865/A, register clock pins 0 over, worst 47.4 ps
    PASS stage_balance band 0 to 177.6 ps (20% of 888 ps), mul_s1 29.7, mul_s2 9.6, rsqrt_s1 15.6, rsqrt_s2 16.1, rsqrt_s3 31.5, rsqrt_s4 103.7
    PASS lane_sinks 10404 lane array registers, most 24 sinks, 300 at the limit of 24, 0 above it

The RTL's four-state run, the layout checks at the other corners and modes and the
shift-mode figures passed as well (build/checks_layout, build/checks_sim). Five buffer
and gate pins of the trees are over 60 ps at TT. The worst (wire3865/A, 135.6 ps) is the
input of a BUFx24 that the mgmt_clk port drives directly, so its slew comes from the
port's driving cell and the wire from the pin. The layout check reports such pins and
holds only the register and SRAM clock pins to the limit, as sign-off does.

The picture in runs/layout.png is the one that this run's flow drew. The picture that
was committed with run 23 had not been drawn from run 23's final database, and its
placement differs from it.

What is thin
------------

Hold at FF is +0.6 ps, on the scan input ports into the first register of a chain
(scan_in[1] into chain 1's first register, scan_in[7] into chain 7's behind the shadow
clock gate). These paths are judged against the port budget, so a top whose scan_in
drivers arrive earlier than the budget assumes loses hold there first. Setup at SS is
+1.6 ps.
