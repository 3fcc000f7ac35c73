#!/usr/bin/env python3
import argparse
import random
import sys
import time

WAIT_LIMIT = 4
INPUT_QUEUE_LIMIT = 2
BANK_QUEUE_LIMIT = 8
DEPTH_LIMIT = 3
BUBBLE_SPACING = 2
SLICE_BANKS = 3
RESERVATION_CYCLES = 7

sys.setrecursionlimit(20000)

USAGE = """admission_model.py [--entries N] [--drain-from N] [--high N] [--rule N]
                          [--slice-limit N] [--length N] [--bubbles N] [--cycles N] [--seed N]

  --entries N      write-buffer entries of a bank (default 16)
  --drain-from N   drain bubbles while W is N or more (default 9)
  --high N         desc_ready falls while W plus the cycle's places is above N
                   (default entries - 4); --high 16 leaves no early stop and
                   must fail
  --rule N         admit a descriptor while V <= N for every bank that it
                   names, in place of the rule of the specification (V <= 2,
                   or V = 3 for a bank named once by a descriptor that has not
                   waited); --rule 3 breaks the waiting budget and must fail
  --slice-limit N  reservations of a slice in the last run (default 12)
  --length N       descriptors in each exhaustive pattern (default 3)
  --bubbles N      bubble requests in each exhaustive pattern (default 2)
  --cycles N       cycles of each uniform run, a tenth of it for the others
                   (default 1000000)
  --seed N         seed of the random runs (default 1)

The model follows the input queue, desc_ready, the dispatcher and the bank
queues cycle by cycle. Each bank has V, W and the kinds of its last three
issue slots. W counts every request and bubble as if it read the macro and
took a new entry, and leaves out the bank's own report, which can only lower
it. Every bubble is taken as used by a probe. A slot without a macro read (an
empty slot, a drain bubble, or a hit on the rule of one of the two hits just
before it) drains one buffered word, credited while W at the start of the
cycle is above the filled slots among the three before it.

Every pattern of up to N back-to-back descriptors over two banks A and B is
tried, each reference on a new rule or the hot rule of A or B, or on neither,
with every choice of bubble request in every cycle. Random runs follow:
traffic on one bank, on one slice, clustered on three banks, and uniform
mixes over 12 banks, which give the stall rates. The last run sends both
references of every descriptor to two banks of one slice and counts the pops
refused for the slice's reservations, held from the pop for seven cycles
plus the bank queue wait. The exit status is 1 when a request waits more than
4 cycles, the input queue holds more than 2 descriptors, V passes 3 or W
passes the entries.
"""


class Overflow(Exception):
    pass


EMPTY_BANK = (0, 0, ("-", "-", "-"), 0)


def place(demand, tail, kind, start):
    """W and the last three slots after one issue slot. Every request and
    bubble takes a place. A slot without a macro read (empty, a drain bubble,
    or a hit on the rule of one of the two hits before it) drains a buffered
    word, which is credited while W at the start of the cycle is above the
    filled slots among the three before it."""
    forwarded = kind == "z" and "z" in tail[1:]
    if kind in "-d" or forwarded:
        if start > sum(1 for other in tail if other not in "-d"):
            demand -= 1
    if kind not in "-d":
        demand += 1
    return demand, tail[1:] + (kind,)


def admitted(head, banks, settings):
    references, accepted = head
    fresh = accepted == 0
    names = [reference[0] for reference in references if reference is not None]
    for bank in names:
        level = banks[bank][0]
        if settings.rule is not None:
            if level > settings.rule:
                return False
        elif level > 2 and not (level == 3 and fresh and names.count(bank) == 1):
            return False
    for bank in set(names):
        if banks[bank][1] + names.count(bank) > settings.entries:
            return False
    return True


