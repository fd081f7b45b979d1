Auburn-PTE floorplan and clocking
=================================

Auburn-PTE is placed as one flat block with six SRAMs in two macro columns along the
west and east core edges and one at the south edge between them. The lane array fills
the middle of the core, the link pins sit on the west edge beside the capture and tap
SRAMs, and the register port and scan pins sit on the north edge. The flow that builds
it is driven by ``flow/Makefile``, and every size below is computed by its scripts from
the synthesized netlist and ``flow/settings.mk``.

Outline
-------

The die is 157.68 x 236.52 um (37,294 um2), a 2:3 rectangle, taller than wide. The core
is inset by 2.16 um on every side (eight rows and 40 sites), which keeps the followpin
rails of the outer rows inside the die and the pins at the die edge clear of the rows.
The core is then 153.36 x 232.20 um, 2,840 sites across and 860 rows up.

The outline is sized at each RTL freeze so that the routed block fills 54% of the core.
The cell area right after scan replacement is scaled by the growth that repair, hold
buffers and the clock tree bring, the taps and the SRAMs are added, and the die is the
2:3 rectangle, 2.16 um wide steps, that this sum fills to 54% +- 1. Release 1.2's clock
gates took the hold multiplexers out of the lane storage, so its first gated synthesis
is 8.2% smaller than release 1.1's. The first build on a die sized with release 1.0's
growth (8.1%, run 13) was 155.52 x 233.28 um. It grew 11.2% up to the clock tree, with
3,698 hold buffers against release 1.0's 2,223, and reached 54.99% there, too close to
the band's upper edge for the growth that routing adds. That build was stopped, and the
growth factor was set to the measured 11.2% (run 30).

=========================================== ==================== ===================
Quantity                                    Release 1.0 (run 23) Release 1.2 (run 30)
=========================================== ==================== ===================
cells at synthesis                          104,761              91,822
scan flops after replacement                15,134               15,334
cell area after scan replacement            14,261 um2           13,209 um2
SRAM area (six macros)                      4,213.4 um2          4,213.4 um2
die                                         159.84 x 239.76 um   157.68 x 236.52 um
core                                        155.52 x 235.44 um   153.36 x 232.20 um
utilization after scan replacement          50.79%               49.26%
growth factor                               1.081                1.112
expected utilization when routed            53.94%               53.41%
=========================================== ==================== ===================

The floorplan check holds the expected utilization to 54% +- 1 point on the database
right after scan replacement, and the layout check of ``make signoff`` holds the routed
block to the same band.

Macros
------

The macro pins are all on one edge of each macro, on M4. The west column is flush with
the west core edge and holds u_cap_ram0, u_cap_ram1 and u_tap_ram from the south,
mirrored (MY) so that their pins face east toward the capture logic. The east column is
flush with the east core edge and holds u_factor_ram_lo and u_factor_ram_hi from the
south, unmirrored (R0) so that their pins face west toward the lanes. u_corr_ram stands
against the south core edge, mirrored with its pins facing east toward the lanes, and is
kept a channel away from the capture SRAMs' pin face. The scripts find each macro by
its instance name (``u_cap_ram0`` and so on, with ``u_macro`` inside the wrapper). The
positions below are those of release 1.2's floorplan.

================= ================ =============== ===================== ============ =========
Instance          Macro            Size (um)       Lower left (um)       Orientation  Pins face
================= ================ =============== ===================== ============ =========
u_cap_ram0        fakeram_256x64   16.72 x 42.00   2.16, 2.16            MY           east
u_cap_ram1        fakeram_256x64   16.72 x 42.00   2.16, 47.52           MY           east
u_tap_ram         fakeram7_256x32  8.36 x 42.00    2.16, 92.88           MY           east
u_corr_ram        fakeram_256x64   16.72 x 42.00   40.50, 2.16           MY           east
u_factor_ram_lo   fakeram7_256x32  8.36 x 42.00    147.16, 2.16          R0           west
u_factor_ram_hi   fakeram_256x128  16.72 x 84.00   138.80, 47.52         R0           west
================= ================ =============== ===================== ============ =========

