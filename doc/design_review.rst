Design review
=============

The plan was reviewed against the requirements before design work began, and a second
review of the plan followed. Each finding below gives the failing case, its severity, the
fix in the design (or the reason for none) and the test or run that covers it. Run names
are those of the testbench (doc/verification.rst lists them) and of the run records in
runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The back substitution reads a column word of L whose eight products belong to one
       dot product, and the lanes could not sum across lanes. The best schedule without a
       cross-lane sum missed its budget.
     - An eight-input 40-bit saturating adder tree at the middle of the array, with its
       order fixed in the model, and a register file of w in each lane for the four
       right-hand sides. Substitution budget 950 cycles.
     - model/schedule.py (2,253 cycles); workload run, which checks SOLVE_CYCLES and every
       tap bit-exactly.
   * - R2
     - high
     - A registered tap_ready makes the source act on the previous cycle's ready, so with
       tap_ready 1, 1, 1, 0 a word is sent twice and a later one is lost.
     - tap_ready drives the load enables of the tap output register and its prefetch
       register directly, within 888 - 445 - 27 = 416 ps.
     - stalls runs (seeds 2 and 11) with tap_ready 1, 1, 1, 0, random and long stalls,
       every word checked once and in order; tap_ready paths in the placement timing.
   * - R3
     - high
     - A solution held in Q1.19 saturates taps above 1, while they reach 4.
     - y in Q1.19, w in Q3.17, back substitution accumulated in Q4.36.
     - Cases ar2_pair0 and crosstalk_gain (largest tap 3.86) in the model self-test and
       bit-exact in the saturation run.
   * - R4
     - high
     - Flops behind a closed clock gate see no edge during a synchronous reset and keep
       old contents.
     - Every clock gate is held open during its domain's reset, and the minimum reset
       length covers two edges behind a gate.
     - resets runs (seed 8 from a random start) reading every register's default; the
       sign-off mutant runs from all-ones starts; gate simulation of both netlists from
       three random starts and from all ones, and the four-state run of the RTL and the
       final netlist, both passing in run 16.
   * - R5
     - high
     - Thirteen rsqrt stages cannot each be filled to the slack band.
     - About six rsqrt stages and a return path of about ten cycles, asserted at 16 or
       fewer; the accumulate shares the multiplier's second stage.
     - Elaboration check and simulation assertion on the return path (7 cycles);
       per-stage slack on the routed block, every stage in the band (run 16).
   * - R6
     - medium
     - Three macros in one column make 168 um in a core that may be about 168 um tall.
     - Each column holds 126 um of macros, and u_corr_ram stands at the south edge of the
       middle region with its pins facing east.
     - Floorplan check (flow/check_floorplan.py) in CI, seen failing on a flipped macro;
       the layout picture in runs/.
   * - R7
     - medium
     - A job waits for a capture block that never comes, and an abort that waits for the
       next phase boundary never completes.
     - Every wait for a block is an abort point, and ABORT and the register port reset
       take the same path.
     - abort runs (seeds 7 and 12): ABORT by register and by mgmt_rst_n while capture
       waits for a block that never comes.
   * - R8
     - medium
     - The core copies live configuration while software rewrites it, getting a mix of
       old and new values.
     - A shadow configuration written at START and held while the request is pending;
       the core copies only the shadow, qualified by the request.
     - config run rewriting CONFIG, RIDGE and PIVOT_FLOOR while START is pending and
       during the job; the shadow listed as a qualified crossing, which the sign-off
       crossing check passes on the final netlist (run 16).
   * - R9
     - medium
     - rst_n falls between edges while a transfer is on, and a word moves into a core in
       reset.
     - Superseded by second-review case 3: cap_ready and tap_valid are gated by the
       synchronized core reset, so no handshake completes from the edge at which the
       reset takes effect, and the interface specification states what happens to a word
       taken before that edge.
     - resets and sweep runs asserting rst_n between edges in mid-transfer on both links.
   * - R10
     - medium
     - A largest diagonal near 1 plus RIDGE saturates, so the diagonal load shrinks.
     - The largest diagonal is normalized into [0.25, 0.5), and RIDGE is below 0.5.
     - Case ridge_max_full_diagonal in the model and the saturation run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - Capture blocks left from one job are used by the next job, or fill both capture
       RAMs so that a job for another port never gets one.
     - A job stores only blocks of its own port whose first word is accepted after its
       start. Both capture RAMs are released when a job starts, ends or aborts, and a
       block in progress is discarded through its cap_last.
     - framing run (a block in progress at START, a block of the trained port after the
       job has all its blocks) and abort runs.
   * - S2
     - high
     - An abort or a core reset during a tap set leaves the sink counting words from the
       middle of a set, so the next set loads into the wrong places.
     - Bit 28 of tap_data marks the first word of every set. The sink restarts its count
       there and adopts a set only at tap_last; an abort drops the words not yet offered.
     - abort run (ABORT during a tap set) and resets runs, with a sink model in the bench
       that restarts on FIRST and adopts a set only at tap_last.
   * - S3
     - high
     - An asynchronously asserted reset pulls cap_ready and tap_valid low just before a
       neighbour's clock edge, so its registers disagree about a handshake.
     - Both edges of each reset are synchronized by a plain two-flop synchronizer. The
       internal reset and the gating of cap_ready and tap_valid come from its register and
       are timed normally, so no set_max_delay exception remains on those outputs.
     - cap_ready and tap_valid output paths timed without exception, and met at every
       corner on the routed block (run 16); resets and sweep runs.
   * - S4
     - medium
     - A START while another start or job is active has no defined outcome, and one
       reading withholds reg_ack so that ABORT can never be written.
     - Every register request is acknowledged without waiting for the core. A START is
       refused while a start, job or abort is active, and sets START_REJECTED; ABORT is
       always accepted.
     - config run (START while BUSY refused with START_REJECTED) and abort runs (START
       and ABORT in one write, ABORT while START is pending).

