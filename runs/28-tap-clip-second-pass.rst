28 Clipped-tap count, second ECO pass
=====================================

Run 27 placed and hooked release 1.1's change on release 1.0's final database, but its
held-net routing never converged and its timing was first read on the unconverged
routing. Three causes were found there: 946 ps of logic from the quantizer's rounding
add through the range test and the count's increment (-132.2 ps at SS), new register
port cells in fill sites under their neighbours' held M2 wires (every marker of attempts
3 to 5 lay there), and a shift-mode hold miss on scan_in[7] at FF (-1.1 ps), because the
42 new mgmt_clk flops moved the mean clock arrival that the port budgets count from.
This run fixes each at its cause. All figures are from build/eco/tap_clip at the commit
of this record, built by ``make -f eco/Makefile`` from release 1.0's final database of
run 25.

Patch
-----

The quantizer now registers each tap's clipped flag (quant_valid and the scaler's flag
or the 14-bit range test) as one flop, u_engine.u_quantizer.clipped_tap, and the count
adds it a cycle later. Both clear when the job's start is taken. The sequencer still
latches last_clipped at the job's end, which follows the last tap word on the tap link,
many cycles after the last quantization. An assertion in the engine,
``quantizer_drained``, states that clipped_tap and quant_valid are 0 whenever
solve_done is 1. The engine's unit bench passes with it (every case, three aborts, an
abort in correlation, five job sequences). With clipped_tap made sticky in a scratch
copy, the assertion fails in clip_numerator_gain_5::

    %Error: pte_engine.sv:536: Assertion failed in pte_engine_tb.dut.quantizer_drained: 'assert' failed.

``make eco-function`` (four jobs) on the patched RTL: lock and design pass, bench 16 of
16 items, coverage 99.76% of lines and 99.10% of branches, mutants 29 of 30 and 19 of 20
with release 1.0's two survivors.

Synthesis of the patched RTL gave 104,943 cells. The patch stage found one register more
than run 27::

    registers added 72, changed 10; cells created 283, removed 20; nets reused 65; fill removed 557001

Timing before routing
---------------------

eco/place_timing.tcl times the patched synthesis (ideal clocks) and the ECO's placed
database (placement parasitics, propagated clocks, the sign-off func constraints) at SS,
each against release 1.0 treated the same way. ``make -f eco/Makefile synth-timing``
passes: the worst path through an added register has +277.4 ps (into clipped_tap),
against +115.2 ps into clipped_count[7] in run 27's netlist. Timed on run 27's hooked
database, the check fails as it should, at -135.2 ps into clipped_count[7]::

    u_engine.u_quantizer.quant_value[19]/QN (SDFHx1_ASAP7_75t_L)      392.2
    _158926_/Y (AND2x2_ASAP7_75t_L)                                    869.9
    eco__122186_/Y ... eco__189272_/Y (range test and increment)      1249.5
    u_engine.u_quantizer.clipped_count[7]/D                            1249.9  slack -135.2

The same rounding chain now ends at clipped_tap, whose slack at placement is +164.2 ps::

    _158926_/Y (AND2x2_ASAP7_75t_L)                                    876.2
    eco__189220_/Y (OA211x2_ASAP7_75t_L)                               922.9
    eco__189221_/Y (BUFx2_ASAP7_75t_L)                                 954.3
    u_engine.u_quantizer.clipped_tap/D                                 955.1  slack +164.2

and the count's worst is +438.0 ps. The worst path through a new cell was then
last_clipped[1] at +81.7 ps, the job-end select from the core reset synchronizer
through release 1.0's job logic into two new gates and a buffer. eco/flavour.tcl gives
each new LVT cell with less than 88.8 ps its SLVT twin, which shares the layout, so the
site search and its pin check still hold. Nine cells were swapped in one round, and the
worst path through a new cell is +97.6 ps::

    _111999_/Y (AND2x2_ASAP7_75t_SL)                                   896.5
    eco__112274_/Y (NOR2x1_ASAP7_75t_SL)                               942.2
    eco__112296_/Y (AO32x1_ASAP7_75t_L)                                999.2
    eco__112297_/Y (BUFx2_ASAP7_75t_L)                                1029.0
    u_sequencer.last_clipped[3]/D                                     1029.4  slack +97.6

