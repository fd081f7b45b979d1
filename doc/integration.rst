Auburn-PTE integration notes
============================

Auburn-PTE is placed in the PHY as one flat hard macro, ``auburn_pte``, with its six
SRAMs inside. The capture and tap links sit on the west edge, facing the DSP slices, and
the register port and scan sit on the north edge. The block takes two asynchronous
clocks, clk at 888 ps and mgmt_clk at 8 ns, each with its own active-low reset, and one
supply pair, VDD and VSS, whose pins are the block's M8 and M9 straps. Its signals route
on M1 to M7.

Release 1.2 is rebuilt from RTL with clock gates on the lane storage, on a new outline
of 157.68 x 236.52 um, and it is not a drop-in replacement for release 1.1 in timing.
Its clock tree has 264 more gates, and the lane gates hang higher on the free-running
tree, which moves the mean clock arrival that the top balances the DSP slices to. Its
views are written by ``make handoff`` from build/flow, and the figures below are those of
run 35 (sign-off run, hand-off reports and layout checks), on which release 1.2 is signed
off (see the README).
Its pins keep release 1.0's edges, layers and order, and the pin and supply tables below
give their places on the new outline.

Mean clock arrival at the register clock pins, midway between early and late:

========= ====== ================= ================= =================
Clock     Corner Release 1.2 (ps)  Release 1.1 (ps)  Release 1.0 (ps)
========= ====== ================= ================= =================
clk       SS     274.8             287.5             286.7
clk       TT     219.4             not recorded      230.8
clk       FF     190.9             202.7             202.1
mgmt_clk  SS     169.1             not recorded      189.4
mgmt_clk  TT     136.2             not recorded      152.7
mgmt_clk  FF     119.4             not recorded      134.7
========= ====== ================= ================= =================

The latest clk register is at 325.5 ps at SS. Release 1.1's column holds what its
records give (runs 28 and 29). Its build folder was lost with the machine after run 29,
and its full port and arrival tables were not written again. Port hold at FF of the
ports that release 1.1's record names, from the hand-off port reports (the same in both
modes):

=============== ================== ==================
Port            Release 1.2 (ps)   Release 1.1 (ps)
=============== ================== ==================
scan_in[7]      +31.0              +21.3
cap_last        +11.2              +1.9
scan_in[1]      +23.9              +2.6
tap_ready       +18.5              +6.4
cap_data[49]    +16.4              +5.2
rst_n, shift    +20.1              +6.3
reg_rdata[9]    +125.8             +126.6
=============== ================== ==================

The thinnest port hold of release 1.2 at FF is on the capture link, from +8.4 ps
(cap_port[0], then cap_data[57] at +8.6 ps and cap_data[30] at +9.2 ps), and cap_last
at +11.2 ps; scan_in[7] now holds by +31.0 ps (run 33: cap_data[13] +3.8 ps, cap_last
+6.6 ps). A top timed flat may read block hold a few picoseconds worse than the
block alone, so the capture link wants hold margin at the top. Its worst port setup at SS
is tap_ready at +26.8 ps as an input and tap_valid at +45.2 ps as an output (run 33:
+28.4 and +40.4 ps). Because the mean arrival moved by about 13 ps at SS and 12 ps at FF
from release 1.1's, a top balanced to release 1.1 must be timed again with release 1.2's
views.

Release 1.1 adds the clipped-tap count to the register port as a functional ECO on
release 1.0's routed database. It changes no port, pin, placement of an existing cell or
clock tree buffer, and its new flops join the existing scan chains. It is signed off on
run 28, and at f662cfd ``make handoff`` writes its views from build/eco/tap_clip, and
``make handoff-1.0`` those of release 1.0. The sections below describe release 1.0 except
where a figure names run 28, and except the outline, pin and supply tables, which give
release 1.2's (runs 31 to 33, the same pins). Release 1.1 changes the port hold figures at FF listed in runs/28, and its
thinnest margins are setup +2.2 ps at SS and hold +1.9 ps at FF in both modes.

The block is signed off on run 25, which built it by one ``make signoff`` from an empty
build folder at 39ca042. Its sign-off run ended in SIGNOFF PASS, and the project's own
checks passed on its database. Run 24 had taken the routed database of run 23 (one
``make signoff`` at 836c163) through the routed ECO, final and stream stages of
d5cdf06. The final database of run 25 is the same as that of run 24: ``final.odb``,
``final.def``, ``final.v`` and ``final.lef`` are identical byte for byte, and
``final.spef`` and ``final.gds`` differ only in their time stamps. The sign-off run on
each database carries the same number. Every figure below names its run. The pin and
supply tables are printed by ``flow/pin_table.py`` from the routed DEF and are replaced
by its output on each new database.

Views
-----