def step(state, offer, requests, settings, blocked=False):
    """One clk cycle. Returns the next state, the waits of the requests written
    into bank queues in this cycle, whether the head was refused, and whether
    desc_ready was held low by W.

    state: (queue, ready, banks, near, far, lengths)
      queue    descriptors held, each (references, accept time)
      ready    the desc_ready flop
      banks    dispatcher state of each bank: (V, W, last three slots, cooldown)
      near     entries written into the bank queues at the closing edge
      far      entries in the dispatch register
      lengths  bank queue lengths
    """
    queue, ready, banks, near, far, lengths = state
    head = queue[0] if queue else None
    admit = head is not None and not blocked and admitted(head, banks, settings)
    high = any(bank[1] > settings.high for bank in banks) if not settings.exact else False

    twice = None
    if head is not None and head[0][0] is not None and head[0][1] is not None \
            and head[0][0][0] == head[0][1][0]:
        twice = head[0][0][0]

    dispatched = []
    items = [[] for _ in banks]
    if admit:
        for reference in head[0]:
            if reference is not None:
                dispatched.append((reference[0], -head[1]))
                items[reference[0]].append(reference[1])
    for number, (level, demand, tail, cool) in enumerate(banks):
        room = demand <= settings.side_room
        if requests[number] and cool == 0 and level <= 2 and room \
                and not (level == 2 and number == twice):
            dispatched.append((number, None))
            items[number].append("b")

    next_banks = []
    for number, (level, demand, tail, cool) in enumerate(banks):
        sent = items[number]
        lowered = level - 1 if level else 0
        start = demand
        if not level and not sent:
            demand, tail = place(demand, tail, "-", start)
        for kind in sent:
            demand, tail = place(demand, tail, kind, start)
        if settings.drain is not None and start >= settings.drain and (level or sent) \
                and "b" not in sent and cool == 0 and lowered + len(sent) <= settings.drain_level:
            demand, tail = place(demand, tail, "d", start)
            sent = sent + ["d"]
        if "b" in sent or "d" in sent:
            cool = BUBBLE_SPACING - 1
        elif cool:
            cool -= 1
        level = lowered + len(sent)
        if settings.rule is None and level > DEPTH_LIMIT:
            raise Overflow("V reaches %d" % level)
        if demand > settings.entries:
            raise Overflow("W reaches %d" % demand)
        next_banks.append((level, demand, tail, cool))

    if settings.exact:
        high = any(bank[1] + len([kind for kind in sent if kind != "d"]) > settings.high
                   for bank, sent in zip(banks, items))
    held = len(queue)
    remaining = queue[1:] if admit else queue
    next_queue = [(references, accepted - 1) for references, accepted in remaining]
    refused = head is not None and not admit
    next_ready = not refused and not high and held - admit + ready < INPUT_QUEUE_LIMIT
    if ready and offer is not None:
        next_queue.append((offer, 0))
    if len(next_queue) > INPUT_QUEUE_LIMIT:
        raise Overflow("input queue holds %d descriptors" % len(next_queue))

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

    next_state = (tuple(next_queue), next_ready, tuple(next_banks), far, tuple(dispatched), next_lengths)
    return next_state, waits, refused, high


def initial_state(bank_count):
    zeros = (0,) * bank_count
    return ((), True, (EMPTY_BANK,) * bank_count, (), (), zeros)


def idle(state):
    queue, _, banks, near, far, lengths = state
    return not queue and not near and not far and not any(lengths) and all(bank[1] == 0 and bank[3] == 0 for bank in banks)


def request_choices(state, bank):
    level, demand, tail, cool = state[2][bank]
    if cool == 0 and level <= 2:
        return (False, True)
    return (False,)


