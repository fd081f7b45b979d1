Auburn-PTE integration notes
============================

Auburn-PTE is placed in the PHY as one flat hard macro, ``auburn_pte``, with its six
SRAMs inside. The capture and tap links sit on the west edge, facing the DSP slices, and
the register port and scan sit on the north edge. The block takes two asynchronous
clocks, clk at 888 ps and mgmt_clk at 8 ns, each with its own active-low reset, and one
supply pair, VDD and VSS, whose pins are the block's M8 and M9 straps. Its signals route
on M1 to M7.

The block is not signed off. Every figure below names its run: run 13 made the final
database and its views, and run 14 is the sign-off run on that database. The layout is
being rebuilt on the locked outline with a new power grid, so pin positions, clock
arrivals and drop figures will change with it. The pin and supply tables are printed by
``flow/pin_table.py`` from the routed DEF and are replaced by its output on each new
database.

Views
-----

``make -f flow/Makefile final views`` wrote these views of run 13 into ``build/flow``.

======================== =================================================================
View                     Contents
======================== =================================================================
final.gds                layout, with each SRAM as an empty cell named after its macro
final.lef                abstract: outline, signal and supply pins, obstructions
final.v                  netlist of the final database, with the SRAMs as macro instances
final.spef               parasitics extracted from the routed layout
auburn_pte_SS.lib        timing model at SS, functional mode, propagated clocks
auburn_pte_FF.lib        timing model at FF, functional mode, propagated clocks
auburn_pte.sdc           functional constraints as the timer holds them at SS
======================== =================================================================

Run 13 has no TT timing model and no model of the shift mode. In ``auburn_pte.sdc`` every
port delay refers to the clock pin of one register, the one whose arrival lies nearest
the mean of all registers at every corner (in run 13,
``u_engine.u_lane_array.g_lane[0].u_lane.scale_result[5]``). The Port timing section
below gives the reason.

Outline
-------

The die of run 13 is 162.00 x 243.00 um, with its origin at the lower left corner and a
core inset by 2.16 um on every side. The outline is locked at 159.84 x 239.76 um for the
next layout, again 2:3 and taller than wide, with the pins on the same edges and layers.
The abstract is a ``CLASS BLOCK`` macro with its origin at (0, 0) and no ``SYMMETRY``
statement.

Pins
----

Every signal pin is a rectangle at the die edge: on M6 at the west edge, reaching
0.288 um into the die, and on M5 at the north edge, reaching 0.288 um down from the top.
Positions are the centre of the pin shape along its edge, in um from the die origin
(y for the west edge, x for the north edge). A bus whose bits lie next to each other on
the edge is one row, with the position of its first and last bit. The pins skip the
tracks next to the supply straps of their layer, so their pitch varies.

The tables below are the output of ``python3 flow/pin_table.py build/flow/final.def`` on
the final database of run 13 (die 162.00 x 243.00 um). The script fails on a DEF without
a complete ``PINS`` section, a pin that lies on no die edge or on two, and a pin shape
that it cannot read (a polygon, a via or a rotated pin).