The lower edge of each macro lies on a multiple of 2.16 um from the die origin. That is the common
period of the rows (0.27 um) and of the M4 tracks (0.048 um), so the macro pins lie on
the M4 tracks and the macro edges on row boundaries. Stacked macros are one halo apart,
rounded up to that period, which makes each column 132.7 um (west) and 129.4 um (east)
tall, well inside the core height.

Halos and channels
------------------

Every macro has a halo of 2.16 um on all sides, in which no row is made. It gives every
M4 pin a clear escape and keeps the short rows and their taps off the macro edge. Along
the pin faces the placer may fill up to the halo, so the registers that take the read
data sit right at the pins.

The channel between the capture SRAMs' pin face and u_corr_ram is 21.6 um wide. Each
capture SRAM has 139 signal pins on a 42 um face, and the nets of both turn north and
south into this channel on M3 and M5. The channel holds 600 M3 and 450 M5 tracks,
about twice what the 278 nets need, and leaves room for the hold buffers of the SRAM
inputs.

Pins
----

Pins are placed on free routing tracks between the supply straps, spread evenly over
their span of the edge. West pins are on M6 and route over the west column above its
M4 obstruction, north pins are on M5.

=========================================== ======= ===== =================================
Ports                                       Edge    Layer Span
=========================================== ======= ===== =================================
cap_valid, cap_ready, cap_last, cap_port,   west    M6    beside u_cap_ram0 and u_cap_ram1
cap_data
clk, rst_n                                  west    M6    between u_cap_ram1 and u_tap_ram
tap_valid, tap_ready, tap_last, tap_port,   west    M6    beside u_tap_ram
tap_data
mgmt_clk, mgmt_rst_n, scan_in[7],           north   M5    west end
scan_out[7]
reg_req, reg_write, reg_addr, reg_wdata,    north   M5    along the edge
reg_ack, reg_rdata, reg_irq, test_mode,
scan_en
scan_in[i], scan_out[i] for i = 0 to 6      north   M5    above the middle of chain i's
                                                          strip
=========================================== ======= ===== =================================

Power grid
----------

The grid runs from followpin rails on M1 and M2 to the block supply pins, which are the
VDD and VSS straps on M8 and M9. On M5 to M7 the straps come in VDD and VSS pairs. M8
and M9 carry supply only, so their VDD and VSS straps alternate evenly, 5.4 um apart.
The offset is measured from the core edge to the centre of the first strap.

======= ========================= ============ ============ ==========================
Layer   Use                       Width (um)   Pitch (um)   Offset (um)
======= ========================= ============ ============ ==========================
M1, M2  followpin rails           0.018        0.54         0
M5      vertical straps           0.12         5.4          2.7 from the core
M6      horizontal straps         0.288        10.8         2.7 from the core
M7      vertical straps           0.544        21.6         5.4 from the core
M8      block pins, horizontal    1.6          10.8         1.8 from the core
M9      block pins, vertical      1.6          10.8         1.8 from the core
M5      straps over each SRAM     0.12         2.16         1.08 from the macro
M7      straps over each SRAM     0.544        4.32         1.08 from the macro
======= ========================= ============ ============ ==========================

Over each SRAM, the M5 straps cross the macro's M4 supply pins and join them to the M6
straps above. The M7 straps over an SRAM belong to the SRAM grid and replace the core
M7 straps there, so both nets reach M8 directly above every macro, wherever the core
pattern ends. The via arrays between M6 and M7 and between M7 and M8 use a cut pitch of
0.078 um, and those between M8 and M9 0.114 um, because the default arrays break the
kit's cut spacing rules. M7 is kept at one pair every 21.6 um in the core because it
also carries signals.

Sizing
~~~~~~

The limit is the specification's 3% per rail, 21 mV at the 0.7 V of the sign-off
analysis. The grid is sized for 2.5% (17.5 mV), because the SRAM power is an estimate.
The instance powers of the sign-off analysis in run 14, on the run 13 block, add up to
88.9 mW per rail, or 127 mA. Of this, 51.9 mW is in the standard cells and 6.16 mW in
each SRAM, about twice the 3 mW per SRAM of the specification. The cell current
density, averaged over squares of 21.6 um, reaches 4.1 uA/um2 (5.5 uA/um2 over squares
of 10.8 um).