``make handoff`` writes these views into ``build/handoff`` from the final database and
its parasitics (``build/flow/final.odb`` and ``final.spef``), and then runs the stage
balance and lane sink reports. The views of run 25, which are those of release 1.0,
were written in this way at 39ca042 from run 25's final database. They are the same as
those of run 24, which were written at d5cdf06, byte for byte apart from the time stamps
in the GDS and the SPEF. The shift-mode timing reports and written constraints were
written again at 62566b1 from the same database, which times the shift mode with
scan_en free (below). The functional reports came out the same.

============================ ==============================================================
View                         Contents
============================ ==============================================================
auburn_pte.gds               layout, with each SRAM as an empty cell named after its macro
auburn_pte.lef               abstract: outline, signal pins, supply pins on M8 and M9,
                             obstructions on M1 to M7
auburn_pte.v                 netlist of the final database, with the SRAMs as macro
                             instances, without supply pins and fill cells
auburn_pte_pg.v              the same netlist with supply pins and fill cells
auburn_pte_SS.lib            timing model at SS, functional mode, propagated clocks
auburn_pte_TT.lib            timing model at TT, functional mode, propagated clocks
auburn_pte_FF.lib            timing model at FF, functional mode, propagated clocks
auburn_pte_SS.spef           parasitics extracted from the routed layout
auburn_pte_TT.spef           the same extraction, since the kit has one set of rules
auburn_pte_FF.spef           the same extraction
auburn_pte_func.sdc          functional constraints as signed off
auburn_pte_shift.sdc         shift-mode constraints as signed off
auburn_pte_func_written.sdc  functional constraints as the timer holds them at SS
auburn_pte_shift_written.sdc shift-mode constraints as the timer holds them at SS
timing/                      setup, hold, port, clock gating and clock insertion reports
                             of each mode at SS and FF
reports/                     stage balance and lane array sink reports
============================ ==============================================================

The timing models cover the functional mode only. ``auburn_pte_func.sdc`` and
``auburn_pte_shift.sdc`` count every port budget from the mean clock arrival at the
block's registers, which they compute when they are read (the Port timing section gives
the reason), so they need the sign-off command's SDC procedures (``at_mean_arrival``).
In the written constraints every port delay refers instead to the clock pin of one
register, the one whose arrival lies nearest the mean at SS, the corner at which they
are written. In the functional mode of run 25 these are
``u_engine.u_lane_array.g_lane[0].u_lane.mul_s1_carry[38]`` for clk and
``u_status_cdc.mgmt_status[15]`` for mgmt_clk, the registers that the sign-off run of
run 25 took at SS in both modes.

With scan_en held at 1 the timer passes no clock through a clock gate, so the hand-off
timing reads and times the shift mode with scan_en free. Every register is then clocked
and the mean arrival is taken over all of them, as in the sign-off run, and the
written shift-mode constraints of run 25 refer to the same two registers as the
functional ones, with scan_en held at 1 again. The paths that start at scan_en, to the
SE pins of the scan flip-flops and the clock gates, are the ones that the sign-off run
does not time, because it holds scan_en at 1. Where they end on mgmt_clk they fall under
the 10 ns bound between the two clocks, and at SS they give the worst path of the
``path delay`` group, +5,130.0 ps from scan_en to ``u_regs.shadow_pivot_floor[25]/SE``.
The D inputs of the registers are timed in both, since a constant SE does not remove
their checks.

The worst shift-mode setup of run 25 is the path from rst_n through the reset gating of
tap_valid. In test mode rst_n bypasses its synchronizer, so this path runs from the pin
to the output without a register. The hand-off report (``timing/shift_SS_setup.txt``)
and the sign-off run of run 25 give the same figure for it::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: tap_valid (output port clocked by clk)
    Path Group: clk
                                1562.7   slack (MET)

    output_setup/shift/SS  1.5627 ns (at least 0), rst_n to tap_valid
    setup/shift/SS         5.165 ns (at least 0), rst_n to u_capture.stored_blocks[0]/D

At FF both give +1,736.2 ps for this path. The +5,165 ps at SS is the sign-off run's
least setup slack at a register in the shift mode. The hand-off setup reports give the
worst path of each path group only, and the worst of the clk group ends at the tap_valid
output, so that register path is not among them.

Outline
-------

The die of release 1.2 is 157.68 x 236.52 um, 2:3 and taller than wide, with its origin
at the lower left corner and a core of 153.36 x 232.20 um inset by 2.16 um on every side.
Releases 1.0 and 1.1 had the locked outline of run 25, 159.84 x 239.76 um with a core of
155.52 x 235.44 um. The abstract is a ``CLASS BLOCK`` macro with its origin at (0, 0)
and no ``SYMMETRY`` statement.

Pins
----

Every signal pin is a rectangle at the die edge: on M6 at the west edge, reaching
0.288 um into the die, and on M5 at the north edge, reaching 0.288 um down from the top.
Positions are the centre of the pin shape along its edge, in um from the die origin
(y for the west edge, x for the north edge). A bus whose bits lie next to each other on
the edge is one row, with the position of its first and last bit. The pins skip the
tracks next to the supply straps of their layer, so their pitch varies.

