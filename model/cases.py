import random

from .engine import PAIRING_WINDOW, RESET_CLEARANCE, RESET_MINIMUM, SLOT_CYCLES
from .memory import (CONTROL_ADDRESS, control_value, shift_a_address, shift_b_address,
                     shift_registers, weight_set_writes)
from .network import BARREL, ENDCAP
from .stimulus import (Case, barrel_stub, endcap_stub, null_word, random_stub, random_tracks,
                       random_weights, sink_templates, track_stubs, track_templates)

FIRST_LAST = 200
RECOVERY = 40
SPREAD = (0, 4, 8, 12)
ONE_GROUP = (0, 1, 2, 3)

SHIFTS_A = dict(proj1=6, sum1=2, update1=6, proj2=5, sum2=2, update2=6, hidden=5, score=5, pt=3)
SHIFTS_B = dict(proj1=5, sum1=3, update1=7, proj2=6, sum2=1, update2=5, hidden=6, score=4, pt=4)


def slot(k, jitter=0):
    return FIRST_LAST + SLOT_CYCLES * k + jitter


def default_templates():
    return track_templates(random.Random(5), 0.4)


def default_weights():
    return random_weights(random.Random(7), SHIFTS_A)


def worst_templates():
    # every node feeds the layer-0 nodes of both streams and nothing else has edges
    return sink_templates(random.Random(9), sink_layers=(0, 8))


def new_case(name, seed, templates=None, weights=None, allow_alternatives=False,
             link_rules=False):
    case = Case(name, seed, allow_alternatives)
    case.link_rules = link_rules
    case.weights = weights or default_weights()
    case.load(0, templates or default_templates(), {0: case.weights})
    case.flush(0)
    return case


def rewrite_registers(case, cycle, weight_set=0):
    shift_a, shift_b = shift_registers(case.weights.shifts)
    case.write(cycle, shift_a_address(weight_set), shift_a)
    case.write(cycle, shift_b_address(weight_set), shift_b)
    case.enable(cycle, weight_set)


# crossings

def skewed_lasts(rng, later_last, limit):
    lasts = [later_last, later_last]
    lasts[rng.randrange(2)] -= rng.randint(0, limit)
    return lasts


def place(case, stream, last_cycle, stubs, span, **options):
    first = max(case.latest(stream) + 1, last_cycle - span)
    case.stream_event(stream, last_cycle, stubs, first=first, **options)


def dense_crossing(case, later_last, tracks=2, span=120, skew=40):
    rng = case.rng
    track_list = random_tracks(rng, tracks)
    lasts = skewed_lasts(rng, later_last, skew)
    for stream in (BARREL, ENDCAP):
        place(case, stream, lasts[stream], track_stubs(rng, stream, 8, track_list), span)


def mixed_stubs(rng, stream, count, track_list):
    stubs = []
    for _ in range(count):
        if rng.random() < 0.85:
            stubs += track_stubs(rng, stream, 1, track_list)
        else:
            stubs.append(random_stub(rng))
    return stubs


def random_crossing(case, later_last, counts, span=None, skew=PAIRING_WINDOW):
    rng = case.rng
    track_list = random_tracks(rng, rng.randint(1, 2))
    lasts = skewed_lasts(rng, later_last, skew)
    for stream in (BARREL, ENDCAP):
        stubs = mixed_stubs(rng, stream, counts[stream], track_list)
        place(case, stream, lasts[stream], stubs, span or rng.randint(20, 250),
              nulls=rng.choice((0, 0, 0, 1, 2)))


def worst_stubs(rng, destinations):
    # the destinations are the only layer-0 nodes, so each takes an in-edge from all 15 others
    barrel = []
    endcap = []
    for node in range(8):
        layer = 0 if node in destinations else rng.randrange(1, 8)
        barrel.append(barrel_stub(rng, layer, rng.randrange(3300), rng.randrange(500)))
    for node in range(8, 16):
        layer = 0 if node in destinations else rng.randrange(1, 8)
        endcap.append(endcap_stub(rng, layer, rng.randrange(48, 3300), rng.randrange(380, 1000)))
    return barrel, endcap


