#!/usr/bin/env python3
import argparse
import os
import re
import sys

LANES = 8
ORDER = 32
GROUPS = ORDER // LANES
RHS_GROUP = GROUPS

# stage latencies in cycles, the reciprocal's from the package; a slot is one cycle of the factor RAM port, and the
# lane operation that it carries reaches the operand registers RAM_TO_LANE later
RSQRT_LATENCY = int(re.search(r"RSQRT_LATENCY\s*=\s*(\d+)",
                              open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "pte_pkg.sv")).read()).group(1))
RAM_TO_LANE = 3            # RAM access, macro output, register next to the macro
LANE_TO_PRODUCT = 2        # mul_s1 (carry-save product), mul_s2 (sum, or biased product)
PRODUCT_TO_SCALED = 1      # shift and saturation into the scaled register
DIAGONAL_REGISTER = 1
BROADCAST_REGISTER = 1
OPERAND_REGISTER = 1
CORR_TO_STREAM = 5         # RAM, macro output register, round_s1, round_s2, broadcast
TREE_STAGES = 3
CHAIN_STAGES = 4
SCALER_OUTPUT = 1          # shift and saturation of the scaled w, before the broadcast
QUANTIZER_STAGES = 1

# registers from the diagonal sum register to the lane operand register, both included
RETURN_PATH_CYCLES = DIAGONAL_REGISTER + RSQRT_LATENCY + BROADCAST_REGISTER + OPERAND_REGISTER
RETURN_PATH_MAX = 16

# slot distances derived from the latencies above
SCALE_AFTER_DIAGONAL = LANE_TO_PRODUCT + RETURN_PATH_CYCLES
WRITE_AFTER_SCALE = RAM_TO_LANE + LANE_TO_PRODUCT + PRODUCT_TO_SCALED + 1
LOCAL_AFTER_SCALE = LANE_TO_PRODUCT + PRODUCT_TO_SCALED + BROADCAST_REGISTER + OPERAND_REGISTER
BACK_LOOP = (LANE_TO_PRODUCT + TREE_STAGES + CHAIN_STAGES + OPERAND_REGISTER
             + LANE_TO_PRODUCT + SCALER_OUTPUT + BROADCAST_REGISTER + OPERAND_REGISTER)


