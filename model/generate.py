import argparse
import shutil
from pathlib import Path

from .cases import CASES
from .engine import PAIRING_WINDOW, SLOT_CYCLES, Engine
from .memory import check_template_fold
from .network import (EDGE_LIMIT, FEATURES, NODES, candidate_words, requantize, run_network,
                      sat12)

CASE_FILES = ("ahb.hex", "stim.hex", "expect.hex", "counts.hex")
DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


# files

def write_case(folder, case, stimulus, outcome):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "ahb.hex", "w") as handle:
        for cycle, address, data in case.ordered_writes():
            handle.write("%08x %04x %08x\n" % (cycle, address, data))
    with open(folder / "stim.hex", "w") as handle:
        for line in stimulus:
            handle.write("%x %x %08x %x %x %08x %x\n" % line)
    with open(folder / "expect.hex", "w") as handle:
        for result in outcome.results:
            fields = ["%02x" % result.number, "%08x" % result.last_cycle]
            fields += ["%016x" % word for word in result.words + result.alternative]
            handle.write(" ".join(fields) + "\n")
    with open(folder / "counts.hex", "w") as handle:
        handle.write(" ".join("%04x" % value for value in outcome.counts.fields()) + "\n")


def remove_stale(output, names):
    if not output.is_dir():
        return
    for folder in output.iterdir():
        if folder.is_dir() and folder.name not in names and (folder / "stim.hex").exists():
            shutil.rmtree(folder)


# checks on each case

def check_edges(result):
    assert len(result.edges) <= EDGE_LIMIT
    assert result.dropped_edges == 0 or len(result.edges) == EDGE_LIMIT
    last_source = {}
    for source, destination in result.edges:
        assert result.nodes[source] and result.nodes[destination] and source != destination
        assert last_source.get(destination, -1) < source, "in-edges out of source order"
        last_source[destination] = source


def check_counts(case, outcome):
    counts = outcome.counts
    found = dict(events=counts.events, unpaired=counts.unpaired, stubs=counts.stub_drops,
                 edges=counts.edge_drops)
    for name, value in case.expect.items():
        assert found[name] == value, "%s: %s is %d, expected %d" % (case.name, name, found[name], value)
    total = counts.events if case.expected_total is None else case.expected_total
    assert len(outcome.results) == total, "%s: %d events" % (case.name, len(outcome.results))
    for result in outcome.results:
        check_edges(result)


def check_link_rules(case, outcome):
    lasts = [result.last_cycle for result in outcome.results]
    if case.link_rules:
        for k in range(len(lasts)):
            for j in range(k + 1, len(lasts)):
                assert lasts[j] - lasts[k] >= SLOT_CYCLES * (j - k) - PAIRING_WINDOW, \
                    "%s: events %d and %d break the link rules" % (case.name, k, j)
    spacings = [later - earlier for earlier, later in zip(lasts, lasts[1:])]
    if case.shortest_spacing is not None:
        assert min(spacings) == case.shortest_spacing, \
            "%s: shortest spacing %d" % (case.name, min(spacings))
    if case.fixed_spacing is not None:
        assert set(spacings) == {case.fixed_spacing}, "%s: spacings %s" % (case.name, set(spacings))


