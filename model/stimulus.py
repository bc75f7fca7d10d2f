import random

from .engine import RESET_MINIMUM
from .memory import CONTROL_ADDRESS, control_value, template_writes, weight_set_writes
from .network import BARREL, ENDCAP, Template, WeightSet, stub_word

TAIL_CYCLES = 100
OPEN = Template(-4096, 4095, -1024, 1023)


class Case:
    def __init__(self, name, seed, allow_alternatives=False):
        self.name = name
        self.rng = random.Random(seed)
        self.allow_alternatives = allow_alternatives
        self.words = [{}, {}]
        self.resets = []
        self.writes = []

        # what the generator checks the model against
        self.weights = None
        self.expect = {}
        self.expected_total = None
        self.worst_events = {}
        self.saturation_events = {}
        self.alternative_events = []
        self.new_set_events = []
        self.new_shifts = None
        self.pairs = {}
        self.at_risk = 0
        self.link_rules = False
        self.shortest_spacing = None
        self.fixed_spacing = None

    def send(self, stream, cycle, word, last=False):
        assert cycle >= 0 and cycle not in self.words[stream], (self.name, stream, cycle)
        self.words[stream][cycle] = (int(last), word)

    def write(self, cycle, address, data):
        self.writes.append((cycle, address, data))

    def ordered_writes(self):
        return sorted(self.writes, key=lambda write: write[0])

    def reset(self, start, length=RESET_MINIMUM):
        self.resets.append((start, length))

    def end(self):
        cycles = [cycle for words in self.words for cycle in words]
        cycles += [start + length for start, length in self.resets]
        cycles += [cycle for cycle, _, _ in self.writes]
        return max(cycles) + TAIL_CYCLES

    def stimulus(self):
        in_reset = set()
        for start, length in self.resets:
            in_reset.update(range(start, start + length))
        lines = []
        for cycle in range(self.end()):
            line = []
            for stream in (BARREL, ENDCAP):
                if cycle in self.words[stream]:
                    last, word = self.words[stream][cycle]
                    line += [1, last, word]
                else:
                    line += [0, 0, 0]
            line.append(0 if cycle in in_reset else 1)
            lines.append(tuple(line))
        return lines

    # register loads

    def load(self, cycle, templates, weight_sets, weight_set=0):
        for address, data in template_writes(templates):
            self.write(cycle, address, data)
        for index, weights in weight_sets.items():
            self.load_weights(cycle, weights, index)
        self.enable(cycle, weight_set)

    def load_weights(self, cycle, weights, weight_set):
        for address, data in weight_set_writes(weights, weight_set):
            self.write(cycle, address, data)

    def enable(self, cycle, weight_set=0):
        self.write(cycle, CONTROL_ADDRESS, control_value(1, weight_set))

    # stream events

    def flush(self, cycle, streams=(BARREL, ENDCAP)):
        for stream in streams:
            self.send(stream, cycle, 0, last=True)

    def stream_event(self, stream, last_cycle, stubs, first=None, cycles=None, null_last=None,
                     nulls=0, last=True):
        rng = self.rng
        if null_last is None:
            null_last = not stubs or rng.random() < 0.3
        words = list(stubs)
        for _ in range(nulls):
            words.insert(rng.randrange(len(words) + 1), null_word(rng))
        if null_last:
            words.append(null_word(rng) if stubs else 0)

        if cycles is not None:
            assert len(cycles) == len(words) and cycles[-1] == last_cycle
        elif first is None:
            cycles = list(range(last_cycle - len(words) + 1, last_cycle + 1))
        else:
            cycles = self.spread_cycles(len(words), first, last_cycle)
        for position, (cycle, word) in enumerate(zip(cycles, words)):
            self.send(stream, cycle, word, last=last and position == len(words) - 1)

    def spread_cycles(self, count, first, last_cycle):
        assert last_cycle - first + 1 >= count, (self.name, count, first, last_cycle)
        cycles = sorted(self.rng.sample(range(first, last_cycle), count - 1))
        return cycles + [last_cycle]

    def latest(self, stream):
        return max(self.words[stream], default=-1)


