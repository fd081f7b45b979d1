Auburn-PTE specification
========================

Auburn-PTE is the precoder training engine of a quad-port 10GBASE-T PHY. For one port at a
time it captures blocks of error samples from the port's DSP, sums the auto- and
cross-correlations of the four pairs at lags 0 to 8, builds the 32 x 32 block-Toeplitz
normal equations of a four-channel, eighth-order noise predictor, factors them by
Cholesky, solves for the four pairs' predictors and sends 128 taps of 14 bits to the
port's training sequencer. The link partner's precoder adopts them, so far-end crosstalk
is predicted instead of being left as noise.

The block is one flat hard macro on ASAP7 with six SRAMs, signed off at 888 ps
(1.126 GHz) at SS, 0.63 V, 100 C. The period is 1/1.125 GHz rounded down to a whole
picosecond. The level and top module are both ``auburn_pte``.

This specification is made of five documents:

===================================== ========================================================
Document                              Contents
===================================== ========================================================
Auburn-PTE specification              this overview, clocks, resets and modes, main sizes
Auburn-PTE interface                  ports, link and register protocols, registers, outcomes
Auburn-PTE algorithm                  number formats and every arithmetic step, bit-exact
Auburn-PTE engine                     units, pipelines, solve schedule and cycle budget
Auburn-PTE floorplan and clocking     outline, macros, pins, power grid, clock tree
===================================== ========================================================

Operation
---------

Software writes the port, the number of blocks (BLOCKS, 1 to 16), the diagonal load RIDGE
and the pivot floor, then START. The job captures BLOCKS blocks of 256 words of the port
into two ping-pong capture SRAMs, correlates each block as soon as it is stored, and adds
the block sums into 144 correlation entries with 40-bit saturation. It then expands the
entries into the system matrix and the four right-hand sides, factors the matrix, runs the
forward and back substitutions, quantizes the predictors into the port's region of the tap
buffer and sends the region over the tap link. The job ends when the last tap word is
taken, or when a pivot falls to the floor, in which case no taps are sent. The Auburn-PTE
interface gives the protocols and the outcome of every request that can meet another.

Units
-----

============================ ==================================================================
Unit                         Function
============================ ==================================================================
capture                      capture link, skid buffer, framing check, ping-pong control
correlator front end         nine-word sample history, operand selection, pass control
lane array                   eight lanes: 20 x 20 multiplier, 40-bit saturating accumulator,
                             narrowing and scaling
broadcast                    row operand and reciprocal registers, one copy per lane
rsqrt                        reciprocal square root: normalize, seed, Newton-Raphson, pack
solver                       sequencing of expansion, Cholesky and both substitutions
adder tree                   eight-input saturating sum for the back substitution
quantizer                    taps to 14 bits, two taps per tap buffer word
tap output                   tap link, one region of 64 words per port
sequencer                    job control: capture, correlate, solve, send
registers                    register port, configuration and its shadow, status, interrupt
crossings                    synchronizers and handshakes between mgmt_clk and clk
============================ ==================================================================

The lane count is the package parameter LANES, 8. The factor word holds eight entries, so
the solve uses at most eight lanes; more lanes would speed only the correlation.

Memories
--------

================================ ================= ==========================================
Instance                         Macro             Use
================================ ================= ==========================================
u_cap_ram0, u_cap_ram1           fakeram_256x64    capture ping-pong, one block each
u_corr_ram                       fakeram_256x64    144 correlation entries of 40 bits
u_factor_ram_hi, u_factor_ram_lo fakeram_256x128,  factor, right-hand sides, reciprocals,
                                 fakeram7_256x32   solution; one 160-bit word at one address
u_tap_ram                        fakeram7_256x32   four regions of 64 words, two taps a word
================================ ================= ==========================================

Every SRAM sits behind a wrapper with one clock, chip enable, write enable, address, write
data and read data. From release 1.3 the wrapper also holds the SRAM's clock gate, whose
enable is the chip enable, so the SRAM is clocked exactly in the cycles in which it is
accessed. Read data appears one cycle after the access and is used only in that cycle,
into a register next to the macro. With the clock stopped the read data holds its last
read, so the RTL asserts for each SRAM that its read data is taken only in the cycle after
a read access of that SRAM. Nothing reads a word that has not been written since reset,
apart from a capture bank that holds a complete block. The kit's simulation model ORs a
write into the old word and returns unknown data after a cycle without an access, so the
project keeps its own model with a true write. The macros' Liberty views are
typical only, so their delays carry a 10% derate, and every timing figure that rests on
them is an estimate.