def gather_cycles(in_edges):
    # two in-edges per cycle, and one cycle for a destination without any
    groups = []
    for group in range(4):
        counts = in_edges[4 * group:4 * group + 4]
        groups.append(sum(max(1, (count + 1) // 2) for count in counts))
    return groups


WORST_GATHER_CYCLES = {(0, 4, 8, 12): [11, 11, 11, 11], (0, 1, 2, 3): [32, 4, 4, 4]}


def check_worst(case, outcome):
    for index, destinations in case.worst_events.items():
        result = outcome.results[index]
        assert all(result.nodes), "%s: event %d lacks nodes" % (case.name, index)
        assert result.stream_lasts == (result.last_cycle, result.last_cycle), \
            "%s: event %d lasts %s" % (case.name, index, result.stream_lasts)
        assert result.last_cycle - result.first_stub_cycle < 8, \
            "%s: event %d starts at %d" % (case.name, index, result.first_stub_cycle)

        in_edges = [0] * NODES
        for _, destination in result.edges:
            in_edges[destination] += 1
        expected = [15 if n in destinations else 0 for n in range(NODES)]
        assert in_edges == expected, "%s: event %d edges %s" % (case.name, index, in_edges)
        assert gather_cycles(in_edges) == WORST_GATHER_CYCLES[destinations], \
            "%s: event %d gather cycles %s" % (case.name, index, gather_cycles(in_edges))


def check_pairs(case, outcome):
    for index, lasts in case.pairs.items():
        found = outcome.results[index].stream_lasts
        assert found == lasts, "%s: event %d pairs lasts %s, expected %s" % (
            case.name, index, found, lasts)


def check_at_risk(case, outcome):
    at_risk = sum(result.at_risk for result in outcome.results)
    assert at_risk == case.at_risk, "%s: %d events close before a reset" % (case.name, at_risk)


def gather_saturating_last(projection, edges):
    sums = [[0] * FEATURES for _ in range(NODES)]
    for source, destination in edges:
        for feature in range(FEATURES):
            sums[destination][feature] += projection[source][feature] - projection[destination][feature]
    return [[sat12(value) for value in row] for row in sums]


def gather_saturating_per_pair(projection, edges):
    sums = [[0] * FEATURES for _ in range(NODES)]
    sources = {}
    for source, destination in sorted(edges, key=lambda edge: (edge[1], edge[0])):
        sources.setdefault(destination, []).append(source)
    for destination, ordered in sources.items():
        for first in range(0, len(ordered), 2):
            for feature in range(FEATURES):
                message = sum(projection[source][feature] - projection[destination][feature]
                              for source in ordered[first:first + 2])
                sums[destination][feature] = sat12(sums[destination][feature] + message)
    return sums


def gather_descending(projection, edges):
    sums = [[0] * FEATURES for _ in range(NODES)]
    for source, destination in sorted(edges, key=lambda edge: (edge[1], -edge[0])):
        for feature in range(FEATURES):
            message = projection[source][feature] - projection[destination][feature]
            sums[destination][feature] = sat12(sums[destination][feature] + message)
    return sums


def check_saturation(case, outcome):
    for index, limit in case.saturation_events.items():
        result = outcome.results[index]
        network = result.networks[0]
        projection = network.projection[0]
        partial = 0
        reached = False
        for source, destination in result.edges:
            assert destination == 0
            partial = sat12(partial + projection[source][0] - projection[0][0])
            reached = reached or partial == limit
        assert reached and partial == network.sums[0][0][0] and partial != limit, \
            "%s: event %d sum %d" % (case.name, index, partial)

        # a gather that saturates once, once per pair, or in the other order, must give other
        # candidates
        weights = case.weights
        for gather in (gather_saturating_last, gather_saturating_per_pair, gather_descending):
            other = run_network(result.nodes, result.edges, weights, gather)
            assert other.sums[0][0][0] != partial, "%s: event %d sum %d also under %s" % (
                case.name, index, partial, gather.__name__)
            words = candidate_words(result.number, result.nodes, other)
            assert words != result.words, "%s: event %d hides the saturation from %s" % (
                case.name, index, gather.__name__)


def check_alternatives(case, outcome):
    alternatives = [index for index, result in enumerate(outcome.results)
                    if result.words != result.alternative]
    assert alternatives == case.alternative_events, \
        "%s: alternatives at %s" % (case.name, alternatives)
    for index in alternatives:
        networks = outcome.results[index].networks
        assert networks[0].shifts == case.weights.shifts and networks[1].shifts == case.new_shifts
    for index in case.new_set_events:
        assert outcome.results[index].networks[0].shifts == case.new_shifts


# coverage over all cases

class Coverage:
    def __init__(self):
        self.values = {}
        self.saturated = {}
        self.relu_zero = 0
        self.ties = 0
        self.absent_candidates = 0
        self.empty_events = 0
        self.edge_drops = 0
        self.stub_drops = 0
        self.pt_limits = set()

    def add(self, outcome):
        for result in outcome.results:
            present = [n for n in range(NODES) if result.nodes[n]]
            if not present:
                self.empty_events += 1
            for network in result.networks:
                self.add_network(network, present, result.words)
            self.absent_candidates += sum(1 for word in result.words if not word >> 63)
        self.edge_drops += outcome.counts.edge_drops
        self.stub_drops += outcome.counts.stub_drops

    def add_network(self, network, present, words):
        for name, accumulators in network.accumulators.items():
            self.add_values(name, [requantize(value, network.shifts[name])
                                   for n in present for value in as_list(accumulators[n])])
        for layer, sums in enumerate(network.sums):
            name = "sum%d" % (layer + 1)
            self.add_values(name, [requantize(value, network.shifts[name])
                                   for n in present for value in sums[n]])

        for layer_features in network.features[1:]:
            self.relu_zero += sum(1 for n in present for value in layer_features[n] if value == 0)
        for n in present:
            if network.pt[n] in (0, 511):
                self.pt_limits.add(network.pt[n])

        chosen = [word >> 59 & 15 for word in words if word >> 63]
        for n in chosen:
            if any(m != n and network.score[m] == network.score[n] for m in present):
                self.ties += 1
                break

    def add_values(self, name, values):
        low, high = (0, 511) if name == "pt" else (-128, 127)
        self.values[name] = self.values.get(name, 0) + len(values)
        self.saturated[name] = self.saturated.get(name, 0) + sum(
            1 for value in values if not low <= value <= high)


def as_list(value):
    return value if isinstance(value, list) else [value]


# main

def generate(output, quiet=False):
    check_template_fold()
    coverage = Coverage()
    runs = []
    for make in CASES:
        case = make()
        stimulus = case.stimulus()
        outcome = Engine(case.allow_alternatives).run(case.ordered_writes(), stimulus)
        check_counts(case, outcome)
        check_link_rules(case, outcome)
        check_worst(case, outcome)
        check_pairs(case, outcome)
        check_at_risk(case, outcome)
        check_saturation(case, outcome)
        check_alternatives(case, outcome)
        coverage.add(outcome)
        runs.append((case, stimulus, outcome))

    assert coverage.empty_events and coverage.absent_candidates and coverage.ties
    assert coverage.edge_drops and coverage.stub_drops and coverage.relu_zero
    assert coverage.pt_limits == {0, 511}, coverage.pt_limits
    for name in ("proj1", "update1", "proj2", "update2", "hidden", "sum1", "sum2"):
        assert coverage.saturated.get(name), "no saturation in %s" % name
    total_cycles = sum(len(stimulus) for _, stimulus, _ in runs)
    assert total_cycles < 60000, "%d stimulus cycles in all" % total_cycles

    for case, stimulus, outcome in runs:
        write_case(output / case.name, case, stimulus, outcome)
    remove_stale(output, {case.name for case, _, _ in runs})
    if not quiet:
        print_summary(runs, coverage)


def print_summary(runs, coverage):
    print("%-26s %6s %7s %6s  %-19s %s" % ("case", "events", "cycles", "writes", "counts",
                                           "edges min/median/max"))
    for case, stimulus, outcome in runs:
        edges = sorted(len(result.edges) + result.dropped_edges for result in outcome.results)
        counts = " ".join("%d" % value for value in outcome.counts.fields())
        print("%-26s %6d %7d %6d  %-19s %d/%d/%d" % (
            case.name, len(outcome.results), len(stimulus), len(case.writes), counts,
            edges[0], edges[len(edges) // 2], edges[-1]))
    print("total cycles %d" % sum(len(stimulus) for _, stimulus, _ in runs))
    for name in sorted(coverage.values):
        print("%-8s out of range %5.2f%%" % (name, 100.0 * coverage.saturated.get(name, 0)
                                             / coverage.values[name]))
    print("sorter ties %d, absent candidates %d, empty events %d, relu zeros %d"
          % (coverage.ties, coverage.absent_candidates, coverage.empty_events, coverage.relu_zero))


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.generate")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    generate(arguments.output, arguments.quiet)


if __name__ == "__main__":
    main()
