#!/usr/bin/env python3
# ==========================================================================
# fit_model.py
# Cycle model of the fit unit's timing
# ==========================================================================
"""Cycles per CTU of the fit unit, from the accept to busy low, for given
pass/fail outcomes of its CUs. The model follows the scheduler's contexts,
read port, lock and spacing bubble, the fixed pipeline delays, the vectors
unit and the end marker, and takes the warp to be always ready. Data values
change the timing only through each CU's outcome.

Codes, one per CU in record order and 196 a CTU: 0 pass (or a range or
overflow failure in the vectors unit), 1 fail after pass 1, 3 fail after
pass 3.

Usage: fit_model.py PATTERN_FILE, which prints "CTU k cycles N" per CTU."""

import argparse
import pathlib
import sys

CTU_CUS = 196
CODES = (0, 1, 3)

# Context states, as in the scheduler
FREE, PASS1, WAIT1, PASS2, WAIT2, PASS3, WAIT3, DONE = range(8)

# Unit phases; END is the cycle after the end marker's push
RUN, LOAD, DRAIN, END = range(4)

# Shape classes as log2 of width and height in subblocks, and CUs a quadrant
CLASSES = [(1, 1), (2, 1), (1, 2), (2, 2), (3, 1), (1, 3), (3, 2), (2, 3), (3, 3)]
CLASS_CUS = [16, 8, 8, 4, 4, 4, 2, 2, 1]

# Delays in cycles
FIRST_LOAD = 70          # accept to the first allocation
QUADRANT_LOAD = 69       # load count set at a quadrant change
MODEL_DELAY = 9          # last read of pass 1 or 3 to the model's result
MARK_DELAY = 5           # last pass-2 read to the inlier marks
VECTOR_BUSY = 12         # vectors unit, after a take, before the next
END_DELAY = 16           # last take to the end marker's push


def last_step(pass_number, size):
    """Index of the last read of a pass; size is log2 of the CU's subblocks."""
    if pass_number == 2:
        return {3: 3, 4: 7, 5: 15, 6: 31}.get(size, 1)
    return {4: 1, 5: 3, 6: 7}.get(size, 0)


# --------------------------------------------------------------------------
# State
# --------------------------------------------------------------------------

# A context is (state, step, fail, timer, size). The unit state is
# (phase, load_left, quadrant, shape, class_index, exhausted, contexts,
#  alloc_ptr, retire_ptr, lock_valid, lock_ctx, stream_end, vector_wait,
#  end_wait).

def free_context():
    return (FREE, 0, 0, 0, 2)


def initial():
    contexts = tuple(free_context() for _ in range(4))
    return (LOAD, FIRST_LOAD, 0, 0, 0, 0, contexts, 0, 0, 0, 0, 0, 0, 0)


# --------------------------------------------------------------------------
# One clock
# --------------------------------------------------------------------------