def null_word(rng):
    return rng.randrange(1 << 29) << 3


# stub geometry

def barrel_stub(rng, layer, phi, eta, bend=None, quality=None):
    phi = max(0, min(phi, 96 * 31 + 255))
    chamber = min(phi // 96, 31)
    local_phi = (phi - 96 * chamber) * 8 + rng.randrange(8)
    local_eta = max(0, min(127, (eta - 16 * layer) // 3))
    return stub_word(layer, chamber, local_phi, local_eta,
                     rng.randrange(-4, 4) if bend is None else bend,
                     rng.randrange(1, 8) if quality is None else quality)


def endcap_stub(rng, layer, phi, eta, bend=None, quality=None):
    phi = max(48, min(phi, 96 * 31 + 255 + 48))
    chamber = min((phi - 48) // 96, 31)
    local_phi = (phi - 48 - 96 * chamber) * 8 + rng.randrange(8)
    local_eta = max(0, min(127, (1000 - 16 * layer - eta) // 4))
    return stub_word(layer, chamber, local_phi, local_eta,
                     rng.randrange(-4, 4) if bend is None else bend,
                     rng.randrange(1, 8) if quality is None else quality)


def stream_stub(rng, stream, layer, phi, eta, **fields):
    if stream == BARREL:
        return barrel_stub(rng, layer, phi, eta, **fields)
    return endcap_stub(rng, layer, phi, eta, **fields)


def random_stub(rng):
    return stub_word(rng.randrange(8), rng.randrange(32), rng.randrange(2048),
                     rng.randrange(128), rng.randrange(-4, 4), rng.randrange(1, 8))


def track_stubs(rng, stream, count, tracks):
    stubs = []
    for _ in range(count):
        phi, barrel_eta, endcap_eta = rng.choice(tracks)
        eta = barrel_eta if stream == BARREL else endcap_eta
        stubs.append(stream_stub(rng, stream, rng.randrange(8),
                                 phi + rng.randrange(-48, 49), eta + rng.randrange(-40, 41)))
    return stubs


def random_tracks(rng, count):
    return [(rng.randrange(100, 3100), rng.randrange(60, 440), rng.randrange(440, 940))
            for _ in range(count)]


# templates

def closed_template(rng):
    low = rng.randrange(-2000, 2000)
    high = low - rng.randrange(1, 200)
    if rng.random() < 0.5:
        return Template(low, high, -1024, 1023)
    return Template(-4096, 4095, low, high)


def track_templates(rng, density):
    templates = []
    for a in range(16):
        for b in range(16):
            if rng.random() >= density:
                templates.append(closed_template(rng))
                continue
            dphi = rng.randrange(40, 140)
            deta = rng.randrange(30, 110)
            offset = 0
            if a // 8 != b // 8:
                offset = 480 if b >= 8 else -480
            centre = offset + rng.randrange(-20, 21)
            templates.append(Template(-dphi + rng.randrange(-10, 11), dphi,
                                      centre - deta, centre + deta))
    return templates


def sink_templates(rng, sink_layers=(0,)):
    # every layer feeds the sink layers and nothing else has edges
    templates = []
    for a in range(16):
        for b in range(16):
            templates.append(OPEN if b in sink_layers else closed_template(rng))
    return templates


# weights

def random_matrix(rng, rows, columns, low, high):
    return [[rng.randint(low, high) for _ in range(columns)] for _ in range(rows)]


def random_weights(rng, shifts, magnitude=40):
    projection = [random_matrix(rng, 8, 8, -magnitude, magnitude) for _ in range(2)]
    update = [random_matrix(rng, 8, 17, -magnitude, magnitude) for _ in range(2)]
    hidden = random_matrix(rng, 8, 8, -magnitude, magnitude)
    score_row = [rng.randint(-magnitude, magnitude) for _ in range(8)]
    pt_row = [rng.randint(-magnitude // 4, magnitude) for _ in range(8)]
    head = [(score_row, pt_row), (score_row, pt_row)]
    return WeightSet(projection, update, hidden, head, dict(shifts))
