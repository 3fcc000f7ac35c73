#!/usr/bin/env python3
import argparse
import random
import sys

WAIT_LIMIT = 4
INPUT_QUEUE_LIMIT = 2
BANK_QUEUE_LIMIT = 8
DEPTH_LIMIT = 3
BUBBLE_SPACING = 2

sys.setrecursionlimit(20000)

USAGE = """admission_model.py [--rule N] [--length N] [--cycles N] [--seed N]

  --rule N     admit a descriptor while V <= N for every bank that it names,
               in place of the rule of the specification (V <= 2, or V = 3
               for a bank named once by a descriptor that has not waited);
               --rule 3 breaks the waiting budget and must fail
  --length N   descriptors in each exhaustive pattern (default 8)
  --cycles N   cycles of each random run (default 2000000)
  --seed N     seed of the random runs (default 1)

Every pattern of up to N back-to-back descriptors over two banks A and B is
tried, each reference on A, on B or elsewhere, with every choice of bubble
request for A and B in every cycle. Random runs follow: a mix clustered on
three banks with idle cycles and bubble requests, and uniform mixes over 12
and 16 banks, which give the refusal rate. The exit status is 1 when a
request waits more than 4 cycles (input queue plus bank queue), the input
queue holds more than 2 descriptors, a bank queue more than 8 entries, or,
under the rule of the specification, V passes 3.
"""


class Overflow(Exception):
    pass


def admitted(head, depth, rule):
    references, accepted = head
    fresh = accepted == 0
    for reference in references:
        if reference is None:
            continue
        level = depth[reference]
        if rule is not None:
            if level > rule:
                return False
        elif level > 2 and not (level == 3 and fresh and references.count(reference) == 1):
            return False
    return True


def step(state, offer, requests, rule):
    """One clk cycle. Times in the state are relative to the current cycle.

    state: (queue, ready, depth, cooldown, near, far, lengths)
      queue     descriptors held, each (references, accept time); the head
                is fresh when it was accepted at the last edge (time 0)
      ready     the desc_ready flop
      depth     V of each bank
      cooldown  cycles until the bank may take another bubble
      near      entries written into the bank queues at the closing edge,
                each (bank, skid wait, or None for a bubble)
      far       entries in the dispatch register, one edge behind near
      lengths   bank queue lengths

    The bank takes the head of its queue at every edge, so an entry waits in
    the queue exactly as many cycles as there are entries ahead of it when it
    is written. Its total wait is known then and is returned with the step.
    Returns the next state, those waits, and whether the head was refused.
    """
    queue, ready, depth, cooldown, near, far, lengths = state
    head = queue[0] if queue else None
    admit = head is not None and admitted(head, depth, rule)

    # bubble grants, none at V = 2 while the head names the bank twice
    twice = None
    if head is not None and head[0][0] is not None and head[0][0] == head[0][1]:
        twice = head[0][0]
    grants = ()
    if any(requests):
        grants = [bank for bank, (request, cool, level) in enumerate(zip(requests, cooldown, depth))
                  if request and cool == 0 and (level == 1 or (level == 2 and bank != twice))]

    # dispatch register
    dispatched = []
    if admit:
        for reference in head[0]:
            if reference is not None:
                dispatched.append((reference, -head[1]))
    for bank in grants:
        dispatched.append((bank, None))

    # V and spacing
    next_depth = [level and level - 1 for level in depth]
    for bank, _ in dispatched:
        next_depth[bank] += 1
    next_depth = tuple(next_depth)
    if rule is None and max(next_depth) > DEPTH_LIMIT:
        raise Overflow("V reaches %d" % max(next_depth))
    next_cooldown = cooldown
    if grants or any(cooldown):
        next_cooldown = [cool and cool - 1 for cool in cooldown]
        for bank in grants:
            next_cooldown[bank] = BUBBLE_SPACING - 1
        next_cooldown = tuple(next_cooldown)

    # input queue and desc_ready
    held = len(queue)
    remaining = queue[1:] if admit else queue
    next_queue = [(references, accepted - 1) for references, accepted in remaining]
    refused = head is not None and not admit
    next_ready = not refused and held - admit + ready < INPUT_QUEUE_LIMIT
    if ready and offer is not None:
        next_queue.append((offer, 0))
    if len(next_queue) > INPUT_QUEUE_LIMIT:
        raise Overflow("input queue holds %d descriptors" % len(next_queue))

    # bank queues, lane 0 first, then bubbles; each bank takes one entry
    waits = []
    if near:
        lengths = list(lengths)
        for bank, skid in near:
            if skid is not None:
                waits.append(skid + lengths[bank])
            lengths[bank] += 1
    next_lengths = lengths
    if any(lengths):
        next_lengths = tuple([length and length - 1 for length in lengths])
    if near and max(next_lengths) > BANK_QUEUE_LIMIT:
        raise Overflow("bank queue holds %d entries" % max(next_lengths))

    next_state = (tuple(next_queue), next_ready, next_depth, next_cooldown,
                  far, tuple(dispatched), next_lengths)
    return next_state, waits, refused


def initial_state(bank_count):
    zeros = (0,) * bank_count
    return ((), True, zeros, zeros, (), (), zeros)


def idle(state):
    queue, _, _, _, near, far, lengths = state
    return not queue and not near and not far and not any(lengths)


