#!/usr/bin/env python3
import argparse
import copy
import random
import sys
import time

WAIT_LIMIT = 4
INPUT_QUEUE_LIMIT = 2
BANK_QUEUE_LIMIT = 8
DEPTH_LIMIT = 3
BUBBLE_SPACING = 2
SIDE_SPACING = 7
BUBBLE_PATIENCE = 16
BUBBLE_BOUND = 32
ACCESSES_WAITING = 2
SLICE_BANKS = 3
SLICE_COUNT = 4

# cycles from a request's compare to the load of its event into the output
# register when nothing holds it, and to the return of its slice place
LOAD_AFTER_COMPARE = 5
FREE_AFTER_COMPARE = 6
FREE_AFTER_LOAD = 2
# cycles from an event's entry into the model's lane, which the model makes
# at issue, three cycles ahead of the compare, to the first pop decision that
# can see it in a count kept by the merger (completion register, merger input
# register, count, dispatcher flag)
EVENT_SEEN = 7

sys.setrecursionlimit(20000)

USAGE = """admission_model.py [--entries N] [--drain-from N] [--high N] [--rule N]
                          [--previous-rule] [--hold] [--no-event-lane]
                          [--events P] [--slice-limit N] [--place-stop N]
                          [--no-place-stop] [--pass-rule MODE]
                          [--compare-order] [--length N] [--bubbles N]
                          [--lane-length N] [--lane-gaps N] [--cycles N]
                          [--seed N] [--only TEXT] [--event-gap N]
                          [--free-release] [--one-cycle-requests]

  --entries N      write-buffer entries of a bank (default 16)
  --drain-from N   drain bubbles while W is N or more (default 9)
  --high N         desc_ready falls while W plus the cycle's places is above N
                   (default entries - 4); --high 16 leaves no early stop and
                   must fail
  --rule N         admit a descriptor while V <= N for every bank that it
                   names, in place of the rule of the specification; --rule 3
                   breaks the waiting budget and must fail
  --previous-rule  the rule and the event queue before the event lane was
                   counted: no hold of a slice, no stop on places and the
                   event queue in compare order; must fail
  --hold           hold a slice after a pop that leaves a request two cycles
                   in its bank queue, refusing a pair on two of its banks in
                   the next cycle
  --no-event-lane  count only the waits in the input queue and the bank
                   queues, as the model did before the event lane
  --events P       chance that a request raises an event in the random runs
                   (default 0.25); with --compare-order or --no-place-stop the
                   run on one slice with fresh rules and slice places fails
                   with some seeds at 0.25 and with every seed from 0.5 on
  --slice-limit N  outstanding requests and events of a slice in the runs
                   with slice places (default 16); --slice-limit 12 fails the
                   run on one slice with fresh rules with every seed
  --place-stop N   desc_ready falls while a slice's places after the cycle
                   exceed the slice limit less N (default 4, at which an
                   accepted descriptor is never refused for places)
  --no-place-stop  no stop on a slice's places
  --pass-rule MODE refuse a reference to a bank at V <= 1 while another bank
                   of its slice is at V = 3, so that it cannot compare ahead
                   of that bank's last request; MODE "always", or "events"
                   for only while the merger counts an event place held on
                   the slice, seen EVENT_SEEN cycles after the compare
  --compare-order  the slice's event queue sends its events in the order in
                   which they compared, in place of its oldest hit event
                   first and an inactivity event only when it holds no hit
                   event
  --length N       descriptors in each exhaustive pattern on two banks
                   (default 3)
  --bubbles N      bubble requests in each exhaustive pattern (default 2)
  --lane-length N  descriptors after each backlog in the exhaustive patterns
                   on one slice (default 2)
  --lane-gaps N    idle cycles among them (default 2)
  --cycles N       cycles of each uniform run, a tenth of it for the others
                   (default 1000000)
  --seed N         seed of the random runs (default 1)
  --only TEXT      only the searches and runs whose label holds TEXT
  --event-gap N    count an event's wait only when the output loaded nothing
                   in the N cycles before it (default 1); 2 is the count of
                   the bound with t_prev + 2
  --free-release   the merger retires any run of descriptors without events
                   at once, in place of the head, the next descriptor and
                   the skip target
  --one-cycle-requests
                   a bubble request lasts one cycle and is dropped when it is
                   not granted, with no spacing of seven cycles and no late
                   stop, as the dispatcher was before the late rule

The model follows the input queue, desc_ready, the dispatcher, the bank
queues, the slices' event lanes and the merger's release cycle by cycle. Each
bank has V, W and the kinds of its last three issue slots. W counts every
request and bubble as if it read the macro and took a new entry, and leaves
out the bank's own report, which can only lower it. Every bubble is taken as
used by a probe, and a bubble granted while no probe event is in flight
raises one, which goes on the event lane behind the hit events of its
cycle. A bubble request stays up from its arrival until its grant, and falls
two cycles after the bubble issues, unless a second access waits. It is
counted in every cycle in which it is seen without a grant, outside the seven
cycles after a grant to its bank, and once counted for 16 cycles it is late
and holds desc_ready low, a cycle later, until it falls. A slot without a
macro read (an empty slot, a drain bubble, or a hit on the rule of one of the
two hits just before it) drains one buffered word, credited while W at the
start of the cycle is above the filled slots among the three before it.

Banks 3s to 3s+2 form slice s. A slice's event lane takes the events of one
compare cycle oldest first and sends one a cycle, its oldest hit event
first, or in arrival order with --compare-order. Every bank queue entry takes an issue
slot, drain bubbles included. The merger loads one event a cycle into the
output register in descriptor order, lane 0 first, once both completions of
the descriptor and those before it have come. It sends from the head
descriptor, or from the next one once the head retires without events in the
cycle, and when the next one retires every following descriptor that was
complete without events a cycle before retires with it. In the runs with
slice places, a request holds a place of its slice from its pop until its
completion reaches the dispatcher, or its event is loaded.

The wait of a request is its cycles in the input queue and in the bank
queue. The wait of an event is its load edge minus its acceptance minus 8,
counted only when the output loaded nothing in the cycle before it, since
the interface lets an event follow an earlier one at the next edge. The
counted wait of a bubble request runs from its arrival, or from the end of
the spacing after the grant before it, to its grant.

Every pattern of up to N back-to-back descriptors over two banks A and B of
one slice is tried, each reference on a new rule or the hot rule of A or B,
or on neither, with a bubble request arriving at either bank in any cycle
(in every cycle in which it can be granted with --one-cycle-requests). A second
search starts from 0 to 3 descriptors with both references on bank A, the
last of them with events on no lane, on lane 1 or on both, and tries every
pattern of N descriptors and up to two idle cycles over the three banks of
the slice, each reference on a new rule of one bank or on none, with an
event or without. Random runs follow: traffic on one bank, on one slice,
clustered on three banks, and uniform mixes over 12 banks, which give the
stall rates. The exit status is 1 when a request or an event waits more than
4 cycles in a run or search, a bubble request more than 32 counted cycles,
the input queue holds more than 2 descriptors, V passes 3 or W passes the
entries.
"""