def worst_crossing(case, later_last, destinations=SPREAD):
    # all 16 stubs in the last 8 cycles, both lasts in one cycle
    barrel, endcap = worst_stubs(case.rng, destinations)
    case.stream_event(BARREL, later_last, barrel, null_last=False)
    case.stream_event(ENDCAP, later_last, endcap, null_last=False)


def normal_crossing(case, later_last):
    rng = case.rng
    random_crossing(case, later_last, (rng.randint(3, 6), rng.randint(3, 6)), span=150)


# sustained workload

def workload():
    case = new_case("workload", 101, templates=worst_templates(), link_rules=True)

    # every event is the worst event, so the schedule is the same for each and consecutive
    # outputs are exactly one interval apart while the engine keeps up
    for k in range(30):
        worst_crossing(case, slot(k))

    case.expect = dict(events=30, unpaired=0, stubs=0, edges=0)
    case.worst_events = {k: SPREAD for k in range(30)}
    case.fixed_spacing = SLOT_CYCLES
    return case


# latency

def latency_worst():
    case = new_case("latency_worst", 201, templates=worst_templates(), link_rules=True)
    for k in range(3):
        normal_crossing(case, slot(2 * k))
        worst_crossing(case, slot(2 * k + 1))
    case.expect = dict(events=6, unpaired=0, stubs=0, edges=0)
    case.worst_events = {1: SPREAD, 3: SPREAD, 5: SPREAD}
    return case


def latency_one_group():
    case = new_case("latency_one_group", 204, templates=worst_templates(), link_rules=True)
    for k in range(2):
        normal_crossing(case, slot(2 * k))
        worst_crossing(case, slot(2 * k + 1, PAIRING_WINDOW * k), ONE_GROUP)
    case.expect = dict(events=4, unpaired=0, stubs=0, edges=0)
    case.worst_events = {1: ONE_GROUP, 3: ONE_GROUP}
    return case


def latency_spacing():
    case = new_case("latency_spacing", 202, templates=worst_templates(), link_rules=True)

    # late and early lasts in turn, so every second spacing is 350 - 64 cycles
    for k in range(6):
        worst_crossing(case, slot(k, PAIRING_WINDOW if k % 2 == 0 else 0))
    for k in range(6, 10):
        normal_crossing(case, slot(k, PAIRING_WINDOW if k % 2 == 0 else 0))

    case.expect = dict(events=10, unpaired=0, stubs=0, edges=0)
    case.worst_events = {k: SPREAD for k in range(6)}
    case.shortest_spacing = SLOT_CYCLES - PAIRING_WINDOW
    return case


def latency_late3():
    case = new_case("latency_late3", 203, templates=worst_templates(), link_rules=True)
    normal_crossing(case, slot(0))

    # the last stub of each late event in the last cycle of its slot
    for k in range(1, 4):
        worst_crossing(case, slot(k, PAIRING_WINDOW))

    normal_crossing(case, slot(4))
    case.expect = dict(events=5, unpaired=0, stubs=0, edges=0)
    case.worst_events = {1: SPREAD, 2: SPREAD, 3: SPREAD}
    return case


# random traffic

def random_a():
    case = new_case("random_a", 301, link_rules=True)
    rng = case.rng
    kinds = ["empty", "empty", "single", "few", "few", "many", "many", "many"] + ["random"] * 12
    rng.shuffle(kinds)
    for k, kind in enumerate(kinds):
        if kind == "empty":
            counts = (0, 0)
        elif kind == "single":
            counts = rng.choice(((1, 0), (0, 1)))
        elif kind == "few":
            counts = rng.choice(((1, 1), (2, 0), (0, 2)))
        elif kind == "many":
            counts = (rng.randint(9, 12), rng.randint(0, 12))
            if rng.random() < 0.5:
                counts = counts[::-1]
        else:
            counts = (rng.randint(0, 12), rng.randint(0, 12))
        random_crossing(case, slot(k, rng.randint(0, PAIRING_WINDOW)), counts)
    case.expect = dict(events=len(kinds), unpaired=0)
    return case


