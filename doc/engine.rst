Auburn-PTE engine
=================

The engine (``pte_engine``) holds everything that computes: the correlator front end, the
lane array, the broadcast registers, the reciprocal square root, the back-substitution
adder tree with its accumulator and scaler, the quantizer and the solver that sequences
them. The six SRAMs are instantiated in ``auburn_pte``, and the engine reaches them
through its ports. Every SRAM output is registered next to the macro in the cycle after
the access and is used only from that register.

Units
-----

======================= ========================== ==========================================
Unit                    Module                     Function
======================= ========================== ==========================================
correlator front end    ``pte_corr_front``         pass control, nine-word sample history
                                                   behind a clock gate, operand selection,
                                                   correlation RAM update
lane array              ``pte_lane_array``,        eight lanes, each behind its own clock
                        ``pte_lane``,              gate
                        ``pte_multiplier``
broadcast               ``pte_broadcast``          ``bcast_row``, ``bcast_mantissa``,
                                                   ``bcast_exponent`` and the ``lane_en_*``
                                                   command registers, one kept copy per lane
row operands            ``pte_row_operands``       32-entry row register file and the two
                                                   hold registers for freshly scaled entries
expander                ``pte_expander``           largest diagonal, common shift, rounding
                                                   of the correlation entries, RIDGE
rsqrt                   ``pte_rsqrt``              ``u_rsqrt``, at the middle of the array
adder tree              ``pte_adder_tree``         eight-input 40-bit saturating tree, one
                                                   level per stage
back accumulator        ``pte_back_accumulator``   y registers, held group sums, the
                                                   saturating chain and the narrowing
scaler                  ``pte_scaler``             x times the reciprocal for the back
                                                   substitution
quantizer               ``pte_quantizer``          taps to 14 bits, two taps per word
solver                  ``pte_solver``             slot sequencing, diagonal register, pivot
                                                   check, cycle count
======================= ========================== ==========================================

Lane
----

A lane is a 20 x 20 signed multiplier and a 40-bit saturating accumulator with five
accumulator slots, five narrowed values (x), five scaled values (L or y), a 16-entry
register file for the right-hand side staging and the solution w, and one register of the
expansion shift chain. The operations are load, multiply-subtract, multiply-add (the
correlation), product (the back substitution) and scale.

============== ============================ ===============================================
Stage          Registers                    Logic
============== ============================ ===============================================
operand        ``operand_a``,               operand selection from the factor word, the
               ``operand_digits``           local values, the samples, the broadcast row
                                            operand or reciprocal and the register file,
                                            and the Booth encoding of operand b (negated
                                            for a subtraction, zero for a load or a
                                            masked product)
1              ``mul_s1_sum``,              Booth rows reduced to carry-save form; beside
               ``mul_s1_carry``,            it, the accumulator slot is read, saturated to
               ``mul_s1_addend``,           40 bits and selected with the loaded value or
               ``mul_s1_feedback``          the rounding bias
2              ``mul_s2_result``            one carry-propagate add of the addend and the
                                            two vectors, 42 bits, unsaturated
3              accumulator slots,           the write of the sum (or of a merged load)
               ``narrowed``, ``scaled``,    into its slot, rounding of a completed sum to
               ``scale_result``             23 bits, or the shift and saturation of a
                                            biased scaled product
============== ============================ ===============================================

Stage 2 is the carry-propagate adder and nothing else, because the adder alone takes
about 520 ps at the slow corner. The accumulator therefore holds the unsaturated 42-bit
sum, and the saturation to 40 bits is applied when the slot is read for the next product.
That gives sat40 after every step, as the model defines it. Two consumers read the sum
without that step: the narrowing, whose own saturation to 20 bits gives the same result,
and the diagonal register of the solver, which saturates it. The correlation and the
back-substitution products never leave the 40-bit range, so the correlator and the adder
tree take the low 40 bits.

The accumulator slot is written in stage 3 from the stage 2 registers, so that the sum
drives nothing but ``mul_s2_result``. A read in stage 1 of the slot that the operation two
ahead is writing takes the value from those registers instead. A sum whose slot was
written by the operation just before it takes that result from ``mul_s2_result``
(``mul_s1_feedback``) in stage 2. Only the correlation does this, with one slot per lane
and an exact block sum. The assertions ``feedback_after_merge`` and ``feedback_in_range`` check that no
feedback follows a merged load and that a fed-back sum fits 40 bits.

