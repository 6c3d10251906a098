#!/usr/bin/env python3
# ==========================================================================
# fit_hand_bound.py
# Fit cycles per CTU bounded from RTL facts alone
# ==========================================================================
"""Upper bound on the fit unit's cycles per CTU, from the accept to busy low
with the warp always ready, for any outcome of any CU. Each CU's allocation,
last read and retirement are bounded by max-plus inequalities whose terms are
fixed latencies and read counts taken from the RTL. No cycle model is used.

The bound fails (exit 1) above --limit, below the cycle model's bound or at
or below the highest measured figure, because it must hold over both.

Usage: fit_hand_bound.py [--limit CYCLES] [--cus]"""

import argparse
import sys

# --------------------------------------------------------------------------
# RTL terms
# --------------------------------------------------------------------------

# Accept to the first allocation: load_start a cycle after the accept, 64
# field reads, two pending stages, load_done, then RUN.
# ame_fit.sv:49, ame_fit_sched.sv:213-227, ame_fit_loader.sv:47-73
FIRST_LOAD = 70

# First cycle with every CU allocated and no read pending to the next
# quadrant's first allocation, by the same loader sequence.
# ame_fit_sched.sv:248-255, ame_fit_loader.sv:47-73
QUADRANT_LOAD = 70

# Cycles a context spends in WAIT1 (last pass-1 read to PASS2): iss, r1,
# t1, t2, sums, solver valid[0..3], then the state update.
# ame_fit_sched.sv:426, 486-497, ame_fit_sums.sv:54, 155, 213, 255,
# ame_fit_solver.sv:45, 204
MODEL_WAIT = 9

# Cycles a context spends in WAIT2 (last pass-2 read to PASS3).
# ame_fit_sched.sv:489, 502-503, ame_fit_residual.sv:41-47, 198-201
MARK_WAIT = 5

# Last pass-3 read (or last pass-1 read of a CU failing after pass 1) to DONE.
# ame_fit_sched.sv:490, 494-499, same pipeline as MODEL_WAIT
DONE_DELAY = 10

# Vectors unit: ADD, ABS, ten divide steps and FINISH before the next take.
# A failing CU retires without it.
# ame_fit_vectors.sv:55-57, 68-86, ame_fit_sched.sv:174-176
VECTOR_CYCLES = 13

# Last take to busy low: p3_valid at +16, vec_idle at +17, end_push, busy.
# ame_fit_vectors.sv:59, 67, 195-197, ame_fit.sv:68-76, 389
TAIL = 18

# Contexts, allocated and retired in order; a freed context is reused at
# the cycle after retirement.
# ame_fit_sched.sv:105, 165-167, 472-483, 505-507
CONTEXTS = 4

# Shape classes in record order: name, CUs a quadrant, chunks C of passes 1
# and 3, pairs P of pass 2.
# ame_fit_sched.sv:133-145, 169-172, 361-380
CLASSES = [
    ("8x8",   16, 1, 2),
    ("16x8",   8, 1, 4),
    ("8x16",   8, 1, 4),
    ("16x16",  4, 2, 8),
    ("32x8",   4, 2, 8),
    ("8x32",   4, 2, 8),
    ("32x16",  2, 4, 16),
    ("16x32",  2, 4, 16),
    ("32x32",  1, 8, 32),
]
QUADRANTS = 4

# Figures the bound must cover
MODEL_BOUND = 3407
MEASURED_MAX = 3399


# --------------------------------------------------------------------------
# Port delay of one CU
# --------------------------------------------------------------------------

def port_delay(index, cus, chunks, pairs):
    """Cycles from a CU's allocation to its last read, as an upper bound.

    Own reads and waits: 2C + P reads, MODEL_WAIT + MARK_WAIT cycles in
    which the CU cannot read. In every other cycle it is readable, so the
    port is busy with another CU or holds a spacing bubble.

    Older CUs: at most CONTEXTS - 1 of them, all of its own class (the
    class barrier), each with at most 2C + P reads left.

    Younger CUs: each steals at most P reads (its fresh pass-2 read while
    this CU is in pass 2, and pass-2 reads while it is in pass 3). Their
    streams never go first, except one locked pass-1 stream with at most
    C - 1 chunks left when this CU enters pass 3.

    Bubbles occur only with one-chunk streams (C = 1). Each follows a stream
    end, so at most two for each older CU and one at this CU's entry to pass 3.
    """
    reads = 2 * chunks + pairs
    older = min(index, CONTEXTS - 1)
    younger = min(cus - 1 - index, CONTEXTS - 1)
    lock = chunks - 1 if (chunks > 1 and younger) else 0
    bubbles = 2 * older + 1 if chunks == 1 else 0
    return (reads + MODEL_WAIT + MARK_WAIT + older * reads +
            younger * pairs + lock + bubbles)