def groups(j):
    return list(range(j // LANES, GROUPS)) + [RHS_GROUP]


def expansion():
    """Slots of the expansion: four diagonal reads, then one stream per ordered pair."""
    diagonal_reads = 4
    shift_ready = diagonal_reads + 1
    slot = shift_ready
    writes = []
    for r in range(GROUPS):
        for c in range(GROUPS):
            length = 16 if c <= r else 8
            if c <= r:
                for i in range(6, 14):
                    writes.append(slot + i + CORR_TO_STREAM + 3)
            slot += length
        for mu in range(8):
            writes.append(slot - 1 + CORR_TO_STREAM + 2 + mu)
    if len(set(writes)) != len(writes):
        raise AssertionError("expansion writes collide")
    reads = diagonal_reads + sum(16 if c <= r else 8 for r in range(GROUPS) for c in range(GROUPS))
    return {"reads": reads, "writes": len(writes), "end": max(writes) + 1}


def cholesky(start, fail_column=None):
    """Simulate the Cholesky slot by slot; return the slot after its last RAM write."""
    body = []
    for j in range(ORDER):
        if j <= 1:
            body += [("load", j, None, g) for g in groups(j)]
        for k in range(j - 1):
            body += [("mac", j, k, g) for g in groups(j)]
        if j >= 1:
            body += [("local", j, j - 1, g) for g in groups(j)]

    written = set()
    queue = []
    bursts = {}
    local_ready = {}
    write_deadline = {}
    position = 0
    slot = start
    counts = {"read": 0, "write": 0, "scale": 0, "bubble": 0, "op": 0}
    last_write = start
    end_failure = None

    def pop_write(now):
        nonlocal last_write
        if queue and queue[0][2] <= now:
            column, group, _ = queue.pop(0)
            deadline = write_deadline.get((column, group))
            if deadline is not None and now > deadline:
                raise AssertionError("write of column %d group %d after its register changed" % (column, group))
            written.add((column, group))
            counts["write"] += 1
            last_write = now
            return True
        return False

    while position < len(body) or queue or any(b >= slot for b in bursts):
        burst = next(((b, c) for b, c in bursts.items() if b <= slot < b + burst_length(c)), None)
        if burst is not None:
            begin, column = burst
            index = slot - begin
            column_groups = groups(column)
            if index < len(column_groups):
                group = column_groups[index]
                counts["scale"] += 1
                queue.append((column, group, slot + WRITE_AFTER_SCALE))
                if column + 1 < ORDER and group == (column + 1) // LANES:
                    local_ready[column + 1] = slot + LOCAL_AFTER_SCALE
                if column >= 1:
                    write_deadline[(column - 1, group)] = slot + RAM_TO_LANE + LANE_TO_PRODUCT + PRODUCT_TO_SCALED
            pop_write(slot)
            slot += 1
            continue

        if position >= len(body):
            if not pop_write(slot):
                counts["bubble"] += 1
            slot += 1
            continue

        kind, j, k, g = body[position]
        ready = True
        if kind == "mac" and (k, g) not in written:
            ready = False
        if kind == "local" and slot < local_ready.get(j, 1 << 30):
            ready = False
        merged = kind == "local" and j + 1 < ORDER and g in groups(j + 1)
        if not ready:
            if not pop_write(slot):
                counts["bubble"] += 1
            slot += 1
            continue

        counts["op"] += 1
        if kind in ("load", "mac") or merged:
            counts["read"] += 1
        else:
            pop_write(slot)
        final = (kind == "load" and j == 0) or kind == "local"
        if final and g == j // LANES:
            if fail_column == j:
                end_failure = slot + RAM_TO_LANE + LANE_TO_PRODUCT + DIAGONAL_REGISTER + 2
                return {"end": end_failure, "counts": counts, "failed": True}
            bursts[slot + SCALE_AFTER_DIAGONAL] = j
        position += 1
        slot += 1

    return {"end": last_write + 1, "counts": counts, "failed": False}


def burst_length(column):
    if column == 0:
        return len(groups(0))
    return max(len(groups(column)), len(groups(column - 1)))


def back(start):
    """Back substitution with the quantizer behind the scaler; return the slot after the last tap write."""
    dependent = {ORDER - 1: start}
    for j in range(ORDER - 1, 0, -1):
        independent = GROUPS - 1 - j // LANES
        dependent[j - 1] = dependent[j] + max(BACK_LOOP, 4 + 4 * independent)
    last_tap = dependent[0] + RAM_TO_LANE + 3 + BACK_LOOP - 1 + QUANTIZER_STAGES
    reads = sum(GROUPS - (j + 1) // LANES for j in range(ORDER - 1)) + ORDER
    return {"end": last_tap + 1, "reads": reads, "dependent": dependent}


def correlation_pass():
    # 256 reads, then eight read-add-write updates two cycles apart on one port,
    # the first four cycles after the last read
    stream = 256
    update = 4 + 2 * (LANES - 1) + 3 + 1
    return stream + update


def solve(fail_column=None):
    phases = []
    expand = expansion()
    phases.append(("expansion", 0, expand["end"]))
    factor = cholesky(expand["end"], fail_column)
    phases.append(("cholesky and forward", expand["end"], factor["end"]))
    if factor["failed"]:
        return {"phases": phases, "total": factor["end"], "factor": factor}
    substitution = back(factor["end"])
    phases.append(("back substitution and quantizer", factor["end"], substitution["end"]))
    return {"phases": phases, "total": substitution["end"], "factor": factor, "expand": expand}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fail-column", type=int, default=None)
    parser.add_argument("--total", action="store_true", help="print only the solve cycle count")
    args = parser.parse_args()
    result = solve(args.fail_column)
    if args.total:
        print(result["total"])
        return 0
    budgets = {"expansion": "250", "cholesky and forward": "1,100 + part of 950",
               "back substitution and quantizer": "rest of 950 + 100"}
    print("%-34s %6s  %s" % ("phase", "cycles", "plan"))
    for name, begin, end in result["phases"]:
        print("%-34s %6d  %s" % (name, end - begin, budgets[name]))
    print("%-34s %6d  %s" % ("solve", result["total"], "2,400 (at most 2,500)"))
    counts = result["factor"]["counts"]
    print("cholesky slots: %d operations, %d reads, %d writes, %d scale, %d bubbles"
          % (counts["op"], counts["read"], counts["write"], counts["scale"], counts["bubble"]))
    print("return path %d registers (limit %d)" % (RETURN_PATH_CYCLES, RETURN_PATH_MAX))
    print("correlation %d cycles per pass, %d per block" % (correlation_pass(), 18 * correlation_pass()))
    ok = result["total"] <= 2500 and RETURN_PATH_CYCLES <= RETURN_PATH_MAX
    print("SCHEDULE %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