The tables below are the output of ``python3 flow/pin_table.py build/flow/final.def`` on
the final databases of runs 31, 32 and 33 (release 1.2, die 157.68 x 236.52 um), which
give the same output. The west pins keep
release 1.0's places, and the north pins moved closer together with the narrower die
(release 1.0 spanned 5.868 to 152.220 um at a least pitch of 1.344 um). The script fails on a DEF without a complete ``PINS`` section, a pin that
lies on no die edge or on two, and a pin shape that it cannot read (a polygon, a via or
a rotated pin).

===== ===== ==== ============= ================ ================
Edge  Layer Pins Shape (um)    Span (um)        Least pitch (um)
===== ===== ==== ============= ================ ================
west  M6    108  0.288 x 0.032 2.768 to 132.688 1.024
north M5    96   0.024 x 0.288 5.820 to 146.076 1.296
===== ===== ==== ============= ================ ================

================ === ===== ===== ============================ ==============
Port             Dir Edge  Layer Position (um)                Pitch (um)
================ === ===== ===== ============================ ==============
cap_valid        in  west  M6    2.768
cap_ready        out west  M6    3.920
cap_last         in  west  M6    5.840
cap_port[1:0]    in  west  M6    6.992 [0] to 8.144 [1]       1.152
cap_data[63:0]   in  west  M6    9.296 [0] to 87.504 [63]     1.152 to 1.984
clk              in  west  M6    90.192
rst_n            in  west  M6    92.240
tap_valid        out west  M6    93.392
tap_ready        in  west  M6    94.416
tap_last         out west  M6    95.440
tap_port[1:0]    out west  M6    96.464 [0] to 97.488 [1]     1.024
tap_data[31:0]   out west  M6    98.512 [0] to 132.688 [31]   1.024 to 1.856
mgmt_clk         in  north M5    5.820
mgmt_rst_n       in  north M5    7.116
scan_in[7]       in  north M5    8.844
scan_out[7]      out north M5    10.956
reg_req          in  north M5    12.684
reg_write        in  north M5    14.412
scan_in[0]       in  north M5    16.572
scan_out[0]      out north M5    17.868
reg_addr[7:0]    in  north M5    19.596 [0] to 29.484 [7]     1.296 to 1.728
reg_wdata[3:0]   in  north M5    30.780 [0] to 35.052 [3]     1.296 to 1.680
scan_in[1]       in  north M5    36.348
scan_out[1]      out north M5    38.076
reg_wdata[14:4]  in  north M5    39.372 [4] to 56.124 [14]    1.296 to 2.112
scan_in[2]       in  north M5    57.852
scan_out[2]      out north M5    59.580
reg_wdata[26:15] in  north M5    60.876 [15] to 76.332 [26]   1.296 to 1.728
scan_in[3]       in  north M5    77.628
scan_out[3]      out north M5    78.924
reg_wdata[31:27] in  north M5    80.220 [27] to 86.220 [31]   1.296 to 1.728
reg_ack          out north M5    87.516
reg_rdata[5:0]   out north M5    88.812 [0] to 95.724 [5]     1.296 to 1.728
scan_in[4]       in  north M5    97.404
scan_out[4]      out north M5    98.700
reg_rdata[16:6]  out north M5    99.996 [6] to 114.204 [16]   1.296 to 1.728
scan_in[5]       in  north M5    115.500
scan_out[5]      out north M5    116.796
reg_rdata[28:17] out north M5    118.092 [17] to 133.548 [28] 1.296 to 1.728
scan_in[6]       in  north M5    135.276
scan_out[6]      out north M5    136.572
reg_rdata[31:29] out north M5    137.868 [29] to 140.892 [31] 1.296 to 1.728
reg_irq          out north M5    142.620
test_mode        in  north M5    143.916
scan_en          in  north M5    146.076
================ === ===== ===== ============================ ==============

The register port pins are spread along the whole north edge, and the scan pins of
chain i (i = 0 to 6) are placed above the middle of the strip of the core that holds
chain i. mgmt_clk, mgmt_rst_n and chain 7 are at the west end of the north edge.

Supply pins
-----------

VDD and VSS each have one pin, made of the block's top straps. Each strap is 1.6 um wide
and is a pin shape over its whole length, so the top's grid may join it at any point
along it. The straps of each net are 10.8 um apart, and those of VDD and VSS alternate,
5.4 um apart (runs 31 and 32, same script):