The narrowed values are stored rounded but unsaturated, in 23 bits, and saturated to 20
bits when the scaling reads them. The reciprocal exponent is at most 19, so the scaling
shift 19 - e is always a right shift. The overflow test of that shift looks at the bits
of the biased product from bit 19 + (19 - e) upwards, beside the shifter.

Slot ``g`` of every lane holds the rows of group ``g`` (rows ``8g + l``). Slot 4 holds the
right-hand sides: the forward substitution runs inside the factorization as four extra
rows 32 to 35, in lanes 0 to 3 of slot 4, because its recurrence is the Cholesky column
recurrence with y in place of L. The sums are formed in the same order, so the result is
the model's forward substitution bit for bit.

Storage clock gates
~~~~~~~~~~~~~~~~~~~

From release 1.2 the lane storage loads behind clock gates of its own, below the lane
gate, and has no hold multiplexers. Each register group below is one ``pte_clock_gate``
clocked from the lane's gated clock, with ``scan_en`` on its test enable and an enable
that is a register ORed with the engine reset, so that a reset reaches every flop and
every flop shifts in test. The enable registers are decoded a cycle ahead, from the
stage 1 registers or from the broadcast, because a gate's clock arrives one or two
buffer stages before its registers' clock.

========================== ======= ====== ====================================== ==========
Group                      Gates   Flops  Enable register, loaded from            Clock
========================== ======= ====== ====================================== ==========
accumulator slot           5       42     ``accumulator_write[slot]``:           lane
                                          ``mul_s1_valid && mul_s1_write[slot]``
narrowed value             5       23     ``narrowed_write[slot]``:              lane
                                          ``mul_s1_valid && mul_s1_last`` and
                                          ``mul_s1_slot``
scaled value               5       20     ``scaled_write[slot]``:                lane
                                          ``mul_s1_valid && mul_s1_scale`` and
                                          ``mul_s1_slot``
``scale_result``           1       20     ``scale_write``:                       lane
                                          ``mul_s1_valid && mul_s1_scale``
register file entry        16      20     ``lane_en_rf_select[i]`` in the        lane
                                          broadcast: the lane's register file
                                          write and index, one-hot
reciprocal copy            1       25     ``recip_load``, the reciprocal square  free
(broadcast, per lane)                     root's output valid register
========================== ======= ====== ====================================== ==========

Each enable register equals the write condition of release 1.1 at every edge of the
lane clock. ``mul_s2_valid`` was loaded from ``mul_s1_valid`` on every edge and the
other stage 2 tags only with it, so "``mul_s2_valid`` and the tag" is the registered
"``mul_s1_valid`` and the tag", reset to 0 like ``mul_s2_valid``. ``accumulator_write``
also replaces that term in the slot bypass of stage 1, and the stage 2 tags that had no
other reader were removed. During a reset every gate is open, so the groups, which have
no reset value, load whatever stage 2 holds, where release 1.1 kept them. Nothing reads
a slot or an entry before the schedule has written it, which the workload run and the
engine bench with jobs back to back show.

