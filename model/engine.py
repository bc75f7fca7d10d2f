from dataclasses import dataclass, field

from .memory import CONTROL_ADDRESS, SHIFT_BASE, TEMPLATE_BASE, WEIGHT_BASE, AhbError, Configuration
from .network import (BARREL, ENDCAP, STREAM_NODES, build_nodes, candidate_words, find_edges,
                      run_network, stub_quality)

PAIRING_WINDOW = 64
SLOT_CYCLES = 350
LATENCY_LIMIT = 400
RESET_MINIMUM = 17
RESET_CLEARANCE = 450
RESET_RECOVERY = 32
COUNTER_MASK = 0xFFFF


@dataclass
class StreamEvent:
    stubs: list
    first_cycle: int
    last_cycle: int


class StreamInput:
    def __init__(self):
        self.dropped_stubs = 0
        self.clear()

    def clear(self):
        self.resync = True
        self.open = False
        self.stubs = []
        self.first_cycle = None

    def take(self, valid, last, word, cycle):
        if not valid:
            return None

        if self.resync:
            if last:
                self.resync = False
            return None

        self.open = True
        if stub_quality(word) != 0:
            if len(self.stubs) < STREAM_NODES:
                self.stubs.append(word)
                if self.first_cycle is None:
                    self.first_cycle = cycle
            else:
                self.dropped_stubs += 1

        if not last:
            return None
        event = StreamEvent(self.stubs, self.first_cycle, cycle)
        self.open = False
        self.stubs = []
        self.first_cycle = None
        return event


@dataclass
class EngineEvent:
    number: int
    last_cycle: int
    barrel: StreamEvent
    endcap: StreamEvent
    templates: list
    at_risk: bool = False
    keys: list = field(default_factory=list)
    weight_sets: list = field(default_factory=list)


@dataclass
class EventResult:
    number: int
    last_cycle: int
    stream_lasts: tuple
    first_stub_cycle: int
    at_risk: bool
    nodes: list
    edges: list
    dropped_edges: int
    networks: list
    words: list
    alternative: list


@dataclass
class Counts:
    events: int = 0
    unpaired: int = 0
    stub_drops: int = 0
    edge_drops: int = 0

    def fields(self):
        return [value & COUNTER_MASK
                for value in (self.events, self.unpaired, self.stub_drops, self.edge_drops)]


@dataclass
class Outcome:
    results: list
    counts: Counts