A strap of width W, sheet resistance R and pitch P per net, fed from the layer above at
points a distance L apart, drops J P (R/W) L^2/8 at mid-span under a uniform current
density J. A via array drops the current of the area it serves times the cut resistance
over its number of cuts. The table gives the current that one strap carries between two
feed points, and the drop of each layer at 4.1 uA/um2 with the resistances of the
sign-off analysis. The sum counts the worst point of every layer at once, so it bounds
the drop from above. Sign-off measured about 15 to 20 mV over the cells of run 13.

========================== ================ ================ ================ ================
Layer                      Strap current,   Drop,            Strap current,   Drop,
                           run 13 grid      run 13 grid      this grid        this grid
========================== ================ ================ ================ ================
M1 and M2 rails            24 uA            0.9 mV           12 uA            0.2 mV
M2 to M5 vias              24 uA            1.1 mV           12 uA            0.6 mV
M5                         0.48 mA          2.5 mV           0.24 mA          1.2 mV
M5 to M6 vias (2 cuts)     0.48 mA          2.8 mV           0.24 mA          1.4 mV
M6                         0.96 mA          3.4 mV           0.96 mA          3.4 mV
M6 to M7 vias              0.96 mA          0.3 mV           0.96 mA          0.3 mV
M7                         2.9 mA           8.6 mV           0.96 mA          1.0 mV
M7 to M8, M8 to M9 vias    2.9, 4.3 mA      0.3 mV           0.96, 0.48 mA    0.1 mV
M8                         4.3 mA           4.4 mV           0.48 mA          0.2 mV
sum                                         24.3 mV                           8.4 mV
========================== ================ ================ ================ ================

M9 adds no drop of its own, because its straps are the supply pins. The M6 straps are
now the largest term, and they are fed only where the sparse M7 straps cross them.

The SRAMs draw far more current per area than the cells. The 8.36 um wide
fakeram7_256x32 (u_tap_ram and u_factor_ram_lo) takes 8.8 mA on 351 um2. Its current
enters at the M4 supply pins and leaves through four M5 straps per net, 2.2 mA each,
which drop about 2.9 mV between the M6 straps and 3.2 mV in the two-cut vias to M6. The
M6 straps run at most about 1 um to an M7 strap of the SRAM grid (0.8 mV), and M7 drops
about 2.1 mV on its way to M8. With the rest, the SRAM path comes to about 10 mV.

Drop at u_factor_ram_lo in run 14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of run 14 measured 58.3 mV (8.33%) on VDD and 25.9 mV (3.70%) on VSS, both at
u_factor_ram_lo. The core M7 pairs then started 5.4 um from the west core edge with VSS
first, and the last pair met the east core edge, where only its VSS strap (158.49 um)
fitted inside the core. VSS thus had an M7 strap with vias to M8 right over the macro,
while the SRAM's VDD current ran about 15 um west on four 0.288 um M6 straps, 2.2 mA
each on about 19 ohm, to the VDD strap at 137.98 um. Neither net had an M9 strap over
the east column, so VSS too carried its current along M8 to the nearest M9 strap. The
SRAM grid's own M7 straps and the dense M8 and M9 remove both paths.

Grid trials
~~~~~~~~~~~

Each grid was tried on a copy of the run 13 routed database, with its supply wiring and
pins removed, the grid built again by pdngen with the M8 and M9 straps as block pins,
and ``analyze_power_grid`` run with the sign-off analysis's layer resistances and
instance powers and the M9 pins of the net as sources over their full length. The
trials ran on the run 13 die (162 x 243 um), because the placed block does not fit the
smaller outline. The vertical straps were therefore also shifted by 2.16 um in one
trial, which puts them where the 159.84 um die places them relative to the east column.
The run 13 grid gave sign-off's figures again. The floorplan script was also run with
this grid on the 159.84 x 239.76 um outline, where ``check_power_grid`` finds both nets
connected and M7 and M9 straps of both nets lie over the east column.