================================================ ================= ==================
Worst setup at SS through a new cell              run 27            this run
================================================ ================= ==================
synthesized netlist, ideal clocks                 +115.2 ps         +277.4 ps
placed database, placement parasitics             -135.2 ps         +97.6 ps
new-cell endpoints below 88.8 ps (placed)         10 of 205         0 of 180
================================================ ================= ==================

``make -f eco/Makefile place-timing`` still fails, on its second rule: 1,422 of release
1.0's 32,562 endpoints lose more than 0.05 ps against release 1.0 treated the same way,
and 53 of those end below 88.8 ps. Release 1.0's worst endpoint keeps its +10.3 ps. The
largest losses are on mgmt_clk registers with 7 ns to spare (port_fail_column,
-200.9 ps). Among the endpoints under 88.8 ps, u_capture.stored_blocks[0] loses 24.8 ps
(108.3 to 83.4 ps), tap_valid 12.7 ps (51.3 to 38.6 ps), bcast_row_copy[10] of lanes 0,
1 and 7 3.4 ps, fifteen mul_s1 registers of the scaler 1.8 ps and 25 tap link words 0.3
ps. Each loss comes from a new load on a net of release 1.0. The job-end select reuses
the core reset and job logic of the sequencer (_107941_, _107942_, _111997_ and
_111999_ each gain a load, _111997_ from 1.8 to 4.0 fF), and the new flops hooked to
existing leaves shift those leaves' arrivals. No ECO that reads release 1.0's nets or
clocks release 1.0's leaves can leave every path as it was. A buffer beside the driver
of each such net would take the new wire load off it, at one cell each against the
cells_added limit; it was not tried.

Placement
---------

eco/place_sites.py places every new cell in a site of its own choosing, and the
legalizer is not run afterwards. The core clock cells go first, in data-flow order, to
the nearest free site to the middle of their connected pins. The register port's cells
follow, in free rows beside the register port cluster: a site needs four free sites on
each side beyond the two of padding, and the 10 um bin that it falls in may not pass the
block's utilization (0.501) with the cell in it. A site is rejected where a held M2 wire
or a held V1 lies over an M1 pin of the cell, where held M1 lies inside the cell, or
where the cell's own M2 and V1 (the flops' pins and obstructions) come within two M2
pitches (72 nm) of held M2 or V1. Supply nets are not held shapes, so the followpin
rails don't count. Held means every net that is not routed again.

The first version of the rule looked at M1 pins only. The router's input check then
found 15 markers, every one at a new flop whose own M2 (SE, SI and D pins and
obstructions) touched or came too close to a held M2 wire, and that routing attempt was
stopped by hand before its first round. The rule was extended to the cells' own M2 and
V1::

    held shapes 2092579 (M1, V1, M2 of nets that are not routed again)
    block utilization 0.501, bins of 10.0 um
    new cells 283: 150 mgmt_clk, 133 clk
    sites rejected for a covered pin 102272
    new cells with a covered pin 0
    worst bin utilization under a mgmt_clk cell 0.501
    farthest from target clk 18.0 um, mgmt_clk 28.0 um

The check alone (``place_sites.py --check``) on run 27's placement fails, as it should::

    new cells with a covered pin 227, covered pins 1584

The picture shows the ECO area, release 1.0's cells in grey, the new core clock cells in
blue, the register port's in red and the hold buffer in green (runs/28-eco-area.png,
from ``make -f eco/Makefile picture``).

.. image:: 28-eco-area.png

Clock, scan and the hold buffer
-------------------------------

eco/hook.py hooked the 72 flops as in run 27, each to the nearest leaf of its branch
under the 24-sink limit and ahead of the nearest scan flop on that leaf. 42 went to
mgmt_clk leaves, 41 of them to four leaves of the register tree and one to the
configuration clock gate's leaf. eco/hold_cell.py then put one BUFx2_ASAP7_75t_L ahead of the
scan input of chain 7's first register::

    eco_scan_in7_hold (BUFx2_ASAP7_75t_L) ahead of u_regs.shadow_pivot_floor\[26\]/SI,
    after scan_in_7_buffer; nets scan_in_7_buffer_out and eco_scan_in7_hold_net