=== ===== ========== ===== ========== ============================================================================================================================================================================================ ==================
Net Layer Straps     Count Width (um) Centres (um)                                                                                                                                                                                 Extent (um)
=== ===== ========== ===== ========== ============================================================================================================================================================================================ ==================
VDD M8    horizontal 21    1.600      y 9.360, 20.160, 30.960, 41.760, 52.560, 63.360, 74.160, 84.960, 95.760, 106.560, 117.360, 128.160, 138.960, 149.760, 160.560, 171.360, 182.160, 192.960, 203.760, 214.560, 225.360          x 2.160 to 155.520
VDD M9    vertical   14    1.600      x 9.360, 20.160, 30.960, 41.760, 52.560, 63.360, 74.160, 84.960, 95.760, 106.560, 117.360, 128.160, 138.960, 149.760                                                                         y 2.151 to 234.369
VSS M8    horizontal 22    1.600      y 3.960, 14.760, 25.560, 36.360, 47.160, 57.960, 68.760, 79.560, 90.360, 101.160, 111.960, 122.760, 133.560, 144.360, 155.160, 165.960, 176.760, 187.560, 198.360, 209.160, 219.960, 230.760 x 2.160 to 155.960
VSS M9    vertical   15    1.600      x 3.960, 14.760, 25.560, 36.360, 47.160, 57.960, 68.760, 79.560, 90.360, 101.160, 111.960, 122.760, 133.560, 144.360, 155.160                                                                y 2.151 to 234.369
=== ===== ========== ===== ========== ============================================================================================================================================================================================ ==================

Inside the block, every M8 and M9 crossing of one net has a via array. M7 straps at a
pitch of 21.6 um, M6 straps at 10.8 um and M5 straps at 5.4 um carry the supply down to
the followpin rails on M1 and M2. Over each SRAM, M5 straps every 2.16 um join its M4
supply pins, and M7 straps of both nets every 4.32 um take its current up to M8
(Auburn-PTE floorplan and clocking, Power grid).

The block's M8 and M9 straps are metal across the whole block. The hand-off abstract
obstructs M1 to M7 over the block and leaves M8 and M9 to these pins, so a strap of the
top on M8 or M9 over the block must lie exactly on a block strap of its own net or keep
the layer's spacing to every block strap. The abstract that the flow writes
(``build/flow/final.lef``) obstructs M8 and M9 as well (see Halos and blockages). The
top joins the block in one of two ways:

- Its own M9 (or M8) straps run over the block exactly on the block's straps, same net,
  width and centre. The top then holds each strap over its whole length, which is what
  the drop figures below assume.
- Its straps meet the block's straps at their ends. The M9 straps end 2.151 um inside
  the south and north edges, and the M8 straps end 2.16 um inside the west and east
  edges, so a strap of the top must reach that far into the outline to land on the pin.
  Fed only at their ends, the straps add the drop along their length to the figures
  below.

Static IR drop
--------------

The drop was taken by the sign-off run of run 25 on the grid of the locked outline
(Auburn-PTE floorplan and clocking, Power grid). Both rails meet the specification's 3%.
The SRAM power in these figures is an estimate.

======= ================== ================ ==========================================
Rail    Worst drop         Average drop     Worst point
======= ================== ================ ==========================================
VDD     1.78% (12.4 mV)    3.61 mV          clkload38, at (59.83, 20.25) um
VSS     1.31% (9.16 mV)    3.07 mV          clkbuf_leaf_283_clk_root_net_regs, at
                                            (60.32, 20.52) um
======= ================== ================ ==========================================

Both worst points lie just east of u_corr_ram, where a clock leaf buffer and a BUFx8
that the clock tree step put on the same leaf as a dummy load sit side by side. In
run 16 the worst drop was 1.36% (9.51 mV) on VDD and 1.37% (9.60 mV) on VSS, both at a
clock leaf buffer next to the north-west corner of u_factor_ram_hi.

=================================== ==================================================
Assumption (run 25)                 Value
=================================== ==================================================
supply                              0.7 V (TT)
block power                         95.90 mW at TT on the workload bench run at
                                    888 ps, so about 137 mA through each rail
SRAM share of it                    36.97 mW: 18.97 mW from the macros' Liberty
                                    views on the workload, and 3 mW per SRAM
                                    (18.00 mW) added as the estimate
supply sources                      the M9 straps of each rail (14 of VDD, 15 of
                                    VSS), held ideal over their whole length (the
                                    M8 straps are no sources)
=================================== ==================================================

The drop of the top's grid up to the block's straps adds to these figures, so the 3%
per rail has to be shared between the top and the block.

Clocks
------

The clk tree is rooted at the centre of the clk registers, and a BUFx24 next to the clk
pin drives the wire to the root. Each SRAM clock pin has a buffer of its own beside it,
at the leaf level of the register tree. mgmt_clk has a tree of its own from the north edge. The table gives the arrival at
the register clock pins, midway between early and late so that the 5% OCV derates drop
out. Clock gates and SRAM clock pins are not counted as registers. The figures are
those of the final database of run 25 from the layout checks at all three corners, which
give the same figures in both modes and agree with the flow's own report and the
hand-off insertion reports at SS and FF. The mean arrivals of the sign-off run of run 25
agree with them to 0.1 ps.

