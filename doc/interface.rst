Auburn-PTE interface
====================

Auburn-PTE trains the precoder taps of one port at a time. Software programs the
configuration over the register port and writes START. The block then captures the
port's error samples from the capture link, correlates them, solves for the 128 taps and
sends them over the tap link to the port's training sequencer. This document gives
everything that can be seen at the ports and registers.

Ports
-----

=============== ===== ========= ===========================================================
Port            Dir   Clock     Function
=============== ===== ========= ===========================================================
clk             in              core clock, 888 ps
rst_n           in    clk       core reset, active low, synchronized inside
cap_valid       in    clk       capture word valid
cap_ready       out   clk       capture word accepted
cap_data[63:0]  in    clk       four 16-bit samples, pair p in bits [16p+15:16p]
cap_port[1:0]   in    clk       port that the block belongs to
cap_last        in    clk       last word of a block
tap_valid       out   clk       tap word valid
tap_ready       in    clk       tap word taken
tap_data[31:0]  out   clk       two taps and the first-word flag
tap_port[1:0]   out   clk       port that the tap set belongs to
tap_last        out   clk       last word of a tap set
mgmt_clk        in              register port clock, 8 ns, asynchronous to clk
mgmt_rst_n      in    mgmt_clk  register port reset, active low, synchronized inside
reg_req         in    mgmt_clk  request
reg_write       in    mgmt_clk  1 for a write, 0 for a read
reg_addr[7:0]   in    mgmt_clk  register address (one 32-bit register per address)
reg_wdata[31:0] in    mgmt_clk  write data
reg_ack         out   mgmt_clk  acknowledge, one cycle per request
reg_rdata[31:0] out   mgmt_clk  read data, valid while reg_ack is high
reg_irq         out   mgmt_clk  interrupt, active high, level
test_mode       in              0 in functional operation
scan_en         in              0 in functional operation
scan_in[7:0]    in              scan chain inputs
scan_out[7:0]   out             scan chain outputs
=============== ===== ========= ===========================================================

Every output comes from a register. The only logic between a register and an output is
the gating of cap_ready and tap_valid by the synchronized core reset, whose register
changes only after a clk edge. test_mode and scan_en are held at 0 in functional operation.

Capture link
------------

A word is transferred at a rising clk edge at which cap_valid and cap_ready are both 1.
The source may not withdraw or change a word that it offers until it is taken. cap_ready
is registered, and the capture input holds up to two words in a skid buffer, so the
source may see cap_ready fall one cycle after a word was offered.

A block is exactly 256 words with the same cap_port, and cap_last is set on the 256th word
only. Word n of a block carries the samples e_p(n) of the four pairs as 16-bit two's
complement values (Q1.15).

Framing errors are counted in FRAME_ERRORS and the block is discarded:

===================================================== =======================================
Case                                                  Outcome
===================================================== =======================================
cap_last before the 256th word                        discarded, the next word starts a block
no cap_last on the 256th word                         discarded up to and including the next
                                                      word with cap_last
cap_port changes within a block                       discarded up to and including the next
                                                      word with cap_last
===================================================== =======================================

Each discarded block adds one to FRAME_ERRORS, whatever the number of faults in it.
The count rises at the word that shows the first fault, once that word leaves the skid
buffer, and not at the end of the discard.

The capture unit accepts and discards every block while no job runs, every block of a
port other than the one being trained, and every block of the trained port once the job
has all its blocks. It stores a block of the trained port only if the block's first word
is accepted after the job started; a first word accepted at the edge at which the core
takes the start counts as accepted before it. A block already in progress when a job starts, ends or
is aborted is discarded through its cap_last, and both capture RAMs are then free for the
next job. A stored block waits in one of two capture RAMs until it has been correlated.
While both RAMs hold blocks that wait, the first word of a further block to be stored is
not accepted, so cap_ready falls and the whole link stalls. Correlation takes about 5,000
cycles for one block, so a job of several blocks stalls the link between blocks.

Tap link
--------

A word is transferred at a rising clk edge at which tap_valid and tap_ready are both 1.
tap_ready is not registered inside the block: it drives the load enables of the output
register directly, so the sink may change it in any cycle. A word that is offered stays
unchanged until it is taken.

A tap set is 64 words for one port, sent in order. Word k carries taps 2k and 2k+1:

============ ==================================================
Bits         Contents
============ ==================================================
[13:0]       tap 2k, 14-bit two's complement (Q3.11)
[27:14]      tap 2k+1
[28]         FIRST: 1 on word 0 of a set, else 0
[31:29]      0
============ ==================================================

tap_port gives the port on every word and tap_last is 1 on word 63. With tap_ready held
at 1 the block sends two words every three cycles, so a set takes about 96 cycles. Tap t = 32p + 8q + l - 1
is coefficient w_p of source pair q at lag l, so that pair p's error is predicted as the
sum over q and l of w_p(q, l) e_q(n - l).

A set can end without tap_last, when the job is aborted or the core is reset while it is
sent. The sink must restart its word count at every word with FIRST set and adopt a set
only at its tap_last. After an abort the word on offer stays valid until it is taken,
and the rest of the set is not sent. After a core reset, tap_valid is 0 from the edge at
which the reset takes effect. The next set always starts with FIRST.

Register port
-------------

The master raises reg_req with reg_write, reg_addr and, for a write, reg_wdata, and holds
them until the edge at which reg_ack is 1. The port samples a request at an edge at which
reg_req is 1 and reg_ack is 0, and raises reg_ack for exactly one cycle after it, with
reg_rdata valid in that cycle for a read (0 for a write). A write takes effect at the
sampling edge. The master may keep reg_req high after the acknowledge to issue the next
request, so back-to-back requests complete every two cycles. Every request is
acknowledged without waiting for the core, including writes to unmapped addresses (ignored)
and reads of them (0). reg_ack is 0 while the register port is in reset, and a request
that is already raised when the reset ends is served normally.

Registers
---------

Addresses are register numbers: each address selects one 32-bit register.

======= ============= ====== ============ ==================================================
Address Name          Access Reset        Fields
======= ============= ====== ============ ==================================================
0x00    ID            RO     0x50544501   identification
0x01    LANES         RO     8            number of lanes of the array
0x02    COMMAND       WO     --           [0] START, [1] ABORT; reads return 0
0x03    CONFIG        RW     0x00000000   [1:0] PORT, [7:4] BLOCKS - 1 (1 to 16 blocks)
0x04    RIDGE         RW     0x00000000   [17:0] diagonal load, unsigned Q1.19
0x05    PIVOT_FLOOR   RW     0x00000000   [31:0] pivot floor in units of 2^-38
0x06    STATUS        RO     see below    live state
0x07    EVENTS        RW1C   0x00000000   sticky events, write 1 to clear
0x08    IRQ_ENABLE    RW     0x00000000   events that raise reg_irq
0x09    SOLVE_CYCLES  RO     0x00000000   [15:0] clk cycles of the last solve
0x0A    FRAME_ERRORS  RO     0x00000000   [15:0] discarded blocks with framing errors,
                                          saturating at 0xFFFF
0x10    PORT_STATUS0  RO     0x00000000   result of the last job of port 0
0x11    PORT_STATUS1  RO     0x00000000   port 1
0x12    PORT_STATUS2  RO     0x00000000   port 2
0x13    PORT_STATUS3  RO     0x00000000   port 3
======= ============= ====== ============ ==================================================

Bits not listed read 0 and ignore writes.

STATUS:

===== =============== ====================================================================
Bit   Name            Meaning
===== =============== ====================================================================
0     BUSY            a START is pending, a job runs (including the tap set) or an ABORT is
                      pending; it falls about 100 ns after the job or the ABORT completes,
                      when the status snapshot that reports it has arrived
1     START_PENDING   START accepted, and the core's acknowledge not yet received. It falls
                      within 25 ns of the write
2     ABORT_PENDING   ABORT written, not yet completed by the core. Without a reset, an ABORT
                      completes within 170 ns of its write
3     CORE_RESET      the core is in reset
4     START_REJECTED  copy of EVENTS bit 3
9:8   JOB_PORT        port of the running or last job
===== =============== ====================================================================

STATUS resets to 0 except CORE_RESET, which follows the core.

EVENTS and IRQ_ENABLE:

===== =============== ====================================================================
Bit   Name            Set when
===== =============== ====================================================================
0     JOB_DONE        a job ended with its tap set sent (tap_last taken)
1     PIVOT_FAIL      a job ended with a pivot failure
2     ABORTED         an ABORT completed, or a job ended because of a core reset
3     START_REJECTED  a START was written while BUSY, while the core was in reset, or
                      together with ABORT
