import os
import random
import tempfile
import unittest

import vtx_model as vtx


def cluster(energy, x, y, time=0):
    return vtx.Cluster(energy, x, y, time)


def decisions_for(words):
    model = vtx.VertexModel()
    decisions = []
    for word in words:
        decisions += model.push(word)
    return model, decisions


def event_words(number, clusters, announced=None):
    if announced is None:
        announced = len(clusters)
    return [vtx.header_word(number, announced)] + [vtx.cluster_word(c) for c in clusters]


class PairArithmetic(unittest.TestCase):
    def test_scale_constant(self):
        self.assertEqual(vtx.SCALE, round(2 ** 24 * 4 / (10 * vtx.PION_MASS)))
        self.assertLess(vtx.SCALE, 1 << 16)

    def test_worked_pair_shift_three(self):
        trace = vtx.trace_pair(cluster(1000, 0, 0), cluster(1000, 300, 400))
        self.assertEqual(trace.d2, 250000)
        self.assertEqual(trace.energy, 1000000)
        self.assertEqual(trace.product, 250000000000)
        self.assertEqual(trace.shift, 3)
        self.assertEqual(trace.mantissa, 3906250000)
        self.assertEqual(trace.root, 62500)
        self.assertEqual(trace.distance, 1482)

    def test_worked_pair_shift_zero(self):
        trace = vtx.trace_pair(cluster(100, -1, 2), cluster(100, 2, -2))
        self.assertEqual((trace.d2, trace.product, trace.shift, trace.root), (25, 250000, 0, 500))
        self.assertEqual(trace.distance, 1)

    def test_rounding_tie_goes_up(self):
        self.assertEqual(32768 * vtx.SCALE % (1 << 16), 1 << 15)
        self.assertEqual(vtx.scale_distance(32768, 8), 24860)
        self.assertEqual(vtx.scale_distance(32769, 8), 24860)

    def test_saturation_point(self):
        self.assertEqual(vtx.scale_distance(43190, 9), 0xFFFC)
        self.assertEqual(vtx.scale_distance(43191, 9), 0xFFFE)
        self.assertEqual(vtx.saturate(0xFFFD), 0xFFFD)
        self.assertEqual(vtx.saturate(0xFFFE), vtx.RESULT_SATURATED)
        self.assertEqual(vtx.saturate(0x10000), vtx.RESULT_SATURATED)

    def test_largest_product(self):
        trace = vtx.trace_pair(cluster(16383, -2048, -2048), cluster(16383, 2047, 2047))
        self.assertEqual(trace.d2, 2 * 4095 * 4095)
        self.assertEqual(trace.shift, 11)
        self.assertEqual(trace.result, vtx.RESULT_SATURATED)

    def test_zero_product(self):
        self.assertEqual(vtx.trace_pair(cluster(0, -2048, -2048), cluster(16383, 2047, 2047)).result, 0)
        self.assertEqual(vtx.trace_pair(cluster(16383, 7, 7), cluster(16383, 7, 7)).result, 0)

    def test_shift_is_smallest(self):
        for product in (0, (1 << 32) - 1, 1 << 32, (1 << 34) - 1, 1 << 34, (1 << 54) - 1):
            shift, mantissa = vtx.normalize(product)
            self.assertLess(mantissa, 1 << 32)
            if shift:
                self.assertGreaterEqual(product >> (2 * shift - 2), 1 << 32)

    def test_against_floating_point(self):
        rng = random.Random(7)
        checked = 0
        while checked < 3000:
            a = cluster(rng.randint(1, 16383), rng.randint(-2048, 2047), rng.randint(-2048, 2047))
            b = cluster(rng.randint(1, 16383), rng.randint(-2048, 2047), rng.randint(-2048, 2047))
            if rng.random() < 0.5:
                b = cluster(b.energy, a.x + rng.randint(-40, 40), a.y + rng.randint(-40, 40))
                if not (-2048 <= b.x <= 2047 and -2048 <= b.y <= 2047):
                    continue
            trace = vtx.trace_pair(a, b)
            exact = (trace.d2 ** 0.5) * ((a.energy * b.energy) ** 0.5) * 4 / (10 * vtx.PION_MASS)
            if trace.result == vtx.RESULT_SATURATED:
                self.assertGreater(exact, 0xFFFD - 8)
                continue
            bound = 0.5 + (1 << trace.shift) * vtx.SCALE / 2 ** 24 + exact * 3e-6
            self.assertLessEqual(abs(trace.result - exact), bound, (a, b, trace))
            checked += 1

    def test_time_difference_wraps(self):
        self.assertEqual(vtx.time_difference(250, 3), 9)
        self.assertEqual(vtx.time_difference(3, 250), 9)
        self.assertEqual(vtx.time_difference(0, 128), 128)
        self.assertEqual(vtx.time_difference(255, 0), 1)
        self.assertEqual(vtx.time_difference(5, 5), 0)

    def test_out_of_time(self):
        a = cluster(1000, 0, 0, 250)
        b = cluster(1000, 300, 400, 3)
        self.assertEqual(vtx.pair_result(a, b, 9), 1482)
        self.assertEqual(vtx.pair_result(a, b, 8), vtx.RESULT_NO_VERTEX)
        a = cluster(1000, 0, 0, 0)
        b = cluster(1000, 300, 400, 128)
        self.assertEqual(vtx.pair_result(a, b, 128), 1482)
        self.assertEqual(vtx.pair_result(a, b, 127), vtx.RESULT_NO_VERTEX)