def exhaustive(settings, length, bubbles):
    """Largest wait over every pattern of up to `length` descriptors and
    `bubbles` bubble requests on banks A and B."""
    references = [None] + [(bank, kind) for bank in (0, 1) for kind in ("n", "z")]
    kinds = [(first, second) for first in references for second in references]
    memo = {}

    def worst(state, left, spare):
        key = (state, left, spare)
        if key in memo:
            return memo[key]
        if left == 0 and idle(state):
            memo[key] = 0
            return 0
        best = -1
        offers = kinds if state[1] and left > 0 else [None]
        choices_a = request_choices(state, 0) if spare else (False,)
        choices_b = request_choices(state, 1) if spare else (False,)
        for offer in offers:
            for request_a in choices_a:
                for request_b in choices_b:
                    used = request_a + request_b
                    if used > spare:
                        continue
                    next_state, waits, _, _ = step(state, offer, (request_a, request_b), settings)
                    taken = 1 if offer is not None else 0
                    value = max([worst(next_state, left - taken, spare - used)] + waits)
                    best = max(best, value)
        memo[key] = best
        return best

    return worst(initial_state(2), length, bubbles), len(memo)


def random_run(settings, bank_count, cycles, seed, make_offer, request_rate, slice_limit=None):
    generator = random.Random(seed)
    state = initial_state(bank_count)
    largest = 0
    low = 0
    low_high = 0
    refusals = 0
    taken = 0
    reservations = [0] * 4
    releases = [[0] * 16 for _ in range(4)]
    slice_waits = 0
    for cycle in range(cycles):
        offer = make_offer(generator, cycle)
        requests = [generator.random() < request_rate for _ in range(bank_count)] \
            if request_rate > 0 else [False] * bank_count
        if not state[1]:
            low += 1
        elif offer is not None:
            taken += 1
        if slice_limit is not None:
            state, waits, refused, high, blocked = slice_step(state, offer, requests, settings,
                                                                  reservations, releases, slice_limit)
            slice_waits += blocked
        else:
            state, waits, refused, high = step(state, offer, requests, settings)
        refusals += refused
        low_high += high
        if waits:
            largest = max(largest, max(waits))
    return largest, low, low_high, refusals, taken, slice_waits


def slice_step(state, offer, requests, settings, reservations, releases, limit):
    """A step in which the head also needs a reservation of its slice for
    each reference, held from the pop until the completion leaves the slice
    (seven cycles plus the bank queue wait)."""
    queue = state[0]
    head = queue[0] if queue else None
    blocked = False
    if head is not None:
        wanted = {}
        for reference in head[0]:
            if reference is not None:
                number = reference[0] // SLICE_BANKS
                wanted[number] = wanted.get(number, 0) + 1
        blocked = any(reservations[number] + count > limit for number, count in wanted.items())
    next_state, waits, refused, high = step(state, offer, requests, settings, blocked)
    popped = head is not None and not refused
    for number in range(4):
        reservations[number] -= releases[number][0]
        releases[number] = releases[number][1:] + [0]
    if popped:
        lengths = state[5]
        for reference in head[0]:
            if reference is not None:
                number = reference[0] // SLICE_BANKS
                reservations[number] += 1
                delay = RESERVATION_CYCLES + lengths[reference[0]]
                releases[number][min(delay, 15) - 1] += 1
    return next_state, waits, refused, high, blocked


def uniform(bank_count, one_reference=0.0):
    def make(generator, cycle):
        references = []
        for lane in range(2):
            if lane == 1 and generator.random() < one_reference:
                references.append(None)
            else:
                references.append((generator.randrange(bank_count), "n"))
        return tuple(references)
    return make


def one_bank(generator, cycle):
    return tuple((0, generator.choice("nnz")) if generator.random() < 0.95 else None for _ in range(2))


def one_slice(generator, cycle):
    return tuple((generator.randrange(SLICE_BANKS), "n") for _ in range(2))


def clustered(generator, cycle):
    if generator.random() < 0.15:
        return None
    return tuple((generator.randrange(3), generator.choice("nz")) if generator.random() < 0.8 else None
                 for _ in range(2))


def alternating(generator, cycle):
    return ((0, "z"), (0, "z")) if cycle % 2 else ((0, "z"), None)


