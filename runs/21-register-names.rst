21 Register names through synthesis
===================================

Sign-off's comparison of the final netlist with the RTL failed in run 14::

    registers: 6164 of 16157 registers' next states differ from the RTL:
    u_engine.u_corr_front.token_lane[0], u_engine.factor_ram_wdata[0], ...
    155 registers of the RTL have no partner: u_engine.u_rsqrt.rsqrt_s3_sum[1], ...
    909 registers of the final netlist have no partner: ...lane_en_command_copy[11]$_DFF_P__clone1, ...

equiv against the synthesized netlist and gatesim passed, so the netlist was not wrong.
The comparison pairs registers by name, and the names had drifted in three ways.

- Unpacked arrays reach Yosys as memories, and memory_share joined neighbouring
  elements into one wide word. ``logic [2:0] token_lane [3]`` came out as nine flops
  named token_lane[0][0] to [0][8], and table_address (seven words of eight bits) as
  table_address[0][0..27] and [1][0..27]. The RTL's token_lane[1] and [2] then had no
  partner, and token_lane[0] differed.
- opt_merge folded registers equal to others into one flop, and the lost name left
  every register that reads it without a match.
- Flop instances carried the cell type as a suffix (``token_lane[0][0]$_DFF_P_``).

Every register that reads a register without partner sees a free input on the RTL side,
so the misses spread through the lane array (5,043 of the 6,164).

Fix
---

flow/synth.tcl maps the memories one word per element before synthesis
(``memory -nowiden -nordff``), sets keep on every flop after proc so that none is
merged, splits the nets and names each flop instance after its register bit
(``rename -wire -move-to-cell``). Bits that are constant are still dropped.

A name comparison against the check's own reading of the RTL (read_slang with
--keep-hierarchy, flattened; 14,577 flop bits compared):

=============================== ========== ========== ==============
Netlist                         matched    RTL only   netlist only
=============================== ========== ========== ==============
run 14 synthesis, as written    0          14,577     15,079
the same with suffixes removed  14,963     146        116
this synthesis                  15,056     53         68
=============================== ========== ========== ==============

Of the 53 RTL bits left, 25 have no name in the check's own reading (the three-bit
slot registers of each lane and one bit of the capture skid buffer, which that reading
folds into memory read ports), and 28 are issue_pipe[0..6][23..26], constant 0 because
a two-bit stream_pair reaches lanes 0 to 3 only. The 68 netlist-only flops are kept
flops that the check's reading drops as unused or constant. Synthesis grew by 52 cells
and 45 flops (+0.08% of cell area).

Checks on run 16
----------------

``signoff run ... -D final=5_stitch --only rtl`` on the stitched placement of run 16
took 878 s (4,594 s in run 14) and matched the placement copies::

    fail registers: 25 of 16645 registers' next states differ from the RTL:
    u_engine.factor_ram_wdata[98], u_engine.u_lane_array.g_lane[0].u_lane.operand_digits[19], ...
    note: 10 registers of the RTL have no partner: u_engine.bcast_mantissa[18], ...
    note: every difference comes through those registers

The ten are bit 18 of each lane's broadcast mantissa copy and of both saved reciprocal
mantissas. They load a constant 1 (the mantissa lies in [2^18, 2^19)) and have no
reset, so Yosys replaces each flop by the constant, keep or not, which is a change
only in the cycles before the first load. Two more attempts followed.

- Listing the ten under [[retimed]] made the check stop with an error, since nothing
  behind them changed in its random cycles (they feed registers that load only when a
  reciprocal is broadcast)::

      error run: nothing behind [[retimed]] changed in the random cycles

- Running synth's steps one by one with -keepdc on every opt and wreduce keeps every
  such flop. The check on the floorplan of that netlist (485 s) proved all 15,545
  registers, 71 outputs and 450 macro inputs equal and left nothing unproved. It costs
  519 flops and 2,591 cells (+2.5% of cell area), most of them constant bits of the
  lane multipliers, and raises the expected routed utilization from 53.97% to 55.05%,
  over the 54% +- 1 band. It was not taken into run 16, whose layout was already
  routed, and is not in the flow: a narrower form that keeps only the no-reset
  registers with a constant input is the next step.