========= ====== ========= ============= =========== ===========
Clock     Corner Registers Mean (ps)     Earliest    Latest
========= ====== ========= ============= =========== ===========
clk       SS     15,755    286.7         262.4       318.7
clk       TT     15,755    230.8         209.1       253.4
clk       FF     15,755    202.1         181.8       221.7
mgmt_clk  SS     275       189.4         173.3       211.9
mgmt_clk  TT     275       152.7         139.9       169.6
mgmt_clk  FF     275       134.7         123.5       148.4
========= ====== ========= ============= =========== ===========

The specification limits the latest clk arrival at SS to 350 ps. The top balances the
DSP slices to the mean arrival, so its tree reaches the block's clk pin earlier than the
DSP slice registers by the mean figure of each corner. The register port's budgets
count from the mean mgmt_clk arrival in the same way.

The port registers lie close to the mean. In the sign-off run of run 25 (functional
mode) the largest distance of a port register from the mean arrival was:

========= ================ =========== =========== ===========
Clock     Port registers   SS (ps)     TT (ps)     FF (ps)
========= ================ =========== =========== ===========
clk       223              17.3        12.4        10.7
mgmt_clk  110              22.4        16.8        13.7
========= ================ =========== =========== ===========

The hand-off Liberty views carry the trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins. Those of run 25 give these arcs for the
rising edge (min, max):

========= ============= ============= =============
Clock     SS (ps)       TT (ps)       FF (ps)
========= ============= ============= =============
clk       247.1, 315.2  198.3, 251.5  173.4, 222.5
mgmt_clk  143.1, 190.2  120.7, 157.2  109.8, 140.6
========= ============= ============= =============

The views are written without the BUFx4_ASAP7_75t_L that the constraints put on every
input, because the top's own driver takes its place, so the arcs leave out the input
driver that the arrivals above count. The clk pin presents 3.42 fF and mgmt_clk
21.74 fF in the SS view of run 25, and 3.91 fF and 22.73 fF in the FF view.

Clock slew
~~~~~~~~~~

The sign-off run drives every input, clk and mgmt_clk included, from a
BUFx4_ASAP7_75t_L, as the specification's limits give it. Into the block's own clock
nets this driver gives the following slews at the pins, the larger of rise and fall,
which is the rise at every corner (``make clock-pin-slew`` on the final database of run
25, functional constraints):

========= ======= ======= =======
Port      SS (ps) TT (ps) FF (ps)
========= ======= ======= =======
clk       19.2    13.6    10.8
mgmt_clk  78.2    48.3    27.0
========= ======= ======= =======

The sign-off timing, the clock arrivals above and the tree slews below were taken with
these edges, so the top must bring each clock to its pin with a slew no larger than the
figure of the corner at which it is timed. A slower edge lengthens the insertion delay
and raises the slew at the first buffers of the tree, which already carry its worst
figures. The mgmt_clk edge is slow even from this driver, because the pin drives the
wire to two BUFx24 cells (wire3865 and wire3865_split1) placed about 154 um south and
24 um east of it.

The same target reads the slew at every pin of both trees in one session per corner:
2,531 buffer pins and 24 clock gate pins, inputs and outputs alike, 16,030 register
clock pins and 6 SRAM clock pins. It fails where a register or SRAM clock pin is over
60 ps, where the timer gives a pin no slew, or where a net of the tree has no
parasitics. Buffer and gate pins over 60 ps are listed but do not fail it.
In run 25 the register clock pins reach 53.1 ps at SS, 47.4 ps at TT and 45.2 ps at FF
(u_engine.factor_ram_wdata[70]), and the SRAM clock pins 42.4, 38.2 and 36.7 ps
(u_factor_ram_hi.u_macro). The buffer and gate pins over 60 ps are these, with an empty
cell where the pin is at 60 ps or less (the reports give the net of each):

================================================================== =================== ======= ======= =======
Pin                                                                Cell                SS (ps) TT (ps) FF (ps)
================================================================== =================== ======= ======= =======
wire3865/A                                                         BUFx24_ASAP7_75t_SL 147.6   135.6   132.5
wire3865_split1/A                                                  BUFx24_ASAP7_75t_SL 147.5   135.5   132.4
clkbuf_0_u_engine.u_lane_array.g_lane[4].u_lane.gated_clk/A        BUFx24_ASAP7_75t_SL 90.1    69.5    60.1
clkbuf_0_u_engine.u_lane_array.g_lane[4].u_lane.gated_clk_split1/A BUFx24_ASAP7_75t_SL 87.2    65.5
clkbuf_0_u_engine.u_corr_front.history_clk_split2/A                BUFx24_ASAP7_75t_SL 82.7    62.3
u_engine.u_lane_array.g_lane[4].u_lane.u_clock_gate.u_icg/GCLK     ICGx2_ASAP7_75t_SL  82.1
clkbuf_0_u_engine.u_corr_front.history_clk/A                       BUFx24_ASAP7_75t_SL 77.1
u_engine.u_corr_front.u_history_gate.u_icg/GCLK                    ICGx2_ASAP7_75t_SL  77.0
clkbuf_0_u_engine.u_rsqrt.gated_clk/A                              BUFx24_ASAP7_75t_SL 75.6
u_engine.u_rsqrt.u_clock_gate.u_icg/GCLK                           ICGx2_ASAP7_75t_SL  67.4
clkbuf_0_u_engine.u_lane_array.g_lane[1].u_lane.gated_clk/A        BUFx24_ASAP7_75t_SL 62.0
clk_root/A                                                         BUFx24_ASAP7_75t_SL 61.6            60.1
================================================================== =================== ======= ======= =======