===== ===== ==== ============= ================ ================
Edge  Layer Pins Shape (um)    Span (um)        Least pitch (um)
===== ===== ==== ============= ================ ================
west  M6    108  0.288 x 0.032 2.768 to 132.688 1.024
north M5    96   0.024 x 0.288 5.868 to 151.068 1.392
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
mgmt_clk         in  north M5    5.868
mgmt_rst_n       in  north M5    7.260
scan_in[7]       in  north M5    9.084
scan_out[7]      out north M5    10.908
reg_req          in  north M5    12.732
reg_write        in  north M5    14.556
scan_in[0]       in  north M5    16.812
scan_out[0]      out north M5    18.204
reg_addr[7:0]    in  north M5    20.028 [0] to 30.204 [7]     1.392 to 1.824
reg_wdata[3:0]   in  north M5    31.596 [0] to 35.772 [3]     1.392
scan_in[1]       in  north M5    37.596
scan_out[1]      out north M5    38.988
reg_wdata[14:4]  in  north M5    40.380 [4] to 57.756 [14]    1.392 to 1.824
scan_in[2]       in  north M5    59.580
scan_out[2]      out north M5    60.972
reg_wdata[26:15] in  north M5    62.364 [15] to 78.108 [26]   1.392 to 1.824
scan_in[3]       in  north M5    79.500
scan_out[3]      out north M5    81.324
reg_wdata[31:27] in  north M5    82.716 [27] to 88.284 [31]   1.392
reg_ack          out north M5    89.676
reg_rdata[5:0]   out north M5    91.068 [0] to 98.460 [5]     1.392 to 1.824
scan_in[4]       in  north M5    99.852
scan_out[4]      out north M5    101.244
reg_rdata[16:6]  out north M5    103.068 [6] to 117.420 [16]  1.392 to 1.824
scan_in[5]       in  north M5    118.812
scan_out[5]      out north M5    120.204
reg_rdata[28:17] out north M5    121.596 [17] to 137.772 [28] 1.392 to 1.824
scan_in[6]       in  north M5    139.164
scan_out[6]      out north M5    140.556
reg_rdata[31:29] out north M5    141.948 [29] to 145.596 [31] 1.392 to 2.256
reg_irq          out north M5    147.420
test_mode        in  north M5    149.244
scan_en          in  north M5    151.068
================ === ===== ===== ============================ ==============

The register port pins are spread along the whole north edge, and the scan pins of
chain i (i = 0 to 6) are placed above the middle of the strip of the core that holds
chain i. mgmt_clk, mgmt_rst_n and chain 7 are at the west end of the north edge.

Supply pins
-----------

VDD and VSS each have one pin, made of the block's top straps. Each strap is 1.6 um wide,
on a pitch of 32.4 um, and is a pin shape over its whole length, so the top's grid may
join it at any point along it (run 13, same script):

=== ===== ========== ===== ========== ===================================================================== ==================
Net Layer Straps     Count Width (um) Centres (um)                                                          Extent (um)
=== ===== ========== ===== ========== ===================================================================== ==================
VDD M8    horizontal 8     1.600      y 13.460, 45.860, 78.260, 110.660, 143.060, 175.460, 207.860, 240.260 x 2.160 to 159.840
VDD M9    vertical   5     1.600      x 13.460, 45.860, 78.260, 110.660, 143.060                            y 2.151 to 241.060
VSS M8    horizontal 8     1.600      y 10.260, 42.660, 75.060, 107.460, 139.860, 172.260, 204.660, 237.060 x 2.160 to 159.840
VSS M9    vertical   5     1.600      x 10.260, 42.660, 75.060, 107.460, 139.860                            y 2.151 to 240.849
=== ===== ========== ===== ========== ===================================================================== ==================

Inside the block, every M8 and M9 crossing of one net has a via array, M7 straps at a
pitch of 21.6 um and M6 and M5 straps at 10.8 um carry the supply down to the followpin
rails on M1 and M2, and M5 straps over each SRAM join its M4 supply pins (Auburn-PTE
floorplan and clocking, Power grid).

The block's M8 and M9 straps are metal across the whole block, so a strap of the top on
M8 or M9 over the block must lie exactly on a block strap of its own net. The abstract of
run 13 also obstructs every layer over the block (see Halos and blockages). The top
joins the block in one of two ways:

- Its own M9 (or M8) straps run over the block exactly on the block's straps, same net,
  width and centre. The top then holds each strap over its whole length, which is what
  the drop figures below assume.
- Its straps meet the block's straps at their ends. The M9 straps end 2.15 um inside the
  south edge and 1.94 um (VDD) or 2.15 um (VSS) inside the north edge, and the M8 straps
  end 2.16 um inside the west and east edges, so a strap of the top must reach that far
  into the outline to land on the pin. Fed only at their ends, the straps add the drop
  along their length to the figures below.

Static IR drop
--------------

The drop was taken by the sign-off run (run 14) on the grid of run 13. It misses the
specification's 3% per rail, and the grid is to be reworked, so these figures hold for
that grid only. The SRAM power in them is an estimate.