============================================== ==================== ====================
Grid (run 13 block)                            VDD worst drop       VSS worst drop
============================================== ==================== ====================
run 13 grid                                    58.3 mV (8.33%)      25.9 mV (3.70%)
this grid with M5 at 10.8 um                   16.8 mV (2.40%)      16.9 mV (2.42%)
this grid                                      9.4 mV (1.35%)       8.9 mV (1.27%)
this grid, vertical straps shifted 2.16 um     13.1 mV (1.87%)      11.1 mV (1.58%)
this grid with M6 at 5.4 um                    6.6 mV (0.95%)       7.3 mV (1.04%)
============================================== ==================== ====================

With this grid the worst point lies in the row pocket east of u_tap_ram and north of
u_cap_ram1's halo (13.7, 92.1 um), where pdngen leaves out one M5 to M6 via for lack of
overlap (PDN-0110). The shift moves the straps around this pocket too, and it
holds the worst point of the shifted trial, where u_factor_ram_lo drops 6.8 mV on VDD.
Without the shift the SRAMs drop at most 7.9 mV (u_factor_ram_lo) on VDD. Doubling M6
would take another 2.8 mV off but would double the M6 straps that the west pins and the
signals across the west column must pass. No trial was run on the new outline with a
new placement, so sign-off of the rebuilt block decides the final figure.

Routing layers
--------------

Signals route on M2 to M7, with M1 left to the cell pins, and clock nets on M4 to M7.
M8 and M9 carry power only. Global routing keeps back half of the M2 capacity, 30% of
M3 and 20% of M4 to M7 for the detailed router, because the cell pins crowd the lower
layers. Timing is repaired again on the global routes, and only the nets that repair
changes are routed again. After detailed routing the rows are filled with
FILLER and FILLERxp5 cells, and the taps stay in place.

Clock tree plan
---------------

clk enters on the west edge and mgmt_clk on the north edge. The core clock tree is
rooted at the centre of all clk registers and reaches the lane, rsqrt, sample history
and register bank clock gates as well as the free-running registers. Its wire RC is
taken from M5, and it is built from SLVT buffers (BUFx4 to BUFx24), which no other step
may use. The SRAM clock pins are taken off the clock net before the tree is built and
hung on the register tree afterwards, each behind a buffer of its own, so that each SRAM
is clocked with the registers that take its read data and not on a separate macro tree.
The insertion delay at SS must not exceed 350 ps, because the top balances the DSP
slices to the mean clock arrival of the port registers.

Release 1.2 adds 264 clock gates: 32 in each lane below the lane gate (one for each
accumulator slot, narrowed value, scaled value, the scale result and each of the 16
register file entries) and one in each lane's broadcast copy for the reciprocal. A gate
below a lane gate would otherwise hang on a leaf of its lane's tree, and the gate and
the buffer after it would then clock its registers about 35 ps after the lane's other
registers, which hold repair pays for in buffers. Before the tree is built, every gate
is therefore moved to the centre of the pins that it clocks, the gates below the lane
gates first, and after the tree each gate below a lane gate is raised one stage, to the
net that feeds its leaf buffer. On the trial placement of the first gated netlist this
took the hold endpoints before repair from 2,390 to 2,291 and the latest register from
366.0 to 358.1 ps at SS (placement parasitics).

The lane gates are sinks of the free-running tree, which reaches them at its leaf level,
and below each lane gate come the lane's own tree and its storage gates. In run 30 the
lanes' registers were therefore clocked about 100 ps after the free-running ones (lane
4's gate at 225.0 ps, its registers up to 377.2 ps at SS at global routing), which cost
setup on the paths from the lanes into the adder tree and hold buffers on the paths into
the lanes. After the SRAM clock pins are hung on the tree, each lane gate is moved up its
own branch of the free-running tree, to the net whose arrival brings the mean arrival of
its registers closest to that of the free-running clk registers (placement parasitics,
SS). Six of the eight lane gates went to the first level below the root buffer and two
to the second, which still left their registers 3 to 51 ps behind the free-running
mean before repair. On run 31's tree this brought the latest clk register from 365.0 to
336.5 ps at SS at the tree step (333.4 ps at global routing, against 377.2 ps in run
30), the mean from 311.7 to 297.3 ps, and the hold buffers from 3,708 to 3,209.