class Combiner(unittest.TestCase):
    registers = dict(vtx.REGISTER_RESET)

    def test_colex_slots(self):
        order = [(0, 1), (0, 2), (1, 2), (0, 3), (1, 3), (2, 3), (0, 4)]
        self.assertEqual([vtx.result_slot(i, j) for i, j in order], list(range(7)))
        self.assertEqual(vtx.result_slot(14, 15), 119)
        self.assertEqual(vtx.PAIRINGS, ((0, 5), (1, 4), (2, 3)))
        pairings = [((0, 1), (2, 3)), ((0, 2), (1, 3)), ((1, 2), (0, 3))]
        for (first, second), slots in zip(pairings, vtx.PAIRINGS):
            self.assertEqual((vtx.result_slot(*first), vtx.result_slot(*second)), slots)

    def pairing(self, results, tolerance=300):
        registers = {**self.registers, vtx.VERTEX_TOLERANCE: tolerance}
        decision = vtx.Decision(event=0, count=4)
        vtx.pairing_check(decision, results, registers)
        return decision.pairing, decision.vertex, decision.pairing_pass

    def test_pairing_first_match_wins(self):
        self.assertEqual(self.pairing([100, 5000, 5100, 5200, 5300, 400]), (0, 250, 1))
        self.assertEqual(self.pairing([100, 5000, 5100, 5200, 5300, 401]), (1, 5150, 1))
        self.assertEqual(self.pairing([100, 5000, 5100, 5200, 5301, 401]), (2, 5150, 1))
        self.assertEqual(self.pairing([100, 5000, 5100, 5200, 5300, 401], 0), (3, 0xFFFF, 0))
        self.assertEqual(self.pairing([7, 0, 0, 0, 0, 7], 0), (0, 7, 1))

    def test_pairing_ignores_saturated_and_missing(self):
        self.assertEqual(self.pairing([0xFFFE, 1, 1, 1, 9, 0xFFFD], 0xFFFF), (1, 5, 1))
        self.assertEqual(self.pairing([0xFFFF, 0xFFFE, 3, 0xFFFE, 1, 0xFFFF], 0xFFFF), (3, 0xFFFF, 0))

    def test_window(self):
        registers = {**self.registers, vtx.Z_MIN: 0, vtx.Z_MAX: 0xFFFF}
        self.assertTrue(vtx.in_window(0xFFFD, registers))
        self.assertFalse(vtx.in_window(0xFFFE, registers))
        self.assertFalse(vtx.in_window(0xFFFF, registers))
        self.assertFalse(vtx.in_window(8999, self.registers))
        self.assertTrue(vtx.in_window(9000, self.registers))
        self.assertTrue(vtx.in_window(18000, self.registers))
        self.assertFalse(vtx.in_window(18001, self.registers))

    def test_decision_word_layout(self):
        decision = vtx.Decision(event=0xABCD, count=16, in_window_count=120, vertex=0x1234, window_pass=1,
                                pairing_pass=1, pairing=2, energy_pass=1, truncated=1, overflow=1, orphan=1)
        self.assertEqual(decision.word(), 0xABCD_8000_0000_0000 | (120 << 36) | (0x1234 << 20) | 0xEF000)