class Engine:
    def __init__(self, allow_alternatives=False):
        self.allow_alternatives = allow_alternatives
        self.configuration = Configuration()
        self.events = []
        self.in_reset = False
        self.reset_end = None
        self.reset_core()

    def reset_core(self):
        self.configuration.clear_registers()
        self.streams = [StreamInput(), StreamInput()]
        self.pending = [None, None]
        self.event_number = 0
        self.unpaired = 0
        self.epoch_start = len(self.events)

    # stimulus

    def step(self, cycle, barrel, endcap, reset_level):
        if not reset_level:
            if not self.in_reset:
                self.reset_start = cycle
                self.mark_events_at_risk(cycle)
            self.in_reset = True
            self.reset_core()
            return

        if self.in_reset:
            assert cycle - self.reset_start >= RESET_MINIMUM, "core reset shorter than its minimum"
            self.in_reset = False
            self.reset_end = cycle

        if not self.configuration.enable:
            return

        closed = [self.streams[BARREL].take(*barrel, cycle),
                  self.streams[ENDCAP].take(*endcap, cycle)]
        self.pair(cycle, closed)
        self.expire(cycle)

    def mark_events_at_risk(self, cycle):
        # the engine may lose these in the reset, so the testbench lets them be missing
        for event in self.events[self.epoch_start:]:
            if cycle - event.last_cycle < RESET_CLEARANCE:
                event.at_risk = True

    def pair(self, cycle, closed):
        arrived = list(closed)

        # a new last pairs with the other stream's waiting one first
        for stream in (BARREL, ENDCAP):
            other = 1 - stream
            if arrived[stream] and self.pending[other]:
                self.start_event(cycle, stream, arrived[stream], self.pending[other])
                arrived[stream] = None
                self.pending[other] = None

        if arrived[BARREL] and arrived[ENDCAP]:
            self.start_event(cycle, BARREL, arrived[BARREL], arrived[ENDCAP])
            return

        # only then does it replace a waiting last on its own stream
        for stream in (BARREL, ENDCAP):
            if arrived[stream]:
                self.drop_pending(stream)
                self.pending[stream] = arrived[stream]

    def expire(self, cycle):
        for stream in (BARREL, ENDCAP):
            event = self.pending[stream]
            if event and cycle - event.last_cycle >= PAIRING_WINDOW:
                self.drop_pending(stream)

    def drop_pending(self, stream):
        if self.pending[stream]:
            self.pending[stream] = None
            self.unpaired += 1

    def disable(self):
        for stream in (BARREL, ENDCAP):
            if self.streams[stream].open:
                self.unpaired += 1
            self.streams[stream].clear()
            self.drop_pending(stream)

    def start_event(self, cycle, stream, arrived, partner):
        barrel, endcap = (arrived, partner) if stream == BARREL else (partner, arrived)
        event = EngineEvent(self.event_number, cycle, barrel, endcap,
                            self.configuration.templates())
        self.add_weight_set(event)
        self.events.append(event)
        self.event_number = (self.event_number + 1) % 256

    def add_weight_set(self, event):
        key = self.configuration.active_key()
        if key not in event.keys:
            event.keys.append(key)
            event.weight_sets.append(self.configuration.weights(key[0]))

    # register writes, placed before the stimulus of their cycle

    def events_in_window(self, cycle):
        return [event for event in self.events[self.epoch_start:]
                if event.last_cycle < cycle <= event.last_cycle + LATENCY_LIMIT]

    def check_write_placement(self, cycle):
        assert not self.in_reset, "AHB write at %d during a core reset" % cycle
        if self.reset_end is not None:
            assert cycle >= self.reset_end + RESET_RECOVERY, \
                "AHB write at %d too soon after reset" % cycle
        assert not any(stream.open for stream in self.streams), \
            "AHB write at %d inside a stream event" % cycle
        assert not any(self.pending), "AHB write at %d while a last waits for its partner" % cycle

    def ahb_write(self, cycle, address, data):
        window = self.events_in_window(cycle)
        if TEMPLATE_BASE <= address < WEIGHT_BASE and window:
            raise AhbError("template write at %d while events are in flight" % cycle)
        held_sets = {key[0] for event in window for key in event.keys}

        was_enabled = self.configuration.enable
        self.configuration.write(address, data, held_sets)
        if address == CONTROL_ADDRESS and was_enabled and not self.configuration.enable:
            self.disable()
        if address == CONTROL_ADDRESS and self.configuration.enable and not was_enabled:
            for stream in self.streams:
                stream.resync = True
        if address == CONTROL_ADDRESS or SHIFT_BASE <= address < TEMPLATE_BASE \
                or address >= WEIGHT_BASE:
            for event in window:
                self.add_weight_set(event)

    # whole case

    def run(self, writes, stimulus):
        writes_by_cycle = {}
        for cycle, address, data in writes:
            assert 0 <= cycle < len(stimulus)
            writes_by_cycle.setdefault(cycle, []).append((address, data))

        for cycle, (bv, bl, bdata, ev, el, edata, reset_level) in enumerate(stimulus):
            for address, data in writes_by_cycle.get(cycle, []):
                self.check_write_placement(cycle)
                self.ahb_write(cycle, address, data)
            self.step(cycle, (bv, bl, bdata), (ev, el, edata), reset_level)

        assert not self.in_reset, "case ends in reset"
        assert not any(stream.open for stream in self.streams), "case ends inside a stream event"
        assert not any(self.pending), "case ends with a last waiting for its partner"
        return self.outcome()

    def outcome(self):
        results = [self.compute(event) for event in self.events]
        counts = Counts()
        epoch = results[self.epoch_start:]
        counts.events = len(epoch)
        counts.unpaired = self.unpaired
        counts.stub_drops = sum(stream.dropped_stubs for stream in self.streams)
        counts.edge_drops = sum(result.dropped_edges for result in epoch)
        return Outcome(results, counts)

    def compute(self, event):
        nodes = build_nodes(event.barrel.stubs, event.endcap.stubs)
        edges, dropped = find_edges(nodes, event.templates)
        assert len(event.weight_sets) <= 2, "event %d sees more than two weight sets" % event.number
        if len(event.weight_sets) == 2:
            assert self.allow_alternatives, \
                "event %d at %d sees a weight change" % (event.number, event.last_cycle)
        networks = [run_network(nodes, edges, weights) for weights in event.weight_sets]
        words = [candidate_words(event.number, nodes, network) for network in networks]
        first_cycles = [stream.first_cycle for stream in (event.barrel, event.endcap)
                        if stream.first_cycle is not None]
        return EventResult(event.number, event.last_cycle,
                           (event.barrel.last_cycle, event.endcap.last_cycle),
                           min(first_cycles, default=None), event.at_risk, nodes, edges,
                           dropped, networks, words[0], words[-1])