def step(state, choose):
    """Successors of one clock and the allocation flag. choose(kind, ctx)
    gives the fail values to follow for a model result of kind 1 (after
    pass 1) or 3 (after pass 3) of context ctx."""
    (phase, load_left, quadrant, shape, class_index, exhausted, contexts,
     alloc_ptr, retire_ptr, lock_valid, lock_ctx, stream_end,
     vector_wait, end_wait) = state
    contexts = [list(context) for context in contexts]

    reads_pending = any(context[0] not in (FREE, WAIT3, DONE) for context in contexts)

    # model results and inlier marks of this cycle
    model_ctx = None
    mark_ctx = None
    for index, context in enumerate(contexts):
        if context[0] in (WAIT1, WAIT3) and context[3] == 1:
            model_ctx = index
        if context[0] == WAIT2 and context[3] == 1:
            mark_ctx = index

    # allocation; the first CU of a class waits until no CU has a read left
    alloc = (phase == RUN and not exhausted and contexts[alloc_ptr][0] == FREE
             and not (class_index == 0 and reads_pending))

    # read port: fresh pass 2, pass 2, the locked stream, the oldest stream
    fresh = pass2 = stream = None
    for offset in range(3, -1, -1):
        index = (retire_ptr + offset) % 4
        context_state = contexts[index][0]
        if context_state == PASS2:
            pass2 = index
            if contexts[index][1] == 0:
                fresh = index
        if context_state in (PASS1, PASS3):
            stream = index
    if fresh is not None:
        pick = fresh
    elif pass2 is not None:
        pick = pass2
    elif lock_valid:
        pick = lock_ctx
    else:
        pick = stream
    pick_valid = False
    pick_last = False
    pass_number = 1
    if pick is not None:
        context_state = contexts[pick][0]
        pass_number = {PASS2: 2, PASS3: 3}.get(context_state, 1)
        pick_last = contexts[pick][1] == last_step(pass_number, contexts[pick][4])

        # spacing bubble before a last chunk that follows a stream end
        pick_valid = not (stream_end and pass_number != 2 and pick_last)

    # retirement in order; a passing CU waits for the vectors unit
    head = contexts[retire_ptr]
    retire = head[0] == DONE and (head[2] or vector_wait == 0)
    take = retire and not head[2]

    drained = phase == DRAIN and all(context[0] == FREE for context in contexts)
    end_push = drained and end_wait == 0

    # registers
    next_stream_end = 1 if (pick_valid and pass_number != 2 and pick_last) else 0
    next_lock_valid, next_lock_ctx = lock_valid, lock_ctx
    if pick_valid and pass_number != 2:
        next_lock_valid, next_lock_ctx = (0 if pick_last else 1), pick
    next_vector_wait = VECTOR_BUSY if take else max(vector_wait - 1, 0)
    next_end_wait = END_DELAY if take else max(end_wait - 1, 0)

    for context in contexts:
        if context[0] in (WAIT1, WAIT2, WAIT3) and context[3] > 0:
            context[3] -= 1

    next_alloc_ptr, next_retire_ptr = alloc_ptr, retire_ptr
    next_phase, next_load_left, next_quadrant = phase, load_left, quadrant
    next_shape, next_class_index, next_exhausted = shape, class_index, exhausted
    if alloc:
        log_w, log_h = CLASSES[shape]
        contexts[alloc_ptr] = [PASS1, 0, 0, 0, log_w + log_h]
        next_alloc_ptr = (alloc_ptr + 1) % 4
        next_class_index = class_index + 1
        if next_class_index == CLASS_CUS[shape]:
            next_class_index = 0
            if shape == len(CLASSES) - 1:
                next_exhausted = 1
            else:
                next_shape = shape + 1
    if pick_valid:
        context = contexts[pick]
        if pick_last:
            context[1] = 0
            if context[0] == PASS1:
                context[0], context[3] = WAIT1, MODEL_DELAY
            elif context[0] == PASS2:
                context[0], context[3] = WAIT2, MARK_DELAY
            else:
                context[0], context[3] = WAIT3, MODEL_DELAY
        else:
            context[1] += 1
    if retire:
        next_retire_ptr = (retire_ptr + 1) % 4

    if phase == LOAD:
        next_load_left = load_left - 1
        if next_load_left == 0:
            next_phase, next_shape, next_class_index, next_exhausted = RUN, 0, 0, 0
    elif phase == RUN:
        if exhausted and not reads_pending:
            if quadrant == 3:
                next_phase = DRAIN
            else:
                next_phase, next_load_left, next_quadrant = LOAD, QUADRANT_LOAD, quadrant + 1
    elif phase == DRAIN and end_push:
        next_phase = END

    def successor(fail):
        after = [list(context) for context in contexts]
        if model_ctx is not None:
            context = after[model_ctx]
            context[2] = fail
            context[0] = PASS2 if (context[0] == WAIT1 and not fail) else DONE
            context[3] = 0
        if mark_ctx is not None:
            after[mark_ctx][0], after[mark_ctx][3] = PASS3, 0
        if retire:
            after[retire_ptr] = list(free_context())
        return (next_phase, next_load_left, next_quadrant, next_shape,
                next_class_index, next_exhausted,
                tuple(tuple(context) for context in after),
                next_alloc_ptr, next_retire_ptr, next_lock_valid, next_lock_ctx,
                next_stream_end, next_vector_wait, next_end_wait)

    if model_ctx is not None:
        kind = 1 if contexts[model_ctx][0] == WAIT1 else 3
        return [successor(fail) for fail in choose(kind, model_ctx)], alloc
    return [successor(0)], alloc


# --------------------------------------------------------------------------
# Patterns
# --------------------------------------------------------------------------

def ctu_cycles(codes):
    """Cycles from the accept to busy low for one CTU's 196 codes."""
    state = initial()
    context_cu = [None] * 4
    serial = 0
    cycles = 0
    while state[0] != END:
        alloc_ptr = state[7]

        def choose(kind, ctx):
            code = codes[context_cu[ctx]]
            return [1 if code == kind else 0]

        successors, alloc = step(state, choose)
        if alloc:
            context_cu[alloc_ptr] = serial
            serial += 1
        state = successors[0]
        cycles += 1

    # the end marker is pushed in the last cycle, busy falls one later
    return cycles


def read_pattern(path):
    """Codes of a pattern file, one a line; any other line is an error."""
    codes = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if text not in ("0", "1", "3"):
            raise ValueError(f"{path}:{number}: bad code '{text}'")
        codes.append(int(text))
    if not codes or len(codes) % CTU_CUS:
        raise ValueError(f"{path}: {len(codes)} codes, not a whole number of CTUs")
    return codes


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("pattern", type=pathlib.Path)
    args = parser.parse_args()

    try:
        codes = read_pattern(args.pattern)
    except (OSError, ValueError) as error:
        sys.exit(f"fit_model: {error}")
    for ctu in range(len(codes) // CTU_CUS):
        print(f"CTU {ctu} cycles {ctu_cycles(codes[CTU_CUS * ctu:CTU_CUS * (ctu + 1)])}")


if __name__ == "__main__":
    main()