def random_b():
    weights = random_weights(random.Random(13), SHIFTS_A)
    case = new_case("random_b", 302, templates=track_templates(random.Random(11), 0.55),
                    weights=weights, link_rules=True)
    rng = case.rng
    for k in range(12):
        later_last = slot(k, rng.randint(0, PAIRING_WINDOW))
        if k % 3 == 2:
            random_crossing(case, later_last, (rng.randint(0, 12), rng.randint(0, 12)))
        else:
            dense_crossing(case, later_last, tracks=1, span=rng.randint(16, 200), skew=PAIRING_WINDOW)
    case.expect = dict(events=12, unpaired=0)
    return case


def saturation_weights(seed):
    # output 0 of the layer 1 projection follows the stub quality only (P = 100 h3 / 16), and
    # the layer 1 update reads only the sums, so node 0 alone carries the saturated sum on
    weights = random_weights(random.Random(seed), SHIFTS_A)
    weights.shifts.update(proj1=4, sum1=4, update1=6)
    rng = random.Random(seed + 1)
    weights.projection[0] = [[0, 0, 0, 100, 0, 0, 0, 0]]
    for _ in range(7):
        weights.projection[0].append([rng.randint(-12, 12) for _ in range(8)])
    weights.update[0] = []
    for _ in range(8):
        sums = [rng.choice((-1, 1)) * 60] + [rng.randint(-6, 6) for _ in range(7)]
        weights.update[0].append([0] * 8 + sums + [0])
    return weights


def saturation_stubs(rng, destination_quality, first_quality, second_quality):
    # node 0 is the only layer-0 node, sources 1 to 11 push its sum past the limit and 12 to 15
    # pull it back, so sources 11 and 12 meet in one gather cycle
    def stub(make, layer, quality):
        return make(rng, layer, rng.randrange(48, 3300), rng.randrange(400, 480), quality=quality)

    barrel = [stub(barrel_stub, 0, destination_quality)]
    barrel += [stub(barrel_stub, rng.randrange(1, 8), first_quality) for _ in range(7)]
    endcap = [stub(endcap_stub, rng.randrange(8), first_quality) for _ in range(4)]
    endcap += [stub(endcap_stub, rng.randrange(8), second_quality) for _ in range(4)]
    return barrel, endcap


def saturation(seed=421):
    case = new_case("saturation", seed, templates=sink_templates(random.Random(9)),
                    weights=saturation_weights(seed), link_rules=True)
    rng = case.rng
    plan = (None, (3, 7, 1), (5, 1, 7), None, (3, 7, 1), (5, 1, 7))
    for k, qualities in enumerate(plan):
        if qualities is None:
            normal_crossing(case, slot(k))
            continue
        barrel, endcap = saturation_stubs(rng, *qualities)
        place(case, BARREL, slot(k), barrel, 60, null_last=False)
        place(case, ENDCAP, slot(k, -rng.randint(0, 30)), endcap, 60, null_last=False)
    case.expect = dict(events=6, unpaired=0, stubs=0, edges=0)
    case.saturation_events = {1: 2047, 2: -2048, 4: 2047, 5: -2048}
    return case


# pairing