Registers that are loaded on every cycle keep that load. ``u_engine.corr_entry`` loads 0
when no correlation word is read, and block 0 of every job adds that 0, so it has no
enable. Each SRAM chip enable is the OR of that SRAM's read and write requests from
the schedule (``ram0_ce`` and ``ram1_ce`` in the capture buffer, ``corr_ram_ce``,
``factor_ce`` and the tap buffer's ``ram_ce``), unchanged from release 1.1, and none is
held on between accesses. Whether every read's data is used was not traced further.

Factor RAM
----------

Word ``(k, g)`` holds rows ``8g`` to ``8g + 7`` of column ``k``; lane ``l`` owns bits
``[20l + 19:20l]``.

============ ======================= ====================================================
Address      Word                    Contents
============ ======================= ====================================================
4k + g       column k, group g < 4   T, then L, for groups g >= k / 8
128 + k      column k, group 4       b_p[k] in lanes 0 to 3, then y_p[k] in lanes 0 to 3,
                                     m_k in lane 4 and e_k in lane 5, lanes 6 and 7 zero
160 to 255   unused                  never written, never read
============ ======================= ====================================================

Words 4k + g with g < k / 8 are never written and never read.

Schedule
--------

The solver issues one slot per cycle. A slot is one access of the factor RAM port and one
lane operation, which reaches the operand registers three cycles after the access. The
count runs from the first correlation RAM read to the last tap buffer write, or to the
cycle in which a pivot failure is registered. ``model/schedule.py`` simulates the same slot
rules, and the unit testbench requires ``solve_cycles`` to equal its count exactly.

=============================== ========= ========== ==========================================
Phase                           Schedule  Measured   Plan
=============================== ========= ========== ==========================================
expansion                       227       227        250
Cholesky and forward            1,557     1,557      1,100, and the forward part of 950
back substitution and quantizer 494       494        the back part of 950, and 100
one solve                       2,278     2,278      2,400 (at most 2,500)
=============================== ========= ========== ==========================================

A pivot failure at column ``j`` ends the count earlier (for column 16, 873 cycles). A
correlation pass takes 278 cycles (256 reads, then the eight read-add-write updates), so a
block takes 5,004 cycles. The updates take each lane's sum into a register a cycle before
its correlation entry arrives from the RAM. The register next to the correlation RAM
holds zero after a cycle without a read, so the first block of a job, which reads no
entries, adds its sums to zero without a select.

Expansion
~~~~~~~~~

The four lag-0 diagonal entries are read first and give the common shift. Then each
ordered pair ``(c, r)`` is streamed through the expander: the sixteen entries
``u(d)``, ``d = -7 .. 8``, when ``c <= r``, and only ``d = 1 .. 8`` otherwise, with
``u(d) = a(c, r, d)`` for ``d >= 0`` and ``a(r, c, -d)`` below. The stream enters the shift
chain at lane 7 and moves one lane a cycle toward lane 0, so at one cycle every lane
holds the entry of its row for one column of block ``(r, c)``, and that word is written.
RIDGE is added to ``u(0)`` of the pairs ``(c, c)`` in the expander, because that entry
lands only on the diagonal. Lane ``c`` keeps ``u(1 .. 8)`` in its register file,
and after the four pairs of a row block the eight right-hand side words are written. The
expansion makes 212 correlation reads and 112 factor writes.

The expander's first stage shifts the entry by the common shift and, beside the shifter,
decides the rounding increment and whether the result fits 20 bits, from masks that are
loaded with the shift. Its second stage adds the increment and, on the diagonal, RIDGE in
one add and saturates, so the stream leaves the expander from a register. Saturating the
sum once gives the model's two saturations, because RIDGE is not negative.

Cholesky and forward substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Column ``j`` loads T (or b) for groups ``j / 8`` to 4, subtracts the products with
columns ``0`` to ``j - 2`` from the factor RAM, and ends with the product of column
``j - 1``, which every lane takes from its own scaled register (``A_SCALED``). The row
operand ``L[j][k]`` comes from the row register file, filled from the factor words of the
previous column, from a hold register for ``k = j - 2``, and from the local hold register
for ``k = j - 1``. The loads of column ``j + 1`` ride in the slots of the last products of
column ``j``.

The last product of the diagonal group starts the return path. The scale operations of
column ``j`` are issued ``SCALE_AFTER_DIAGONAL`` (2 + ``RETURN_PATH_CYCLES``) slots later and take precedence over
the next column's products, which run meanwhile. A written column may be stored only in a
slot without a RAM read, and a product waits until the word that it reads is written. The
slots are:

================================== =============================================================
Rule                               Slots
================================== =============================================================
scale of column j                  9 after the diagonal slot, one per group, in a burst as long
                                   as column j - 1's groups, whose writes it carries
write of column j, group g         from 7 after its scale, in any slot without a RAM read
local product of column j + 1      from 5 after the scale of the group holding row j + 1
product reading word (k, g)        only after the write of (k, g)
================================== =============================================================

Back substitution and quantizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Column ``j`` takes 15 cycles, or 16 when ``j`` is 7 or below because three groups of
independent products must fit. The loop runs through the lane multiplier (2 stages), the
adder tree (3), the chain (4), the scaler operand and multiplier (3), the scaler output
(1) and the broadcast and operand registers (2). The scaler output is registered because
w is broadcast from it to every lane. Its first four slots are the products of the group holding
row ``j + 1``, one per right-hand side, which wait for the newest w. The other groups'
products for column ``j - 1`` follow, and their tree sums wait in the back accumulator.
The chain then subtracts the sums in ascending group order, one saturating subtraction
per stage, narrows and scales, and ``bcast_row`` carries the new w to the lanes and the
quantizer. The quantizer writes a word when it has the even row of a pair.

The first subtraction, y shifted left by 17 bits less the tree sum, takes the borrow out
of the low 17 bits from a flag that the adder tree registers with its sum, and its y is
selected a cycle ahead. The narrowing rounds in the back accumulator and saturates in the
scaler's operand stage, and the scaler's rounding bias enters its carry-save tree as a
twelfth row, so that its second stage is a single carry-propagate add.

Clipped taps
~~~~~~~~~~~~

Release 1.1 counts the taps that a narrowing clipped. A saturation flag travels with the
scaler's tag. It is set in the operand stage when ``saturate20`` changes the rounded
numerator, passes through ``mul_s1_saturated`` and ``mul_s2_saturated``, and is ORed with
the overflow of ``pte_round_shift`` into ``scaled_saturated``. The quantizer registers it
as ``quant_saturated`` beside the value and ORs it with its own test, a rounded tap
outside [-8192, 8191]. Every tap with either set adds one to the 8-bit ``clipped_count``.
The count is cleared by ``job_start_taken``, the sequencer's start of a job registered in
the engine like the other start pulses, and by the engine's reset and abort. A job writes
128 taps, so the count never wraps. At the job's end the sequencer latches it as
``last_clipped`` (0 unless the taps were sent), which crosses to the register side as
bits 55:48 of the 56-bit core status word. The lower 48 bits keep their release 1.0
layout.

Return path
-----------

The return path runs from the diagonal sum register through ``u_rsqrt`` and the
``bcast_mantissa`` copies to the lane operand register. The package constant
``RETURN_PATH_CYCLES`` counts these registers, 1 + ``RSQRT_LATENCY`` + 1 + 1 = 7, against
``RETURN_PATH_MAX`` = 16. A replication whose count goes to zero stops elaboration if the
limit is exceeded, and the assertion ``return_path_length`` measures the distance in simulation.
From one column's last product to the next column's, the recursion takes 14 cycles.
The assertion is quiet until the engine's first reset has acted, because every flop,
including the reset synchronizer's output, is random before it.

Control
-------

A ``corr_start`` or ``solve_start`` is taken only when the engine is idle. An ``abort``
clears the solver, the correlator and every pipeline valid bit at the next edge, so
``busy`` is low in the following cycle. The end of a solve, by its last tap write or by a
pivot failure, clears the solver's sequencing state and the action bits of its issue
pipeline in the same way, so that nothing of a stopped column reaches the next solve. A
reciprocal still in flight then is dropped. The lane clocks stay on for seven cycles after
the engine goes idle, so that operations already issued complete.

The engine registers the core reset (``engine_reset``) and the abort (``engine_abort``)
once and clears its units from those registers, so it enters and leaves reset, and stops
on an abort, one cycle after the rest of the core. The abort is registered because the
sequencer derives it from the core reset and its handshake, and ``corr_start``,
``solve_start`` and ``corr_first`` are registered for the same reason, so a start takes
effect one cycle after its pulse. A ``corr_done`` or
``solve_done`` in the cycle after an abort is held back, so an abort still ends a job
without a done pulse. The solver registers the core reset and the end of a solve into
``stop_next``, so that no logic lies in front of the stop signal's fanout. Only the bits
that start an action are reset in the issue pipeline and in the broadcast command copies.

Verification
------------

``make -C tests/unit/engine`` runs every case in ``tests/cases`` through ``pte_engine``
with the project's SRAM and clock gate models, from random flop and memory contents. It
compares every tap buffer write with the case's expected words, the failure column of the
pivot cases and ``solve_cycles`` with ``model/schedule.py``, and it flags any read of an
SRAM word that was not written since reset. The reset input is random for the first two
cycles, as the reset synchronizer's output is, and the checks start once the engine's
reset has acted. Three more runs abort a solve in the expansion, the factorization and the
back substitution and then repeat it, one aborts the first correlation pass, one starts
from all ones, and five run a complete job (four of them ending in a pivot failure)
before a full solve, which must not see anything of the job before it.
The bench prints ``clipped_count`` after each solve as ``FIGURE clipped_count`` and does
not check it.
