23 Closure rebuild
==================

Run 16 left three misses: the RTL comparison (25 registers through ten constant register
bits that synthesis dropped), the clock-pin slew at TT (60.3 ps on 3 pins, against 60)
and the utilization (55.16% against 54% +- 1). Each got a fix at its cause, tried first
on a copy of run 16's databases, and the block was then built by one ``make signoff``
in a clean clone at 836c163 with an empty build folder.

Trials before the run
---------------------

Each trial ran on a copy of a run 16 database, so that only the change differs.

Register names. Run 16 left ten RTL registers without partner: bit 18 of each lane's
broadcast mantissa copy and of both saved reciprocal mantissas. They have no reset and
load a constant 1, and opt_dff replaces such a flop by the constant, keep or not.
``opt_dff -keepdc`` in every opt of synthesis keeps them, but it keeps 431 more flops of
the same kind (15,559 flops, 106,869 cells, 13,419.6 um2, +1.9% of cell area), so it was
not taken. Synthesis now gives the registers named in ``SYNTH_CONSTANT_REGISTERS`` a start
value of 0 until mapping, which opt_dff cannot fold into the constant 1 that they load:
15,138 flops (run 16: 15,128), 104,761 cells, 13,157.6 um2.

Clock split. The split step of run 16 left the original buffer where it was and put the
twin at the middle of the far half. On run 16's tree, with the original moved to the
middle of its own half and every tree buffer over 45 ps at SS taken, the rounds split
25, 4 and 0 buffers, and the four rsqrt valid registers read 41.6 to 41.8 ps at SS on
placement parasitics (60.3 ps at TT routed in run 16).

Hold buffers. About 5,600 of run 16's 7,114 hold buffers drive a scan input. Two trials
of the tree step on run 16's detailed placement changed the repair itself:

=========================================== ============ ============ ============
Tree step on run 16's placement             endpoints    hold         utilization
                                            under margin buffers      after tree
=========================================== ============ ============ ============
run 16 as built (margin 10 ps)              3,460        5,890        54.79%
margin 5 ps                                 2,303        3,954        54.41%
RVT BUFx2 allowed for hold                  3,460        5,890        n/a
=========================================== ============ ============ ============

The 5 ps margin left hold at -1.8 ps at FF after the tree (+4.0 ps with 10 ps), and run
16's routing took up to 10 ps of hold away from global route to the routed block, which
the flavour ECO could not have given back. Hold repair did not take the RVT buffer.
Neither was kept.

The cause is the stitch order. Each half strip of a chain ran by height alone, so 3,776
of the 16,002 shift links joined registers of different clock gates, whose tree arrivals
differ by up to 82 ps at SS. On run 16's routed block such links had hold buffers in 35%
of cases, against 5% between registers of one gate:

=========================== ============ ============
Shift link (run 16 routed)  with hold    without
                            buffers      hold buffers
=========================== ============ ============
across clock gates          2,898        5,376
within one clock gate       380          7,249
=========================== ============ ============

Stitching now runs each half strip in bands of 40 um, and within a band one clock gate's
registers after another. Stitch, detailed placement and tree on run 16's placement:

=============================== ============ ============
Figure                          run 16       new stitch
=============================== ============ ============
links across clock gates        3,776        199
shift wire, Manhattan           53.8 mm      54.6 mm
links longer than 20 um         2            107
repair buffers after placement  3,705        3,709
endpoints under hold margin     3,460        1,386
hold buffers at the tree        5,890        2,155
utilization after the tree      54.79%       54.05%
hold at FF after the tree       +4.0 ps      +7.4 ps
=============================== ============ ============

The run
-------

``make signoff`` ran from 17:31 to 21:43 UTC. The flow took 2 h 10 min to the final
database, of which 70 minutes detailed routing on twelve threads (37.6 GB at most, no
marker left). Once the flow had ended, make was held before its sign-off part, and a
partial sign-off run (``--only slack,clocks``) and the layout check at TT were made on
the final database, so that signoff/pending could be brought to what the database
holds. The clone was then moved to e80a800 and make went on with the sign-off command
and the project's own checks. The commits after 836c163 up to e80a800 change the make
file (``--record``), signoff/pending and the floorplan document, and no stage script.

