import filecmp
import random
import tempfile
import unittest
from pathlib import Path
from types import SimpleNamespace
from unittest import mock

import numpy as np

from model import cases, generate, memory
from model.cases import SHIFTS_A, default_weights
from model.engine import Engine
from model.memory import (AhbError, Configuration, check_template_fold, control_value,
                          template_location, weight_address, weight_set_writes)
from model.network import (BARREL, ENDCAP, Template, build_node, candidate_word, find_edges,
                           gather_sums, requantize, sat12, satu9, select_candidates, signed,
                           stub_word)
from model.stimulus import OPEN, random_weights


def idle():
    return (0, 0, 0)


def word(last, data):
    return (1, last, data)


def stub(layer=1, quality=3, chamber=4):
    return stub_word(layer, chamber, 100, 50, 0, quality)


class Arithmetic(unittest.TestCase):
    def test_requantize_rounds_half_up(self):
        self.assertEqual(requantize(-3, 1), -1)
        self.assertEqual(requantize(-5, 2), -1)
        self.assertEqual(requantize(-1, 1), 0)
        self.assertEqual(requantize(3, 1), 2)
        self.assertEqual(requantize(-6, 2), -1)
        self.assertEqual(requantize(-7, 2), -2)
        self.assertEqual(requantize(-100, 0), -100)

    def test_saturation(self):
        self.assertEqual(sat12(2048), 2047)
        self.assertEqual(sat12(-2049), -2048)
        self.assertEqual(satu9(-1), 0)
        self.assertEqual(satu9(600), 511)

    def test_each_message_saturates_on_its_own(self):
        # S = 1,900 from sources 1 to 10, then +227 and -28 in one gather cycle
        projection = [[0] * 8 for _ in range(16)]
        projection[0][0] = -100
        for source in range(1, 11):
            projection[source][0] = 90
        projection[11][0] = 127
        projection[12][0] = -128
        edges = [(source, 0) for source in range(1, 13)]
        self.assertEqual(gather_sums(projection, edges)[0][0], 2019)
        self.assertEqual(generate.gather_saturating_per_pair(projection, edges)[0][0], 2047)

        # the source index sets the order, not the order of the list
        self.assertEqual(gather_sums(projection, edges[::-1])[0][0], 2019)


class Nodes(unittest.TestCase):
    def test_barrel_features(self):
        node = build_node(stub_word(2, 3, 100, 50, -2, 5), BARREL)
        self.assertEqual((node.layer, node.phi, node.eta), (2, 300, 182))
        self.assertEqual(node.features, [-55, -42, -32, 16, -24, -64, 8, -44])

    def test_endcap_features(self):
        node = build_node(stub_word(2, 3, 100, 50, -2, 5), ENDCAP)
        self.assertEqual((node.layer, node.phi, node.eta), (10, 348, 768))
        self.assertEqual(node.features[:2], [-54, 32])
        self.assertEqual(node.features[5], 64)


class Edges(unittest.TestCase):
    def test_pair_order_and_cap(self):
        nodes = [build_node(stub(), BARREL) for _ in range(16)]
        edges, dropped = find_edges(nodes, [OPEN] * 256)
        self.assertEqual(len(edges), 64)
        self.assertEqual(dropped, 240 - 64)
        self.assertEqual(edges[:4], [(0, 1), (1, 0), (0, 2), (2, 0)])
        self.assertEqual(edges[-2:], [(2, 5), (5, 2)])

    def test_window_bounds_are_inclusive(self):
        source = build_node(stub_word(0, 0, 0, 0, 0, 1), BARREL)
        destination = build_node(stub_word(0, 1, 0, 0, 0, 1), BARREL)
        self.assertTrue(Template(96, 96, 0, 0).allows(source, destination))
        self.assertFalse(Template(97, 200, 0, 0).allows(source, destination))
        self.assertFalse(Template(-100, 95, 0, 0).allows(source, destination))
        self.assertFalse(Template(96, 96, 1, 0).allows(source, destination))

    def test_edge_order_check_rejects_descending_sources(self):
        nodes = [build_node(stub(), BARREL) for _ in range(16)]
        result = SimpleNamespace(nodes=nodes, edges=[(2, 0), (1, 0)], dropped_edges=0)
        with self.assertRaises(AssertionError):
            generate.check_edges(result)