That is 12 pins at SS, 5 at TT and 4 at FF. Apart from the two mgmt_clk buffers, they
are the outputs of three ICGx2 clock gates, the first buffers behind the gates of lane 4,
lane 1, the correlation history and the reciprocal square root unit, and the input of
clk_root at the end of the wire from clk_port_buffer. The sign-off run judges only the
register clock pins, at TT, and the tree of release 1.0 stays as it is.

Port timing
-----------

Every port delay counts from the mean clock arrival at the block's registers, which is
the point to which the top balances the DSP slices. The external delays are the
specification's:

=============== ============================ ========= ========= ===========================
Interface       Ports                        Clock     Delay     Budget inside (setup)
=============== ============================ ========= ========= ===========================
capture link    ``cap_*``                    clk       360 ps    888 - 360 - 27 = 501 ps
tap link        ``tap_*``                    clk       445 ps    888 - 445 - 27 = 416 ps
register port   ``reg_*``                    mgmt_clk  4.0 ns    8000 - 4000 - 240 = 3760 ps
scan and reset  scan_in[6:0], scan_out[6:0], clk       355.2 ps  40% of the period
                test_mode, scan_en, rst_n
scan and reset  scan_in[7], scan_out[7],     mgmt_clk  3.2 ns    40% of the period
                mgmt_rst_n
shift mode      every port                   its own   4.0 ns    40% of 10 ns
=============== ============================ ========= ========= ===========================

The first five rows hold in the functional mode. The minimum delay of every port is 0
in both modes, so an input may change no earlier than the mean clock arrival of the edge
that launches the new value, and an output changes no earlier than the mean arrival of
its own launching edge, by the hold margins in the table below. The inputs are driven
by BUFx4_ASAP7_75t_L and every output sees 10 fF. tap_ready is not registered
inside the block, because it loads the tap output register and its prefetch register
directly within the 416 ps. Every other input ends at a register and every output comes
from one. The only logic between a register and an output is the gating of cap_ready and
tap_valid by the synchronized core reset.

The resets are asynchronous inputs. Their delay to the synchronizer is bounded by one
period of their clock (888 ps for rst_n, 8 ns for mgmt_rst_n), and they have no hold
requirement in the functional mode. clk and mgmt_clk are asynchronous to each other, and
every crossing between them is inside the block.

Port paths in the sign-off run of run 25 (functional mode):

================================= ============= ============= =============
Worst slack                       SS (ps)       TT (ps)       FF (ps)
================================= ============= ============= =============
setup to an output (tap_valid)    +74.0         +162.8        +211.9
hold to an output                 +106.9        +74.8         +56.3
setup, every endpoint             +1.6          +157.4        +215.5
hold, every endpoint              +10.5         +5.5          +0.6
================================= ============= ============= =============

The worst output hold path ends at tap_data[4] at every corner. The sign-off run does
not report the input paths apart. At TT and FF its worst setup path starts at tap_ready.
Its worst hold path starts at scan_in[7] at SS and TT and ends at
u_regs.shadow_pivot_floor[26], the first register of chain 7, and at FF it starts at
scan_in[1] and ends at u_engine.u_back_accumulator.chain_value[2][2], the first register
of chain 1, so these are input figures. The shift mode gives the same worst hold at
every corner.

The hand-off port reports (``timing/func_SS_ports.txt`` and
``timing/func_FF_ports.txt``) give the worst setup and hold slack of every port. In run
25 the worst input setup slack was +47.8 ps at SS and +215.5 ps at FF, both at
tap_ready, and the worst input hold slack +10.5 ps at SS at scan_in[7] and +0.6 ps at FF
at scan_in[1]. tap_data[31:29] are tied to 0 and have no timed path.

The shift-mode port reports of run 25 (``timing/shift_SS_ports.txt`` and
``timing/shift_FF_ports.txt``, scan_en free, see Views) time every port but test_mode
and tap_data[31:29]. Their worst input hold slack is +10.5 ps at SS at scan_in[7] and
+0.6 ps at FF at scan_in[1], as in the sign-off run of run 25.

Hold margin at FF
~~~~~~~~~~~~~~~~~

A top that times the block flat reads the paths inside the block with its own clock
arrival, derates and reconvergence credit, and can find their hold a few picoseconds
worse than the block does alone. The block's worst hold at FF in run 25, the same in
both modes:

========= ===================== ========= =================================================
Clock     Path                  Hold (ps) From, to
========= ===================== ========= =================================================
clk       register to register  +5.1      u_engine.u_lane_array.g_lane[7].u_lane.chain[4]
                                          to u_engine.factor_ram_wdata[144]