class MatchCount(unittest.TestCase):
    registers = dict(vtx.REGISTER_RESET)

    # Its results are 1482, 889, 1185, 1243, 932 and 1554, so the pairings differ by 72, 43 and 58.
    rectangle = [cluster(1000, 0, 0), cluster(1000, 300, 400), cluster(1000, 300, 0), cluster(1100, 0, 400)]
    point = [cluster(1000, 10, 10)] * 16

    def counted(self, results, tolerance=300):
        registers = {**self.registers, vtx.VERTEX_TOLERANCE: tolerance}
        decision = vtx.Decision(event=0, count=4)
        vtx.pairing_check(decision, results, registers)
        return decision.match_count, decision.pairing

    def test_counts(self):
        self.assertEqual(self.counted([100, 5000, 5100, 5401, 5301, 401]), (0, 3))
        self.assertEqual(self.counted([100, 5000, 5100, 5401, 5301, 400]), (1, 0))
        self.assertEqual(self.counted([100, 5000, 5100, 5400, 5301, 401]), (1, 2))
        self.assertEqual(self.counted([100, 5000, 5100, 5400, 5300, 401]), (2, 1))
        self.assertEqual(self.counted([100, 5000, 5100, 5401, 5300, 400]), (2, 0))
        self.assertEqual(self.counted([100, 5000, 5100, 5400, 5300, 400]), (3, 0))
        self.assertEqual(self.counted([7] * 6, 0), (3, 0))

    def test_saturated_and_missing_never_match(self):
        self.assertEqual(self.counted([0xFFFE, 0xFFFF, 0xFFFE, 0xFFFE, 0xFFFF, 0xFFFE], 0xFFFF), (0, 3))
        self.assertEqual(self.counted([0xFFFE, 0, 0xFFFD, 0xFFFF, 9, 0xFFFD], 0xFFFF), (1, 1))
        self.assertEqual(self.counted([0xFFFD, 0xFFF0, 0xFFFE, 0xFFFE, 0xFFF0, 0xFFFD], 300), (2, 0))
        self.assertEqual(self.counted([0xFFFD, 0xFFFF, 0xFFFE, 0xFFFD, 0xFFFE, 0xFFFE], 0xFFFF), (0, 3))

    def test_counted_with_the_tolerance(self):
        _, decisions = decisions_for(event_words(1, self.rectangle))
        self.assertEqual(decisions[0].results, [1482, 889, 1185, 1243, 932, 1554])
        for tolerance, expected in ((42, 0), (43, 1), (57, 1), (58, 2), (71, 2), (72, 3), (0xFFFF, 3)):
            words = [vtx.config_word(vtx.VERTEX_TOLERANCE, tolerance)] + event_words(1, self.rectangle)
            _, decisions = decisions_for(words)
            self.assertEqual(decisions[0].match_count, expected, tolerance)

    def test_other_counts(self):
        for count in (0, 1, 2, 3, 5, 6, 8, 16):
            _, decisions = decisions_for(event_words(1, self.point[:count]))
            self.assertEqual((decisions[0].count, decisions[0].match_count), (count, 0))
        _, decisions = decisions_for(event_words(1, self.point[:4]))
        self.assertEqual((decisions[0].match_count, decisions[0].pairing_pass), (3, 1))

    def test_accepted_count_decides(self):
        low = cluster(100, 0, 0)
        words = event_words(1, self.point[:4], announced=6) + event_words(2, self.point[:4] + [low])
        words += event_words(3, self.point[:3] + [low])
        words += event_words(4, self.point[:2] + [low] * 16 + self.point[:2])
        words += event_words(5, self.point[:4] + [low] * 12, announced=25) + [vtx.header_word(6, 0)]
        words += event_words(7, self.point + self.point[:1])
        _, decisions = decisions_for(words)
        summary = [(d.event, d.count, d.truncated, d.overflow, d.match_count) for d in decisions]
        self.assertEqual(summary, [(1, 4, 1, 0, 3), (2, 4, 0, 0, 3), (3, 3, 0, 0, 0), (4, 4, 0, 1, 3),
                                   (5, 4, 1, 1, 3), (6, 0, 0, 0, 0), (7, 16, 0, 1, 0)])

    def test_truncated_by_tolerance_write(self):
        words = event_words(1, self.rectangle, announced=5) + [vtx.config_word(vtx.VERTEX_TOLERANCE, 60)]
        words += event_words(2, self.rectangle)
        _, decisions = decisions_for(words)
        self.assertEqual([(d.truncated, d.match_count) for d in decisions], [(1, 3), (0, 2)])

    def test_decision_word_field(self):
        decision = vtx.Decision(event=0, count=4, pairing=2, pairing_pass=1, vertex=0, match_count=3)
        self.assertEqual(decision.word(), (4 << 43) | (1 << 18) | (2 << 16) | 0x60)
        _, decisions = decisions_for(event_words(0xFFFF, self.rectangle))
        self.assertEqual(decisions[0].word() & 0x7F, 3 << 5)