The buffer was placed by the same site search (177 sites rejected, 3.3 um from its
target) and counts in cells_added. The routing was then given 431 nets: the new and
changed ones, the clock leaves and scan links that the hook touched, and the buffer's
two nets.

Routing
-------

The held-net router of run 27 stays the method (eco/route_held.tcl). Two rules were
added. A round whose checker markers are not fewer than the last round's stops the
routing, and from the third round on the router also runs its later passes (eight
instead of four), within a memory ceiling of 34 GB. The ECO routes at eight threads,
so a rebuild repeats the rounds exactly.

The first attempt was given the placement of the first version of the site rule, which
looked at M1 pins only. The router's input check found 15 markers, each at a new flop
whose own M2 (the SE, SI and D pins and the obstructions of SDFHx1) touched or came
too close to a held M2 wire. It was stopped by hand before its first round ended, and
the rule was extended as described under Placement.

The second attempt was given the final placement. Its input check found one marker, a
corner spacing on M2 between the SE pin of u_engine.u_scaler.mul_s2_biased[2], a
release 1.0 flop on the scan enable net net113_tree0_419, and the held net _058009_.
The scan enable net is routed again because new flops joined it, and the check takes
the listed nets' wires away. The router's checker finds no marker in the same window
of release 1.0's database, where that net's wire still covers the pin. _058009_ was
released and routed with the listed nets. No new cell had a marker in the input.

===== ======= ====== ======== ======== =========== ========= ========= =========
Round Nets    Passes Router   Checker  Rects grown Route (s) Peak (GB) Released
===== ======= ====== ======== ======== =========== ========= ========= =========
1     431     4      0        6        0           1,016     22.8      4
2     435     4      0        1        0           967       22.4      1
3     436     8      0        1, 0     2           1,030     23.0      0
===== ======= ====== ======== ======== =========== ========= ========= =========

Each round took 18 to 19 minutes and the checker 4 minutes more. The markers of round
1 were five corner spacings between routed nets and held ones and one against the
mgmt_clk leaf clknet_4_5_0_mgmt_clk_regs; round 2 left one corner spacing on M4.
Round 3 left one marker, a minimum width on M3 of the new net eco__049595_::

    {Min Width} M3 {(22.8240, 83.7940) - (22.8420, 83.8030)} net:eco__049595_

That is not fewer than round 2's one, so the attempt stopped. The marker was traced to
its shape, not to a cell: it is an 18 x 9 nm patch rect that the router put under a
VIA23 to close the M3 landing's minimum area, abutting the via's M3 enclosure. The
router reads the two together and reports nothing. The checker, run over a window of
30 x 30 um, reads the rect alone. The same checker in the same window of release 1.0's
signed-off database reports the same class on the held net _012050_ (at 86.29, 83.79
um), among 29 other markers there, none of which the sign-off DRC of release 1.0 found.
eco/route_repair.tcl grows a rect named by such a marker into the enclosure that it
abuts (here from -9 -23 9 -14 to -9 -23 9 -5 nm about the via's centre, twice, once
for each of two equal patches), which leaves the union of the net's shapes as it was.
The round is then spliced and checked again. Rounds 1 to 3 were taken from the stopped
attempt (``ECO_ROUTE_RESUME=3``), and the repair and the second check ran on round 3's
output::

    Routing of changed nets with every other net held: PASS
    nets listed                             430
    placement conflicts in the input          1
    held nets released                        6
    routed nets with wiring                 436
    held nets                            107320
    held nets with changed wiring             0
    spliced nets unlike the router's          0
    nets breaking antenna rules               0

The whole routing took 78 minutes: the input check 3.5, three rounds of 19 and their
checks 4 each, the repair and the last check 4, and the comparison 0.5.

After routing
-------------

Extraction, release 1.0's flavour repair (flow/eco.tcl: one cell to SLVT for slew, 19
one flavour slower for hold), fill, the views and the last extraction (flow/final.tcl),
the GDS and the mode reports followed as planned. The routed database, timed with the
flow's constraints, had setup +2.2 ps at SS and hold +2.9 ps at FF before the repair.