def two_banks_hot(generator, cycle):
    return ((0, "z"), (1, "z"))


class Settings:
    def __init__(self, entries, rule=None, drain=9, high=None, exact=True, drain_level=1):
        self.entries = entries
        self.rule = rule
        self.drain = drain
        self.high = entries - 4 if high is None else high
        self.exact = exact
        self.drain_level = drain_level
        self.side_room = entries - 7


def main():
    parser = argparse.ArgumentParser(usage=USAGE, add_help=True)
    parser.add_argument("--entries", type=int, default=16)
    parser.add_argument("--drain-from", type=int, default=9)
    parser.add_argument("--high", type=int, default=None)
    parser.add_argument("--rule", type=int, default=None)
    parser.add_argument("--slice-limit", type=int, default=12)
    parser.add_argument("--length", type=int, default=3)
    parser.add_argument("--bubbles", type=int, default=2)
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    settings = Settings(arguments.entries, arguments.rule, arguments.drain_from, arguments.high)

    depth_rule = "V <= 2, or V = 3 for a bank named once by a fresh descriptor"
    if arguments.rule is not None:
        depth_rule = "V <= %d" % arguments.rule
    print("rule: %s; W + references <= %d; desc_ready low while W + places > %d; "
          "drain bubbles from W = %d; %d write-buffer entries"
          % (depth_rule, settings.entries, settings.high, settings.drain, settings.entries))

    failed = False
    start = time.time()
    try:
        largest, states = exhaustive(settings, arguments.length, arguments.bubbles)
        print("exhaustive, %d descriptors and %d bubbles over two banks: largest wait %d cycles (%d states, %.0f s)"
              % (arguments.length, arguments.bubbles, largest, states, time.time() - start))
        if largest > WAIT_LIMIT:
            failed = True
    except Overflow as error:
        print("exhaustive: %s" % error)
        failed = True

    runs = [
        ("one bank, fresh and hot rules", 12, one_bank, 0.02, None, 10),
        ("one bank, hot rule on both lanes in turn", 12, alternating, 0.0, None, 10),
        ("one slice, fresh rules", 12, one_slice, 0.02, None, 10),
        ("clustered on 3 banks, idle cycles, bubbles", 3, clustered, 0.3, None, 10),
        ("uniform over 12 banks, two references", 12, uniform(12), 0.0, None, 1),
        ("uniform over 12 banks, two references, 1% bubble requests", 12, uniform(12), 0.01, None, 1),
        ("uniform over 12 banks, 80% two references", 12, uniform(12, 0.2), 0.0, None, 1),
        ("two banks of one slice, hot rules, slice reservations", 12, two_banks_hot, 0.0, arguments.slice_limit, 10),
    ]
    for label, bank_count, make, request_rate, slice_limit, divisor in runs:
        start = time.time()
        cycles = arguments.cycles // divisor
        try:
            wait, low, low_high, refusals, taken, slice_refusals = random_run(
                settings, bank_count, cycles, arguments.seed, make, request_rate, slice_limit)
        except Overflow as error:
            print("%s: %s" % (label, error))
            failed = True
            continue
        line = ("%s: %d cycles, largest wait %d, %d refused pops, desc_ready low in %d cycles "
                "(%d for W), %d accepted, %.1f low a million (%.0f s)"
                % (label, cycles, wait, refusals, low, low_high, taken, 1e6 * low / cycles, time.time() - start))
        if slice_limit is not None:
            line += ", %d refused for the slice limit of %d" % (slice_refusals, slice_limit)
            print(line)
            continue
        print(line)
        if wait > WAIT_LIMIT:
            failed = True

    if failed:
        print("FAIL: a request waits more than %d cycles or a limit is passed" % WAIT_LIMIT)
        return 1
    print("PASS: no request waits more than %d cycles" % WAIT_LIMIT)
    return 0


if __name__ == "__main__":
    sys.exit(main())