4     FRAME_ERROR     FRAME_ERRORS increased
5     CORE_RESET      the core entered reset
6     TAPS_CLIPPED    a job ended with OUTCOME 1 and CLIPPED above 0 (from release 1.1)
===== =============== ====================================================================

reg_irq is 1 while any bit of EVENTS AND IRQ_ENABLE is 1. It is registered, so it follows a
change one mgmt_clk cycle later.

PORT_STATUS0 to PORT_STATUS3:

====== ============ ==========================================================================
Bits   Name         Meaning
====== ============ ==========================================================================
1:0    OUTCOME      0 no job since reset, 1 taps sent, 2 pivot failure, 3 aborted
8:4    FAIL_COLUMN  column j whose diagonal d_j was at or below PIVOT_FLOOR (pivot failure);
                    0 for other outcomes
23:16  CLIPPED      taps of the job that were clipped, 0 to 128 (from release 1.1, see
                    Clipped taps); 0 for other outcomes
====== ============ ==========================================================================

Clipped taps
~~~~~~~~~~~~

Releases 1.1 and later count the taps of each job that were clipped. A tap set that the solve could
not represent still ends with OUTCOME 1, and CLIPPED tells the firmware that it should
raise RIDGE and train again. In release 1.0 bit 6 of EVENTS and IRQ_ENABLE and bits 23:16
of PORT_STATUS read 0 and ignore writes.

Coefficient w[j] of a predictor passes three narrowings on its way to a tap, all given in
the algorithm specification (Back substitution, Quantizer and tap order):

1. the numerator x = rnd_sat(acc, 19, 20),
2. the scaled coefficient w[j] = rnd_sat(x m_j, 19 - e_j, 20),
3. the tap rnd_sat(w[j], 6, 14).

A narrowing saturates when the value after its shift lies outside its w-bit range, so
that saturation changes it. A tap is clipped when at least one of its three narrowings
saturated. The third narrowing alone would miss nearly every case, because a coefficient
saturated to -2^19 by the second one rounds to exactly -8192, the end of the tap range.
Saturation in the correlation entries, the factorization, the forward substitution or the
back accumulator (sat40) does not count.

CLIPPED of a port is written with OUTCOME at the end of each job of that port: the number
of clipped taps among the 128 when OUTCOME is 1, and 0 for a pivot failure or an abort. A
job ended by a core reset gives OUTCOME 3 and CLIPPED 0, as does a mgmt_rst_n, which
returns every PORT_STATUS to 0. The field keeps its value until the next job of the port
ends. TAPS_CLIPPED is set in the same cycle as JOB_DONE when the job's CLIPPED is above
0, and follows the rules of the other EVENTS bits: write 1 to clear, a new event wins over
the clear, and IRQ_ENABLE bit 6 puts it on reg_irq.

Jobs
----

A job trains one port. Writing COMMAND with START while BUSY is 0 and the core is out of
reset copies CONFIG, RIDGE and PIVOT_FLOOR into a shadow register and sends the start to
the core. The core copies the shadow when it takes the start, so configuration written
after START affects only the next job. The job then

1. captures BLOCKS blocks of the port (see Capture link),
2. correlates each block as soon as it is stored and adds it into the correlation entries,
3. solves the normal equations and writes the 128 taps into the port's tap region,
4. sends the tap set, and ends when tap_last is taken.

If a diagonal falls to PIVOT_FLOOR or below, the job ends after step 3 without writing or
sending taps, and the port's PORT_STATUS gives the column. SOLVE_CYCLES gives the clk
cycles from the first correlation read of the solve to the last tap buffer write, or to
the pivot failure. At eight lanes it is at most 2,500. SOLVE_CYCLES takes the new count
when the solve ends, before the tap set is sent. An aborted job leaves it at 0, also when
the ABORT comes during the tap set.

Between jobs the core stops the clocks of its compute units and of every SRAM that is
not accessed (from release 1.3). The capture link, the tap link and the register port
behave as while a job runs: blocks are accepted and discarded, framing errors are counted,
a tap set not yet taken stays on offer, and every register reads its value at once. A
START wakes the units within the cycle in which the core takes it, so no job and no
register access waits for a clock to restart, and BUSY, SOLVE_CYCLES and the tap timing
are those of release 1.2.

Requests that meet
~~~~~~~~~~~~~~~~~~