Release 1.1 review
------------------

The plan for release 1.1, the clipped-tap count built as a functional ECO on release
1.0's routed database, was reviewed before the work began, and its second ECO pass
again before that pass. Rows E1 to E5 are the findings on the first plan and E6 to E10
those on the second pass. Their coverage follows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A tap w = -5.0 is saturated by the scaler to -2^19 and then rounds to exactly -8192,
       so the quantizer's own range test never fires and the job reports CLIPPED 0. No
       20-bit coefficient shifted by 6 rounds below -8192, and a numerator cut to 20 bits
       is missed on both sides.
     - A tap is clipped when any of its three narrowings saturated (Auburn-PTE interface,
       Clipped taps). A flag travels with the scaler's tag from the numerator's saturation
       through the output shift and is ORed with the quantizer's test. The model applies
       the same rule.
     - Model self-test (each narrowing alone and all three); cases clip_numerator_gain_5
       (77 taps), clip_numerator_gain_7 (63), clip_scaled_negative (3, the scaled
       coefficient alone) and clip_tap_positive (2, the tap alone); the bench checks
       CLIPPED and TAPS_CLIPPED on every job of every run. The numerator cannot saturate
       alone in these cases (tests/cases README).
   * - E2
     - high
     - Routing only the changed nets "with the rest fixed" still lets the router rip up
       neighbours and clock trunks. Moved wires shift clock arrivals against +1.6 ps of
       setup at SS and +0.6 ps of hold at FF, and nets_rerouted outgrows its bound.
     - Every other net is held as a special net with its own shapes in a scratch session
       read from the DEF. Only the new and changed nets are routed there, and their
       wiring is spliced back. Timing, slew and clock-pin slew are judged over the whole
       block in both modes at SS, TT and FF.
     - The ECO run records. In runs/27 the routing did not converge. In runs/28 it did,
       with every held net's wiring unchanged, and the sign-off run of the ECO database
       passed: setup +2.2 ps at SS, hold +1.9 ps at FF in both modes, clock-pin slew
       47.4 ps at TT, nets_rerouted 456.
   * - E3
     - medium
     - Removed fill listed under the frozen check's exceptions matches no change, since
       fill is not compared, and an exception that matches nothing fails the check.
     - The exceptions list only the swept cells and the added flops, with the reason.
     - The frozen check on the placed ECO database (runs/27): 21 swept cells and 71
       added flops allowed, none of the exceptions unmatched.
   * - E4
     - medium
     - A port 0 job ends with CLIPPED 9, and a port 1 job is then ended by a core reset
       during its solve. The sequencer's count never reaches the register side, so
       PORT_STATUS1 would read OUTCOME 3 with the stale count.
     - The register side's core-reset branch clears the running port's CLIPPED beside
       FAIL_COLUMN.
     - Resets runs: clipped jobs on ports 0 and 1, then a core reset during a solve on
       port 0; port 0 must read exactly OUTCOME 3 and CLIPPED 0, port 1 keeps its count.
   * - E5
     - medium
     - An ECO script that extracts and then writes the database and GDS loses the
       router's patch shapes and leaves DRC errors.
     - Every view is written after fill and before extraction, which runs last, by
       release 1.0's final stage script.
     - eco/Makefile writes the views with flow/final.tcl, which extracts last. The
       sign-off run of release 1.1 (runs/28) passed drc (0 violations), lvs, routing and
       parasitics on the database and GDS that it wrote.
   * - E6
     - high
     - The plan fell back to the kit's whole-die incremental round where held routing
       left markers. That round moves neighbours' wires and clock trunks, which shifts
       the clock arrivals behind the thinnest hold and setup margins, needs about 37.8 GB
       and counts every moved net in nets_rerouted.
     - No whole-die round. A round whose markers do not fall stops the routing, and its
       markers are traced to cells whose placement is then corrected. Later rounds run
       the router's later passes within a memory ceiling. The goal of nets_rerouted is
       set before the run to the listed nets, the swept nets and the release limit.
     - ECO run record (runs/28): three rounds of 18 to 19 minutes at 22.4 to 23.0 GB,
       checker markers 6, 1 and 1, the last a patch rect that the checker reads alone
       (the same class stands on release 1.0's signed-off nets), grown into its via's
       enclosure and checked again with 0 markers. nets_rerouted 456 against its goal of
       651 in the sign-off run.
   * - E7
     - medium
     - A gate of the new read data multiplexer with pins on M1 only, placed under held M2
       wires, passes the router's input check, because that check compares only shapes
       that exist. The router must then drop a V1 and an M2 stub between held wires.
     - The ECO placement rejects a site where a held M2 wire (supply rails aside) or a
       held V1 lies over a pin of the cell, or where the cell's own M2 and V1 come
       within two M2 pitches of held ones. The router's input check stays as a second
       test.
     - Placement report (runs/28): 102,272 sites rejected, 0 new cells with a covered
       pin; the check failing on the first pass's placement (227 of 277 cells). The
       router's input check found 15 markers at new flops' own M2 under the first
       version of the rule, which looked at M1 pins only, and one under the final rule,
       at a release 1.0 flop's scan enable pin whose net is routed again, with no new
       cell in it.
   * - E8
     - medium
     - A hold delay cell on scan_in[7]'s path listed under the frozen exceptions matches
       no change, since placement compares only the start database's cells and the
       clock tree check only clock cells, so the frozen check fails.
     - The buffer counts in cells_added and is not listed under the exceptions unless the
       frozen check reports it. Its reason is in eco/hold_cell.py and the run record.
     - Frozen check of the ECO sign-off run (runs/28): passed with the 20 swept cells
       and 72 added flops as exceptions and the buffer not among them.
   * - E9
     - low
     - A testbench assertion on clipped_tap at the sequencer's latch needs hierarchical
       names that the final netlist lacks, and fires falsely on an abort in the cycle
       after a clipped tap.
     - An RTL assertion in the engine: clipped_tap and quant_valid are 0 whenever
       solve_done is 1.
     - Engine unit bench and the sign-off bench on the patched RTL, with the abort case
       of 77 clipped taps; gate-level simulation of the ECO netlist (24 of 24 in the
       sign-off run). A clipped_tap that never clears fails the assertion in
       clip_numerator_gain_5 (runs/28).
   * - E10
     - low
     - The plan took release 1.0's scan_in[7] hold at FF as +0.6 ps, where run 26 gives
       +1.6 ps (+0.6 ps is scan_in[1]), so a delay cell sized to +0.6 ps gives up 1 ps
       promised to the top level.
     - The buffer is sized for at least +1.6 ps at FF in both modes.
     - Hand-off port tables of the final ECO database (runs/28): scan_in[7] +21.3 ps at
       FF in both modes, against +1.6 ps in release 1.0.

Release 1.2 review
------------------

The plan for release 1.2, power recovery by clock gating rebuilt from RTL, was reviewed
before the work began. Rows P1 to P5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - The power goal and the bench go into the lock, so a clean clone of 39ca042 or of
       release 1.1's commit fails the lock check against the new lock, and the claim that
       both stay buildable and signed off reads as if nothing changed.
     - The README says that a rebuild of an earlier release at its commit fails the lock
       check alone against the current lock, and each release's record keeps its
       sign-off against the lock of its time.
     - Run 29: release 1.1's clean-checkout sign-off failed the lock check alone, on
       the limits and the bench, with every other check's verdict as in run 28.
   * - P2
     - medium
     - Gating the lane storage removes thousands of hold multiplexers, so the first gated
       landing falls below 53% on the locked outline and fails the CI floorplan check.
     - The outline is derived again at 54% from the first gated synthesis and lands with
       the gated RTL; the die area goal follows at release 1.2's RTL freeze.
     - The floorplan check in CI on every landing (53.41% expected on the 157.68 x
       236.52 um die of 9b97ec7, which lies inside the locked die area range); the
       layout check of the routed block (run 31: 53.65%, run 32: 53.51%, run 33: 53.64%,
       run 34 and 35: 53.57%).
   * - P3
     - medium
     - A rebuilt tree with about 250 more gates moves the mean clk arrival that the top
       balances to, and release 1.1's cap_last holds by +1.9 ps at FF, so release 1.2
       called a drop-in could fail hold at a top built for release 1.1.
     - Release 1.2 is not a drop-in in timing. The integration notes give its mean
       arrivals and port timing beside release 1.1's.
     - Auburn-PTE integration notes, opening section (run 35: clk mean 274.8 ps at SS
       against release 1.1's 287.5 ps, port hold at FF beside release 1.1's).
   * - P4
     - medium
     - Release 1.1's record was assembled stage by stage, and the ECO flow then leaves
       the mainline, so ``make eco`` at the release commit had never run end to end.
     - ``make eco`` is run once in a clean clone of release 1.1's commit with a build
       folder of its own before the merge, and recorded as a run.
     - Run 29: the same databases as run 28 byte for byte, the same 19 recorded figures,
       every own check passed. Release 1.0's database was copied in from run 25 rather
       than rebuilt, since eco/Makefile's routing threads would reach it.
   * - P5
     - low
     - An enable on every operand register loaded each cycle would hold
       u_engine.corr_entry, which loads 0 when no correlation word is read, so block 0
       of the next job would add the previous job's last entry.
     - A register whose every-cycle load carries a value keeps its load; enables go only
       where a held value is never used.
     - corr_entry keeps its load (Auburn-PTE engine, Storage clock gates); the workload
       run of the locked bench (four jobs back to back) and the engine unit bench's five
       pairs of jobs back to back pass on the gated RTL.

Release 1.3 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - high
     - An SRAM gate in place of the BUFx24 beside the SRAM clock pin would drive the
       25 fF pin from an ICGx2 (about 154 ps slew at SS) and reach it about 47 ps later,
       taking the hold into u_cap_ram1's wd_in[15] (+5.3 ps at FF in run 35) below zero
       and about 47 ps of setup from every SRAM read path.
     - The BUFx24 stays beside the pin, and the gate drives only its input, hung one
       tree stage above the buffer's old input net, so the pin's arrival holds.
     - The clock-pin slew report and layout checks at every corner, and hold at FF into
       every SRAM pin, in the record of run 38: every SRAM input meets hold at FF (the
       block's hold +3.5 ps), with 30 ps of hold kept at the SRAM inputs before routing
       (Auburn-PTE floorplan and clocking, Clock tree plan).
   * - I2
     - medium
     - Gating only the units first listed left about 650 flops on the free-running clock
       (the scaler and the engine's wide registers), about 1.5 mW of the 5.0 mW quiet
       budget. Behind a gate, engine_reset would hold 1 after the reset.
     - The scaler and the engine's wide registers are gated (corr_entry keeps its load
       of 0), engine_reset and engine_abort stay free-running, and the Auburn-PTE
       specification lists every free-running group with its flops.
     - The free-running table of the specification (Idle clocking); the idle bench's
       core_reset and mgmt_reset runs, each reset alone while gated and mid-job with a
       capture word and a register request in the first cycle after it; the idle power
       by group in the run record.
   * - I3
     - medium
     - In the streaming stretch the capture RAMs' write data followed the skid buffer's
       head for every discarded word, about 0.9 mW of data pin energy in the views.
     - The capture RAMs write from a store register one cycle after the word leaves the
       skid buffer, and its data loads only when a word is stored. SRAM view power is
       reported split into clock pin, data pins and leakage.
     - The streaming idle stretch of the power estimate, with the SRAM split; the clock
       edge check's streaming stretch (no edge at any capture RAM clock pin).
   * - I4
     - low
     - With the SRAM clocks stopped the read data holds its last read, where the
       simulation models gave unknown data after a cycle without an access, so a read
       taken a cycle late would go unseen.
     - The specification says so, and the RTL asserts for each SRAM that its read data
       is taken only in the cycle after a read access (corr_read_after_access,
       factor_read_after_access, tap_read_after_access, cap_ram0_read_after_access,
       cap_ram1_read_after_access).
     - Every bench run on the RTL with the assertions; ``make late-read-fails``, in which
       one factor word is taken a cycle late and the assertion must fire.