A leaf buffer of a lane tree whose loads were all storage gates drives nothing once
they are raised, and its net then has no wire and no parasitics. Run 31 was built with
64 such buffers, eight in each lane, which the clock-pin slew check reports. The tree
step now removes every clock buffer left without loads, and any buffer above it that
this leaves without loads. On run 31's placement this removed the 64 buffers and left
the timing at the tree step and at global routing unchanged (setup -4.3 ps at SS, hold
+7.8 ps at FF, latest clk register 333.4 ps at global routing). No routed database of
this step exists yet.

The SRAMs are found by query and their clock pins disconnected. A BUFx24 root buffer is
placed at the centre of the clk registers, and a second one beside the clk pin drives
the wire to it, which the port's own driver would otherwise charge. Then
``clock_tree_synthesis`` builds the trees for clk and mgmt_clk with sink clustering
(20 sinks within 50 um). The tree builder treats the clock gates as macro sinks and
pads every branch with delay buffers, the slowest one too, so these are removed again
and their loads joined to their input nets. Each SRAM clock pin then gets a buffer of
its own, a twin of the leaf buffer of the register tree that clocks most of its read
data registers (or else of the nearest register of its clock), driven from that leaf
buffer's input net and placed beside the pin outside the macro. In run 33 the SRAM pins
hung on those leaf nets directly; the clock split at global routing then left
u_factor_ram_hi's pin on one buffer with a register 60 um away, and the pin read
66.0 ps at TT. The constraints are read again with the
tree built, so that the port budgets count from the mean arrival, and timing is
repaired for setup at SS and for hold at FF with a margin of 10 ps.

Sign-off holds every clock pin to 60 ps of slew at TT, and the slew of the tree is
mostly the wire's, so it barely changes with the corner. Each clock buffer whose loads
see more than 50 ps at SS (placement parasitics) therefore goes one size up after the
tree. Before global routing, each tree buffer whose loads still see more than 45 ps at
SS gets a twin, for up to four rounds. The loads are cut in two across the wider side of
their spread, and each buffer goes to the middle of its half. A twin placed beside the
original, with the original left where it was, kept four rsqrt valid registers 74 um
from their leaf buffer in run 16, at 60.3 ps at TT.

============================== ================== ==================
Figure (run 23, global route)  SS                 FF
============================== ================== ==================
clk insertion, mean            310.4 ps           217.3 ps
clk insertion, latest register 344.1 ps           236.2 ps
clk spread at the registers    58.2 ps            39.7 ps
mgmt_clk insertion, mean       230.0 ps           163.0 ps
============================== ================== ==================

The routed block of run 23 has clk at 286.7 ps mean and 318.7 ps latest at SS, within
the limit; the global route's estimate is pessimistic.

Sign-off holds each register on a path from or to a clk port within 5% of the period
(44.4 ps) of the mean arrival at all clk registers, at every corner. Since release 1.3
gates most registers, that mean follows the gated branches, while the port registers
hang on the free-running part of the tree, up to 80 ps ahead of the mean at SS as the
tree builder leaves them. After the tree is built, the repair session
(``flow/port_registers.tcl``) finds the port registers as the timer does, by the paths
from each input and to each output (test_mode and scan_en aside, which functional mode
holds), and gives each group of early port registers on one clock net a BUFx4 stage of
its own, round by round, until the group lies within 15 ps of the mean at SS (late
arrival, placement parasitics). A stage that takes its group further from the mean than
before is taken out again and the group left as it was, since one stage adds 40 to 60 ps
there. On run 38's tree this found 226 port registers, 217 of them early (from 233.5 ps
against a mean of 313.2 ps), and added 39 stages in three rounds, which left them from
296.6 to 351.2 ps against a mean of 313.6 ps. The late end is a lane 7 register at a
scan chain's end, as clocked by the tree; registers clocked late are left as they are.