def pairing_missing_last():
    case = new_case("pairing_missing_last", 501)
    rng = case.rng

    def stubs(stream, count, tracks=None):
        return track_stubs(rng, stream, count, tracks or random_tracks(rng, 1))

    dense_crossing(case, slot(0))
    dense_crossing(case, slot(1))

    # barrel of crossing 2 loses its last, so it runs on into crossing 3
    place(case, BARREL, slot(2, -20), stubs(BARREL, 4), 100, null_last=False, last=False)
    place(case, ENDCAP, slot(2), stubs(ENDCAP, 6), 100)
    tracks = random_tracks(rng, 2)
    place(case, BARREL, slot(3), stubs(BARREL, 6, tracks), 100)
    place(case, ENDCAP, slot(3, -10), stubs(ENDCAP, 7, tracks), 100)

    # the same on the endcap stream
    place(case, BARREL, slot(4), stubs(BARREL, 5), 100)
    place(case, ENDCAP, slot(4, -30), stubs(ENDCAP, 5), 100, null_last=False, last=False)
    tracks = random_tracks(rng, 2)
    place(case, BARREL, slot(5, -40), stubs(BARREL, 8, tracks), 100)
    place(case, ENDCAP, slot(5), stubs(ENDCAP, 5, tracks), 100)

    dense_crossing(case, slot(6))

    # a second barrel last inside the window drops the first
    place(case, BARREL, slot(7, -40), stubs(BARREL, 3), 100)
    place(case, BARREL, slot(7, -20), stubs(BARREL, 2), 19)
    place(case, ENDCAP, slot(7), stubs(ENDCAP, 5), 100)

    # the same on the endcap
    place(case, ENDCAP, slot(8, -60), stubs(ENDCAP, 4), 100)
    place(case, ENDCAP, slot(8, -30), stubs(ENDCAP, 3), 29)
    place(case, BARREL, slot(8), stubs(BARREL, 6), 100)

    # a barrel last meets a waiting endcap last and a new one in the same cycle: it pairs with
    # the waiting one, and the new endcap event is dropped at the end of its window
    place(case, ENDCAP, slot(9, -30), stubs(ENDCAP, 2), 100)
    place(case, ENDCAP, slot(9), stubs(ENDCAP, 4), 29)
    place(case, BARREL, slot(9), stubs(BARREL, 4), 100)

    dense_crossing(case, slot(10))
    case.expect = dict(events=9, unpaired=2 + 3, stubs=2 + 2)
    case.pairs = {2: (slot(3), slot(3, -10)), 3: (slot(5, -40), slot(5)),
                  5: (slot(7, -20), slot(7)), 6: (slot(8), slot(8, -30)),
                  7: (slot(9), slot(9, -30))}
    return case


def pairing_skew():
    case = new_case("pairing_skew", 502)
    rng = case.rng

    # barrel ends 60 cycles ahead and its next event starts before the endcap's last
    for k in range(5):
        tracks = random_tracks(rng, 2)
        barrel_last = slot(k, -60)
        first = slot(k - 1, -50) if k else barrel_last - 100
        case.stream_event(BARREL, barrel_last, track_stubs(rng, BARREL, 8, tracks), first=first)
        place(case, ENDCAP, slot(k), track_stubs(rng, ENDCAP, 8, tracks), 300)

    # endcap 64 cycles ahead pairs, 65 cycles does not
    place(case, ENDCAP, slot(5, -64), track_stubs(rng, ENDCAP, 6, random_tracks(rng, 1)), 200)
    place(case, BARREL, slot(5), track_stubs(rng, BARREL, 6, random_tracks(rng, 1)), 100)
    place(case, BARREL, slot(6, -65), track_stubs(rng, BARREL, 6, random_tracks(rng, 1)), 100)
    place(case, ENDCAP, slot(6), track_stubs(rng, ENDCAP, 6, random_tracks(rng, 1)), 100)

    # endcap ahead by 60 with the next endcap event starting before the barrel's last
    tracks = random_tracks(rng, 2)
    case.stream_event(ENDCAP, slot(7, -60), track_stubs(rng, ENDCAP, 8, tracks),
                      first=slot(7, -250))
    place(case, BARREL, slot(7), track_stubs(rng, BARREL, 8, tracks), 200)
    tracks = random_tracks(rng, 2)
    case.stream_event(ENDCAP, slot(8), track_stubs(rng, ENDCAP, 8, tracks), first=slot(7, -50))
    place(case, BARREL, slot(8), track_stubs(rng, BARREL, 8, tracks), 100)

    case.expect = dict(events=8, unpaired=2, stubs=0)
    return case