======= ================== ================ ==========================================
Rail    Worst drop         Average drop     Worst point
======= ================== ================ ==========================================
VDD     8.33% (58.3 mV)    11.1 mV          u_factor_ram_lo, at (155.66, 23.33) um
VSS     3.70% (25.9 mV)    9.9 mV           u_factor_ram_lo, at (155.66, 22.94) um
======= ================== ================ ==========================================

=================================== ==================================================
Assumption (run 14)                 Value
=================================== ==================================================
supply                              0.7 V (TT)
block power                         88.87 mW at TT on the workload bench run at
                                    888 ps, so about 127 mA through each rail
SRAM share of it                    36.97 mW: 18.97 mW from the macros' Liberty
                                    views on the workload, and 3 mW per SRAM
                                    (18.00 mW) added as the estimate
supply sources                      the five M9 straps of each rail, held ideal over
                                    their whole length (the M8 straps are no sources)
=================================== ==================================================

The drop of the top's grid up to the block's straps adds to these figures, so the 3%
per rail has to be shared between the top and the block.

Clocks
------

The clk tree is rooted at the centre of the clk registers, and a BUFx24 next to the clk
pin drives the wire to the root. The SRAM clock pins hang on the leaves of the register
tree. mgmt_clk has a tree of its own from the north edge. The table gives
the arrival at the register clock pins, midway between early and late so that the 5%
OCV derates drop out. Clock gates and SRAM clock pins are not counted as registers. The
figures are those of the final database of run 13: the flow's own report at SS and FF,
and the layout checks at all three corners beside run 14. The mean arrivals of the
sign-off run agree with them to 0.1 ps.

========= ====== ========= ============= =========== ===========
Clock     Corner Registers Mean (ps)     Earliest    Latest
========= ====== ========= ============= =========== ===========
clk       SS     15,648    266.2         237.9       304.0
clk       TT     15,648    214.0         191.2       247.3
clk       FF     15,648    187.4         167.6       219.2
mgmt_clk  SS     275       165.5         148.9       186.0
mgmt_clk  TT     275       132.8         119.9       148.4
mgmt_clk  FF     275       116.3         105.3       129.3
========= ====== ========= ============= =========== ===========

The specification limits the latest clk arrival at SS to 350 ps. The top balances the
DSP slices to the mean arrival, so its tree reaches the block's clk pin earlier than the
DSP slice registers by the mean figure of each corner. The register port's budgets
count from the mean mgmt_clk arrival in the same way.

The port registers lie close to the mean. In the sign-off run (run 14, functional mode)
the largest distance of a port register from the mean arrival was:

========= ================ =========== =========== ===========
Clock     Port registers   SS (ps)     TT (ps)     FF (ps)
========= ================ =========== =========== ===========
clk       223              23.4        18.9        16.7
mgmt_clk  109              20.1        15.0        12.3
========= ================ =========== =========== ===========

The Liberty views of run 13 carry the trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins (rising edge, clk 232.9 and 311.9 ps at SS,
164.3 and 224.8 ps at FF, mgmt_clk 144.6 and 190.3 ps at SS, 102.5 and 132.2 ps at FF).
The clk pin presents 3.45 fF and mgmt_clk 11.50 fF in the SS view.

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

Port paths in the sign-off run (run 14, functional mode):

================================= ============= ============= =============
Worst slack                       SS (ps)       TT (ps)       FF (ps)
================================= ============= ============= =============
setup to an output (tap_valid)    +63.3         +159.4        +212.9
hold to an output (tap_data[2])   +103.2        +71.8         +53.7
setup, every endpoint             +2.9          +158.1        +212.9
hold, every endpoint              +20.5         +9.5          +0.2
================================= ============= ============= =============

The input paths are not reported apart. At TT the worst setup path starts at tap_ready
and the worst hold path at cap_last, so the last two rows bound the inputs at every
corner.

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
mgmt_rst_n alone       Every register returns to its reset value, reg_ack and reg_irq
                       are 0, and the running job is aborted. A tap word on offer stays
                       valid until it is taken, and the rest of the set is not sent.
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
test controller. The chains as stitched in run 13:

====== ======================= ========= ======== ============================
Chain  Ports                   Clock     Length   scan_out against scan_in
====== ======================= ========= ======== ============================
0 to 5 scan_in[i], scan_out[i] clk       2,235    inverted
6      scan_in[6], scan_out[6] clk       2,236    same polarity
7      scan_in[7], scan_out[7] mgmt_clk  273      inverted
====== ======================= ========= ======== ============================

The scan flip-flop (SDFH) has only a QN output, which feeds the next one, so a chain of
odd length returns its stream inverted. A shift takes as many cycles as the longest
chain, 2,236. The scan shift simulation of run 14 shifted 16,719 bits through all eight
chains of the run 13 netlist at 10 ns, with both resets released, and none came out
wrong.

Only the shift mode is constrained. Capture cycles (test_mode 1, scan_en 0) are timed by
no constraint file. The scan shift simulation held both resets high throughout, and
rst_n misses hold in the shift mode (see Open items), so the tester must not change
rst_n while it shifts.

Halos and blockages
-------------------

Inside the block, the core is inset by 2.16 um from the die edge on every side, and
every SRAM has a halo of 2.16 um in which no row is made. A channel of 21.6 um separates
the pin face of the capture SRAMs from u_corr_ram (Auburn-PTE floorplan and clocking,
Halos and channels). These lie inside the outline and ask nothing of the top.

The abstract of run 13 obstructs M1 to M9 from x = 0 to 159.84 um and y = 1.669 to
243.00 um. Only the signal pins at the west and north edges and the supply straps are
open to the top. With that abstract the top routes nothing across the block, and it
reaches the 108 west pins on M6 and the 96 north pins on M5 from outside the outline.

SRAM views and estimates
------------------------

The SRAMs are the kit's fakeram macros, which have a typical Liberty view only and no
layout. The following rest on that:

- Every timing path that starts or ends at an SRAM is timed with the typical view at SS
  and at FF, with a 10% derate in place of the 5% OCV, and its slack is an estimate. The
  worst functional hold slack of run 14, +0.2 ps at FF, ends at an SRAM address pin
  (u_tap_ram, addr_in[6]). The port paths do not pass through an SRAM, because every
  read is registered next to the macro.
- The SRAM power is the macros' Liberty power on the workload plus the estimate of 3 mW
  per SRAM. In run 14 that gave 36.97 mW of the block's 88.87 mW, and the static IR drop
  rests on it.
- The GDS holds each SRAM as an empty cell. The DRC and the connectivity check of run 14
  took the SRAMs as their LEF pins, and the DRC deck ran on 85 of the 425 windows of the
  die.

Open items
----------

The sign-off run (run 14) ended in SIGNOFF FAIL, and the layout checks beside it missed
the utilization. Each miss stands in the pending list of the sign-off configuration with
its figure:

==================== ==================================================== ========
Miss                 Figure                                               Run
==================== ==================================================== ========
static IR drop       VDD 8.33% (58.3 mV) and VSS 3.70% (25.9 mV) at       14
                     u_factor_ram_lo, against 3%
shift-mode hold      -12.9 ps at SS, -14.9 ps at TT, -18.4 ps at FF,      14
                     rst_n to the first stage of the core reset
                     synchronizer
clock-pin slew       66.2 ps at TT at worst, against 60 ps, on 14 of      14
                     15,923 clock pins in the rsqrt and lane branches
slew at SS           204 pins over 320 ps (worst 353.5 ps), then 4 pins   14, 15
                     (worst 322.7 ps) after the slew ECO
RTL comparison       6,163 registers of the final netlist not matched     14
                     to the RTL and one differing, while the final
                     netlist matches the synthesized one and both pass
                     the gate-level simulations
utilization          52.45% of the core against 54% +- 1 point            14
==================== ==================================================== ========

The pin table, the supply table, the clock arrivals and the drop must be taken again on
the database of the locked outline.