Clocks, resets and modes
------------------------

========= ============================ ========== ==============================================
Clock     Period                       Source     Uncertainty hold / setup
========= ============================ ========== ==============================================
clk       888 ps (func), 10 ns (shift) west edge  8 / 27 ps
mgmt_clk  8 ns (func), 10 ns (shift)   north edge 8 / 240 ps (func), 8 / 27 ps (shift)
========= ============================ ========== ==============================================

The clocks are asynchronous to each other. Each has an active-low reset, rst_n and
mgmt_rst_n. Both edges of each reset pass a plain two-flop synchronizer, and every other
flip-flop resets synchronously, because no ASAP7 scan flop has an asynchronous reset. The
internal reset therefore takes effect at the second clock edge after the pin falls and
ends at the second edge after it rises. In test mode the synchronizers are bypassed and
the pins drive the internal resets.

Every clock gate is an ICG cell behind a wrapper. Its enable is ORed with its domain's
reset, so the flip-flops behind it see clock edges during reset, and its test enable is
scan_en. The gates cover each lane, the rsqrt, the sample history and the register banks.
From release 1.2 each lane also has a gate below its lane gate for every accumulator slot,
narrowed value, scaled value, the scale result and every register file entry, and each
lane's reciprocal copy has one. The enable of each of these gates is a register decoded a
cycle ahead, because the gate's clock arrives before its registers' clock.

Idle clocking
~~~~~~~~~~~~~

From release 1.3 the clk domain stops every unit that holds still between jobs. Each of
the units below has one idle gate for all of its registers that are not already behind a
gate of their own, and the SRAMs are clocked only when accessed.

================================= ================ ===================================================
Gate                              Flops behind it  Enable register loads
================================= ================ ===================================================
solver                            1,008            the wake term
back accumulator                  901              the wake term
row operands                      720              the wake term
broadcast, one gate per lane      536 in all       the wake term
engine registers (factor word,    367              the wake term
factor RAM write data, corr_entry,
drain count and chip enables)
scaler                            282              the wake term
adder tree                        281              the wake term
correlation front                 265              the wake term
expander                          207              the wake term
quantizer                         132              the wake term
tap output                        121              the wake term, a tap set with words not yet taken
                                                   or a write for the tap RAM
each SRAM                         the macro        the SRAM's chip enable for that cycle
================================= ================ ===================================================

The flop counts are those of the gated synthesis (flow/synth.tcl). The rsqrt needs no idle
gate, because its pipeline gate already holds every one of its registers. The lanes, the
sample history and the reciprocal copies keep their release 1.2 gates, which are closed
between jobs, beside the new gates and not below them.

The wake term is set by the core reset, the engine's copy of it, a job start, a
correlation or solve start, an abort or a busy engine, and stays set for ten cycles after
the last of these, because the solver's issue pipeline still loads up to eleven cycles
after a stop. Each gate has its own enable register, loaded from the wake term in every
cycle, and its enable pin takes that register ORed with the unit's reset, with scan_en on
the test enable. The register is therefore set in the cycle before the first load that a
start, an abort or a reset causes. The tap output's enable also stays set while a tap set
has words not yet taken, whatever tap_ready does.

Each SRAM's chip enable is a register loaded a cycle ahead of the access. The capture
RAMs write a stored word one cycle after it leaves the skid buffer, from a store register
whose data loads only when a word is stored, so their write data holds while blocks are
discarded, and their chip enable is that register ORed with the correlator's read
register. The tap output also writes the tap RAM one cycle after the quantizer's write
and registers its read decision, with tap_ready in the last select only.

The capture unit, the sequencer, the reset synchronizers, the clk side of the crossings,
the register port and the enable and wake registers stay on the free-running clocks,
because they accept and discard blocks, count framing errors and take requests while no
job runs. Register reads are served from free-running registers or from gated registers
that hold without a clock (SOLVE_CYCLES), and never open a gate.

================================= ====== =========================================
Free-running group                Flops  Function while idle
================================= ====== =========================================
capture unit                      252    skid buffer, framing, FRAME_ERRORS, store
                                         register (74)
sequencer                         96     job control, START and ABORT crossings
status crossing, clk side         115    status snapshot and its handshake, core
                                         state before a core reset (56)
engine control                    11     engine_reset, engine_abort, start-taken
                                         registers, wake count, one enable