def pairing_reset_neighbour():
    case = new_case("pairing_reset_neighbour", 503)
    rng = case.rng
    for k in range(3):
        dense_crossing(case, slot(k))

    # barrel of crossing 3 ends inside the reset, its endcap after it
    start = slot(2) + RESET_CLEARANCE + 50
    case.reset(start)
    end = start + RESET_MINIMUM
    tracks = random_tracks(rng, 2)
    case.stream_event(BARREL, start + 5, track_stubs(rng, BARREL, 8, tracks), first=start - 40)
    case.stream_event(ENDCAP, end + 50, track_stubs(rng, ENDCAP, 8, tracks), first=end + 3)
    rewrite_registers(case, end + RECOVERY)

    # barrel 4 is dropped by the resynchronization, endcap 4 at the end of its window
    later_last = end + 50 + SLOT_CYCLES
    for k in range(3):
        dense_crossing(case, later_last + SLOT_CYCLES * k)

    case.expect = dict(events=2, unpaired=1, stubs=0)
    case.expected_total = 5
    return case


def pairing_idle_after_reset():
    case = new_case("pairing_idle_after_reset", 504)
    rng = case.rng
    for k in range(2):
        dense_crossing(case, slot(k))

    start = slot(1) + RESET_CLEARANCE + 50
    case.reset(start)
    end = start + RESET_MINIMUM
    tracks = random_tracks(rng, 2)
    place(case, BARREL, start - 1, track_stubs(rng, BARREL, 5, tracks), 30, null_last=False,
          last=False)
    place(case, ENDCAP, start - 1, track_stubs(rng, ENDCAP, 4, tracks), 20, null_last=False,
          last=False)

    # both streams finish crossing 2 after the reset with idle cycles inside
    write = end + RECOVERY
    rewrite_registers(case, write)
    barrel, endcap = track_stubs(rng, BARREL, 3, tracks), track_stubs(rng, ENDCAP, 4, tracks)
    case.stream_event(BARREL, write + 6, barrel, cycles=[write + 2, write + 4, write + 6],
                      null_last=False)
    case.stream_event(ENDCAP, write + 9, endcap,
                      cycles=[write + 3, write + 5, write + 6, write + 8, write + 9],
                      null_last=True)

    for k in range(3):
        dense_crossing(case, write + 9 + SLOT_CYCLES * (k + 1))

    case.expect = dict(events=3, unpaired=0, stubs=0)
    case.expected_total = 5
    return case


def pairing_early_next():
    case = new_case("pairing_early_next", 505, link_rules=True)
    rng = case.rng
    sent = [0, 0]

    def close(stream, last_cycle, stub_last, tracks, count):
        # ends the stream's event with a null word or a stub word with last; stubs sent right
        # after the stream's previous last belong to this event
        assert not (stub_last and sent[stream] >= 8)
        if sent[stream]:
            word = track_stubs(rng, stream, 1, tracks)[0] if stub_last else null_word(rng)
            case.send(stream, last_cycle, word, last=True)
        else:
            place(case, stream, last_cycle, track_stubs(rng, stream, count, tracks), 200,
                  null_last=not stub_last)
        sent[stream] = 0

    def crossing(k, early, skew, stub_last, next_count):
        # the early stream's last waits skew cycles for the other's, while the early stream's
        # next event sends next_count kept stubs in the cycles right after it
        tracks = random_tracks(rng, 2)
        close(early, slot(k, -skew), stub_last, tracks, rng.randint(3, 7))
        close(1 - early, slot(k), sent[1 - early] < 8 and rng.random() < 0.5, tracks,
              rng.randint(3, 8))
        words = track_stubs(rng, early, next_count, random_tracks(rng, 2))
        for offset, word in enumerate(words):
            case.send(early, slot(k, -skew) + 1 + offset, word)
        sent[early] = next_count

    # each kind alone: barrel or endcap early, waiting on a null word or a stub word with last,
    # then a crossing that closes the early stream's next event
    k = 0
    for early, skew, stub_last in ((BARREL, 64, False), (BARREL, 40, True), (ENDCAP, 64, False),
                                   (ENDCAP, 30, True)):
        crossing(k, early, skew, stub_last, 8)
        crossing(k + 1, early, rng.randint(0, 20), False, 0)
        k += 2

    # a run at the 350-cycle spacing, barrel early and then endcap early, the waiting last
    # alternating between a null word and a stub word (seven stubs sent after the previous
    # last then, so the stub word with last is the eighth)
    for step in range(6):
        early = BARREL if step < 3 else ENDCAP
        next_same = step not in (2, 5)
        next_count = 7 if next_same and step % 2 == 0 else 8
        crossing(k, early, rng.randint(20, 64), step % 2 == 1, next_count)
        k += 1
    crossing(k, ENDCAP, 30, False, 0)

    case.expect = dict(events=k + 1, unpaired=0, stubs=0)
    return case

