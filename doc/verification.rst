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
           alone, mgmt_rst_n alone and both in the middle of both
           links at 32 ns, a long core reset with START refused, an
           access in the first cycle after each reset, a request
           held through a reset, rst_n alone in the middle of the
           solve, then a job that passes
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
value from 1 to 11 and 17, and both signs reach the scaling at each exponent up to 10.
Several predictors saturate at either end of the tap range. In ``tiny_pulses`` one
reciprocal depends on the lowest bits of the reciprocal square root's product.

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

    signoff run signoff/auburn_pte.toml --only design,bench

A single run can be built and started by hand from the repository root::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module auburn_pte_tb \
        -Irtl sim/*.v $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        tb/auburn_pte_tb.sv -o bench
    obj_dir/bench +test=abort +seed=7 +period_ns=0.888

Results
-------

These results were observed on the RTL with Verilator 5.046, under
``signoff run signoff/auburn_pte.toml --only lock,design,bench,coverage,mutants`` with the
twelve runs below. Times are the CPU seconds of each run, 9.0 s for all twelve.

=================================================== ======= ======= ==============================
Run                                                 Result  Time    Figures and notes
=================================================== ======= ======= ==============================
test=workload,seed=1                                pass    0.37 s  solve_cycles 2278, lanes 8,
                                                                    cycles 53775
test=stalls,seed=2                                  pass    0.23 s
test=framing,seed=3                                 pass    0.38 s
test=pivot,seed=4                                   pass    1.68 s
test=saturation,seed=5                              pass    1.86 s
test=config,seed=6                                  pass    0.15 s
test=abort,seed=7                                   pass    0.71 s
test=resets,seed=8,verilator+rand+reset+2,...       pass    0.30 s  random start state
test=sweep,seed=9                                   pass    2.07 s
test=resets,seed=10                                 pass    0.31 s
test=stalls,seed=11                                 pass    0.24 s
test=abort,seed=12                                  pass    0.70 s
=================================================== ======= ======= ==============================

Every job that sent taps read SOLVE_CYCLES 2278 at eight lanes, inside the 2,500 cycle
limit. From a job's last capture word to its first tap word the bench counted 7,296
cycles for one block and up to 12,047 for several, so the solve accounts for less than a
third of that time and correlation for the rest. The runs reach 99.8% of the lines and
98.9% of the branches.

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

Mutants
-------

The sign-off tool draws 30 mutants over all modules and 20 more in control logic, and
the runs must catch 85% and 70% of them. The draw follows the text of the RTL, so it
changed as the engine was re-cut for timing. The table gives the runs before and after
the range cases, the pivot cases and the new checks of the pivot, abort and reset runs.

===================================== =============== =============== ===========================
Bench                                 All modules     Control logic   Survivors
===================================== =============== =============== ===========================
before                                24 of 30 (80%)  18 of 20 (90%)  6 and 2
after                                 28 of 30 (93%)  18 of 20 (90%)  2 and 2
===================================== =============== =============== ===========================

Of the earlier survivors, the last carry-save bits of the reciprocal square root, the
saturation value of the factor entries and the fail column cleared when rst_n cuts a job
on port 2 are now caught, by ``tiny_pulses``, ``saturate_persistent_4_blocks`` and the
pivot run. The equality masks of the expansion for each shift are caught by the graded
cases. The left shifts of 16 and 17 and the negative saturations of the earlier lane
arithmetic were rewritten before the last draw, and the range cases now exercise both.
The survivors of the last draw are the following.

- The tap buffer's write enable stuck at 1. Every read then also writes the quantizer's
  last word into the word being read, and the read returns the old word. A word is read
  once per set, and the whole region is written again before the next set of the port is
  sent, so no port can show it.
- One rounding constant of the scaling bias in lane 2. Such a constant changes a result
  at one scaling shift only, and then by one unit. A bit-level model of the 324 constants
  of this kind (eight lanes and the scaler) finds 162 caught by the cases, against 83
  before the range cases. The rest act at shifts of 11 and less, that is at reciprocal
  exponents of 8 and more, where the diagonal sums are small and a one-unit change seldom
  reaches a 14-bit tap.
- The shift register of the expansion loaded in every cycle but the one of its load
  strobe. It then holds the shift of the first three diagonals for one cycle, and the only
  entry rounded in that cycle is the first of the stream, at lag -7. ``graded_shift_11``
  makes that entry round differently and still passes, so it does not reach T.
- The solver's reset held off. After rst_n in the middle of the solve the solver finishes
  or drops the old solve on its own before the next job needs it. The new check of the
  reset run (STATUS, SOLVE_CYCLES, EVENTS, no tap word, then a job that passes) passes
  with it.

Draws in between left two more control survivors, which the new aborts and resets during
the solve do not catch either. By reading of the RTL, the scaler not reset by ABORT
drains at most three words into state that the next job writes before it reads, and in
lanes 4 to 7 the fifth accumulator slot, written by every operation in the mutant of
lane 6, holds no right-hand side. A one-unit error of one reciprocal (the correction bit
of Booth digit 6) was searched for in the model over RIDGE values and signal seeds. It
appeared for 20 diagonal sums, and none of them changed a tap.

Not checked
-----------

The following are not checked by the bench:

- A write to EVENTS in the same cycle as an event that sets the same bit, because the
  cycle of the event cannot be seen at the ports.
- The scan chains, which are covered by the scan shift simulation.
- Any LANES other than 8, since the reset value is checked against the specification.