Routed arrivals differ from the tree's estimate: the twelve capture skid registers whose
stage was taken out again in run 38, 20 ps ahead of the mean on the tree's estimate,
were 49.9 ps ahead at SS by the sign-off command's measure once routed. The routed ECO
(``flow/eco.tcl``) therefore has a last round: the clock buffer that drives a
port register more than 30 ps ahead of the mean (late arrival at SS, routed parasitics)
goes one flavour slower, SLVT to LVT and then LVT to RVT, unless the worst setup at SS
or the worst hold at FF gets worse and falls under its target. In run 38 it swapped 10
buffers in two rounds and left the port registers at 261.6 to 337.7 ps against a mean of
301.5 ps, with setup and hold unchanged.

The SRAMs need 50 ps of hold at every corner, and detailed routing can take about 20 ps
of it from their inputs (run 37), more than the general margin of 10 ps. The tree step and the global route step therefore give every
SRAM input that is under 30 ps of hold slack (both corners loaded, FF binding) a BUFx2
before it, round by round for up to four rounds, where its setup slack is at least
100 ps (``flow/sram_hold.tcl``). In run 38 this added 612 buffers at the tree step and
639 at global routing.

Scan
----

Every flop except the two stages of each reset synchronizer is replaced by its scan
twin (SDFHx1 for DFFHQNx1) right after the floorplan. SE is driven by scan_en, and SI
is tied low until the chains are stitched after placement. The clk flops are cut into
seven strips of equal length from west to east. Each strip is one chain, which runs
south down the strip's west half and back north up its east half, so that both ends lie
near the scan pins above it. Each half runs in bands of 40 um (``SCAN_BAND_UM``), and
within a band it takes the flops of one clock gate after another, each gate's in one
sweep. Registers behind different clock gates reach the tree's arrivals up to 82 ps
apart at SS, and on run 16's block, stitched by height alone, a shift link between two
gates needed hold buffers in 35% of cases against 5% within one gate. Chain 7 holds every
flop clocked from mgmt_clk, directly or through a clock gate. A chain never ends on the
first stage of a synchronizer.

SDFH has only a QN output, so every flop of a chain inverts. The stitching writes each
chain's order and inversion count to ``build/flow/reports/scan_chains.txt`` for the
shift simulation.

Register copies
---------------

After global placement, every broadcast, lane enable and lane array register
(``bcast_*``, ``lane_en_*``, ``u_lane_array``) whose output reaches more than 23 loads,
counted through buffers and inverters, is copied. Its loads are split by location into
groups of at most 23, one per copy, and each copy shares the register's D, clock and
scan enable. The limit is 24 sinks, and one sink is left for the scan path that
stitching adds. The broadcast and lane enable registers are also kept through
synthesis, which would otherwise merge the eight copies of each into one.

Nets of more than 64 loads that are not clocks, scan_en above all, get a tree of
BUFx4 buffers, each driving at most 24 loads, before the design is repaired.

Flow
----

The flow is run from the repository root with ``make -f flow/Makefile TARGET`` (or
``make -C flow TARGET``). Each stage is one script that writes a checkpoint to
``build/flow``, with its log in ``build/flow/logs`` and its reports in
``build/flow/reports``. Every OpenROAD and Yosys call runs on ``THREADS`` threads pinned
to the cores in ``CPUS`` (8 and 0-7 by default). A stage runs again only when the
content of one of its sources changes: every source has a checksum file in
``build/flow/hash`` that is rewritten only then, so a new checkout over a kept build
folder redoes only the stages that changed.

=========== ====================== ================================================
Target      Checkpoint             Work
=========== ====================== ================================================
synth       1_synth.v              Yosys with read_slang, flattened, LVT at SS,
                                   Kogge-Stone adders, ABC for a 700 ps target;
                                   every register kept, and the lanes' load sign
                                   copies kept from wreduce
floorplan   2_floorplan.odb        outline, macros, taps, power grid, pins
scan        3_scan.odb             scan replacement by odb
place       4_1_global.odb,        timing-driven global placement, port buffers,
            4_place.odb            register copies, and the checks below