The mode reports then showed shift-mode hold at FF of -0.04 ps, on scan_in[1] into
u_engine.u_back_accumulator.chain_value[2][2], the first register of chain 1 (release
1.0: +0.6 ps). The new clk flops moved the mean arrival that the port budgets count
from, as the mgmt_clk flops had moved scan_in[7]'s in run 27::

    0.5  188.1 v scan_in[1] (in)
    9.9  198.0 v hold4431/Y (BUFx2_ASAP7_75t_L)
   11.4  209.4 v scan_in_1_buffer/Y (BUFx2_ASAP7_75t_L)
   16.4  225.8 v hold4432/Y (BUFx2_ASAP7_75t_R)
    1.2  227.0 v u_engine.u_back_accumulator.chain_value[2][2]/SI (SDFHx4_ASAP7_75t_L)
             -0.0   slack (VIOLATED)

The flow's repair slows only the cell that drives a register input, and hold4432 is
already RVT. eco/port_hold.tcl, run after it in the same stage, takes the buffers of each
scan input's path one flavour slower, one at a time, until the hold slack at FF in the
shift mode reaches 1.6 ps, the margin that release 1.0 gives scan_in[7]. A flavour swap
moves no wire. One cell was swapped::

    scan_in[1]   hold4432/Y   before   -0.0 ps, after    1.9 ps, hold4431 to BUFx2_ASAP7_75t_R

The other scan inputs read 2.1 to 15.3 ps and were left as they were. The mode reports of
the final database (routed parasitics, sign-off constraints):

====== ======== ============ ============ ============ =========== =========== ===========
Mode   Corner   Setup (ps)   Hold (ps)    Mode         Corner      Setup (ps)  Hold (ps)
====== ======== ============ ============ ============ =========== =========== ===========
func   SS       +2.2         +26.2        shift        SS          +1,522.6    +26.1
func   TT       +132.8       +13.8        shift        TT          +1,646.1    +11.0
func   FF       +187.6       +1.9         shift        FF          +1,712.9    +1.2
====== ======== ============ ============ ============ =========== =========== ===========

The shift-mode hold at FF of +1.2 ps is cap_last into u_capture.skid_last[0], timed here
with scan_en free. The sign-off run holds scan_en at 1 in the shift mode and reads +1.9
ps at FF in both modes.

Sign-off
--------

``signoff run signoff/auburn_pte_tap_clip.toml -j 7 --record --out build/signoff/tap_clip``
on the database of 50223c9 (58 min)::

    SIGNOFF PASS auburn_pte_tap_clip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ======================= ==========================
Figure                           Release 1.0 (run 25)    Release 1.1 (this run)
================================ ======================= ==========================
setup, SS                        +1.6 ps                 +2.2 ps
hold, FF, both modes             +0.6 ps                 +1.9 ps
power                            95.90 mW                96.37 mW
IR drop                          1.78%                   1.78% (12.5 mV)
clock-pin slew at TT             47.4 ps                 47.4 ps
cells placed                     107,492                 107,756
cells at synthesis               104,761                 104,937
wire length                      638,401 um              645,386 um
================================ ======================= ==========================

The frozen check passed with the 20 swept cells and the 72 added flops as exceptions. The
hold buffer is not among them, and the check did not report it. The goals passed::

    cells_added 284 (at most 300)    cells_moved 0 (at most 0)    nets_rerouted 456 (at most 651)

The 21 cells that the frozen figures call resized are the flavour swaps after routing
(20 by the repair, 1 by the scan input hold). The record check was not applicable with
``--record``, and the run wrote the 19 recorded figures of auburn_pte_tap_clip to
runs/signoff.csv beside release 1.0's.