class Sorter(unittest.TestCase):
    def test_ties_go_to_the_lower_index(self):
        nodes = [object()] * 16
        scores = [5] * 16
        scores[9] = 7
        self.assertEqual(select_candidates(nodes, scores), [9, 0, 1])

    def test_absent_nodes_are_never_chosen(self):
        nodes = [None] * 16
        nodes[12] = object()
        self.assertEqual(select_candidates(nodes, [100] * 16), [12])

    def test_candidate_word(self):
        self.assertEqual(candidate_word(0x12, 3, 0x1FF, -1, 0xDEADBEEF),
                         1 << 63 | 3 << 59 | 0x12 << 51 | 0x1FF << 42 | 0xFF << 34 | 0xDEADBEEF)
        self.assertEqual(candidate_word(0x12), 0x12 << 51)


class Memory(unittest.TestCase):
    def test_template_fold(self):
        check_template_fold()
        self.assertEqual(template_location(3, 5), (0, 3 << 3 | 2))
        self.assertEqual(template_location(5, 3), (1, 3 << 3 | 2))
        self.assertEqual(template_location(2, 10), (0, 2 << 3))
        self.assertEqual(template_location(10, 2), (1, 2 << 3))
        self.assertEqual(template_location(4, 4), (0, 0x60))
        self.assertEqual(template_location(12, 12), (1, 0x60))

    def test_fold_check_rejects_a_bad_fold(self):
        with mock.patch.object(memory, "template_location", lambda a, b: (a % 2, 8 * (a // 2) + b % 8)):
            with self.assertRaises(AssertionError):
                check_template_fold()

    def test_weight_map_round_trip(self):
        self.assertEqual(weight_address(1, 2, 3, 4), 0x1C70)
        weights = random_weights(random.Random(3), SHIFTS_A)
        configuration = Configuration()
        for address, data in weight_set_writes(weights, 2):
            configuration.write(address, data)
        self.assertEqual(configuration.weights(2), weights)

    def test_byte_position(self):
        configuration = Configuration()
        for part in range(8):
            configuration.write(weight_address(1, 0, 8, part), 0)
        # hidden weight of output 6 and input 5 sits in byte 21 of macro 1, bits 15:8 of part 5
        configuration.write(weight_address(1, 0, 8, 5), 0x0000FE00)
        self.assertEqual(configuration.weight_byte(1, 0, 8, 21), -2)

    def test_refused_writes(self):
        configuration = Configuration()
        with self.assertRaises(AhbError):
            configuration.write(0x010, 1)
        with self.assertRaises(AhbError):
            configuration.write(0x0100, 1)
        with self.assertRaises(AhbError):
            configuration.write(weight_address(0, 1, 0, 0), 1, held_sets={1})
        configuration.write(0x004, control_value(1, 0))
        with self.assertRaises(AhbError):
            configuration.write(0x0800, 1)


class Pairing(unittest.TestCase):
    def base_writes(self):
        weights = default_weights()
        writes = [(0, address, data) for address, data in
                  memory.template_writes([OPEN] * 256) + weight_set_writes(weights, 0)]
        writes.append((0, 0x004, control_value(1, 0)))
        return writes

    def run_streams(self, barrel, endcap, resets=(), extra_writes=()):
        length = 1000
        stimulus = []
        in_reset = set()
        for start in resets:
            in_reset.update(range(start, start + 17))
        for cycle in range(length):
            stimulus.append(barrel.get(cycle, idle()) + endcap.get(cycle, idle())
                            + (0 if cycle in in_reset else 1,))
        writes = self.base_writes() + list(extra_writes)
        return Engine().run(writes, stimulus)

    def flush(self):
        return {0: word(1, 0)}

    def test_window_includes_64(self):
        barrel = self.flush() | {10: word(1, stub())}
        endcap = self.flush() | {74: word(1, stub())}
        outcome = self.run_streams(barrel, endcap)
        self.assertEqual([result.last_cycle for result in outcome.results], [74])

    def test_65_cycles_apart_do_not_pair(self):
        barrel = self.flush() | {10: word(1, stub())}
        endcap = self.flush() | {75: word(1, stub())}
        outcome = self.run_streams(barrel, endcap)
        self.assertEqual(outcome.results, [])
        self.assertEqual(outcome.counts.unpaired, 2)

    def test_first_last_after_enable_is_dropped(self):
        barrel = {0: word(1, stub()), 5: word(1, stub())}
        endcap = {6: word(1, stub())}
        outcome = self.run_streams(barrel, endcap)
        self.assertEqual(outcome.results, [])
        self.assertEqual(outcome.counts.unpaired, 1)

    def test_newer_last_drops_the_older(self):
        barrel = self.flush() | {10: word(1, stub(quality=1)), 20: word(1, stub(quality=2))}
        endcap = self.flush() | {30: word(1, stub())}
        outcome = self.run_streams(barrel, endcap)
        self.assertEqual(len(outcome.results), 1)
        self.assertEqual(outcome.results[0].nodes[0].features[3], 2 * 16 - 64)
        self.assertEqual(outcome.counts.unpaired, 1)

    def test_same_cycle_lasts_pair(self):
        barrel = self.flush() | {40: word(1, stub())}
        endcap = self.flush() | {40: word(1, stub())}
        outcome = self.run_streams(barrel, endcap)
        self.assertEqual([result.stream_lasts for result in outcome.results], [(40, 40)])
        self.assertEqual(outcome.counts.unpaired, 0)

    def test_new_last_pairs_with_the_waiting_one_first(self):
        barrel = self.flush() | {40: word(1, stub())}
        endcap = self.flush() | {10: word(1, stub(quality=1)), 40: word(1, stub(quality=2))}
        outcome = self.run_streams(barrel, endcap)
        self.assertEqual([result.stream_lasts for result in outcome.results], [(40, 10)])
        self.assertEqual(outcome.results[0].nodes[8].features[3], 1 * 16 - 64)
        self.assertEqual(outcome.counts.unpaired, 1)

    def test_enable_falling_drops_unpaired_events(self):
        # writes here break the placement rule of the cases on purpose, so the engine is driven
        # directly
        engine = Engine()
        for _, address, data in self.base_writes():
            engine.ahb_write(0, address, data)
        barrel = self.flush() | {10: word(1, stub()), 40: word(0, stub()), 45: word(1, stub()),
                                 60: word(1, stub())}
        endcap = self.flush() | {12: word(0, stub()), 41: word(1, stub()), 60: word(1, stub())}
        writes = {20: control_value(0, 0), 30: control_value(1, 0)}
        for cycle in range(200):
            if cycle in writes:
                engine.ahb_write(cycle, 0x004, writes[cycle])
            engine.step(cycle, barrel.get(cycle, idle()), endcap.get(cycle, idle()), 1)
        outcome = engine.outcome()
        self.assertEqual(outcome.counts.unpaired, 2)
        self.assertEqual([result.stream_lasts for result in outcome.results], [(60, 60)])

    def test_ninth_stub_is_dropped(self):
        barrel = self.flush() | {cycle: word(0, stub()) for cycle in range(10, 20)}
        barrel[20] = word(1, 0)
        endcap = self.flush() | {20: word(1, 0)}
        outcome = self.run_streams(barrel, endcap)
        self.assertEqual(sum(node is not None for node in outcome.results[0].nodes), 8)
        self.assertEqual(outcome.counts.stub_drops, 2)

    def test_idle_cycle_does_not_end_the_drop_after_reset(self):
        barrel = self.flush() | {100: word(0, stub()), 102: word(1, stub()), 140: word(1, stub())}
        endcap = self.flush() | {101: word(0, stub()), 103: word(1, stub()), 141: word(1, stub())}
        control = [(99, 0x004, control_value(1, 0))]
        outcome = self.run_streams(barrel, endcap, resets=[50], extra_writes=control)
        self.assertEqual([result.last_cycle for result in outcome.results], [141])
        self.assertEqual(outcome.results[0].number, 0)

    def test_reset_close_after_an_event_marks_it(self):
        barrel = self.flush() | {100: word(1, stub())}
        endcap = self.flush() | {100: word(1, stub())}
        outcome = self.run_streams(barrel, endcap, resets=[549])
        self.assertEqual([result.at_risk for result in outcome.results], [True])
        self.assertEqual(outcome.counts.events, 0)
        outcome = self.run_streams(barrel, endcap, resets=[550])
        self.assertEqual([result.at_risk for result in outcome.results], [False])

    def test_counts_check_rejects_a_wrong_count(self):
        barrel = self.flush() | {10: word(1, stub())}
        endcap = self.flush() | {75: word(1, stub())}
        outcome = self.run_streams(barrel, endcap)
        case = SimpleNamespace(name="bad", expect=dict(unpaired=1), expected_total=None)
        with self.assertRaises(AssertionError):
            generate.check_counts(case, outcome)


def run_case(case):
    return Engine(case.allow_alternatives).run(case.ordered_writes(), case.stimulus())


class Saturation(unittest.TestCase):
    def test_check_rejects_an_event_without_saturation(self):
        case = cases.saturation()
        outcome = run_case(case)
        generate.check_saturation(case, outcome)
        case.saturation_events = {3: 2047}
        with self.assertRaises(AssertionError):
            generate.check_saturation(case, outcome)

    def test_check_rejects_a_case_blind_to_pair_saturation(self):
        # with the pull-back starting on an odd source, both messages of every gather cycle
        # go one way and a per-pair saturation gives the same sums
        def stubs(rng, destination_quality, first_quality, second_quality):
            barrel, endcap = original(rng, destination_quality, first_quality, second_quality)
            endcap[3] = endcap[4]
            return barrel, endcap

        original = cases.saturation_stubs
        with mock.patch.object(cases, "saturation_stubs", stubs):
            case = cases.saturation()
        with self.assertRaisesRegex(AssertionError, "gather_saturating_per_pair"):
            generate.check_saturation(case, run_case(case))


class CaseChecks(unittest.TestCase):
    def test_worst_check_rejects_the_other_worst_event(self):
        case = cases.latency_one_group()
        outcome = run_case(case)
        generate.check_worst(case, outcome)
        case.worst_events = {1: cases.SPREAD}
        with self.assertRaises(AssertionError):
            generate.check_worst(case, outcome)

    def test_worst_check_rejects_a_slow_arrival(self):
        case = cases.latency_worst()
        outcome = run_case(case)
        outcome.results[1].first_stub_cycle -= 1
        with self.assertRaisesRegex(AssertionError, "starts at"):
            generate.check_worst(case, outcome)

    def test_worst_check_rejects_wrong_gather_cycles(self):
        case = cases.latency_worst()
        outcome = run_case(case)
        with mock.patch.dict(generate.WORST_GATHER_CYCLES, {cases.SPREAD: [11, 11, 11, 12]}):
            with self.assertRaisesRegex(AssertionError, "gather cycles"):
                generate.check_worst(case, outcome)

    def test_pairs_check_rejects_same_cycle_priority(self):
        case = cases.pairing_missing_last()
        outcome = run_case(case)
        generate.check_pairs(case, outcome)
        last = case.pairs[7][0]
        case.pairs[7] = (last, last)
        with self.assertRaises(AssertionError):
            generate.check_pairs(case, outcome)

    def test_at_risk_check_rejects_a_wrong_count(self):
        case = cases.resets_core()
        outcome = run_case(case)
        generate.check_at_risk(case, outcome)
        case.at_risk = 0
        with self.assertRaises(AssertionError):
            generate.check_at_risk(case, outcome)

    def test_fixed_spacing_check_rejects_a_short_slot(self):
        results = [SimpleNamespace(last_cycle=cycle) for cycle in (200, 550, 899)]
        case = SimpleNamespace(name="bad", link_rules=False, shortest_spacing=None,
                               fixed_spacing=350)
        with self.assertRaises(AssertionError):
            generate.check_link_rules(case, SimpleNamespace(results=results))

    def test_unused_weight_parts_are_not_written(self):
        writes = weight_set_writes(default_weights(), 0)
        self.assertEqual(len(writes), 2 * (7 * 8 + 3 * 4) + 2)
        self.assertNotIn(weight_address(0, 0, 3, 1), [address for address, _ in writes])
        self.assertNotIn(weight_address(1, 0, 9, 4), [address for address, _ in writes])


def numpy_weights(ahb_lines, weight_set):
    # a second reading of the weight map, straight from the address formula
    memory_bytes = np.zeros((2, 16, 32), dtype=np.int64)
    shifts = {}
    for line in ahb_lines:
        _, address, data = (int(field, 16) for field in line.split())
        if address == 0x040 + 8 * weight_set:
            shifts["a"] = data
        elif address == 0x044 + 8 * weight_set:
            shifts["b"] = data
        elif address >= 0x1000 and (address >> 9) & 3 == weight_set:
            macro, word, part = (address >> 11) & 1, (address >> 5) & 15, (address >> 2) & 7
            for index in range(4):
                memory_bytes[macro, word, 4 * part + index] = np.int8(np.uint8(data >> (8 * index) & 0xFF))

    def matrix(word, inputs=8):
        return np.array([memory_bytes[o // 4, word, 8 * (o % 4):8 * (o % 4) + inputs] for o in range(8)])

    update = [np.hstack([matrix(base), matrix(base + 1), matrix(base + 2, 1)]) for base in (1, 5)]
    names = ["proj1", "sum1", "update1", "proj2", "sum2", "update2", "hidden", "score"]
    shift = {name: shifts["a"] >> (4 * position) & 15 for position, name in enumerate(names)}
    shift["pt"] = shifts["b"] & 15
    return [matrix(0), matrix(4)], update, matrix(8), memory_bytes[:, 9, :16], shift


def numpy_network(features, edges, weights):
    projection, update, hidden, head, shift = weights

    def r(values, name):
        amount = shift[name]
        return values if amount == 0 else (values + (1 << (amount - 1))) >> amount

    h = np.array(features, dtype=np.int64)
    for layer in range(2):
        p = np.clip(r(h @ projection[layer].T, "proj%d" % (layer + 1)), -128, 127)
        s = np.zeros((16, 8), dtype=np.int64)
        for source, destination in sorted(edges, key=lambda edge: (edge[1], edge[0])):
            s[destination] = np.clip(s[destination] + p[source] - p[destination], -2048, 2047)
        q = np.clip(r(s, "sum%d" % (layer + 1)), -128, 127)
        x = np.hstack([h, q, np.full((16, 1), 64)])
        h = np.maximum(np.clip(r(x @ update[layer].T, "update%d" % (layer + 1)), -128, 127), 0)
    g = np.maximum(np.clip(r(h @ hidden.T, "hidden"), -128, 127), 0)
    cluster = np.arange(16) // 8
    score = np.clip(r(np.sum(g * head[cluster, :8], axis=1), "score"), -128, 127)
    pt = np.clip(r(np.sum(g * head[cluster, 8:], axis=1), "pt"), 0, 511)
    return score, pt


class Cases(unittest.TestCase):
    def test_candidates_against_a_numpy_network(self):
        folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
        for name, make in (("workload", cases.workload), ("random_b", cases.random_b)):
            ahb_lines = (folder / name / "ahb.hex").read_text().splitlines()
            expect_lines = (folder / name / "expect.hex").read_text().splitlines()
            weights = numpy_weights(ahb_lines, 0)
            case = make()
            outcome = Engine().run(case.ordered_writes(), case.stimulus())
            self.assertEqual(len(expect_lines), len(outcome.results))
            for line, result in zip(expect_lines, outcome.results):
                features = [node.features if node else [0] * 8 for node in result.nodes]
                score, pt = numpy_network(features, result.edges, weights)
                present = [n for n in range(16) if result.nodes[n]]
                chosen = sorted(present, key=lambda n: (-score[n], n))[:3]
                words = [int(field, 16) for field in line.split()[2:5]]
                for n, word in zip(chosen, words):
                    self.assertEqual(word >> 59 & 15, n)
                    self.assertEqual(word >> 42 & 0x1FF, pt[n])
                    self.assertEqual(signed(word >> 34, 8), score[n])
                    self.assertEqual(word & 0xFFFFFFFF, result.nodes[n].word)

    def test_committed_cases_match_the_generator(self):
        committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            generate.generate(Path(folder), quiet=True)
            names = sorted(path.name for path in Path(folder).iterdir())
            self.assertEqual(len(names), len(generate.CASES))
            for name in names:
                match, mismatch, errors = filecmp.cmpfiles(
                    Path(folder) / name, committed / name, generate.CASE_FILES, shallow=False)
                self.assertEqual((mismatch, errors), ([], []), name)


if __name__ == "__main__":
    unittest.main()