class EventAssembly(unittest.TestCase):
    def test_two_cluster_event(self):
        pair = [cluster(3000, -900, -1200, 17), cluster(3000, 900, 1200, 23)]
        _, decisions = decisions_for(event_words(9, pair))
        (decision,) = decisions
        self.assertEqual(decision.results[0], vtx.trace_pair(*pair).result)
        self.assertEqual(decision.vertex, decision.results[0])
        self.assertEqual((decision.count, decision.energy_pass), (2, 1))

    def test_overflow(self):
        clusters = [cluster(1000, index, 0) for index in range(20)]
        model, decisions = decisions_for(event_words(1, clusters))
        self.assertEqual((decisions[0].count, decisions[0].overflow, decisions[0].truncated), (16, 1, 0))
        self.assertIsNone(model.event)

    def test_truncated_by_header(self):
        words = event_words(1, [cluster(1000, 0, 0), cluster(1000, 5, 5)], announced=5) + [vtx.header_word(2, 0)]
        _, decisions = decisions_for(words)
        self.assertEqual([(d.event, d.count, d.truncated) for d in decisions], [(1, 2, 1), (2, 0, 0)])

    def test_truncated_by_configuration(self):
        words = event_words(1, [cluster(1000, 0, 0)], announced=3) + [vtx.config_word(vtx.EVENT_THRESHOLD, 0)]
        model, decisions = decisions_for(words)
        self.assertEqual((decisions[0].truncated, decisions[0].energy_pass), (1, 0))
        self.assertEqual(model.registers[vtx.EVENT_THRESHOLD], 0)

    def test_orphan(self):
        words = [vtx.cluster_word(cluster(1000, 0, 0))] + event_words(1, []) + event_words(2, [])
        _, decisions = decisions_for(words)
        self.assertEqual([d.orphan for d in decisions], [1, 0])

    def test_reserved_kind(self):
        words = event_words(1, [cluster(1000, 0, 0), cluster(1000, 5, 5)])
        words.insert(2, 0x3FFF_FFFF_FFFF_FFFF)
        _, decisions = decisions_for(words)
        self.assertEqual((decisions[0].count, decisions[0].truncated), (2, 0))

    def test_reserved_address(self):
        model, _ = decisions_for([vtx.config_word(6, 1), vtx.config_word(7, 2)])
        self.assertEqual(model.registers, vtx.REGISTER_RESET)

    def test_register_low_bits(self):
        model, _ = decisions_for([vtx.config_word(vtx.TIME_TOLERANCE, 0x3FF07)])
        self.assertEqual(model.registers[vtx.TIME_TOLERANCE], 7)

    def test_cluster_threshold(self):
        clusters = [cluster(249, 0, 0), cluster(250, 9, 9), cluster(0, 5, 5)]
        _, decisions = decisions_for(event_words(1, clusters))
        self.assertEqual((decisions[0].count, decisions[0].results), (1, []))

    def test_reset(self):
        words = [vtx.config_word(vtx.Z_MIN, 5), vtx.cluster_word(cluster(1000, 0, 0))]
        words += event_words(1, [cluster(1000, 0, 0)], announced=3)
        model, decisions = decisions_for(words)
        model.reset()
        self.assertEqual(decisions, [])
        self.assertEqual(model.registers, vtx.REGISTER_RESET)
        decisions = model.push(vtx.header_word(2, 0))
        self.assertEqual((decisions[0].orphan, decisions[0].truncated), (0, 0))