stitch      5_stitch.odb           eight scan chains by location and clock gate
detail      6_detail.odb           buffer trees, repair_design, detailed placement,
                                   SLVT swap, timing and fanout reports
cts         7_cts_tree.odb,        SRAM clocks off, root buffer, clock trees, SRAM
            7_cts.odb              clocks on buffers of their own at the leaf
                                   level, gates moved up their branches; then, in
                                   a session of its own, constraints again, clock
                                   stages before early port registers, clock
                                   buffer sizing, repair at SS and FF, SRAM input
                                   hold margin of 30 ps
grt         8_grt.odb              clock buffer split (not the port buffers and
                                   the roots that they drive), global routing,
                                   repair on the global routes, SRAM input hold
                                   margin of 30 ps
route       9_route.odb            detailed routing, antenna check
eco         10_eco.odb             flavour swaps on the routed database: SLVT on
                                   setup paths under +5 ps at SS and on slew
                                   drivers, one
                                   flavour slower on drivers short of hold, SLVT
                                   for the clock gate of a register still short
                                   of hold, LVT for the clock leaf of a register
                                   still under +5 ps of setup, one flavour slower
                                   for the clock buffer of a port register over
                                   30 ps ahead of the mean; then hold at FF with
                                   the FF views alone and the sign-off
                                   constraints, one
                                   flavour slower back along each short path;
                                   then, with the FF views alone, a buffer before
                                   each register or SRAM input still short of
                                   hold (at most 300), cells of paths still under
                                   +3 ps of setup at SS one size up, and the nets
                                   of new and resized cells routed again
                                   (10_eco.spef)
final       final.odb, final.gds,  fill, netlist (final.v), LEF abstract
            final.lef              (final.lef), SPEF, GDS streamed by KLayout
views       auburn_pte_SS.lib,     Liberty view of each corner, each in a session
            auburn_pte_FF.lib,     of its own, and the functional SDC
            auburn_pte.sdc
check                              floorplan and scan check on 6_detail.odb
                                   (``CHECK_STAGE=5_stitch`` in CI)
check-fails                        the same check on a copy with u_tap_ram flipped,
                                   which must fail
=========== ====================== ================================================

The ``place`` target fails on an endpoint without a constraint (``check_setup`` in the
functional mode), on a constraint in either mode that names nothing, on a macro outside
the core, off the manufacturing grid, overlapping another or not fixed, on an illegal
cell placement, and on a supply pin that is not on its net or a supply net that
``check_power_grid`` finds broken. Shift mode is not checked for unconstrained endpoints,
because OpenSTA passes no clock edge through a clock gate whose SE is held at 1.

The flow's own constraints (``flow/flow.sdc``) are the functional ones with scan_en left
free, so that repair also sees the shift paths.

Placement results
-----------------

Timing is taken at SS with the functional constraints, scan flops, clock gates, 5%
OCV and the clock uncertainty, with ideal clocks and wire parasitics estimated from
placement.

The per-stage report (``place_stages.txt``) gives the worst setup slack of each
multiplier and rsqrt stage, from the register names, against the band of 0 to 178 ps
(20% of the period). The sink report (``place_sinks.txt``) gives every lane array
register's sinks, counted through buffers and inverters, against the limit of 24.

=================================== ===========================
Figure (run 07)                     Value
=================================== ===========================
setup WNS                           -298.4 ps
setup TNS                           -63,950 ps
hold WNS                            +8.5 ps
SLVT cells                          13,090 of 100,308 (13.0%)
register copies                     894, for 296 registers
lane registers over 24 sinks        0 (most: 24)
scan chains                         7 of 2,190 or 2,191 (clk),
                                    1 of 273 (mgmt_clk)
stages outside the band             1 of 6 (rsqrt_s3, -52.5 ps)
=================================== ===========================

The SLVT swap runs in rounds of the cells with a negative output slack, and the
parasitics are estimated again before each round and after the last, because
``replace_cell`` drops those of the nets that it touches. In run 07 the second round
found no LVT cell left on a failing path, so the placement misses are left to repair
after the clock tree and to the RTL.

Hold is met here only because the clocks are ideal. It is repaired after the clock
tree is built.