class Overflow(Exception):
    pass


EMPTY_BANK = (0, 0, ("-", "-", "-"), 0)
# accesses waiting, cycles left with the request seen after its last grant,
# cycles left of the spacing after a grant, counted cycles, late, counted
# cycles of the oldest access
EMPTY_ASKING = (0, 0, 0, 0, False, 0)
EMPTY_LANE = ((), ((),) * SLICE_COUNT, (), -3, (0,) * SLICE_COUNT, (), (0,) * SLICE_COUNT)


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


def slice_of(bank):
    return bank // SLICE_BANKS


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


def set_lane(entries, age, lane, update):
    """Entries with the lane of descriptor `age` changed by `update`."""
    changed = []
    for entry in entries:
        if entry[0] == age:
            lanes = list(entry[2:])
            lanes[lane] = update(lanes[lane])
            entry = entry[:2] + tuple(lanes)
        changed.append(entry)
    return tuple(changed)


def finished(entry, lag):
    """All completions of a descriptor have been in the merger's input
    registers for `lag` cycles. A descriptor without requests is complete two
    cycles after its pop."""
    slots = entry[2:]
    if all(slot is None for slot in slots):
        return entry[0] <= -2 - lag
    return all(slot is None or (slot[0] is not None and slot[0] <= -lag) for slot in slots)


def pending_events(entry):
    return [number for number, slot in enumerate(entry[2:]) if slot is not None and slot[1] and not slot[3]]


def send_event(entries, index):
    """Load the first pending event of entry `index` when it has reached the
    merger. Returns its wait and slice, or None."""
    entry = entries[index]
    number = pending_events(entry)[0]
    slot = entry[2 + number]
    if slot[2] is None or slot[2] > 0:
        return None
    slots = list(entry[2:])
    slots[number] = slot[:3] + (True, slot[4])
    entries[index] = entry[:2] + tuple(slots)
    return (-entry[1] - 8, slot[4])


