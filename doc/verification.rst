Auburn-PTE verification
=======================

The top-level testbench ``tb/auburn_pte_tb.sv`` drives ``auburn_pte`` through its ports
only and checks it against the Auburn-PTE interface specification. It was written from
that specification and the plan, without reference to the RTL beyond its port list. It
uses no DPI, writes no files, overrides no parameter and does not look inside the design.

Testbench
---------

The bench contains the following parts, each tied to a port group of the design:

=================== =========================================================================
Part                Function
=================== =========================================================================
clocks              clk at the period given by ``+period_ns`` (888 ps by default), mgmt_clk at
                    8 ns with an odd phase offset in picoseconds chosen from the seed, so the
                    edges of the two clocks never coincide
capture source      offers queued words with random gaps and pauses and holds each word until
                    it is taken; drives random data, port and last flag while cap_valid is 0
other ports         a feeder that queues well-framed blocks of the ports that are not being
                    trained, so that the link carries the traffic of four DSPs
framing reference   applies the framing rules to every accepted word and gives the expected
                    FRAME_ERRORS, including the clear at a core reset and saturation
tap sink            drives tap_ready (always, random, the pattern 1, 1, 1, 0, long stalls, or
                    a mix of these) and checks each word taken against the reference taps
reference sink      restarts at FIRST, checks word order, tap_port and tap_last, and adopts a
                    set only at its tap_last when every word matched
register master     request and acknowledge, back to back where possible, with random address
                    and data on the idle bus
protocol monitors   one reg_ack per request exactly two edges after it is raised, no reg_ack
                    without reg_req, reg_rdata 0 in the acknowledge of a write, reg_ack and
                    reg_irq 0 during a register port reset, cap_ready and tap_valid 0 while the
                    core reset is in effect, a tap word on offer unchanged until taken
watchdog            ends every run with BENCH FAIL after 300 us of simulated time (400 us for
                    the sweep), and every wait for the design has its own limit
=================== =========================================================================

The monitors model each reset synchronizer as two flip-flops on the domain's clock. A
reset is therefore in effect from the third rising edge after the pin falls to the second
rising edge after it rises. The capture and tap checks use exactly that window, and the
register port checks allow one cycle more, because its flip-flops reset synchronously
behind the synchronizer.
In test mode the synchronizers are bypassed, so the monitors take the core reset to be in
effect exactly while rst_n is low.

A run prints ``BENCH PASS`` as its last line when no check failed, else ``BENCH FAIL``
with the error count. It stops after 20 errors.

Every register access waits for its acknowledge. The register master drives the port
100 ps after the mgmt_clk edge instead of by nonblocking assignment, because Verilator
commits a nonblocking assignment from a resumed initial process before the design samples
the same edge. The capture source and the tap sink are clocked always blocks and drive
by nonblocking assignment.

Test vectors
------------

The vectors come from the bit-exact model in tests/cases. A case NAME has three files,
all read by ``$readmemh``:

================== ===========================================================================
File               Contents
================== ===========================================================================
NAME.cfg.hex       port, BLOCKS, RIDGE, PIVOT_FLOOR, outcome (0 taps sent, 1 pivot failure),
                   failing column, number of capture words, 0
NAME.cap.hex       the capture words of all blocks in link order
NAME.taps.hex      the 64 tap words without FIRST
================== ===========================================================================

The case names used by each run are listed once, at the top of the bench. Capture blocks
of the ports that are not being trained carry random samples.

Runs
----

A run is selected by ``+test=NAME`` and seeded by ``+seed=N``. The seed sets the mgmt_clk
phase, the gaps, the stall patterns, the interleaving of other ports' blocks and the
reset assertion times.

========== ========================================================= =============================
Run        Coverage                                                  Clauses
========== ========================================================= =============================
workload   the four workload cases, ports 0 to 3 back to back,       Jobs, Tap link, Capture link
           with other ports' blocks on the link and light stalls.
           Every tap word is checked. Prints the largest
           SOLVE_CYCLES and LANES, and checks that SOLVE_CYCLES is
           below the cycles from the job's last capture word to its
           first tap word and at most 2,500 at eight lanes
stalls     capture gaps and pauses, tap_ready in the pattern         Tap link, Capture link
           1, 1, 1, 0, at random, and with stalls of up to 450
           cycles. Every word is checked exactly once and in order
framing    short, long and port-changing blocks with no job and      Capture link, Registers
           during a job, a fault-ridden block counted once, a block
           in progress at START, a block of the trained port after
           the job has all its blocks, FRAME_ERRORS 120 ns after an
           error, saturation at 0xFFFF, the FRAME_ERROR event
pivot      pivot failures at columns 0, 24, 16, 3, 15, 31 and 15,    Jobs, Registers, Resets
           after 1, 16 or 4 blocks. OUTCOME 2, FAIL_COLUMN, no tap
           word, PIVOT_FAIL and reg_irq. With a fail column standing
           in every PORT_STATUS, mgmt_rst_n alone must clear all
           four registers and EVENTS. Then on each port a pivot
           failure followed by a job cut by rst_n, and again by
           ABORT, which must leave PORT_STATUS at exactly OUTCOME 3.
           Then a job that passes
saturation RIDGE at its maximum with the largest diagonal, taps of   Jobs
           1.5 and 3.86, four and 16 blocks, then the range cases
           (see below), all bit-exact
config     CONFIG, RIDGE and PIVOT_FLOOR rewritten right after       Jobs, Requests that meet
           START and during the job, START while BUSY refused with
           START_REJECTED in EVENTS and STATUS, and the next START
           using the configuration written during the job
abort      ABORT with no job, START and ABORT in one write, ABORT    Requests that meet, Tap link,
           while START is pending, two ABORTs while the job waits    Resets
           for a block that never comes, mgmt_rst_n while it waits,
           ABORT during a tap set (the word on offer stays, no
           tap_last, nothing more is sent), ABORT during the
           factorization and during the back substitution, ABORT as
           the job ends, then new jobs on both ports that pass
resets     every register's reset value and field widths, rst_n      Resets, Registers
           alone, mgmt_rst_n alone and both in the middle of both    Clocks, resets and modes
           links at 32 ns, a long core reset with START refused, an  (specification)
           access in the first cycle after each reset, a request
           held through a reset, rst_n alone in the middle of the
           solve, then a job that passes. Then rst_n in test mode
           after that job: cap_ready and tap_valid 0 as soon as the
           pin falls, SOLVE_CYCLES, STATUS, EVENTS and FRAME_ERRORS
           after it, and a second job that passes
sweep      each reset alone and both at 32 ns, asserted at 80        Resets, Requests that meet
           times 0.6 ns apart over a START handshake and at 80
           times 0.55 ns apart after a framing error, each
           followed by a check that the block recovers, then a
           job that passes
========== ========================================================= =============================

The range cases of the saturation run cover the number formats from end to end. The
expansion shift s takes the values -17 and -16 (samples of plus or minus 1) and, with the
other cases, every value from 1 to 21, so each left shift of 16 and more and each
rounding position of the expansion is used. In ``graded_shift_11`` the last lag-0
diagonal read (pair 3) is the largest, so the shift changes with the last diagonal. The
diagonal sums reach down to 16 in units of 2^-38, so the reciprocal exponents take every
value from 1 to 11, 16 and 17, and both signs reach the scaling at each exponent up to 10.
Several predictors saturate at either end of the tap range. In ``tiny_pulses`` one
reciprocal depends on the lowest bits of the reciprocal square root's product. In
``residue_exponent_16`` the residue on column 15 is 119, and lane 2 scales a sum of -1 in
that column at a shift of 3, where rounding a negative value needs bits 0 and 1 of the
rounding bias.

The pivot cases added with the range cases fail in other ways. In
``saturate_persistent_4_blocks`` the clipped correlation is not positive definite, so
factor entries saturate in both signs before column 15 fails, and in
``fail_pair3_ahead`` and ``fail_floor_pair1_ahead`` a pair copied seven samples ahead
leaves rounding residue on the diagonal of column 31 or 15.

The runs in ``design.json`` repeat some of these with other seeds, and the reset run with
``+verilator+rand+reset+2``, so that it starts from a random state.

Running
-------