# weight set switch

def ahb_set_switch():
    case = new_case("ahb_set_switch", 601, allow_alternatives=True, link_rules=True)
    weights_b = random_weights(random.Random(17), SHIFTS_B, magnitude=30)

    # event 5 comes late and event 6 early, so event 6 waits for the working copy and can start
    # compute on either side of the switch
    for k in range(10):
        dense_crossing(case, slot(k, PAIRING_WINDOW if k == 5 else 0), span=150)

    # set 1 loads in the gaps after events 0 to 4 while set 0 is in use
    writes = weight_set_writes(weights_b, 1)
    chunk = (len(writes) + 4) // 5
    for k in range(5):
        for address, data in writes[chunk * k:chunk * (k + 1)]:
            case.write(slot(k, 20), address, data)

    case.write(slot(6, 1), CONTROL_ADDRESS, control_value(1, 1))
    case.expect = dict(events=10, unpaired=0, stubs=0)
    case.alternative_events = [5, 6]
    case.new_set_events = [7, 8, 9]
    case.new_shifts = weights_b.shifts
    return case


# core resets

def resets_core():
    case = new_case("resets_core", 701)
    rng = case.rng
    for k in range(3):
        dense_crossing(case, slot(k))
    later_last = slot(2)

    def recover(write):
        rewrite_registers(case, write)
        case.flush(write)
        return write

    # both streams in mid-event while event 2 is still in compute, their lasts after the reset
    start = later_last + 200
    tracks = random_tracks(rng, 2)
    barrel_cycles = case.spread_cycles(5, start - 50, start - 1)
    endcap_cycles = case.spread_cycles(6, start - 40, start - 1)
    case.stream_event(BARREL, later_last + 300, track_stubs(rng, BARREL, 5, tracks),
                      cycles=barrel_cycles + [later_last + 300], null_last=True)
    case.stream_event(ENDCAP, later_last + 296, track_stubs(rng, ENDCAP, 6, tracks),
                      cycles=endcap_cycles + [later_last + 296], null_last=True)
    case.reset(start)
    recover(later_last + 340)
    for k in range(3):
        dense_crossing(case, later_last + 300 + SLOT_CYCLES * (k + 1))
    later_last += 300 + SLOT_CYCLES * 3

    # barrel only, finishing after the reset but before the registers are rewritten
    start = later_last + RESET_CLEARANCE + 20
    end = start + RESET_MINIMUM
    case.stream_event(BARREL, start - 1, track_stubs(rng, BARREL, 4, tracks), first=start - 25,
                      null_last=False, last=False)
    case.stream_event(BARREL, end + 13, track_stubs(rng, BARREL, 3, tracks), first=end + 3)
    case.reset(start)
    write = recover(end + RECOVERY)
    for k in range(2):
        dense_crossing(case, write + 150 + SLOT_CYCLES * k)
    later_last = write + 150 + SLOT_CYCLES

    # endcap only, its last inside the reset
    start = later_last + RESET_CLEARANCE + 30
    case.stream_event(ENDCAP, start + 4, track_stubs(rng, ENDCAP, 6, tracks), first=start - 60)
    case.reset(start)
    write = recover(start + RESET_MINIMUM + RECOVERY)
    for k in range(3):
        dense_crossing(case, write + 100 + SLOT_CYCLES * k)

    case.expect = dict(events=3, unpaired=0, stubs=0)
    case.expected_total = 11
    case.at_risk = 1
    return case


CASES = (workload, latency_worst, latency_one_group, latency_spacing, latency_late3, random_a,
         random_b, saturation, pairing_missing_last, pairing_skew, pairing_reset_neighbour,
         pairing_idle_after_reset, pairing_early_next, ahb_set_switch, resets_core)