def step(state, offer, requests, settings, blocked=False):
    """One clk cycle. Returns the next state, the waits of the requests written
    into bank queues in this cycle, the waits of the events loaded in it,
    whether the head was refused, whether desc_ready was held low by W, and
    whether the head was refused for a slice's places.

    state: (queue, ready, banks, near, far, lengths, lane, hold)
      queue    descriptors held, each (references, accept time)
      ready    the desc_ready flop
      banks    dispatcher state of each bank: (V, W, last three slots, cooldown)
      near     entries written into the bank queues at the closing edge
      far      entries in the dispatch register
      lengths  bank queue lengths
      lane     event lanes and merger: (arrivals, lane queues, descriptors in
               the merger, last load, slice places, place returns and event
               notices, event places seen), every time counted from this
               cycle and ages by pop cycle
      hold     (the head was refused on arrival, slices whose split pairs
               are refused in this cycle)
    """
    queue, ready, banks, near, far, lengths, lane, (chance, guards), (asking, stop) = state
    arrivals, lanes, entries, last_load, outstanding, returns, event_places = lane
    head = queue[0] if queue else None
    if settings.late_bubbles:
        asking = [list(ask) for ask in asking]
        for number, ask in enumerate(asking):
            if requests[number] and ask[0] < ACCESSES_WAITING:
                ask[0] += 1

    crowded = False
    if head is not None and settings.slice_limit is not None:
        wanted = [0] * SLICE_COUNT
        for reference in head[0]:
            if reference is not None:
                wanted[slice_of(reference[0])] += 1
        crowded = any(outstanding[number] + wanted[number] > settings.slice_limit
                      for number in range(SLICE_COUNT) if wanted[number])
    guarded = False
    if head is not None and settings.hold and head[0][0] is not None and head[0][1] is not None:
        first, second = head[0][0][0], head[0][1][0]
        guarded = first != second and slice_of(first) == slice_of(second) and guards[slice_of(first)]
    if head is not None and settings.pass_rule is not None:
        for reference in head[0]:
            if reference is None or banks[reference[0]][0] > 1:
                continue
            number = slice_of(reference[0])
            first_bank = SLICE_BANKS * number
            if settings.pass_rule == "events" and not event_places[number]:
                continue
            if any(bank[0] == 3 for bank in banks[first_bank:first_bank + SLICE_BANKS]):
                guarded = True
    admit = head is not None and not blocked and not crowded and not guarded and admitted(head, banks, settings)
    high = any(bank[1] > settings.high for bank in banks) if not settings.exact else False

    twice = None
    if head is not None and head[0][0] is not None and head[0][1] is not None \
            and head[0][0][0] == head[0][1][0]:
        twice = head[0][0][0]

    dispatched = []
    items = [[] for _ in banks]
    outstanding = list(outstanding)
    if admit:
        for number, reference in enumerate(head[0]):
            if reference is not None:
                dispatched.append((reference[0], -head[1], number, reference[2]))
                items[reference[0]].append(reference[1])
                outstanding[slice_of(reference[0])] += 1
        if settings.event_lane:
            slots = tuple(None if reference is None else (None, reference[2], None, False, slice_of(reference[0]))
                          for reference in head[0])
            entries = entries + ((0, head[1] - 1) + slots,)
    # the wheel sends its next probe only once the last one has left its
    # event, if any, so at most one probe event is in flight
    probing = any(item[4] == "p" for item in arrivals) \
        or any(item[2] == "p" for queue_items in lanes for item in queue_items) \
        or any(item[1] is None and item[3] for item in near + far)
    granted = [False] * len(banks)
    bubble_waits = []
    for number, (level, demand, tail, cool) in enumerate(banks):
        room = demand <= settings.side_room
        if settings.late_bubbles:
            asked = asking[number][0] > 0 and asking[number][2] == 0
        else:
            asked = requests[number]
        if asked and cool == 0 and level <= 2 and room \
                and not (level == 2 and number == twice):
            probe = settings.probe_events and not probing
            probing = probing or probe
            dispatched.append((number, None, "b", probe))
            items[number].append("b")
            granted[number] = True
            if not settings.late_bubbles:
                bubble_waits.append(0)

    # late bubble requests: a request seen for 16 counted cycles without a
    # grant, outside the spacing after a grant, stops desc_ready through a
    # register until the request falls
    late = False
    if settings.late_bubbles:
        for number, ask in enumerate(asking):
            waiting, lowering, spacing, counted, overdue, oldest = ask
            seen = waiting > 0 or lowering > 0
            counting = seen and not granted[number] and spacing == 0
            overdue = seen and (overdue or (counting and counted == BUBBLE_PATIENCE - 1))
            late = late or overdue
            if not seen:
                counted = 0
            elif counting and counted < BUBBLE_PATIENCE - 1:
                counted += 1
            if granted[number]:
                bubble_waits.append(oldest)
                waiting -= 1
                lowering = SIDE_SPACING
                spacing = SIDE_SPACING
                oldest = 0
            else:
                if counting and waiting:
                    oldest += 1
                lowering = max(lowering - 1, 0)
                spacing = max(spacing - 1, 0)
            asking[number] = [waiting, lowering, spacing, counted, overdue, oldest]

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
            dispatched.append((number, None, None, False))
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
    next_ready = not refused and not high and not stop and held - admit + ready < INPUT_QUEUE_LIMIT
    if ready and offer is not None:
        next_queue.append((offer, 0))
    if len(next_queue) > INPUT_QUEUE_LIMIT:
        raise Overflow("input queue holds %d descriptors" % len(next_queue))

    # bank queue writes, two cycles after the pop
    waits = []
    event_waits = []
    returns = list(returns)
    if near:
        lengths = list(lengths)
        arrivals = list(arrivals)
        for bank, skid, number, event in near:
            wait = lengths[bank]
            if skid is not None:
                waits.append(skid + wait)
                if settings.event_lane:
                    entries = set_lane(entries, -2, number,
                                       lambda slot: (wait + LOAD_AFTER_COMPARE,) + slot[1:])
                    if event:
                        arrivals.append((wait, slice_of(bank), -2, number, "e"))
                    else:
                        returns.append((wait + FREE_AFTER_COMPARE, slice_of(bank), 0))
            elif event and settings.event_lane:
                arrivals.append((wait, slice_of(bank), -2, 0, "p"))
            if skid is None and number == "b" and settings.late_bubbles:
                # the bank takes its access when the bubble issues, and the
                # request falls at the dispatcher two cycles after that
                asking[bank][1] = wait + 2
            lengths[bank] += 1
        arrivals = tuple(arrivals)
    next_lengths = lengths
    if any(lengths):
        next_lengths = tuple([length and length - 1 for length in lengths])
    if near and max(next_lengths) > BANK_QUEUE_LIMIT:
        raise Overflow("bank queue holds %d entries" % max(next_lengths))

    if settings.event_lane:
        # event lanes: a compare cycle's events oldest first, probe events last
        if arrivals:
            lanes = list(lanes)
            arriving = [arrival for arrival in arrivals if arrival[0] == 0]
            for _, number, age, lane_number, kind in sorted(arriving, key=lambda item: (item[4] == "p", item[2], item[3])):
                lanes[number] = lanes[number] + ((age, lane_number, kind),)
                if kind == "e":
                    returns.append((EVENT_SEEN, number, 2))
            arrivals = tuple(arrival for arrival in arrivals if arrival[0] != 0)
        if any(lanes):
            lanes = list(lanes)
            for number in range(SLICE_COUNT):
                if lanes[number]:
                    chosen = 0
                    hits = [index for index, item in enumerate(lanes[number]) if item[2] == "e"]
                    if settings.oldest_first and hits:
                        chosen = min(hits, key=lambda index: lanes[number][index][:2])
                    age, lane_number, kind = lanes[number][chosen]
                    lanes[number] = lanes[number][:chosen] + lanes[number][chosen + 1:]
                    if kind == "e":
                        entries = set_lane(entries, age, lane_number,
                                           lambda slot: slot[:2] + (LOAD_AFTER_COMPARE,) + slot[3:])

        # merger release in descriptor order, one event load a cycle
        if settings.free_release:
            loaded = False
            while entries:
                age, accepted = entries[0][:2]
                slots = entries[0][2:]
                if any(slot is not None and (slot[0] is None or slot[0] > 0) for slot in slots):
                    break
                blocked_here = False
                slots = list(slots)
                for number, slot in enumerate(slots):
                    if slot is None or slot[3] or not slot[1]:
                        continue
                    if loaded or slot[2] is None or slot[2] > 0:
                        blocked_here = True
                        break
                    if last_load < -settings.event_gap:
                        event_waits.append(-accepted - 8)
                    loaded = True
                    last_load = 0
                    slots[number] = slot[:3] + (True, slot[4])
                    returns.append((FREE_AFTER_LOAD, slot[4], 1))
                if blocked_here:
                    entries = (entries[0][:2] + tuple(slots),) + entries[1:]
                    break
                entries = entries[1:]
        elif entries:
            entries = list(entries)
            head_clear = not pending_events(entries[0])
            head_gone = False
            sent = False
            if finished(entries[0], 0):
                if head_clear:
                    head_gone = True
                else:
                    sent = send_event(entries, 0)
                    head_gone = sent and not pending_events(entries[0])
            next_gone = False
            if head_gone and len(entries) > 1 and finished(entries[1], 0):
                if not pending_events(entries[1]):
                    next_gone = True
                elif not sent:
                    sent = send_event(entries, 1)
                    next_gone = sent and not pending_events(entries[1])
            if sent:
                if last_load < -settings.event_gap:
                    event_waits.append(sent[0])
                last_load = 0
                returns.append((FREE_AFTER_LOAD, sent[1], 1))
            if next_gone:
                # the skip target passes over the entries that were complete
                # without events a cycle before
                following = 2
                while following < len(entries) and finished(entries[following], 1) \
                        and not pending_events(entries[following]):
                    following += 1
                entries = entries[following:]
            elif head_gone:
                entries = entries[1:]
            entries = tuple(entries)

        # one cycle on
        arrivals = tuple((item[0] - 1, item[1], item[2] - 1) + item[3:] for item in arrivals)
        lanes = tuple(tuple((item[0] - 1,) + item[1:] for item in queue_items) for queue_items in lanes)
        shifted = []
        for entry in entries:
            slots = tuple(None if slot is None else
                          (None if slot[0] is None else slot[0] - 1, slot[1],
                           None if slot[2] is None else slot[2] - 1, slot[3], slot[4])
                          for slot in entry[2:])
            shifted.append((entry[0] - 1, entry[1] - 1) + slots)
        entries = tuple(shifted)
        last_load = max(last_load - 1, -settings.event_gap - 1)
    # place returns, and the merger's count of places held by events: a
    # completion with an event adds one, and the return of its place takes it
    next_returns = []
    event_places = list(event_places)
    for item in returns:
        offset = item[0] - 1
        if offset > 0:
            next_returns.append((offset,) + item[1:])
        elif item[2] == 2:
            event_places[item[1]] += 1
        else:
            outstanding[item[1]] -= 1
            event_places[item[1]] -= item[2]
    lane = (arrivals, lanes, entries, last_load, tuple(outstanding), tuple(next_returns), tuple(event_places))
    if settings.slice_limit is not None and settings.place_stop is not None \
            and max(outstanding) > settings.slice_limit - settings.place_stop:
        next_ready = False

    dispatched = tuple((bank, skid, number, event) for bank, skid, number, event in dispatched)
    # a fresh head that is refused stays the head with one cycle of waiting
    next_chance = refused and head[1] == 0
    # Lane 1 of a held head that has waited two cycles and names one bank twice
    # at V = 2, and lane 0 of a fresh head at V = 3 with lane 1 on another bank
    # of the slice, wait two cycles in the bank queue with no room left on the
    # event lane. Either pop holds back the next descriptor on two other banks
    # of that slice.
    next_guards = [False] * SLICE_COUNT
    if admit and twice is not None and banks[twice][0] == 2 and head[1] != 0 and not chance:
        next_guards[slice_of(twice)] = True
    if admit and head[0][0] is not None and head[0][1] is not None:
        first, second = head[0][0][0], head[0][1][0]
        if first != second and slice_of(first) == slice_of(second) \
                and (banks[first][0] == 3 or banks[second][0] == 3):
            next_guards[slice_of(first)] = True
    if settings.late_bubbles:
        asking = tuple(tuple(ask) for ask in asking)
    next_state = (tuple(next_queue), next_ready, tuple(next_banks), far, dispatched, next_lengths, lane,
                  (next_chance, tuple(next_guards)), (asking, late))
    return next_state, waits, event_waits, refused, high, crowded, stop, bubble_waits