clk       port                  +0.6      scan_in[1] to
                                          u_engine.u_back_accumulator.chain_value[2][2]
mgmt_clk  register to register  +10.1     u_regs.u_start.u_ack_sync.sync_stage1 to
                                          u_status_cdc.mgmt_status[15]
mgmt_clk  port                  +1.6      scan_in[7] to u_regs.shadow_pivot_floor[26]
========= ===================== ========= =================================================

The port figures are those of the hand-off port report of the functional mode at FF
(``timing/func_FF_ports.txt``), and the sign-off run of run 25 gives the same in both
modes. The hand-off hold reports give only the worst path of each clock, which at FF
starts at a port, so the register figures are the least hold slack of the sign-off run
of run 25 at an endpoint whose worst hold path starts at a register (for mgmt_clk, the
endpoints in u_regs and u_status_cdc). A register path into an endpoint whose worst
path starts at a port is not in these figures. The routed ECO works to a hold
target of 5 ps at FF on register inputs. The scan inputs have the least margin, so at
FF a new value may reach scan_in[1] no more than 0.6 ps before the mean clock arrival of
the edge that launches it.

Resets
------

rst_n resets the clk domain and mgmt_rst_n the mgmt_clk domain. Each may be asserted
and released at any time, since both of its edges pass a two-flop synchronizer. The
internal reset takes effect at the second rising edge of the domain's clock after the
pin falls, and ends at the second rising edge after it rises, so both clocks must run
while a reset is low. Each reset must stay low for at least 32 ns (four mgmt_clk
periods), which covers both synchronizers and two edges behind every clock gate in both
domains and lets the other domain's synchronizers see the reset. The Auburn-PTE
interface, section Resets, gives the full behaviour, summed up here:

====================== ==============================================================
Reset                  Behaviour
====================== ==============================================================
rst_n alone            The job stops and the core returns to its reset state.
                       cap_ready and tap_valid are 0 from the edge at which the reset
                       takes effect until it ends. A tap set being sent is cut off
                       without tap_last. STATUS shows CORE_RESET, the CORE_RESET event
                       is set, and a running job ends with ABORTED. The register port
                       keeps working and refuses START.
mgmt_rst_n alone       The registers return to their reset values, apart from the core's
                       values in the status snapshot, reg_ack and reg_irq are 0, and the
                       running job is aborted. A tap word on offer stays valid until it
                       is taken, and the rest of the set is not sent.
both                   The block returns to its reset state.
====================== ==============================================================

The tap sink must restart its word count at every word with FIRST set and adopt a set
only at its tap_last. An access in the first cycle after a reset ends is served
normally. In test mode the synchronizers are bypassed and the pins drive the internal
resets directly.

Scan
----

Scan is full, with eight chains. Every flip-flop except the four reset synchronizer
stages is a scan flip-flop, and each chain holds flip-flops of one clock only, so no
chain needs a lock-up latch and the edges of clk and mgmt_clk need no fixed phase
relation while shifting.
Every clock gate is held open by scan_en.

========= =========== ======== ==========================================
Mode      test_mode   scan_en  Clocks
========= =========== ======== ==========================================
func      0           0        clk 888 ps, mgmt_clk 8 ns
shift     1           1        clk and mgmt_clk 10 ns (100 MHz)
========= =========== ======== ==========================================

The top ties test_mode and scan_en to 0 in functional operation, or drives them from its
test controller. The chains of run 25, as its scan shift simulation traced them:

========== ======================= ========= ======== ============================
Chain      Ports                   Clock     Length   scan_out against scan_in
========== ======================= ========= ======== ============================
0, 1, 3, 5 scan_in[i], scan_out[i] clk       2,250    same polarity
2, 4, 6    scan_in[i], scan_out[i] clk       2,251    inverted
7          scan_in[7], scan_out[7] mgmt_clk  273      inverted
========== ======================= ========= ======== ============================

The scan flip-flop (SDFH) has only a QN output, which feeds the next one, so a chain of
odd length returns its stream inverted. A shift takes as many cycles as the longest
chain, 2,251. The scan shift simulation of run 25 shifted through all eight chains of
the final netlist at 10 ns, with both resets released, and compared 16,826 bits in 4,602
shift cycles. None came out wrong.

Only the shift mode is constrained. Capture cycles (test_mode 1, scan_en 0) are timed by
no constraint file. The scan shift simulation held both resets high throughout, so
a reset during a shift is not simulated. In the shift mode rst_n meets hold by +41.4 ps
at SS and +5.3 ps at FF in the sign-off run of run 25, which finds no hold miss in the
shift mode. The hand-off port reports of the shift mode give the same for rst_n.

Halos and blockages
-------------------

Inside the block, the core is inset by 2.16 um from the die edge on every side, and
every SRAM has a halo of 2.16 um in which no row is made. A channel of 21.6 um separates
the pin face of the capture SRAMs from u_corr_ram (Auburn-PTE floorplan and clocking,
Halos and channels). These lie inside the outline and ask nothing of the top.