enable registers of the units     17     one per unit gate
reset synchronizers, clk          4      core reset and the register port's reset
                                         state
mgmt_clk domain                   198    register port, its crossings
================================= ====== =========================================

The wake-up adds no cycle to a job. A job start in cycle n opens every idle gate for
cycle n + 1, the first cycle in which a gated register loads (the quantizer's clear), as
in release 1.2. A stored capture word reaches its SRAM one cycle later than in release
1.2, through the gate that the store register opens, and the first gated load after a
block's last word stays three cycles after it.

The crossings are few and each has one structure:

==================================== ============================================================
Crossing                             Structure
==================================== ============================================================
START, clk from mgmt_clk             four-phase request and acknowledge; the core copies the
                                     shadow configuration only while the synchronized request
                                     is high, and nothing writes the shadow while it is pending
ABORT, clk from mgmt_clk             four-phase request and acknowledge, raised only after a
                                     pending START handshake has completed
status, mgmt_clk from clk            a snapshot bus in a holding register, qualified by a
                                     continuously running four-phase handshake
core state before a core reset,      a second copy of the status word that loads while the
mgmt_clk from clk                    core's internal reset is low, read once as a last
                                     snapshot in the mgmt_clk cycle in which the synchronized
                                     reset state first reads 1
core reset state, into mgmt_clk      two-flop synchronizer
register port reset state, into clk  two-flop synchronizer
==================================== ============================================================

The minimum length of each reset is 32 ns, four mgmt_clk periods: two synchronizer stages
and two edges behind a clock gate in the reset's own domain, and the other domain's
two-flop synchronizer, which must see the reset to return its side of each handshake to
idle. The Auburn-PTE interface states what each reset alone does.

========= =========== ======== ================================
Mode      test_mode   scan_en  Clocks
========= =========== ======== ================================
func      0           0        clk 888 ps, mgmt_clk 8 ns
shift     1           1        clk and mgmt_clk 10 ns
========= =========== ======== ================================

Scan is full. Every flip-flop except the four reset synchronizer stages is a scan
flip-flop. There are eight chains, scan_in[i] to scan_out[i], each holding flip-flops of
one clock only, so no lockup latch is needed. Chain 7 holds the mgmt_clk domain. No chain
ends on a synchronizer's first stage. scan_out is tied low in the RTL, and the chains are
stitched after placement.

Port timing
-----------

The port budgets count from the mean clock arrival at the registers, because the top
balances the DSP slices to that point.

============== ========= ================ ============================================
Interface      Clock     External delay   Budget inside the block (func, setup)
============== ========= ================ ============================================
capture link   clk       360 ps           888 - 360 - 27 = 501 ps to the input register
tap link       clk       445 ps           888 - 445 - 27 = 416 ps, tap_ready to the load
                                          enables of the output and prefetch registers
register port  mgmt_clk  4.0 ns           8000 - 4000 - 240 = 3760 ps
scan           both      40% of 10 ns     6 ns
============== ========= ================ ============================================

The external drivers are BUFx4_ASAP7_75t_L and the loads 10 fF.

Main sizes and margins
----------------------

================================================ ============================================
Quantity                                         Value and derivation
================================================ ============================================
correlation entries                              4 x 4 pairs x 9 lags = 144
correlation passes per block                     ceil(144 / 8) = 18, one lag per pass
block sum                                        256 products of at most 2^30 in magnitude,
                                                 so below 2^38: exact in 40 bits
cycles per block                                 18 x 256 = 4,608 plus pass overhead
system order                                     4 pairs x 8 lags = 32
taps per port                                    4 predictors x 32 = 128, 64 words of two
stage logic for the slack band                   setup slack 0 to 20% of 888 ps, so 548 to
                                                 717 ps of logic and wire per stage at SS
return path of the column recursion              at most 16 cycles, checked in the RTL
macro area                                       3 x 702.2 + 1,404.5 + 2 x 351.1 = 4,213 um2
================================================ ============================================

The cell count, the core and the outline follow from the first synthesis and are given
with the run that made them in the Auburn-PTE floorplan and clocking document.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 58f06d7, the last change to the reciprocal square
root that the placement and clock tree runs called for. Release 1.1 changed it by its
patch. Release 1.2's RTL is frozen at commit 49e6f6c, which gates the lane storage and
the reciprocal copies, and its outline at 9b97ec7. A later change to rtl/ needs a reason from
a report, a review finding or a failing test, named in its commit message. From the
freeze on, coverage runs in the continuous integration beside the bench and the
mutants.