def initial_state(bank_count):
    zeros = (0,) * bank_count
    return ((), True, (EMPTY_BANK,) * bank_count, (), (), zeros, EMPTY_LANE, (False, (False,) * SLICE_COUNT),
            ((EMPTY_ASKING,) * bank_count, False))


def idle(state):
    queue, _, banks, near, far, lengths, lane, _, (asking, stop) = state
    arrivals, lanes, entries, _, outstanding, _, _ = lane
    return not queue and not near and not far and not any(lengths) \
        and all(bank[1] == 0 and bank[3] == 0 for bank in banks) \
        and not arrivals and not any(lanes) and not entries \
        and all(ask == EMPTY_ASKING for ask in asking) and not stop


def request_choices(state, bank, settings):
    if settings.late_bubbles:
        if state[8][0][bank][0] < ACCESSES_WAITING:
            return (False, True)
        return (False,)
    level, demand, tail, cool = state[2][bank]
    if cool == 0 and level <= 2:
        return (False, True)
    return (False,)


def exhaustive(settings, length, bubbles, bank_count=2, kinds="nz", events=(False,), gaps=0, prefixes=((),)):
    """Largest wait, and largest counted wait of a bubble request, over every
    pattern of up to `length` descriptors, `gaps` idle cycles and `bubbles`
    bubble requests on the first `bank_count` banks of slice 0, after each of
    the `prefixes`, descriptors sent back to back from an idle engine."""
    references = [None] + [(bank, kind, event) for bank in range(bank_count)
                           for kind in kinds for event in events]
    offers_all = [(first, second) for first in references for second in references]
    memo = {}

    def worst(state, left, spare, pause):
        key = (state, left, spare, pause)
        if key in memo:
            return memo[key]
        if left == 0 and idle(state):
            memo[key] = (0, 0)
            return (0, 0)
        best = (-1, 0)
        offers = [None]
        if state[1] and left > 0:
            offers = offers_all + ([None] if pause else [])
        choices = [request_choices(state, bank, settings) if spare else (False,) for bank in range(bank_count)]
        for offer in offers:
            for requests in product(choices):
                used = sum(requests)
                if used > spare:
                    continue
                next_state, waits, event_waits, _, _, _, _, bubble_waits = step(state, offer, requests, settings)
                taken = 1 if offer is not None else 0
                idle_offer = 1 if offer is None and state[1] and left > 0 else 0
                wait, bubble_wait = worst(next_state, left - taken, spare - used, pause - idle_offer)
                best = (max([best[0], wait] + waits + event_waits), max([best[1], bubble_wait] + bubble_waits))
        memo[key] = best
        return best

    largest = 0
    largest_bubble = 0
    for prefix in prefixes:
        state = initial_state(bank_count)
        waiting = list(prefix)
        while waiting:
            offer = waiting[0]
            if state[1]:
                waiting.pop(0)
            state, waits, event_waits, _, _, _, _, _ = step(state, offer, (False,) * bank_count, settings)
            largest = max([largest] + waits + event_waits)
        wait, bubble_wait = worst(state, length, bubbles, gaps)
        largest = max(largest, wait)
        largest_bubble = max(largest_bubble, bubble_wait)
    return largest, largest_bubble, len(memo)