def request_choices(state, bank):
    depth, cooldown = state[2], state[3]
    if cooldown[bank] == 0 and depth[bank] in (1, 2):
        return (False, True)
    return (False,)


def exhaustive(rule, length):
    """Largest wait over every pattern of up to `length` descriptors on banks A and B."""
    kinds = [(first, second) for first in (0, 1, None) for second in (0, 1, None)]
    memo = {}

    def choices(state, left):
        offers = kinds if state[1] and left > 0 else [None]
        for offer in offers:
            for request_a in request_choices(state, 0):
                for request_b in request_choices(state, 1):
                    yield offer, (request_a, request_b)

    def worst(state, left):
        key = (state, left)
        if key in memo:
            return memo[key][0]
        if left == 0 and idle(state):
            memo[key] = (0, None)
            return 0
        best = (-1, None)
        for offer, requests in choices(state, left):
            next_state, waits, _ = step(state, offer, requests, rule)
            taken = 1 if offer is not None else 0
            value = max([worst(next_state, left - taken)] + waits)
            if value > best[0]:
                best = (value, (offer, requests))
        memo[key] = best
        return best[0]

    state = initial_state(2)
    largest = worst(state, length)

    # replay the worst pattern
    trace = []
    left = length
    cycle = 0
    while True:
        value, choice = memo[(state, left)]
        if choice is None:
            break
        offer, requests = choice
        next_state, waits, refused = step(state, offer, requests, rule)
        trace.append((cycle, state, offer, requests, waits, refused))
        left -= 1 if offer is not None else 0
        state = next_state
        cycle += 1
        if value == 0 and left == 0 and idle(state):
            break
    return largest, len(memo), trace


def random_run(rule, bank_count, cycles, seed, valid_rate, reference_rate, request_rate):
    generator = random.Random(seed)
    draw = generator.random
    state = initial_state(bank_count)
    never = (False,) * bank_count
    always = (True,) * bank_count
    largest = 0
    low = 0
    refusals = 0
    for _ in range(cycles):
        offer = None
        if draw() < valid_rate:
            offer = tuple(generator.randrange(bank_count) if draw() < reference_rate else None
                          for _ in range(2))
        if request_rate <= 0.0:
            requests = never
        elif request_rate >= 1.0:
            requests = always
        else:
            requests = [draw() < request_rate for _ in range(bank_count)]
        if not state[1]:
            low += 1
        state, waits, refused = step(state, offer, requests, rule)
        refusals += refused
        if waits:
            largest = max(largest, max(waits))
    return largest, low / cycles, refusals


def name(reference):
    return {0: "A", 1: "B", None: "-"}[reference]


def main():
    parser = argparse.ArgumentParser(usage=USAGE, add_help=True)
    parser.add_argument("--rule", type=int, default=None)
    parser.add_argument("--length", type=int, default=8)
    parser.add_argument("--cycles", type=int, default=2000000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.rule is None:
        print("rule: V <= 2, or V = 3 for a bank named once by a fresh descriptor")
    else:
        print("rule: V <= %d" % arguments.rule)

    failed = False
    try:
        largest, states, trace = exhaustive(arguments.rule, arguments.length)
    except Overflow as error:
        print("exhaustive: %s" % error)
        return 1
    print("exhaustive, %d descriptors over two banks: largest wait %d cycles (%d states)"
          % (arguments.length, largest, states))
    if largest > WAIT_LIMIT:
        failed = True
        print("pattern that exceeds the limit (V and bank queue lengths at the cycle start):")
        print("  cycle  offered  bubble req  V(A,B)  queue(A,B)  head refused  waits")
        for cycle, state, offer, requests, waits, refused in trace:
            offered = "".join(name(reference) for reference in offer) if offer else ".."
            bubbles = "".join("AB"[bank] if request else "." for bank, request in enumerate(requests))
            depth = "%d,%d" % state[2]
            lengths = "%d,%d" % state[6]
            print("  %5d  %7s  %10s  %6s  %10s  %12s  %s"
                  % (cycle, offered, bubbles, depth, lengths, "yes" if refused else "", waits or ""))

    runs = [
        ("clustered on 3 banks, idle cycles, bubbles", 3, 0.85, 0.8, 0.5),
        ("uniform over 12 banks, no bubble requests", 12, 1.0, 1.0, 0.0),
        ("uniform over 12 banks, every bank asking for bubbles", 12, 1.0, 1.0, 1.0),
        ("uniform over 16 banks, no bubble requests", 16, 1.0, 1.0, 0.0),
        ("uniform over 16 banks, every bank asking for bubbles", 16, 1.0, 1.0, 1.0),
    ]
    for label, bank_count, valid_rate, reference_rate, request_rate in runs:
        try:
            wait, stall, refusals = random_run(arguments.rule, bank_count, arguments.cycles,
                                               arguments.seed, valid_rate, reference_rate, request_rate)
        except Overflow as error:
            print("%s: %s" % (label, error))
            failed = True
            continue
        rate = "one in %d cycles" % (arguments.cycles // refusals) if refusals else "none"
        print("%s: largest wait %d cycles, %d refused pops (%s), desc_ready low in %.6f of %d cycles"
              % (label, wait, refusals, rate, stall, arguments.cycles))
        if wait > WAIT_LIMIT:
            failed = True

    if failed:
        print("FAIL: a request waits more than %d cycles" % WAIT_LIMIT)
        return 1
    print("PASS: no request waits more than %d cycles" % WAIT_LIMIT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