class TileCase(unittest.TestCase):
    """The generator's tile file and its directed arithmetic pairs."""

    def test_tile_file_loads(self):
        import gen_cases as gen
        file = gen.TileFile()
        field = vtx.cluster_field(cluster(1000, 5, -5, 7))
        file.take((0, 1, 3, field))
        self.assertEqual(file.entries[3], 0)
        file.take((1, 1, 3, field | (3 << 46)))
        self.assertEqual(file.entries[3], field)
        self.assertEqual(file.tolerance, 6)
        file.take((0, 0, 0, gen.config_descriptor(vtx.TIME_TOLERANCE, 9)))
        file.take((1, 0, 0, gen.config_descriptor(vtx.Z_MAX, 9)))
        file.take((1, 0, 0, (vtx.TIME_TOLERANCE << 18) | 9))
        self.assertEqual(file.tolerance, 6)
        file.take((1, 0, 0, gen.config_descriptor(vtx.TIME_TOLERANCE, 0x3FF09)))
        self.assertEqual(file.tolerance, 9)
        file.reset()
        self.assertEqual((file.entries[3], file.tolerance), (0, 6))

    def test_lowest_bit_pairs(self):
        import random
        import gen_cases as gen
        rng = random.Random(5)
        for row in (0, 7, 18, 24):
            a, b = gen.lowest_bit_pair(rng, row)
            trace = vtx.trace_pair(a, b)
            self.assertTrue((trace.d2 >> row) & 1 and trace.energy & 1)
            self.assertLess(trace.result, vtx.RESULT_SATURATED)
            self.assertNotEqual(gen.distance_of_product(trace.product),
                                gen.distance_of_product(trace.product - (1 << row)))


class StepFile(unittest.TestCase):
    def test_read_and_run(self):
        lines = ["// generated", f"{vtx.header_word(3, 0):017x}", f"{(vtx.OP_RESET << 64) | 3:017x}",
                 f"{vtx.header_word(4, 0):017x}", f"{vtx.OP_END << 64:017x}"]
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "case.in.hex")
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            words = vtx.run_steps(vtx.read_steps(path))
        self.assertEqual([word >> 48 for word in words], [3, 4])


if __name__ == "__main__":
    unittest.main()
