27 Clipped-tap count as a functional ECO
=========================================

Release 1.1 adds the clipped-tap count (Auburn-PTE interface, Clipped taps) as a
functional ECO on release 1.0's final database, the database of run 25. The RTL and
bench change is eco/tap_clip/tap_clip.patch, and ``make -f eco/Makefile`` applies it to
a copy under build/eco/tap_clip/src, synthesizes the copy with flow/synth.tcl and
flow/settings.mk as they built release 1.0, and takes release 1.0's final database
through the stages below. All figures here are from build/eco/tap_clip at the commit of
this record.

Patch
-----

Synthesis of the patched RTL gave 104,964 cells against release 1.0's 104,878. ABC maps
the whole netlist at once, so the new netlist's gates differ in structure from the old
almost everywhere: a structural signature of every register's input cone differed for
10,842 of the 15,138 registers. The patch stage therefore compares the two netlists by
function. It simulates both with the same 16,384 random patterns on the registers,
ports and SRAM outputs that they share, in eight slices with ones at 1/2 to 7/8 and
1/8, and takes a register as changed when its next state differs or when its input cone
reads a new register. The sign-off run's equivalence check then proves the final netlist
against the new synthesis, register by register. A first version with 4,096 patterns and
no test on new registers missed u_regs.reg_rdata[16], whose change shows only in a read
of a port status register, so the cone test was added. The figures::

    registers added 71, changed 10; cells created 277, removed 21; nets reused 61; fill removed 557001

The ten changed registers are u_regs.reg_rdata[23:16], reg_rdata[6] and reg_irq,
exactly those that the RTL change touches. The 277 new cells are the 71 flops and 206
gates of their cones. Where a net of a new cone has the same simulated function as a
logic net of release 1.0 (and is neither all zeros nor all ones in simulation), the
existing net is used, 61 times. The 21 swept gates fed only the replaced inputs of the
read data registers.

Placement, clock and scan
-------------------------

Fill was taken out and the 277 cells were legalized with every other cell locked. Each
new flop's clock pin went to the nearest leaf of the branch that clocks its neighbours
in the new netlist, under the 24-sink limit, and the flop went into the scan chain just
ahead of the nearest scan flop on that leaf, taking over that flop's scan input.
Ahead of the third routing attempt the new cells were padded by two sites on each side
(below), and the largest move from the middle of their pins grew from 8.2 to 13.1 um.

Routing
-------

Only the new and changed nets may be routed. The kit's note on functional patches says
that the router rips up neighbours and clock trunks even when their wires are fixed, so
eco/route_held.tcl reads the patched database's DEF into a scratch session, makes every
other net special with its shapes as special wires or, near the routed nets' pins, as
routing blockages, routes the listed nets in a few passes, splices their wiring back
into the database with the odb wire encoder and runs the router's checker around them.
Held nets that the checker names are released and routed too in the next round, up to
a limit. Supplies and nets with a non-default rule (the clock trunks) are never
released. The step compares every held net's wiring before and after and fails if one
changed.

=========== ======================================== ============================== ==========
Attempt     Change                                   Result                         Time, peak
=========== ======================================== ============================== ==========
1           the step as first written, 3 threads     stopped by hand in round 1 at  50 min,
                                                     48 router markers (pass 8),    19 GB
                                                     since the step's scripts were
                                                     being changed under it