======================= ========= ========== ========== ========= ========= ===========
Stage                   WNS (ps)  TNS (ps)   Hold (ps)  Overflow  Markers   Utilization
======================= ========= ========== ========== ========= ========= ===========
placement (ideal)       -62.4     -1,284.3   +11.9      n/a       n/a       n/a
clock tree              -1.8      -1.8       +6.9       n/a       n/a       54.05%
global route            -9.6      -26.4      +5.4       0         n/a       54.30%
detailed route          +1.6      0          -7.6       0         0         54.30%
routed ECO, final       +1.6      0          -3.8       0         0         54.30%
======================= ========= ========== ========== ========= ========= ===========

Setup is at SS and hold at FF in the flow's own sessions (scan_en free, reset hold
timed). The tree step inserted 2,223 hold buffers (run 16: 5,890), global route 500::

    [INFO RSZ-0046] Found 1319 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2223 hold buffers.
    clock split round 1: worst 82.3 ps at SS before, 17 buffers split
    clock split round 2: worst 75.5 ps at SS before, 3 buffers split
    clock split round 3: worst 52.7 ps at SS before, 0 buffers split
    hold round 1: 26 register inputs under the target, 26 cells one flavour slower, hold WNS -3.8 ps
    hold round 2: 7 register inputs under the target, 0 cells one flavour slower, hold WNS -3.8 ps

The clock reaches the registers at SS with a mean of 286.7 ps and at most 318.7 ps, with
a spread of 56.3 ps (run 16: 289.0, 338.3 and 89.8 ps).

Sign-off
--------

The sign-off command took 58 minutes with 7 jobs::

    SIGNOFF OPEN auburn_pte (not signed off): 27 passed; open: slack
    fail hold/func/FF: -0.000109 ns (at least 0), scan_in[7] to u_regs.shadow_pivot_floor[26]/SI; 1 of 32474 endpoints miss
    fail hold/shift/FF: -0.000109 ns (at least 0), scan_in[7] to u_regs.shadow_pivot_floor[26]/SI; 1 of 32476 endpoints miss
    rtl registers pass 16614 of 16654 registers' next states proved equal to the RTL
    slew/func/TT pass 47.39 ps (at most 60), u_engine.factor_ram_wdata[70]/CLK; 0 of 16030 pins over

=============================== ====================== ======================
Check or figure                 Run 16                 Run 23
=============================== ====================== ======================
setup, functional SS            +1.7 ps                +1.6 ps
hold, worst over both modes     +3.4 ps (FF)           -0.1 ps (FF, open)
clock-pin slew at TT            60.3 ps, 3 pins over   47.4 ps, none over
RTL comparison                  25 registers differ    proved, 40 of 16,654
                                                       registers on 64 random
                                                       runs of 20,000 cycles
static drop VDD / VSS           1.36% / 1.37%          1.78% / 1.31%
power on the workload           95.79 mW               95.90 mW
utilization (layout check)      55.16%                 54.30%
cell area                       15,860.6 um2           15,544.8 um2
hold buffers at the tree        5,890                  2,223
clk insertion at SS, latest     338.3 ps               318.7 ps
checks passed                   26                     27
=============================== ====================== ======================

The hold miss is the first link of chain 7, from scan_in[7] into
u_regs.shadow_pivot_floor[26], which sits behind the shadow clock gate. Its clock
arrives 39 ps after the mean mgmt_clk arrival that the port budget counts from::

    116.9  clock network delay (propagated), the register nearest the mean
     21.0  scan_in_7_buffer/Y (BUFx2_ASAP7_75t_R)
     22.0  u_regs.shadow_pivot_floor[26]/SI
    156.1  clock network delay (propagated), through u_regs.u_shadow_gate.u_icg
     -3.5  slack (VIOLATED), the flow's shift-mode session at FF

Global route's estimate put the mgmt_clk tree 28 ps later on the mean than the routed
wires did (163.0 against 135.0 ps at FF) and the gated branch less so. The path was not
among the mgmt_clk paths under 11.8 ps in global route's shift-mode report at FF, and
came out at -7.3 ps in the flow's session after routing.
The flavour ECO swapped the port buffer to RVT, the only cell on the path, and stopped
there. Run 24 adds an ECO step for this case.

The project's own checks on the same database all passed: the scan shift simulation
through all eight chains (16,026 scan flops, 16,826 bits in 4,602 shift cycles, none
wrong), the four-state simulation of the RTL and the final netlist, the layout check
(utilization 54.30%, clk latest 318.7 ps at SS, register clock pins 47.4 ps at TT at
worst, stages in band, SLVT 6.54%), the stage balance and the lane sink reports. Each
failing demonstration failed as it should.