=================================================== ==========================================
Case                                                Outcome
=================================================== ==========================================
START while BUSY (START pending, job or ABORT        refused, START_REJECTED set, the running
pending)                                            job is not affected
START while the core is in reset                    refused, START_REJECTED set
START and ABORT in one write                        ABORT is carried out, START is refused
ABORT while a job runs                              the job stops at once, wherever it waits
                                                    (also for a capture block that never
                                                    comes); PORT_STATUS OUTCOME 3, ABORTED set
ABORT while START is pending                        the start completes first and the job is
                                                    then aborted: OUTCOME 3, ABORTED set
ABORT while no job runs                             completes with no other effect, ABORTED set
ABORT while ABORT is pending                        merged with the pending one
ABORT while the core is in reset                    completes with ABORTED no later than
(STATUS.CORE_RESET 1)                               160 ns after rst_n rises. ABORT_PENDING
                                                    and BUSY are 1 until it completes
ABORT as a job ends                                 order is free: the job ends either with
                                                    its own outcome or with OUTCOME 3, and
                                                    ABORTED is set in both cases
CONFIG, RIDGE or PIVOT_FLOOR written while START is the register changes at once; the pending
pending or a job runs                               and running job keep the shadow copy
reads of SOLVE_CYCLES, FRAME_ERRORS, STATUS and     return one consistent snapshot of the
PORT_STATUS while they change                       core's state, at most 100 ns old
write to EVENTS in the cycle in which an event      the event is set: a new event wins over
sets the same bit                                   the clear
tap set of a port still being sent when a START     only a word left on offer by an ABORT or a
for the same port arrives                           register port reset can still wait: it is
                                                    sent first, and the new set follows it,
                                                    starting with FIRST
blocks of other ports during a job                  accepted and discarded
=================================================== ==========================================

Resets
------

Each clock domain has its own reset. Both are synchronized by two flip-flops on both edges.
The internal reset rises just after the second rising edge of the domain's clock after the
pin falls; this is the edge at which the reset takes effect. From just after it, cap_ready
and tap_valid are 0, and the other flip-flops of the domain reset at the next edge. The
internal reset falls just after the second rising edge after the pin rises. Every clock
gate is held open during reset.

Minimum length: rst_n and mgmt_rst_n must each stay low for at least 32 ns (four mgmt_clk
periods). That covers the two synchronizer stages and two edges behind a clock gate in
both domains, and lets the other domain's synchronizers see the reset.

Core reset alone (rst_n):
  the job stops, all core state returns to its reset value, FRAME_ERRORS and SOLVE_CYCLES
  clear, cap_ready and tap_valid are 0 from the edge at which the reset takes effect until
  it ends. A capture or tap handshake can still complete at the edges between the pin
  falling and the reset taking effect: such a capture word is lost with its block, and
  such a tap word belongs to a set that is then cut off. If that word is tap_last, the job
  still ends as aborted (ABORTED, OUTCOME 3), although the sink has the whole set.
  STATUS.CORE_RESET is 1 and the CORE_RESET event is set. If a job was running, ABORTED is
  set and the job's PORT_STATUS gives OUTCOME 3. A START whose acknowledge the register
  port has not received when it sees the reset is refused (START_REJECTED) and leaves
  PORT_STATUS unchanged, even if the core had taken it. A pending ABORT completes
  (ABORTED). While the core is in reset, SOLVE_CYCLES, FRAME_ERRORS and
  STATUS.JOB_PORT read 0. After the reset the capture unit
  takes the next word as the first word of a block, so the rest of a block cut by the reset
  is discarded and counted as one framing error.

Register port reset alone (mgmt_rst_n):
  every register returns to its reset value, except that SOLVE_CYCLES, FRAME_ERRORS and
  STATUS.JOB_PORT show the core's values again from the first status snapshot after the
  reset. reg_ack and reg_irq are 0, and the running job is aborted: the tap word on offer
  stays valid until taken and the rest of the set is not sent. The core itself is not
  reset. No event records that job, and its PORT_STATUS stays at the reset value. A framing
  error counted while this reset is in force, or before the first status snapshot after it
  (up to one mgmt_clk cycle and two clk cycles after the reset ends), raises FRAME_ERRORS
  but does not set FRAME_ERROR.

Both resets together:
  the block returns to its reset state.

An access in the first cycle after a reset ends is served normally: a capture word
offered then is taken when cap_ready rises, and a register request raised then is
acknowledged once the register port's synchronized reset ends.