def product(choices):
    if not choices:
        return [()]
    rest = product(choices[1:])
    return [(first,) + tail for first in choices[0] for tail in rest]


def random_run(settings, bank_count, cycles, seed, make_offer, request_rate, slice_limit=None):
    generator = random.Random(seed)
    state = initial_state(bank_count)
    largest = 0
    largest_event = 0
    low = 0
    low_high = 0
    refusals = 0
    taken = 0
    slice_waits = 0
    late_low = 0
    grants = 0
    largest_bubble = 0
    largest_merger = 0
    if slice_limit is not None:
        settings = copy.copy(settings)
        settings.slice_limit = slice_limit
    for cycle in range(cycles):
        offer = make_offer(generator, cycle)
        if offer is not None:
            offer = tuple(None if reference is None else reference + (generator.random() < settings.events,)
                          for reference in offer)
        requests = [generator.random() < request_rate for _ in range(bank_count)] \
            if request_rate > 0 else [False] * bank_count
        if not state[1]:
            low += 1
        elif offer is not None:
            taken += 1
        state, waits, event_waits, refused, high, crowded, stopped, bubble_waits = step(state, offer, requests, settings)
        slice_waits += crowded
        refusals += refused
        low_high += high
        late_low += stopped
        grants += len(bubble_waits)
        largest_merger = max(largest_merger, len(state[6][2]))
        if waits:
            largest = max(largest, max(waits))
        if event_waits:
            largest_event = max(largest_event, max(event_waits))
        if bubble_waits:
            largest_bubble = max(largest_bubble, max(bubble_waits))
    return dict(wait=largest, event_wait=largest_event, low=low, low_high=low_high, refusals=refusals,
                taken=taken, slice_refusals=slice_waits, late_low=late_low, grants=grants,
                bubble_wait=largest_bubble, merger=largest_merger)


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