# --------------------------------------------------------------------------
# Max-plus recurrence over the CTU
# --------------------------------------------------------------------------

def hand_bound():
    """Per-CU bounds and the bound on cycles per CTU."""
    allocs, retires, rows = [], [], []
    run_start = FIRST_LOAD
    for quadrant in range(QUADRANTS):
        barrier = run_start
        for name, cus, chunks, pairs in CLASSES:
            last_reads = []
            for index in range(cus):
                n = len(allocs)

                # allocation: one a cycle, a free context, the class barrier
                alloc = allocs[-1] + 1 if allocs else 0
                if index == 0:
                    alloc = max(alloc, barrier)
                if n >= CONTEXTS:
                    alloc = max(alloc, retires[n - CONTEXTS] + 1)

                last_read = alloc + port_delay(index, cus, chunks, pairs)

                # retirement in order, a passing CU waits for the vectors unit
                retire = last_read + DONE_DELAY
                if retires:
                    retire = max(retire, retires[-1] + VECTOR_CYCLES)

                allocs.append(alloc)
                retires.append(retire)
                last_reads.append(last_read)
                rows.append((quadrant, name, index, alloc, last_read, retire))

            # no read pending from the cycle after the class's last read
            barrier = max(last_reads) + 1
        run_start = barrier + QUADRANT_LOAD
    return retires[-1] + TAIL, rows


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--limit", type=int, default=4169)
    parser.add_argument("--cus", action="store_true",
                        help="list the bounds of every CU")
    args = parser.parse_args()

    bound, rows = hand_bound()

    if args.cus:
        print(f"{'q':>2} {'class':<6} {'cu':>3} {'alloc':>6} {'last read':>10} {'retire':>7}")
        for quadrant, name, index, alloc, last_read, retire in rows:
            print(f"{quadrant:>2} {name:<6} {index:>3} {alloc:>6} {last_read:>10} {retire:>7}")
        print()

    # share of each class: growth of the last retirement bound
    print(f"{'class':<6} {'CUs':>4} {'port':>5}" +
          "".join(f" {'q' + str(q):>6}" for q in range(QUADRANTS)))
    last = {}
    for quadrant, name, index, alloc, last_read, retire in rows:
        last[(quadrant, name)] = retire
    shares = {}
    previous = 0
    for quadrant in range(QUADRANTS):
        for name, cus, chunks, pairs in CLASSES:
            shares[(quadrant, name)] = last[(quadrant, name)] - previous
            previous = last[(quadrant, name)]
    for position, (name, cus, chunks, pairs) in enumerate(CLASSES):
        delays = [port_delay(index, cus, chunks, pairs) for index in range(cus)]
        print(f"{name:<6} {cus:>4} {max(delays):>5}" +
              "".join(f" {shares[(q, name)]:>6}" for q in range(QUADRANTS)))
    totals = [sum(shares[(q, name)] for name, *_ in CLASSES) for q in range(QUADRANTS)]
    print(f"{'total':<6} {'':>4} {'':>5}" + "".join(f" {total:>6}" for total in totals))
    print(f"tail after the last retirement {TAIL}")
    print(f"hand bound {bound} cycles per CTU (limit {args.limit}, "
          f"model {MODEL_BOUND}, measured {MEASURED_MAX})")

    errors = []
    if bound > args.limit:
        errors.append(f"bound {bound} is above the limit {args.limit}")
    if bound < MODEL_BOUND:
        errors.append(f"bound {bound} is below the cycle model's {MODEL_BOUND}")
    if bound <= MEASURED_MAX:
        errors.append(f"bound {bound} does not exceed the measured {MEASURED_MAX}")
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