The project's own checks on the same database (``make eco-own-checks``, 56 min beside the
sign-off run) all passed, and each -fails target failed its bad input::

    scan shift PASS: 8 chains, 16098 of 16098 scan flops, lengths 2280 clk, 2250 clk, 2251i clk,
      2250 clk, 2251i clk, 2250 clk, 2251i clk, 315i mgmt_clk, 16898 bits compared, 0 wrong
    four-state PASS: RTL and build/eco/tap_clip/final.v, 0 unknown
    PASS insertion    clk func_SS mean 287.5 min 263.2 max 319.5 ps, limit 350 ps on the latest
    PASS stage_balance band 0 to 177.6 ps, mul_s1 29.7, mul_s2 9.6, rsqrt_s1 14.3, rsqrt_s2 16.1,
      rsqrt_s3 31.6, rsqrt_s4 103.6
    PASS lane_sinks 10404 lane array registers, most 24 sinks, 0 above the limit
    PASS clock_pin_slew TT 18663 clock tree pins, 6 over 60 ps (6 buffer), worst 136.7 ps at
      wire3865/A; ports clk 13.6 ps, mgmt_clk 48.3 ps; register pins 47.4 ps at worst

``signoff run signoff/auburn_pte_tap_clip.toml --release -j 7 --out
build/signoff/tap_clip_release`` on the same database (61 min, beside the hand-off run)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS auburn_pte_tap_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release run, with nothing left out. Of the 109 figures in
the two reports only rtl_simulation_s differs (9.8 and 9.7 s).

Port hold against release 1.0
-----------------------------

``make handoff`` wrote 1.1's timing reports, and the same targets with
``BUILD=build/flow HANDOFF=build/handoff_1.0`` wrote release 1.0's from run 25's
database, both with scan_en free in the shift mode. At FF the hold of every port is the
same in both modes. scan_in[7] reads +21.3 ps (release 1.0: +1.6 ps), scan_in[1] +2.6 ps
(+0.6 ps), cap_last +1.9 ps (+1.7 ps) and rst_n +6.3 ps in the shift mode (+5.3 ps).

Of the 202 ports, 58 read less hold at FF than in release 1.0, and 56 at SS. At FF the
largest loss is 4.3 ps, on the register port outputs (reg_rdata[9], 130.9 to 126.6 ps),
whose budgets count from the mean mgmt_clk arrival that the 42 new mgmt_clk flops moved.
Twelve of them stay under 10 ps::

    port           1.0 (ps)  1.1 (ps)
    cap_data[48]      7.5       7.4
    cap_data[49]      6.5       5.2
    cap_data[51]      8.1       6.9
    cap_data[52]      7.7       7.5
    cap_data[53]      8.3       8.2
    cap_data[54]      7.0       6.8
    cap_data[55]     10.9       9.7
    cap_data[57]      7.7       6.5
    cap_data[60]      9.8       8.7
    cap_data[61]      9.8       9.3
    cap_data[62]      7.4       6.5
    tap_ready         6.5       6.4

The port budgets count from the mean clock arrival, and the new flops changed both that
mean and the arrival at the leaves that they joined. Which of the two moved each of these
ports was not traced. Each keeps more than 5 ps, and none was repaired. The mode reports of the
final database time cap_last in the shift mode at +1.2 ps (above); the hand-off report
gives +1.9 ps for the same port and corner, and sign-off +1.9 ps for hold at FF. The
difference between the two OpenROAD reports was not traced.

Not done or not met
-------------------

- No path of release 1.0 losing slack before routing: not met (Timing before routing).
- The router's input check reported one marker, not 0, at a release 1.0 flop's pin whose
  net is routed again (Routing).
- Ports of release 1.0 whose hold fell (above) were not repaired; they keep 5.2 ps or more.
- The routing's first three rounds in the committed record were taken from the stopped
  attempt, and the repair and its check ran on them. A rebuild from a clean checkout runs
  all rounds in one go at the same thread count; that was not run.
- make eco was not run from a clean checkout end to end; its stages were run one by one in
  build/eco/tap_clip as described here.

Hand-off
--------

``make handoff`` (three threads, 35 min beside the release run) wrote release 1.1's views
into build/handoff from build/eco/tap_clip and ran its reports: stage balance, lane sinks,
the strip check of the abstract (every shape on M1 to M7 under an obstruction or pin; the
shrunk abstract fails with 88 shapes) and the clock pin slew report (register and SRAM
clock pins under 60 ps at SS, TT and FF; 12, 6 and 4 tree buffer or gate pins over it,
worst wire3865/A at 149.0, 136.7 and 133.5 ps, as in release 1.0).