def backlog_bursts(generator, cycle):
    """Runs of descriptors with both references on one bank of a slice, then
    descriptors on the slice's other banks, as in the bench's event_lane run."""
    phase = cycle % 12
    bank = (cycle // 12) % SLICE_BANKS
    others = [number for number in range(SLICE_BANKS) if number != bank]
    if phase < 4:
        return ((bank, "n"), (bank, "n"))
    if phase < 4 + generator.randrange(1, 4):
        return tuple((others[lane], "n") for lane in range(2))
    return None if generator.random() < 0.5 else ((generator.randrange(SLICE_BANKS), "n"), None)


class Settings:
    def __init__(self, entries, rule=None, drain=9, high=None, exact=True, drain_level=1,
                 previous=False, event_lane=True, events=0.25):
        self.entries = entries
        self.rule = rule
        self.drain = drain
        self.high = entries - 4 if high is None else high
        self.exact = exact
        self.drain_level = drain_level
        self.side_room = entries - 7
        self.previous = previous
        self.hold = False
        self.place_stop = None if previous else 4
        self.pass_rule = None
        self.oldest_first = not previous
        self.event_lane = event_lane
        self.events = events
        self.slice_limit = None
        self.probe_events = event_lane
        self.event_gap = 1
        self.free_release = False
        self.late_bubbles = True


def main():
    parser = argparse.ArgumentParser(usage=USAGE, add_help=True)
    parser.add_argument("--entries", type=int, default=16)
    parser.add_argument("--drain-from", type=int, default=9)
    parser.add_argument("--high", type=int, default=None)
    parser.add_argument("--rule", type=int, default=None)
    parser.add_argument("--previous-rule", action="store_true")
    parser.add_argument("--hold", action="store_true")
    parser.add_argument("--place-stop", type=int, default=None)
    parser.add_argument("--no-place-stop", action="store_true")
    parser.add_argument("--pass-rule", choices=("always", "events"), default=None)
    parser.add_argument("--compare-order", action="store_true")
    parser.add_argument("--no-event-lane", action="store_true")
    parser.add_argument("--events", type=float, default=0.25)
    parser.add_argument("--slice-limit", type=int, default=16)
    parser.add_argument("--length", type=int, default=3)
    parser.add_argument("--bubbles", type=int, default=2)
    parser.add_argument("--lane-length", type=int, default=2)
    parser.add_argument("--lane-gaps", type=int, default=2)
    parser.add_argument("--cycles", type=int, default=1000000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default=None)
    parser.add_argument("--event-gap", type=int, default=1)
    parser.add_argument("--free-release", action="store_true")
    parser.add_argument("--one-cycle-requests", action="store_true")
    arguments = parser.parse_args()
    settings = Settings(arguments.entries, arguments.rule, arguments.drain_from, arguments.high,
                        previous=arguments.previous_rule, event_lane=not arguments.no_event_lane,
                        events=arguments.events)
    settings.hold = arguments.hold
    if arguments.place_stop is not None:
        settings.place_stop = arguments.place_stop
    if arguments.no_place_stop:
        settings.place_stop = None
    settings.pass_rule = arguments.pass_rule
    settings.oldest_first = settings.oldest_first and not arguments.compare_order
    settings.event_gap = arguments.event_gap
    settings.free_release = arguments.free_release
    settings.late_bubbles = not arguments.one_cycle_requests

    depth_rule = "V <= 2, or V = 3 for a bank named once by a fresh descriptor"
    if settings.hold:
        depth_rule += "; a pair on two banks of a slice refused in the cycle after a pop that left no " \
                      "room on its event lane"
    if settings.pass_rule is not None:
        depth_rule += "; a reference to a bank at V <= 1 refused while its slice has a bank at V = 3"
        if settings.pass_rule == "events":
            depth_rule += " and holds an event place"
    if arguments.rule is not None:
        depth_rule = "V <= %d" % arguments.rule
    print("rule: %s; W + references <= %d; desc_ready low while W + places > %d; "
          "drain bubbles from W = %d; %d write-buffer entries"
          % (depth_rule, settings.entries, settings.high, settings.drain, settings.entries))
    if settings.place_stop is not None:
        print("desc_ready low while a slice's places after the cycle are above %d"
              % (arguments.slice_limit - settings.place_stop))
    if settings.oldest_first:
        print("slice event queue sends its oldest hit event first")
    else:
        print("slice event queue sends in compare order")
    if settings.event_lane:
        print("event lane counted; events on %.0f%% of random requests; an event's wait counted when the "
              "output loaded nothing in the %d cycles before it" % (100 * settings.events, settings.event_gap))
        if settings.free_release:
            print("merger retires any run of descriptors without events at once")
        else:
            print("merger sends from the head and the next descriptor and skips descriptors complete "
                  "without events a cycle before")
    else:
        print("event lane not counted")
    if settings.late_bubbles:
        print("bubble requests held until granted, %d cycles of spacing after a grant; a request counted "
              "for %d cycles without a grant stops desc_ready" % (SIDE_SPACING, BUBBLE_PATIENCE))
    else:
        print("bubble requests last one cycle and are dropped when not granted")

    failed = False
    searches = [
        ("exhaustive, %d descriptors and %d bubbles over two banks" % (arguments.length, arguments.bubbles),
         dict(length=arguments.length, bubbles=arguments.bubbles)),
    ]
    if settings.event_lane:
        # backlogs on bank A, the last descriptor with events on none, lane 1 or both lanes
        quiet = ((0, "n", False), (0, "n", False))
        prefixes = [()]
        for count in range(1, 4):
            for last in (quiet, ((0, "n", False), (0, "n", True)), ((0, "n", True), (0, "n", True))):
                prefixes.append((quiet,) * (count - 1) + (last,))
        searches.append(("exhaustive, 0 to 3 descriptors on bank A, then %d descriptors and %d idle cycles "
                         "over the slice's three banks, events" % (arguments.lane_length, arguments.lane_gaps),
                         dict(length=arguments.lane_length, bubbles=0, bank_count=3, kinds="n",
                              events=(False, True), gaps=arguments.lane_gaps, prefixes=prefixes)))
    for label, options in searches:
        if arguments.only is not None and arguments.only not in label:
            continue
        start = time.time()
        try:
            largest, bubble_wait, states = exhaustive(settings, **options)
            print("%s: largest wait %d cycles, of a bubble request %d counted cycles (%d states, %.0f s)"
                  % (label, largest, bubble_wait, states, time.time() - start))
            if largest > WAIT_LIMIT or bubble_wait > BUBBLE_BOUND:
                failed = True
        except Overflow as error:
            print("%s: %s" % (label, error))
            failed = True
        sys.stdout.flush()

    runs = [
        ("one bank, fresh and hot rules", 12, one_bank, 0.02, None, 10),
        ("one bank, hot rule on both lanes in turn", 12, alternating, 0.0, None, 10),
        ("one slice, fresh rules", 12, one_slice, 0.02, None, 10),
        ("one slice, bank backlogs then the other banks", 12, backlog_bursts, 0.0, None, 10),
        ("clustered on 3 banks, idle cycles, bubbles", 3, clustered, 0.3, None, 10),
        ("uniform over 12 banks, two references", 12, uniform(12), 0.0, None, 1),
        ("uniform over 12 banks, two references, 1% bubble requests", 12, uniform(12), 0.01, None, 1),
        ("uniform over 12 banks, 80% two references", 12, uniform(12, 0.2), 0.0, None, 1),
    ]
    if settings.event_lane:
        runs.append(("two banks of one slice, hot rules, slice places", 12, two_banks_hot, 0.0,
                     arguments.slice_limit, 10))
        runs.append(("one slice, fresh rules, slice places", 12, one_slice, 0.02,
                     arguments.slice_limit, 10))
    for label, bank_count, make, request_rate, slice_limit, divisor in runs:
        if arguments.only is not None and arguments.only not in label:
            continue
        start = time.time()
        cycles = arguments.cycles // divisor
        try:
            run = random_run(settings, bank_count, cycles, arguments.seed, make, request_rate, slice_limit)
        except Overflow as error:
            print("%s: %s" % (label, error))
            failed = True
            continue
        line = ("%s: %d cycles, largest wait %d, of an event %d, %d refused pops, desc_ready low in %d cycles "
                "(%d for W, %d for late bubbles), %d accepted, %.1f low a million, %d refused for the slice "
                "limit, %d bubbles granted, largest counted wait of a bubble request %d, at most %d "
                "descriptors in the merger (%.0f s)"
                % (label, cycles, run["wait"], run["event_wait"], run["refusals"], run["low"], run["low_high"],
                   run["late_low"], run["taken"], 1e6 * run["low"] / cycles, run["slice_refusals"],
                   run["grants"], run["bubble_wait"], run["merger"], time.time() - start))
        print(line)
        sys.stdout.flush()
        if max(run["wait"], run["event_wait"]) > WAIT_LIMIT or run["bubble_wait"] > BUBBLE_BOUND:
            failed = True

    if failed:
        print("FAIL: a request or an event waits more than %d cycles, a bubble request more than %d counted "
              "cycles, or a limit is passed" % (WAIT_LIMIT, BUBBLE_BOUND))
        return 1
    print("PASS: no request or event waits more than %d cycles, and no bubble request more than %d counted "
          "cycles" % (WAIT_LIMIT, BUBBLE_BOUND))
    return 0


if __name__ == "__main__":
    sys.exit(main())