The hand-off abstract of run 25 obstructs M1 to M7 from x = 0 to 157.68 um and
y = 1.621 to 239.76 um, the bounding box of the block's own shapes, and the abstract
that the flow wrote in run 25 (``build/flow/final.lef``) obstructs M1 to M9 over the
same area. Only the signal pins at the west and north edges and the supply straps are
open to the top, apart from a strip of 2.16 um along the east edge (x = 157.68 to
159.84 um) and one of 1.621 um along the south edge (y = 0 to 1.621 um), 773.5 um2 on
each layer. These strips hold no pin and no other shape of the block on M1 to M7, so a
wire of the top that keeps its spacing to the obstruction keeps it to the block's metal
as well. With either abstract the top routes no signal across the block, and it reaches
the 108 west pins on M6 and the 96 north pins on M5 from outside the outline.

``make handoff-strips`` lists every shape on M1 to M7 that lies inside the outline and
under no obstruction or pin rectangle of the hand-off LEF, or outside the outline. It
reads the hand-off GDS, which holds the cells, routing, power grid and fill, and the
final DEF with the LEF views of the cells and SRAMs, which adds the SRAM obstructions
that the GDS leaves out. On the views of run 25 it found no such shape in either. The
block's shapes reach the edges of the obstruction without crossing them: M1 and M2 end
at x = 157.68 um, the east edge of the core, and M5 reaches down to y = 1.621 um at the
M4 to M5 via of the cap_valid route next to the south-west corner. The same target then
checks a copy of the LEF whose M5 obstruction starts at y = 2.16 um. That run failed, as
it must, on the 44 M5 shapes of each layout between y = 1.621 and 2.16 um (the ends of
the M5 supply straps and the routes and vias of cap_valid, cap_ready and cap_last).
Because the obstruction is drawn from the shapes, every new abstract must pass the same
check.

SRAM views and estimates
------------------------

The SRAMs are the kit's fakeram macros, which have a typical Liberty view only and no
layout. The following rest on that:

- Every timing path that starts or ends at an SRAM is timed with the typical view at SS
  and at FF, with a 10% derate in place of the 5% OCV, and its slack is an estimate. No
  SRAM pin is among the ten worst hold endpoints at FF in the sign-off run of run 25,
  whose worst hold paths start at input ports (see Port timing). The SRAM pin with the
  least hold slack at FF is the write data input wd_in[3] of u_cap_ram0, at +5.3 ps.
  The port paths do not pass through an SRAM, because every read is registered next to
  the macro.
- The SRAM power is the macros' Liberty power on the workload plus the estimate of 3 mW
  per SRAM. In run 25 that gave 36.97 mW of the block's 95.90 mW, and the static IR drop
  rests on it.
- The GDS holds each SRAM as an empty cell. The DRC and the connectivity check of run 25
  took the SRAMs as their LEF pins, and the DRC deck ran on 77 of the 384 windows of the
  die.

Open items
----------

The sign-off run of run 25 ended in SIGNOFF PASS with 28 checks passed, and the
project's own checks on run 25's database passed: the scan shift simulation, the
four-state simulations of the RTL and the final netlist, the layout checks, the stage
balance report and the lane sink report. Each failed on its bad input as it should.
Every figure of the sign-off run and of these checks is the same as in run 24, apart
from run times. The pending list of the sign-off configuration is empty. Run 23 had
ended in SIGNOFF OPEN on one hold miss at FF of -0.109 ps in both modes, from
scan_in[7] to u_regs.shadow_pivot_floor[26]. That register sits behind the shadow clock
gate, 39 ps after the mean mgmt_clk arrival from which the port budget counts. The
routed ECO now swaps the clock gate ahead of a register input that is still short of
hold to SLVT, which run 24 and run 25 include. Release 1.0 is the database of run 25,
and its release run (run 26, ``signoff run --release`` on the same build folder) ended
in SIGNOFF PASS with 29 checks passed.

The clock-pin slew at TT, the RTL comparison and the utilization, which missed in run
16, pass in run 25. The register clock pins reach 47.4 ps at TT at worst (limit 60 ps)
in the sign-off run and in the layout check. The RTL comparison proves
16,614 of 16,654 registers' next states, and the other 40 showed no difference in 64
random runs of 20,000 cycles. The layout check gives a utilization of 54.30% of the
core against 54% +- 1 point (cells 15,544.8 um2, taps 122.6 um2 and SRAMs 4,213.4 um2
on 36,615.6 um2).

These remain for integration:

- The scan inputs have 0.6 ps of hold at FF (see Hold margin at FF).
- The shift-mode hand-off reports are taken with scan_en free, so they also time the
  paths from scan_en, which the sign-off run holds at 1 (see Views).
- Capture cycles are not constrained, and a reset during a shift is not simulated
  (see Scan).