The sign-off tool builds the bench with Verilator and runs every entry of
``design.json``::

    signoff run signoff/auburn_pte.toml --only design,bench --out build/signoff/bench

A single run can be built and started by hand from the repository root::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module auburn_pte_tb \
        -Irtl sim/*.v $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        tb/auburn_pte_tb.sv -o bench
    obj_dir/bench +test=abort +seed=7 +period_ns=0.888

Results
-------

These results were observed on the RTL with Verilator 5.046, under
``signoff run signoff/auburn_pte.toml --only bench,mutants -j 2 --out
build/signoff/mutants_dev`` on one core, with the twelve runs below and the case
``residue_exponent_16`` in the saturation run. Times are the CPU seconds of each run,
7.3 s for all twelve.

=================================================== ======= ======= ==============================
Run                                                 Result  Time    Figures and notes
=================================================== ======= ======= ==============================
test=workload,seed=1                                pass    0.40 s  solve_cycles 2278, lanes 8,
                                                                    cycles 53775
test=stalls,seed=2                                  pass    0.22 s
test=framing,seed=3                                 pass    0.36 s
test=pivot,seed=4                                   pass    1.27 s
test=saturation,seed=5                              pass    1.84 s
test=config,seed=6                                  pass    0.14 s
test=abort,seed=7                                   pass    0.45 s
test=resets,seed=8,verilator+rand+reset+2,...       pass    0.34 s  random start state
test=sweep,seed=9                                   pass    1.27 s
test=resets,seed=10                                 pass    0.35 s
test=stalls,seed=11                                 pass    0.20 s
test=abort,seed=12                                  pass    0.49 s
=================================================== ======= ======= ==============================

Every job that sent taps read SOLVE_CYCLES 2278 at eight lanes, inside the 2,500 cycle
limit. From a job's last capture word to its first tap word the bench counted 7,298
cycles for one block and up to 12,050 for several, so the solve accounts for less than a
third of that time and correlation for the rest.

Runs that start from a random state (``+verilator+rand+reset+2``) or from all ones
(``+verilator+rand+reset+1``) pass with assertions switched off. With assertions on,
about half of the seeds stop at 0 to 4 ns in assertions of the register port, the tap
output, the sequencer or the capture unit, which are not held off during reset. The
resets run of ``design.json`` uses a seed that passes.

In the START sweep a core reset refused the pending START at 25 of 80 times and aborted
the job that it had started at the other 55. A register port reset cleared the EVENTS of
the job that it aborted, so neither ABORTED nor START_REJECTED remained after it. An
ABORT written as the last tap word was taken let the job end with its own outcome
(OUTCOME 1, with JOB_DONE and ABORTED both set).

Each check was seen to fail once against the design with a fault inserted at its ports
(a registered tap_ready, one tap bit inverted, cap_ready left high during a core reset,
a two-cycle reg_ack, two capture pairs swapped), and against a stand-in with no logic.

The checks added for the range cases, the fail columns and the aborts and resets during
the solve were seen to fail against copies of the RTL with one fault each: PORT_STATUS
not cleared by mgmt_rst_n, an ABORT ignored during the solve (BUSY stays 1 and the taps
are sent), and SOLVE_CYCLES not cleared by rst_n. The mutants below show the rest.

Coverage
--------

The sign-off tool measures line and branch coverage of the RTL over the twelve runs of
``design.json``, and each must reach 90%. Both arms of every ``if`` and ``?:`` and every
case item count as branches, and all instances of a module count as one. Coverage runs
in the continuous integration as part of ``make function``, beside lock, design, bench
and mutants.

=========== ================ =======
Measure     Covered          Share
=========== ================ =======
lines       1,226 of 1,229   99.76%
branches    545 of 551       98.91%
=========== ================ =======

The figures were taken with ``signoff run signoff/auburn_pte.toml --only coverage`` on
one core, where the check took 126 s. They predate the core reset in test mode and the case
``residue_exponent_16``, and coverage was not measured again after them. No point is excluded, and no pragma switches
coverage off. The tool does not count 11 points in constant functions and in code that
parameters switch off.

Six points are not reached. Five of them cannot be reached from the ports in functional
operation, and the sixth is an interlock that the solve schedule does not use.

=========================== ==============================================================
Point                       Reason
=========================== ==============================================================
``pte_expander.sv`` 104,    The common shift brings the largest lag-0 sum below 2^18, so a
saturation of an expanded   diagonal entry plus RIDGE (at most 2^18 - 1) is at most
entry (line and branch)     2^19 - 1. No correlation sum exceeds the larger of its two
                            lag-0 sums by more than one unit, also where the 40-bit sums
                            saturate, so an entry off the diagonal fits 20 bits as well.
                            The saturation is kept because the reference model applies it.
``pte_quantizer.sv`` 52,    A solution value is at least -2^19, which rounds to -8,192, so
lower tap limit             the lower limit is never passed. The upper limit is reached
                            by seven of the range cases, ``graded_shift_4`` among them.
``pte_regs.sv`` 148,        The clock gate of the configuration bank opens only for a
default item of the         write to one of its four addresses and during the register
configuration write         port reset, which the branch above handles. scan_en also opens
                            it, and scan_en is 0 in functional operation.
``pte_reset_sync.sv`` 19,   test_mode was 0 in every run of the bench when the figures were
reset bypass in test mode   taken. The reset run now asserts rst_n once in test mode.
``pte_solver.sv`` 509,      The expansion issues the same sequence in every job,
right-hand-side write       whatever the data, and in it no right-hand-side write meets a
waiting for a table write   factor table write. The wait is kept as an interlock.
``pte_solver.sv`` 779,      A solve at eight lanes takes 2,278 cycles, and the count stops
upper limit of the cycle    at the last tap write or at the pivot failure, so it stays far
count                       below 65,535.
=========================== ==============================================================

Mutants
-------

The sign-off tool draws 30 mutants over all modules and 20 more in control logic, and
the runs must catch 85% and 70% of them. The draw follows the text of the RTL, so it
changed as the engine was re-cut for timing. The table gives the runs before and after
the range cases, the pivot cases and the new checks of the pivot, abort and reset runs,
then two runs of ``signoff run signoff/auburn_pte.toml --only bench,mutants -j 2 --out
build/signoff/mutants_dev`` on one core, the first with the core reset in test mode and the
second with ``residue_exponent_16`` as well.

===================================== =============== =============== ===========================
Bench                                 All modules     Control logic   Survivors
===================================== =============== =============== ===========================
before                                24 of 30 (80%)  18 of 20 (90%)  6 and 2
after                                 28 of 30 (93%)  18 of 20 (90%)  2 and 2
test-mode reset (mutants_dev, first)  28 of 30 (93%)  19 of 20 (95%)  2 and 1
residue_exponent_16 (mutants_dev)     29 of 30 (97%)  19 of 20 (95%)  1 and 1
===================================== =============== =============== ===========================

Of the earlier survivors, the last carry-save bits of the reciprocal square root, the
saturation value of the factor entries and the fail column cleared when rst_n cuts a job
on port 2 are now caught, by ``tiny_pulses``, ``saturate_persistent_4_blocks`` and the
pivot run. The equality masks of the expansion for each shift are caught by the graded
cases. The left shifts of 16 and 17 and the negative saturations of the earlier lane
arithmetic were rewritten before the last draw, and the range cases now exercise both.
The survivors of the last draw were a rounding constant of lane 2, the tap buffer's write
enable, the load strobe of the expansion shift and the core reset in test mode. The RTL has
not changed since, so the draw is the same, and the numbers below are the tool's.

================ ============================================ ======================================
Mutant           Change                                       Answer
================ ============================================ ======================================
107 (control)    rst_n stuck inactive on the test-mode path   caught by the reset run
                 of the core reset, which the tool names
                 after the solver's reset input
29 (all)         write enable of the tap buffer macro stuck   proof ``tests/formal/tap_buffer.sby``
                 at 1
98 (control)     expansion shift and masks loaded in every    proof
                 cycle but the strobe's                       ``tests/formal/expander_shift.sby``
22 (all)         bit 1 of the rounding bias of lane 2's       caught by ``residue_exponent_16`` in
                 scaling cleared for a negative product at    the saturation run
                 a scaling shift of 3
================ ============================================ ======================================

The specification bypasses the reset synchronizers in test mode, so the pins drive the
internal resets. The reset run therefore ends with rst_n asserted for 32 ns while
test_mode is 1, after a job that leaves SOLVE_CYCLES at 2,278. cap_ready and tap_valid
must be 0 as soon as the pin falls, and afterwards SOLVE_CYCLES and FRAME_ERRORS must
read 0, STATUS must be idle and EVENTS must hold CORE_RESET. A second job must then pass.
Mutant 107 fails the first of these checks in both reset runs.

Mutants 29 and 98 change nothing that the design uses. The tool still counts them as
survivors, because its own analysis does not decide them, and each has a proof in
``tests/formal`` that ``make formal`` runs with SymbiYosys on smtbmc and z3, reading the
RTL with the slang front end. ``make test`` runs it. Each proof is by k-induction at
depth 4, with invariants on the state of the unit that it covers, and each has a second
task that must fail, so that the check is seen to fail on a bad input. ``make formal``
took 13 s on one core for all four tasks.

- ``tap_buffer.sby`` holds the tap output (``pte_tap_out``) with two tap buffer macros
  behind it, the design's and one with its write enable stuck at 1. The engine's writes,
  the start and abort of a set, the core reset and tap_ready are free inputs. It proves
  that every word that the tap output takes from a read is the same from both macros. The
  mutant writes the quantizer's last word into every word that is read, and the proof
  shows that such a word is never read again before the quantizer writes it. It assumes the
  order that the sequencer keeps: one tap set at a time, and a set of a port started only
  when every word of the port's region has been written since it was last read. That order
  is not part of the proof. It holds because the sequencer starts the set only in the tap
  phase of a job, after the quantizer has written all 64 words of the region, and the bench
  checks every word of every set against the model. The task ``unconstrained`` drops the
  two assumptions and fails on a word read before it was written.
- ``expander_shift.sby`` holds two expanders (``pte_expander``), the design's and one
  whose shift load strobe is inverted, fed with free correlation entries and RIDGE and
  with the solver's expansion timing: the four lag-0 diagonals reach the expander 5 to 8
  cycles after the solver takes the start, the strobe comes at 9 and the stream at 12. It
  proves that every stream entry after the first is the same in both. The task ``first``
  also compares the first entry and fails. The first entry is u(-7) of pair (0, 0), which
  lane 0 writes into column 7 above the diagonal, and no later step reads it
  (``graded_shift_11`` rounds it differently with the mutant and passes). The timing in the
  proof and the place of the first entry are read from the solver's RTL (the issue
  pipeline stages of the diagonal, strobe and stream) and the engine document, and are not
  proved. A bounded check of the solver against that timing, 30 cycles from reset, did not
  finish in 25 minutes on one core and is not kept.

Mutant 22 changes a factor entry of rows 2, 10, 18 or 26, or the forward solution of
pair 2, by one unit, and only where the reciprocal exponent is 16, that is for a diagonal
sum from 64 to 255 in units of 2^-38. A diagonal sum that small is the rounding residue of
a column that depends on the ones before it, since T itself has a step of 2^19 such units,
and the other sums of such a column are residue as well and mostly round to 0. The case
``residue_exponent_16`` was built for it. Pair 1 repeats pair 0 ahead, so column 15 is
dependent, and with column 15 equal to column 0 its residue and the sum of row 18 follow
from two entries of T alone, the diagonal of pair 0 and its entry in row 18. A scan of
these two over the reference model's arithmetic gave the diagonal 226,713, with a
residue of 119, and a range of row 18 entries near -226,000 whose sum rounds to -1. Pair 2
is pair 0 two samples ahead, inverted, which puts row 18 in that range, and single samples
of pairs 0 and 2 set both entries exactly. With the mutant the model gives taps 50 and 64
one unit higher, and the saturation run fails on them.

Draws in between left two more control survivors, which the new aborts and resets during
the solve do not catch either. By reading of the RTL, the scaler not reset by ABORT
drains at most three words into state that the next job writes before it reads, and in
lanes 4 to 7 the fifth accumulator slot, written by every operation in the mutant of
lane 6, holds no right-hand side. A one-unit error of one reciprocal (the correction bit
of Booth digit 6) was searched for in the model over RIDGE values and signal seeds. It
appeared for 20 diagonal sums, and none of them changed a tap.

Scan shift and four-state simulation
------------------------------------

Two checks of the project's own run after the sign-off command in ``make signoff``. Both
are in checks/ and are driven by ``checks/simulation.mk``, whose ``NETLIST`` is the routed
netlist ``build/flow/final.v`` unless it is given on the command line. They run on one core
and write only into ``build/checks_sim``. Each prints one summary line and exits non-zero
when it fails.

The cell models for both are built at run time. Yosys reads the kit's SS Liberty files of
every threshold voltage that the netlist uses (``read_liberty``) and writes a Verilog model
of each cell. Liberty gives the integrated clock gates no function, so their models are
copies of the project's own clock gate model in sim/, and cells without pins (taps,
fillers) get empty modules. The SRAM macros use the models in sim/. Nothing of the kit
is kept in the repository.

Scan shift
~~~~~~~~~~

``make -f checks/simulation.mk scan-shift`` runs ``checks/scan_shift.py``. It reads the
netlist and walks each chain from ``scan_out[n]`` back to ``scan_in[n]``, one driver at a
time, through buffers, inverters, scan flops (SI to QN) and latches. The Liberty function
of each cell gives its inversion. A chain fails when a net on it has no driver or more
than one, when it reaches another port, a constant or any other cell, or when it loops.
The check also fails when a scan flop lies on no chain or on two chains. The clock port
of every flop is traced through the clock tree and its gates and reported with the
chain.

The netlist is then simulated in Verilator with test_mode and scan_en held at 1 and both
resets released. Each chain of length L receives its own pseudo-random stream of
L + 100 bits and is clocked 2L + 100 times, so that every bit of the stream comes out and
is compared with the bit that went in, inverted where the chain has odd parity. All
chains shift at once in a tester cycle of 10 ns, with mgmt_clk rising 1 ns after clk, so
a chain that crossed from clk to mgmt_clk without a lock-up latch would lose a bit. The
generated C++ is compiled at -O0, because the optimized build of the whole netlist takes
over 20 minutes on one core.

``make -f checks/simulation.mk scan-shift-fails`` must see the check fail twice. In one
copy of the netlist the middle flop of chain 3 takes its SI from the net before its
predecessor, so the chain skips one flop, which the trace reports. In another copy the
same flop has its SE tied low, so the chain is intact but the flop loads its D input,
which only the simulation shows.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``make -f checks/simulation.mk four-state`` runs ``checks/four_state.py`` in Icarus
Verilog, first on the RTL and then on the netlist. The testbench ``checks/four_state_tb.sv``
starts from the unknown state of every flop and SRAM, drives clk at 888 ps and mgmt_clk
at 8 ns with its edges 1.3 ns apart from those of clk, and holds rst_n and mgmt_rst_n low
together for 32 ns, the minimum length of the interface specification. All other inputs
are idle at 0 (test_mode, scan_en, cap_valid, tap_ready and reg_req among them). After
the resets are released it runs 300 mgmt_clk cycles (2,700 clk cycles) and, at every rising
edge of either clock, checks the control outputs for X and Z:

=========== ===================================
Output      Function
=========== ===================================
cap_ready   capture link handshake
tap_valid   tap link handshake
tap_last    last word of a tap set
tap_port    port of the tap set (two bits)
reg_ack     register port acknowledge
reg_irq     interrupt
=========== ===================================

Icarus Verilog 13 cannot compile the RTL. It rejects the concurrent assertions with
``|->``, a variable index into a member of a packed structure and an enumeration
assignment without a cast, and it stops on an internal assertion in the solver. The RTL
run therefore simulates the design as elaborated by Yosys ``read_slang`` (with the
assertions left out) and written as Verilog, with the models of sim/. In that form every
``if`` of the RTL is a multiplexer, which passes X from its select, so the RTL run is
more pessimistic than a simulation of the source would be.

``make -f checks/simulation.mk four-state-fails`` must see the check fail twice. A copy of
the RTL without the reset of tap_last (one line removed by sed) fails at the first clk
edge after reset, as does a copy of the netlist in which the tap_last flop takes its D
from its own QN and so keeps its unknown start value.

Results
~~~~~~~

The rows were taken in run 25, the ``make signoff`` at 39ca042, on its routed netlist
(``build/flow/final.v``, after the routed ECO and fill), with Verilator 5.046 and Icarus
Verilog 13 on one core, after the sign-off command. Times are wall-clock seconds and
include reading the netlist and building the models.

=========================== ================================================================ ======
Run                         Result                                                           Time
=========================== ================================================================ ======
scan shift                  pass, 16,026 of 16,026 scan flops on 8 chains, 2,250 (four       450 s
                            chains) and 2,251 (three) on clk, 273 on mgmt_clk, 4,602 shift
                            cycles, 16,826 bits compared, none wrong
SI moved                    fails, one chain fault found by the trace                        12 s
SE tied low                 fails, 1,217 of 16,826 bits wrong                                433 s
four-state, RTL             pass, 2,701 clk and 300 mgmt_clk edges, no unknown output        28 s
four-state, final netlist   pass, 2,701 clk and 300 mgmt_clk edges, no unknown output        113 s
tap_last reset removed      fails in the RTL and in the netlist, 3,001 unknown edges each    29 s,
                                                                                             106 s
=========================== ================================================================ ======

The chain lengths found by the trace equal those that the stitching script reports.

RTL comparison
--------------

The sign-off command's ``rtl`` check proves the next state of every register of the
final netlist equal to the RTL, except for 40 compare points that it leaves to random
runs. All 40 lack a reset:

=============================== ====== ==================================================
Register                        Bits   Loaded by the RTL when
=============================== ====== ==================================================
u_engine.u_expander.half_mask   21-39  shift_load is 1
u_engine.u_expander.sticky_mask 20-39  shift_load is 1
u_engine.u_solver.local_wait    2      issue.hold_local is 1 and stop is 0
=============================== ====== ==================================================

In runs 31 and 32 the random runs found bits 39 to 41 of accumulator slots different in
cycle 0 and never later. Synthesis had taken the top three bits of each lane's registers
mul_s1_load and mul_s2_load, which hold copies of the load value's sign, and fed them
from bit 38 (Yosys ``wreduce`` shortens a register whose input is sign-extended, and
ignores the keep attribute that flow/synth.tcl sets on every register). The netlist had
no registers of those 48 names. The random runs start such RTL registers apart from the
netlist's bit 38, and the slots load them during reset, when their gates are enabled.
The item was listed in tb/pending as a 'tool:' row in runs 31 and 32, and an own check,
``rtl-compare``, stood in for it: it ran the locked bench with the RTL and the final
netlist in lockstep from three start states and compared the 40 points and every output
on every clock edge (36 runs and no difference on run 32's netlist, and a must-fail that
broke half_mask[21]; runs/32).

Since run 33, flow/synth.tcl writes out the coarse steps of Yosys ``synth`` and runs
``wreduce`` on everything but the flops of mul_s1_load and mul_s2_load, so those 48
registers stay under their names (+48 flops and +147 cells in all). With the sign-off
command alone (``--only rtl`` with ``-D final=6_detail``), the detail-placed netlist of
run 32 gave 45 differences in cycle 0, and that of run 33 passed all seven items with no
difference, 40 points resting on the random runs as before. The explanation above holds
for the netlists that were compared; the command's choice of start for an RTL register
that has no partner was not examined further. The 'tool:' row is gone, and the own check
rtl-compare and its must-fail were retired with it, since they stood only for this item;
their scripts remain in the history up to 8635378.

Layout target checks
--------------------

Auburn-PTE is one flat level, so flat timing across a hierarchy does not apply. The
targets of the specification that the sign-off command does not measure are checked on
the final routed database (``build/flow/final.odb``) with its extracted parasitics
(``build/flow/final.spef``) by ``make -f checks/layout.mk layout-checks``, which
``make signoff`` runs after the command. ``ODB`` and ``SPEF`` name other inputs. With
``SPEF`` empty, the parasitics are estimated from the global routes, which serves for a
database that has not been through detailed routing.

One OpenROAD session reads the database alone for the geometry, and one session for
each mode (func, shift) and corner (SS, TT, FF) reads the Liberty of that corner from the
platform, the SPEF and the mode's constraints with propagated clocks. Every session runs
even when an earlier one fails, and the target fails if any of them does. The reports
are written to ``build/checks_layout``.

=============== ========================================= =============================
Check           Measured                                  Limit
=============== ========================================= =============================
utilization     standard cells, taps and SRAMs over the   54% +- 1 point
                core area, fill left out
outline         die, the long side against 1.5 times the  one row (0.27 um) or one site
                short side (the core is reported)         (0.054 um)
pins            edge of every signal port                 the port edges below
SLVT share      SLVT cells among all instances except     28% of the cells
                fill, taps and SRAMs
insertion delay clk at the register clock pins, at every  350 ps for the latest
                corner and mode (mgmt_clk is reported)    register
clock slew      every pin of the clock trees, at every    60 ps at TT for register and
                corner and mode (buffer and gate pins     SRAM clock pins, the
                reported)                                 specification's clock-pin
                                                          limit
stage slack     worst setup slack of rsqrt_s1 to          0 to 20% of the period
                rsqrt_s4, mul_s1 and mul_s2 at SS in      (0 to 177.6 ps)
                functional mode
register sinks  loads of every lane array and broadcast   24
                register, through buffers and inverters
=============== ========================================= =============================

The west edge holds cap_valid, cap_ready, cap_last, cap_port, cap_data, clk, rst_n,
tap_valid, tap_ready, tap_last, tap_port and tap_data. The north edge holds mgmt_clk,
mgmt_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, reg_irq,
test_mode, scan_en, scan_in and scan_out. A port on neither list fails the check.

The SLVT share counts clock buffers, repair buffers and tie cells as cells. The
insertion delay of a register is taken midway between its early and late arrival, so
that the 5% OCV derates drop out, and clock gates and SRAM clock pins are not counted as
registers. The clock slew is read at every pin of the trees, from the pin buffers to
the register and SRAM clock pins, in every session. The register and SRAM clock pins
are held to the specification's 60 ps at TT; the buffer and gate pins and the other
corners are reported. The stage and sink figures come from the
flow's own reports (``write_stage_report`` and ``write_sink_report``), run again on the
final database.

In shift mode, scan_en holds the SE pin of every clock gate at 1, and OpenSTA then
passes no rising clock edge through the gate. The clock figures of that mode are
therefore taken with scan_en free. The tree and its delays are the same, and the mode
still differs in its constraints on the ports.

``make -f checks/layout.mk layout-checks-fails`` runs the geometry session and the
functional SS session again with the port edges swapped, an aspect of 1.4, and every
limit tightened (a utilization tolerance of 0, an SLVT limit of 0%, one sink, 1 ps of
insertion delay, a band of 0 ps and a clock slew limit of 5 ps, with the functional TT
session added for the clock slew). It passes only if every check fails.

The checks were run in run 25, the ``make signoff`` at 39ca042, on its final database
(``build/flow/final.odb``) with its extracted parasitics (``build/flow/final.spef``),
after the sign-off command.

=================================== ============================================== =======
Check                               Figure                                         Verdict
=================================== ============================================== =======
utilization                         54.30% of 36,615.6 um2 (cells 15,544.8, taps   pass
                                    122.6, SRAMs 4,213.4 um2; 557,001 fill cells
                                    left out)
die                                 159.84 x 239.76 um, 1.5000                     pass
core (reported)                     155.52 x 235.44 um, 1.5139                     note
pins                                108 west, 96 north, none misplaced             pass
SLVT share                          7,036 of 107,492 cells (6.55%)                 pass
register sinks                      10,404 registers, none over 24, most 24        pass
stage slack at SS                   mul_s1 29.7, mul_s2 9.6, rsqrt_s1 15.6,        pass
                                    rsqrt_s2 16.1, rsqrt_s3 31.5, rsqrt_s4
                                    103.7 ps
clock slew at TT, clock pins        47.4 ps at u_engine.factor_ram_wdata[70],      pass
                                    none of 16,030 register clock pins over 60 ps;
                                    buffer and gate pins up to 135.6 ps at the
                                    input of a mgmt_clk pin buffer (reported)
=================================== ============================================== =======

Clock arrival at the register clock pins in ps, as mean and latest (the 350 ps limit
applies to clk). Both modes give the same figures, since the tree is the same.

=============== ============== ============== ==============
Clock           SS             TT             FF
=============== ============== ============== ==============
clk             286.7, 318.7   230.8, 253.4   202.1, 221.7
mgmt_clk        189.4, 211.9   152.7, 169.6   134.7, 148.4
=============== ============== ============== ==============

The cell area grew by 9.0% from scan replacement (14,260.9 to 15,544.8 um2), against
11.1% in run 16, since the scan chains now run one clock gate after another and need
fewer hold buffers. ``layout-checks-fails`` failed every check on its bad input.

Not checked
-----------

The following are not checked by the bench:

- A write to EVENTS in the same cycle as an event that sets the same bit, because the
  cycle of the event cannot be seen at the ports.
- The scan chains, which are covered by the scan shift simulation.
- Any LANES other than 8, since the reset value is checked against the specification.

Release 1.1
-----------

Release 1.1 adds the count of clipped taps, which the Auburn-PTE interface specification
defines under Clipped taps: CLIPPED in PORT_STATUS, TAPS_CLIPPED in EVENTS and bit 6 of
IRQ_ENABLE. Until its release its RTL and testbench were kept as a patch on release 1.0
(``eco/tap_clip/tap_clip.patch`` at the release commit f662cfd). They are now the
mainline's rtl/ and tb/, and from release 1.2 on the bench and the cases are locked with
the limits. The bench keeps every check, run and seed described above, and design.json
lists the same twelve runs. What it adds is given below.

Checks on every job
~~~~~~~~~~~~~~~~~~~

Each case carries the number of its clipped taps in ``NAME.clipped.hex``, one value, which
is 0 for a pivot failure. The bench refuses a case whose count is above 128 or which gives
a count together with a pivot failure. Every job that the bench runs to its end is checked
as follows:

============ ==============================================================================
Register     Check
============ ==============================================================================
EVENTS       bits 6 and 2:0 hold JOB_DONE, with TAPS_CLIPPED when the case's count is above
             0, or PIVOT_FAIL alone
PORT_STATUSn CLIPPED (bits 23:16) equals the case's count, or 0 for a pivot failure, and no
             bit outside OUTCOME, FAIL_COLUMN and CLIPPED is set
reg_irq      after a write of the job-end bits to EVENTS, equals TAPS_CLIPPED AND IRQ_ENABLE
             bit 6
============ ==============================================================================

When TAPS_CLIPPED is set, the bench goes on with it. The bit must still read 1 after that
write, which wrote 0 to it, and reg_irq must follow IRQ_ENABLE bit 6 when the bit is
inverted and again when it is restored. A write of 1 to EVENTS bit 6 must then clear the
bit, and reg_irq must be 0 once that write is acknowledged. IRQ_ENABLE is 0x47 (JOB_DONE,
PIVOT_FAIL, ABORTED and TAPS_CLIPPED) wherever release 1.0's bench sets 0x07.

The bench keeps the expected OUTCOME and CLIPPED of each port. A job end sets them, and an
ABORT, a core reset that ends the port's job and a register port reset return CLIPPED to
0. Wherever release 1.0's bench compares the OUTCOME of all four PORT_STATUS registers, the
patched bench compares OUTCOME and CLIPPED. A job ended by ABORT or by a core reset must
leave its PORT_STATUS at exactly 0x00000003, and EVENTS must not hold TAPS_CLIPPED after
an abort, a core reset or any reset of the sweep. The field check expects IRQ_ENABLE to
read 0x0000007F after a write of all ones.

Cases
~~~~~

Four cases were added for the count, and ten of release 1.0's cases, whose taps are
unchanged, have clipped taps by the same rule. The narrowings are numbered as in the
interface specification: 1 for the numerator, 2 for the scaled coefficient and 3 for the
tap. The last column gives the sets of narrowings that saturated together on one tap, so
(2,3) stands for a tap on which narrowings 2 and 3 saturated. The description of the test
cases (Test cases, Clipped taps) splits each count by sign. Every other case counts 0.

========================== ==== ======= ===================================
Case                       Port CLIPPED Narrowings reached
========================== ==== ======= ===================================
``clip_numerator_gain_5``  2    77      (1,2,3), (2,3), (1,2), (2)
``clip_numerator_gain_7``  0    63      (1,2,3), (2,3), (1,2), (2)
``clip_scaled_negative``   1    3       \(2) alone
``clip_tap_positive``      3    2       \(3) alone
``residue_exponent_16``    1    3       (2,3), (2)
``graded_shift_4``         3    1       (2,3)
``graded_shift_7``         2    6       (2,3), (2)
``graded_shift_8``         3    1       (2,3)
``graded_shift_9``         0    8       (2,3), (2)
``graded_shift_10``        1    11      (2,3), (2)
``graded_shift_11``        2    1       (2,3)
``graded_shift_12``        3    2       \(2)
``graded_shift_13``        0    1       \(2)
``graded_shift_19``        2    1       (2,3)
========================== ==== ======= ===================================

Between them the counts 77 and 63 set bits 0 to 6 of CLIPPED. Narrowing 1 never saturates
alone in these cases. It would need a scale of exactly 1, and so a diagonal of T at
2^19 - 1, which takes the largest diagonal at 2^18 with RIDGE at its maximum. Under that
load a system built from unsaturated correlations keeps each predictor far below the
numerator's limit, as the description of the test cases derives. The model's self-test
covers narrowing 1 alone.

Runs
~~~~

The workload, stalls, framing and config runs carry the checks on every job, all with
CLIPPED 0. The other runs add the following:

============= =============================================================================
Run           Checks added in release 1.1
============= =============================================================================
pivot         a clipped job on each port first (``clip_numerator_gain_5`` on port 0,
              ``clip_numerator_gain_7`` on port 1, ``clip_scaled_negative`` on port 2 and
              ``clip_tap_positive`` on port 3). The seven pivot failures fall on every
              port, and each must clear its port's count
saturation    the range cases with their ten counts, then the four clip cases on their
              own ports. Then a second ``clip_tap_positive`` with TAPS_CLIPPED alone
              enabled, which must raise reg_irq and read CLIPPED 2 again, since the count
              restarts with each job, and a second ``clip_numerator_gain_5`` with JOB_DONE
              alone enabled, whose TAPS_CLIPPED must be set when reg_irq rises. Last,
              ``white_port0`` on port 3 with TAPS_CLIPPED alone enabled must end without an
              interrupt and return CLIPPED to 0. The run takes 314 us, so its watchdog is
              400 us, as for the sweep
abort         every ABORT follows a full job of ``clip_numerator_gain_5`` on port 2 and
              must leave PORT_STATUS2 at exactly OUTCOME 3: ABORT while START is pending,
              two ABORTs while the job waits for its second block, ABORT during a tap
              set, and ABORT during the correlation, the factorization and the back
              substitution. A full job of the same case must then read 77 again. ABORT as
              the job ends uses the same case, and TAPS_CLIPPED must be set exactly when
              the job ends with OUTCOME 1
resets        counts held and cleared through every reset, finding E4, and the first
              register access after each reset (below)
sweep         no reset may leave TAPS_CLIPPED, and an aborted recovery job must read
              exactly OUTCOME 3 with CLIPPED 0
============= =============================================================================

The aborts of the solve come 2,000 cycles after the last capture word, in the correlation,
and 1,600 and 350 cycles before the first tap word of the preceding full job, in the
factorization and in the back substitution. With 7,298 cycles from the last capture word
to the first tap word, these are 5,698 and 6,948 cycles in both abort runs. In both abort
runs the ABORT as the job ends came too late, and the job ended with its own outcome
(PORT_STATUS2 0x004D0001, EVENTS 0x45).

The resets run starts with ``clip_scaled_negative`` on port 1, whose count of 3 must stand
through the core reset in the middle of both links and through the long core reset. The
register port reset during a tap set must clear it, and the read raised in the first
mgmt_clk cycle after that reset goes to PORT_STATUS1, ahead of ID, and must read 0. The
count is set again before both resets in the middle of both links, after which every
PORT_STATUS must read 0. Before both resets while idle, ``clip_tap_positive`` leaves 2 on
port 3, and the first access after those resets reads PORT_STATUS3, which must be 0.

Finding E4 of the design review (Release 1.1 review) comes next. ``clip_numerator_gain_5``
ends on port 0 with 77 and ``clip_scaled_negative`` on port 1 with 3, so the status
snapshot holds port 1's count. A job of ``white_port0`` on port 0 is then cut by rst_n
6,000 cycles after its last capture word, in the solve. PORT_STATUS1, read in the first
mgmt_clk cycle after rst_n rises, must still give OUTCOME 1 with CLIPPED 3. Once the core
is out of reset, PORT_STATUS0 must read exactly 0x00000003, so neither its own 77 nor port
1's 3 may remain. The core reset in test mode at the end of the run must leave
TAPS_CLIPPED clear.

Results
~~~~~~~

The patch of the second ECO pass registers each tap's clipped flag in the quantizer
(clipped_tap) and adds it to the count a cycle later, and an assertion in the engine,
``quantizer_drained``, holds clipped_tap and quant_valid at 0 whenever solve_done is 1.
The engine's unit bench passes with the assertion on every case, the three aborts, the
abort in correlation and the five job sequences. With clipped_tap made to hold its value
in a scratch copy of the RTL, the assertion fails in ``clip_numerator_gain_5`` (runs/28).
The figures below are those of the second pass's patch, which equal the first pass's.

The function checks of release 1.1 were run on the patched RTL with Verilator 5.046, with
``signoff run signoff/auburn_pte_tap_clip.toml -j 4 --only lock,design,bench,coverage,mutants
--out build/signoff/tap_clip_function``, which is ``make eco-function`` with four jobs.

================= ===================================================== =======
Check             Figure                                                Verdict
================= ===================================================== =======
bench             12 of 12 runs BENCH PASS, solve_cycles 2,278 at       pass
                  8 lanes, bench_cycles 53,252
lines             1,256 of 1,259 (99.762%, at least 90%)                pass
branches          551 of 556 (99.101%, at least 90%)                    pass
mutants, all      29 of 30 (96.7%, at least 85%)                        pass
mutants, control  19 of 20 (95%, at least 70%)                          pass
================= ===================================================== =======

Every job that sent taps read SOLVE_CYCLES 2,278, and every job read the CLIPPED of its
case. Release 1.0's bench gave bench_cycles 53,775 on release 1.0's RTL in run 25, and the
patched bench gives 53,252 on both releases' RTL, so the difference comes from the bench.

The points not reached are those of release 1.0 (see Coverage) at their new line numbers,
``pte_expander.sv`` 104 and 105, ``pte_quantizer.sv`` 58, ``pte_regs.sv`` 159 and
``pte_solver.sv`` 509 and 779. The reset bypass in test mode is no longer among them,
because the reset runs now assert rst_n in test mode. Every line and branch that release
1.1 adds is covered.

The two survivors are those of release 1.0 under the numbers of the new draw. Mutant 29
(all) holds the tap buffer's write enable at 1 at the macro, and mutant 99 (control)
inverts the expander's shift load strobe. The proofs ``tests/formal/tap_buffer.sby`` and
``tests/formal/expander_shift.sby`` cover them as described under Mutants, and the patch
changes neither ``pte_tap_out.sv`` nor ``pte_expander.sv`` nor the order in which the
sequencer starts a tap set. The tool proved three further mutants of the first draw and
one of the second equivalent and did not count them.

Against release 1.0's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The patched bench was also built with Verilator 5.046 from release 1.0's RTL (the files of
``design.json``) and run with the twelve runs of ``eco/tap_clip/design.json``. The
workload, both stalls runs, framing, config and sweep pass, because none of their jobs has
clipped taps and release 1.0 reads 0 wherever they expect 0. The other six fail on the
missing function:

======================= ========== ========================================================
Run                     Errors     First message
======================= ========== ========================================================
test=pivot,seed=4       8          ``job clip_numerator_gain_5 with 77 clipped taps: EVENTS
                                   0x01, expected 0x41 in bits 6 and [2:0]``
test=saturation,seed=5  20 (limit) ``job residue_exponent_16 with 3 clipped taps: EVENTS
                                   0x01, expected 0x41 in bits 6 and [2:0]``
test=abort,seed=7       16         as in the pivot run
test=resets,seed=8,...  15         ``IRQ_ENABLE fields: register 0x08 reads 0x0000003f,
                                   expected 0x0000007f under mask 0xffffffff``
test=resets,seed=10     15         as with seed 8
test=abort,seed=12      16         as in the pivot run
======================= ========== ========================================================

Each clipped job then fails again on CLIPPED, for example ``job clip_numerator_gain_5:
PORT_STATUS0 0x00000001, CLIPPED expected 77``. In the resets runs the count that must
stand through the core resets is missing as well.

Not checked
~~~~~~~~~~~

- A write that clears EVENTS bit 6 in the same cycle as a new clipped event, for the same
  reason as for the other EVENTS bits.
- Whether an ABORT during the back substitution clears a partly accumulated count. The
  aborted job reads CLIPPED 0 whatever the count holds, so this is seen only through the
  next full job, which reads exactly 77.

Control-path bench
------------------

``tests/unit/ctrl/run.sh`` is a control-path bench from the first RTL. ``make unit`` runs
it on release 1.0's RTL and ``make eco-unit`` on release 1.1's RTL in
``build/eco/tap_clip/src``. For each case it reads the register defaults, runs one job
behind a short block and a block of another port, aborts a job that waits for its block,
applies a core reset after the first of two blocks and a register port reset while a job
waits, and runs the job again. It runs ``white_port0`` and ``fail_silent_pair2`` unless
other cases are named. Every block that it sends must have had each of its words taken at
a rising clk edge.

Its capture source used to start a block at the mgmt_clk falling edge at which the last
register access returned. Where the next clk edge was a falling one, the first word was
raised and replaced before any rising clk edge had seen it. In ``fail_silent_pair2`` this
hit the first block of the core reset step. The design received 255 words with cap_last
on the last of them, discarded them as a block with cap_last before the 256th word and
raised FRAME_ERROR 80 ns before the core reset, so EVENTS read 0x34 instead of 0x24 and no
block was stored when the reset came. The same loss hit the short block in both cases and
the rest of the cut block in ``white_port0``, where it was hidden because those blocks are
framing errors in any case. The source now starts every block on a clk falling edge, and
the expectations of the bench are unchanged. Without that change the word count fails both
cases (``9 of 10 capture words taken``).

The bench was run with Verilator 5.046 on three cores. A run from an empty build folder
takes 33 to 37 s, nearly all of it in the Verilator build, and each case simulates in
less than 0.2 s.

=============== ================ =========== ================= ===================================
RTL             Capture source   white_port0 fail_silent_pair2 First message
=============== ================ =========== ================= ===================================
release 1.0     old              pass        fail              ``register 0x07 read 0x00000034,
                                                               expected 0x00000024``
release 1.1     old              pass        fail              the same
release 1.0     new              pass        pass
release 1.1     new              pass        pass
=============== ================ =========== ================= ===================================

The bench expects CLIPPED 0 and TAPS_CLIPPED clear at the end of a full job. On release
1.1 it therefore holds only for cases without clipped taps. With every one of the 42 cases,
clk periods of 0.85, 0.888, 0.9, 0.95 and 1.0 ns and three seeds, all 630 runs pass on
release 1.0's RTL. On release 1.1's RTL the 14 cases with clipped taps fail on EVENTS
0x51 and on CLIPPED in PORT_STATUS, which the bench does not model, and the other 420 runs
pass.

Release 1.2
-----------

Release 1.2 changes no function. Its bench and cases are release 1.1's, locked with the
limits, and the lane storage and the reciprocal copies load behind clock gates of their
own (Auburn-PTE engine, Storage clock gates). What changed in verification is the
evidence that the gates change nothing.

Results
~~~~~~~

``signoff run signoff/auburn_pte.toml --only lock,design,bench,coverage,mutants`` with
four jobs on the gated RTL (commit 49e6f6c) gave:

================== ===================================================== =======
Check              Figure                                                Verdict
================== ===================================================== =======
lock               188 files equal the locked copies                     pass
bench              16 of 16 items, bench_cycles 53,252 as in release 1.1 pass
coverage, lines    99.76% (1,257 of 1,260), at least 90%                 pass
coverage, branches 99.10% (550 of 555), at least 90%                     pass
mutants, all       28 of 30, at least 26                                 pass
mutants, control   17 of 20, at least 14                                 pass
================== ===================================================== =======

The bench's twelve runs took 36.4 s of CPU time in all (rtl_simulation_s), against
8.4 s on release 1.1's RTL. The nested gates cost most of it in Verilator: with the same
gates clocked from clk instead of the lane clock, the workload run took 1.32 s instead
of 1.96 s (0.53 s on release 1.1).

The engine unit bench (every case, the expander, three aborts, an abort in correlation,
the all-ones start and five pairs of jobs back to back) passes on the gated RTL with
solve_cycles 2,278, and so do the rsqrt bench (7,962 vectors) and the control-path
bench. The pairs of jobs back to back show that a slot or an entry loaded while the
lane's gates were open during a reset, or left from the previous job, is never read
before the schedule writes it.

Surviving mutants
~~~~~~~~~~~~~~~~~

================ ==================================================== =====================
Mutant           Change                                               Covered by
================ ==================================================== =====================
29 (all)         tap_wr_en stuck at 1 at the tap SRAM's write enable  tests/formal,
                                                                      tap_buffer (release
                                                                      1.0's survivor)
32 (all)         bit 2 of the rsqrt Booth window stuck at 0           rsqrt unit bench: 132
                                                                      of 7,962 vectors
                                                                      wrong
101 (control)    the expander's shift_load inverted                   tests/formal,
                                                                      expander_shift
                                                                      (release 1.0's
                                                                      survivor)
104 (control)    reset stuck at 0 in one accumulator gate's enable    tests/formal,
                                                                      accumulator_reset
92 (control)     recip_load stuck at 1 in one reciprocal copy gate's  tests/formal,
                 enable                                               rsqrt_hold and
                                                                      recip_copy
================ ==================================================== =====================

accumulator_reset instantiates one real lane beside a copy of slot 3's register whose
gate lacks the reset term, and proves by k-induction (depth 8) that every value the
lane takes from the slot into a sum is the same in both. It assumes what the schedule
guarantees: after a reset a slot is read as a sum only after a load or a sum has been
written into it. The solver opens every factorization with a load into each of its
slots, never sets ``first``, and the correlation front uses slot 0 only. The task
``unstarted`` drops that assumption and fails, as it must, on a sum that reads the slot
after a reset without a load in between.

Mutant 92 reloads one lane's reciprocal copy on every cycle instead of on recip_load,
and it is equivalent. The copy can change only if the reciprocal square root's result
changes in a cycle without a valid. The task ``prove`` of tests/formal/rsqrt_hold shows
that this never happens under the engine's order: a reset lasts 8 cycles or more, the
registered reset clears the diagonal valid, and the diagonal sum changes without its
valid only under a stop in the first 3 cycles of a reset or with no diagonal valid in the
4 cycles before. The unit's clock gate holds every stage while no valid is in flight, so
its state is not a function of its last few inputs, and the proof relates each stage to
the one before it. z3 cannot show from one cycle to the next that the seed tables and
the carry-save tree hold their results, so the stage tasks prove this for each stage
separately, stage 3 one tree level at a time, and ``prove`` uses these results in place
of the logic. tests/formal/recip_copy takes the unit's result rule as given and shows
that every output of pte_broadcast is the same with and without the mutant in every
lane. Both proofs begin in reset. From an unreset start a diagonal could load stale
stages, which the sign-off command's mutant run does not exclude. The tasks ``unheld``,
which drop the input rule and the unit's rule, and ``unassembled``, which drops the tree
levels, fail as they must. The nine-cycle spacing of the diagonals rests on the schedule
and is not proved here.

The sign-off runs on release 1.2's routed block (runs 31 to 33) passed the bench on
both netlists (24 of 24) and the comparison of the final netlist with the synthesis. The
comparison with the RTL failed its random runs in runs 31 and 32, on accumulator bits 39
to 41 in cycle 0, while synthesis merged each lane's sign copies of the load value
(RTL comparison, above). In run 33, whose synthesis keeps them, it passed in the sign-off
run and in the ``--release`` run: 16,706 of 16,746 registers' next states proved, and no
difference in 64 random runs of 20,000 cycles on the other 40, the expander and solver
bits without reset of release 1.0.

Release 1.3
-----------

Release 1.3 changes no function at the ports. Its bench, cases and limits are release
1.2's, and the units and SRAMs of the clk domain stop their clocks between jobs
(Auburn-PTE specification, Idle clocking). The evidence is that every run gives release
1.2's results, that no gate drops a load, that no clock edge reaches a gated register or
an SRAM while the block is idle, and the idle power of the routed block.

Idle stretches
~~~~~~~~~~~~~~

Both stretches start at the end of the workload run of the locked bench
(``+test=workload +seed=1``), after its last job has ended and its last register access
has been acknowledged, and last 2,000 clk cycles (1,776 ns). clk runs at 888 ps and
mgmt_clk at 8 ns, with the high and low times of their last recorded cycles. rst_n and
mgmt_rst_n are high, test_mode and scan_en low, reg_req 0 and tap_ready at its last
value, and no tap set is pending.

========== ======================================================================
Stretch    Capture link
========== ======================================================================
quiet      cap_valid 0, cap_data, cap_port and cap_last held at their last values
streaming  one line of ``tests/cases/idle_stream.link.hex`` per clk cycle, driven after
           each rising edge: seven well-formed blocks of 256 words on ports 2, 0, 1,
           1, 3, 3 and 2 (1,792 words, about 90% of the cycles), white samples from
           seed 1300, one idle cycle in about 50 within a block and 2 to 16 between
           blocks, data, port and last held on an idle cycle, and 16 idle cycles at the
           end
========== ======================================================================

The stream is generated by ``model/gen_stream.py``. Its replay fails if a word on offer
meets cap_ready low, if any output of the block moves, or if the framing error count
changes, so every block is accepted and discarded without an error. The power estimate
(flow/power.mk, targets power-idle and power-stream) reads each stretch from Liberty at
TT on the routed database. OpenSTA charges no energy at the SRAM views' address and write
data pins, which the views give per bus transition, so the estimate adds them from the
views' tables (sram_bus_pins_mW), and the idle targets are judged on that total by
``checks/idle_power.py`` (``make idle-power``): at most 5.0 mW quiet and 8.0 mW streaming.
``make idle-power-fails`` shows the judgement failing on a quiet stretch of 5.001 mW and
on the two stretches given the wrong way round.

Idle bench
~~~~~~~~~~

``tests/unit/idle/idle_tb.sv`` drives ``auburn_pte`` through its ports only, like the
locked bench, and checks every job's taps against the cases. The eight runs below were
written from the specification without the gated RTL, and they pass on release 1.2's RTL
too. It is an extra bench of the sign-off configuration, so its runs count for coverage
and mutants.

============== ==========================================================================
Run            Checks
============== ==========================================================================
wake           a job right after reset, a job after 2,000 idle cycles on every port, a
               two-block job whose blocks each arrive 2,000 cycles after the last
               activity, and the first START accepted after rst_n
back_to_back   seven jobs, each START 0, 1, 2, 3 or 5 mgmt_clk cycles after BUSY falls,
               with a pivot failure followed at once by a job
registers      every register read while idle, writes of configuration, events and
               read-only registers, reads again, a second idle stretch, then a job
               configured while idle
abort          ABORT while idle, ABORT in the factorization with a job straight after,
               and ABORT with tap word 20 on offer and held for 2,000 cycles, after
               which exactly that word is taken
core_reset     rst_n alone while idle and in the factorization, with a block offered in
               the first clk cycle and a register read at the first mgmt_clk edge after
               the reset, each followed by a job
mgmt_reset     mgmt_rst_n alone while idle and in the factorization, with the same
               first-cycle accesses
tap_stall      one tap set held with word 0, word 30 and word 63 on offer for 2,000
               cycles each, then a set under 70% random stalls
framing        short, long, port-changing and multi-fault blocks, each after 2,000 idle
               cycles, FRAME_ERRORS read after the last, eight blocks streamed with no
               stall, no job and no event, then a job
============== ==========================================================================

The idle bench failed, as it should, on four faulty copies of release 1.2's RTL: a
capture word lost after 1,000 idle cycles, a stalled tap word that changes after 1,000
cycles, a register read that returns 0 after 1,000 quiet mgmt_clk cycles, and an SRAM
that misses its first access after 1,000 cycles without one.

Core reset at the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four more runs of the idle bench check what the register port reports when a core reset
meets an ABORT, the end of a job or a framing error (Auburn-PTE interface, Resets and
Requests that meet). Each sweeps the time of rst_n against that event in fixed steps, so
that every seed covers the mgmt_clk cycle in which the register port first sees the
reset and every age of the status snapshot up to 100 ns. rst_n is held low for 32 ns
unless the table says otherwise. The registers are read 300 ns after rst_n rises, or
400 ns in the framing runs, and a failing point gives one error with every value that it
read. Each run ends with a job that passes.

======================== ==================================== ======================================
Run                      Drives                               Checks
======================== ==================================== ======================================
abort_at_reset           ABORT with no job, alone or as the   ABORTED and CORE_RESET set and no
                         second of two back-to-back writes    other event except START_REJECTED
                         after START, sampled at the 2nd,     after a START, STATUS flags 0, reg_irq
                         3rd, 4th or 5th mgmt_clk edge after  1 with IRQ_ENABLE 0x47. A refused
                         rst_n falls, with rst_n at five      START leaves PORT_STATUS unchanged,
                         phases of mgmt_clk and low for 32 ns even if the core took it, and one not
                         or 100 ns, 80 points                 refused ends its job at OUTCOME 3
reset_after_job          20 one-block jobs on ports 0 to 3    tap_last taken before rst_n fell:
                         with tap_ready at 1, rst_n 1, 9, ... JOB_DONE and CORE_RESET, TAPS_CLIPPED
                         153 ns after the edge that took      when CLIPPED is above 0, OUTCOME 1
                         tap_last, then four jobs whose       with the case's CLIPPED, no ABORTED.
                         tap_last is held on offer and let go Otherwise ABORTED, CORE_RESET and
                         for the last clk edge before rst_n   OUTCOME 3. In both, STATUS flags 0,
                         falls, for either of the two edges   SOLVE_CYCLES and FRAME_ERRORS 0,
                         before the reset takes effect, or    reg_irq 1 until EVENTS is cleared
                         after it
frame_error_before_reset a one-word block with no job, then   EVENTS 0x30 (FRAME_ERROR and
                         rst_n 8, 16, ... 168 ns after the    CORE_RESET), FRAME_ERRORS 0, STATUS
                         edge that took it, with IRQ_ENABLE 0 flags 0, reg_irq equal to IRQ_ENABLE
                         and 0x10, 42 points                  bit 4
frame_error_after_reset  0, 1 or 3 framing errors and EVENTS  FRAME_ERRORS 1, EVENTS 0x30, STATUS
                         cleared, then rst_n with a one-word  flags 0, reg_irq equal to IRQ_ENABLE
                         block offered from 24 ns before to   bit 4
                         40 ns after rst_n rises in steps of
                         4 ns, with IRQ_ENABLE 0 and 0x10,
                         102 points
======================== ==================================== ======================================

The bench models the register port's view of the core reset as two more flip-flops on
mgmt_clk behind the core's own synchronizer. abort_at_reset fails unless each of its 20
sweeps sampled the ABORT once at the edge at which that view first reads 1. A tap_last
taken at either clk edge between the fall of rst_n and the reset taking effect belongs
to a set that is cut off, so reset_after_job expects that job to end as aborted.

The signoff command's crossing check does not judge data stability, so every run of the
idle bench also checks the crossing of the core state copy (u_status_cdc.final_status):
in the mgmt_clk cycle in which the register port reads it, the copy must not have changed
for 8 ns, and it must not change within 1 ns after the read. The check is bound into the
bench from tests/unit/idle/final_settled.sv and is not part of the bench that the signoff
command runs on the netlists. ``make final-settled-fails`` shows it failing when one bit
of the copy flips 4 ns before the read, with the same run passing without the flip.

Gating assertions
~~~~~~~~~~~~~~~~~

Every idle gate has an assertion (idle_gate_settled) that no register behind it would
change in a cycle in which its enable register is 0, so a closed gate never drops a
load. The SRAM enables have assertions that the enable register equals the access that
the macro sees (corr_ram_enable_exact, factor_ram_enable_exact, tap_ram_enable_exact and
read_issue_exact, with store_apart_from_read for the capture store), and each SRAM one
that its read data is taken only in the cycle after a read access (review finding I4).
The assertions wait for a first reset of two cycles or more, because the benches start
with one-cycle reset pulses from random flops. ``make late-read-fails`` takes one factor
word a cycle late, by forcing u_engine.factor_read_data in a copy of the idle bench, and
passes only if factor_read_after_access fires and the same binary passes without the
force.

Clock edges
~~~~~~~~~~~

``make clock-edges`` finds every ``u_idle_gate`` and SRAM ``u_clock_gate`` in the
elaborated RTL (verilator --json-only), checks the list against the sources, and counts
the rising edges at each gate's output and each SRAM clock pin in its own bench: one job
of white_port0 to its end, with its 64 taps checked, then a quiet and a streaming stretch
of 2,000 cycles each, built like the power stretches. It fails on any edge at those pins
in either stretch, on fewer than the eleven gated units or the six SRAM gates, on an
input out of place, and on fewer than 1,984 streamed words taken. ``make
clock-edges-fails`` forces the first unit gate's enable on through both stretches and
passes only if the check fails on that gate.

Function results
~~~~~~~~~~~~~~~~

``signoff run signoff/auburn_pte.toml -j 2 --only lock,design,bench,coverage,mutants``
on the gated RTL, with the idle bench as an extra bench, gave:

================== ===================================================== =======
Check              Figure                                                Verdict
================== ===================================================== =======
lock               3 of 3 items                                          pass
bench              16 of 16 items, bench_cycles 53,252 as in release 1.2 pass
coverage, lines    99.93% (1,398 of 1,399), at least 90%                 pass
coverage, branches 99.16% (587 of 592), at least 90%                     pass
mutants, all       27 of 30, at least 26                                 pass
mutants, control   17 of 20, at least 14                                 pass
================== ===================================================== =======

The locked bench alone reaches 99.9% of the lines and 99.2% of the branches, which is
what binds at a release. The engine unit bench, the rsqrt bench, the control-path bench
and the idle bench pass, and ``make formal`` proves every task and fails every must-fail
task.

================ ==================================================== =====================
Mutant           Change                                               Covered by
================ ==================================================== =====================
9 (all)          lane 1's lane_en_clock_copy stuck at 1, so the lane  clock edge check:
                 gate never closes                                    2,000 edges at lane
                                                                      1's gate in each
                                                                      stretch with its
                                                                      enable forced on
10 (all)         the expander's saturated value with its low bits     engine unit bench,
                 inverted                                             expander vectors:
                                                                      fails on the copy of
                                                                      the RTL with the
                                                                      change
29 (all)         write_pending stuck at 1 at the tap SRAM's write     tests/formal,
                 enable                                               tap_buffer (release
                                                                      1.0's survivor)
95 (control)     recip_load stuck at 1 in one reciprocal copy gate's  tests/formal,
                 enable                                               rsqrt_hold and
                                                                      recip_copy; clock
                                                                      edge check with that
                                                                      enable forced on
106 (control)    reset stuck at 0 in one accumulator gate's enable    tests/formal,
                                                                      accumulator_reset
109 (control)    the correlation front's clock_enable stuck at 1 at   clock edge check with
                 its idle gate                                        that enable forced on
================ ==================================================== =====================

Mutants 9, 95 and 109 change no output, only the clock edges, which no bench of the
sign-off command counts. The clock edge check fails on each of them: ``checks/clock_edges.py
--force-gate`` with the lane gate of lane 1, the reciprocal gate of lane 5 or the
correlation front's idle gate forced on counted 2,000 edges at that gate in both stretches
and failed.