2           no held net may be released (the         stopped at the input check:    2.7 min
            step's default)                          496 markers between new cells
                                                     and held wires, naming 85
                                                     held nets
3           up to 200 held nets released             104 released; round 1: 543     54.4 min,
                                                     nets, 93 router and 114        22.6 GB
                                                     checker markers; round 2: 562
                                                     nets, 24 and 46; stopped on a
                                                     marker at VDD
4           new cells padded two sites each side     input 160 markers, 82 nets     28.3 min,
                                                     released; round 1: 549 nets,   22.3 GB
                                                     40 router and 51 checker
                                                     markers; stopped on a marker
                                                     at VSS
5           a marker at a supply no longer stops     4 rounds, 549 to 564 nets;     94.5 min,
            the step; 12 threads                     9 router and 17 checker        23.8 GB
                                                     markers left
=========== ======================================== ============================== ==========

The markers of attempt 3 lay in the register port around x = 25 to 29 um and y = 76 to
88 um, where the new read data and CLIPPED logic sat packed among the existing
registers: shorts and end-of-line spacing on M2 and M4 between new nets, and one M3
spacing marker between a new net and a VDD strap. A new cell in a site that fill had
taken sits under the M2 wires of its neighbours, which the router cannot move, and the
input check found 496 such conflicts. Padding the new cells cut them to 160 and the
first round's markers from 93 to 40 (attempt 4). Both attempts 3 and 4 stopped on a
single marker between a routed net and a supply strap, which the step treated as a
conflict it could not resolve; the next round moves the routed net instead, so attempt
5 goes on past such a marker.

Each round reads the DEF, prepares pin access and routes for about 21 minutes on eight
threads, whatever the number of nets, because the router walks the whole die in every
pass. The router's memory is driven by the half million routing blockages that stand
for the held wires near the routed pins.

Attempt 5 ran on twelve threads (CPUs 2 to 13) and repeated attempt 4's first round
exactly (549 nets, 40 router and 51 checker markers). It used all four rounds that the
step allows and failed with 17 markers of the change left, in 94.5 minutes and 23.8 GB
at most::

    round   routed   router  checker  drt (s)  peak (MB)  released
    1          549       40       51     1307      23250        11
    2          560       23       39      878      23765         3
    3          563       18       19      985      23563         1
    4          564        9       17      848      23099         0

Every marker of the second round lies in the register port between x = 20 and 40 um
and y = 70 and 90 um: 24 end-of-line keep-outs on M2 and M4, 6 end-of-line spacings, 4
metal and 2 corner spacings, 2 shorts on M2 and one minimum width. That area holds the
32 CLIPPED registers of the four ports, the new read data logic and eight status bits,
placed between the existing registers of the same unit. The third round released one
more held net and halved the checker's markers, to 19: 12 end-of-line keep-outs, 4
end-of-line spacings and 2 shorts on M2 and one corner spacing, in the same area and
around x = 30 to 40 um, y = 120 to 130 um. The fourth round left 9 router and 17
checker markers (9 end-of-line keep-outs on M2 and M3, 3 end-of-line spacings, 4
corner spacings and a short on M4, in the same two areas) and released no more nets, so the markers fell by about a third a
round at the end and the step stopped at its round limit.

Timing of the unconverged routing
---------------------------------

The step keeps its last output as 9_route.odb.failed. That database, with the 17
markers of its last round, was extracted by eco/extract.tcl in a scratch build folder
and timed with the flow's constraints at SS and FF (flow/reports.tcl)::

    setup_SS_wns_ps -132.2
    setup_SS_tns_ps -358.1
    hold_SS_wns_ps 26.2
    setup_FF_wns_ps 208.9
    hold_FF_wns_ps 2.9

The only failing endpoints at SS are bits 3 to 7 of the new clipped count
(u_engine.u_quantizer.clipped_count), from -26.2 to -132.2 ps, and their total is the
TNS. Every other path keeps positive slack. The worst path runs from quant_value[19]
through the quantizer's rounding add, whose carry synthesis built as a chain of OR
gates for the tap register, then through the new range test and the 8-bit increment:
946 ps of logic between registers whose clocks arrive 296.7 and 258.5 ps after the
edge::

    u_engine.u_quantizer.quant_value[19]/QN (SDFHx1_ASAP7_75t_L)   385.6
    _158926_/Y (AND2x2_ASAP7_75t_L)                                 864.8   release 1.0's rounding
    eco__122192_/Y (OR2x2_ASAP7_75t_L)                             1174.3   range test and increment
    u_engine.u_quantizer.clipped_count[7]/D                        1242.8
                                                  -132.2   slack (VIOLATED)

The sign-off constraints of both modes at SS, TT and FF (flow/mode_reports.tcl, one
session a mode) give the same setup miss and one hold miss in the shift mode:

====== ============ ============ ============ ============ ============ ============
Mode   Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
====== ============ ============ ============ ============ ============ ============
func   -132.2       +157.4       +209.6       +11.8        +6.7         +0.7
shift  +1,557.4     +1,672.8     +1,734.7     +8.3         +3.1         -1.1
====== ============ ============ ============ ============ ============ ============

The shift-mode hold miss is scan_in[7] into u_regs.shadow_pivot_floor[26], the first
register of chain 7, as in run 23. The port budgets count from the mean arrival of
each clock at its registers, and the 42 new mgmt_clk flops move that mean, so the
budget of scan_in[7] moves with it. Release 1.0 has +0.6 ps there (run 25).

So the ECO would miss setup at SS even once routed: the RTL must register the
quantizer's clipped flag before the count adds it, one cycle later, and the sequencer's
latch of last_clipped must still follow the last increment. That is a change of the
patch, to be made and proved before the next ECO run. Its timing was not judged on the
synthesized or placed netlist before routing, which would have shown it an hour earlier.

Logic and scan on the placed database
-------------------------------------

The sign-off checks that need no routing ran on the placed and stitched database
(3_hook.odb of attempt 4, which attempt 5 shares) with ``-D flow`` pointing at a copy::

    signoff run signoff/auburn_pte_tap_clip.toml -D flow=build/eco/precheck -j 7 \
      --only equiv,rtl,structure,crossings,frozen,gatesim --out build/signoff/tap_clip_precheck

    PASS  structure    7 of 7 items passed, 72 s
    PASS  crossings    8 of 8 items passed, 130 s
    PASS  frozen       7 of 7 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 1238 s
    PASS  rtl          7 of 7 items passed, 1448 s

=============================== =====================================================
Item                            Result
=============================== =====================================================
frozen figures                  277 cells added, 21 removed, 0 resized, 0 moved
frozen exceptions               21 swept cells and 71 added flops, none unmatched
equiv                           16,212 of 16,212 registers, 71 outputs and 450 SRAM
                                inputs proved equal to the new synthesis
rtl                             16,685 of 16,725 registers proved; the other 40, the
                                expander bits of release 1.0, with no difference in
                                64 random runs of 20,000 cycles
crossings                       122 crossings, the status snapshot's 56 bits among them
=============================== =====================================================

The netlist written from the same database passed the project's scan shift and
four-state simulations (``make scan-shift four-state`` with NETLIST pointing at it)::

    scan shift PASS: 8 chains, 16097 of 16097 scan flops, lengths 2279i clk, 2250 clk,
      2251i clk, 2250 clk, 2251i clk, 2250 clk, 2251i clk, 315i mgmt_clk, 4658 shift
      cycles, 16897 bits compared, 0 wrong
    four-state PASS: reset 32.0 ns, 7 control bits at 2701 clk and 300 mgmt_clk edges,
      0 unknown

Chain 0 grew from 2,250 to 2,279 flops with all 29 new clk flops, and chain 7 from 273
to 315 with the 42 new mgmt_clk flops, because the new flops sit in the west part of the
die, by the register port and the solver. The four-state run
of the patched RTL passed too.

Function
--------

``make eco-function`` with four jobs on the patched RTL and bench passed lock, design,
bench (12 of 12 runs), coverage (99.76% of lines, 99.10% of branches) and mutants (29 of
30 and 19 of 20, the same two survivors as release 1.0). The Auburn-PTE verification
document, Release 1.1, gives the bench's checks and cases.

What is open
------------

Release 1.1 is not signed off. Its new clipped count misses setup at SS by up to
132.2 ps (above), which needs an RTL change of the patch, and the shift-mode hold of
scan_in[7] at FF reads -1.1 ps on the unconverged database. Without a routed database the ECO's flavour repair,
fill, views, extraction, the mode reports at SS, TT and FF, the sign-off run with
``--record``, the own layout checks and the release run were not made, so setup, hold,
slew, clock-pin slew, IR drop, power, DRC and LVS of release 1.1 are not known, and
nets_rerouted has no figure. signoff/pending lists the checks. The causes found point
at placement: new cells in sites under their neighbours' wires, and too many of them in
one corner of the register port. Next steps that follow from the markers are a placement
that rejects sites under held M2 wires and spreads the register port's new cells further,
and more router passes a round once memory allows (23.8 GB a round now).
