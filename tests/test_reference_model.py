import json
import random
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from kersey_pbm_model import COUNTER_NAMES, Config, KerseyPbmModel, run_case  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def check_common(test, result):
    # every queue leaves in the order it was accepted
    accepted = {}
    for queue, cell in result.accepted:
        accepted.setdefault(queue, []).append(cell)
    left = {}
    for _, queue, cell, _ in result.egress:
        left.setdefault(queue, []).append(cell)
    for queue, cells in left.items():
        test.assertEqual(cells, accepted[queue][: len(cells)], f"queue {queue} out of order")

    for cycle, design, rule in result.picks:
        test.assertEqual(design, rule, f"pick at cycle {cycle} differs from the signed-count rule")

    counters = result.counters
    test.assertEqual(counters["cells_in"], len(result.accepted))
    test.assertEqual(counters["cells_dropped"], len(result.dropped))
    test.assertEqual(counters["cells_out"], len(result.egress))
    test.assertEqual(counters["requests_refused"], len(result.refused))
    test.assertEqual(counters["blocks_written"], len(result.credits))
    test.assertEqual(counters["blocks_read"], len(result.picks))


class CaseFiles(unittest.TestCase):
    def test_cases(self):
        self.assertTrue(CASES, "no case files")
        for path in CASES:
            with self.subTest(case=path.name):
                case = json.loads(path.read_text())
                result = run_case(case)
                expect = case["expect"]
                check_common(self, result)

                if "accepted" in expect:
                    self.assertEqual([cell[0] for _, cell in result.accepted], expect["accepted"])
                if "dropped" in expect:
                    self.assertEqual([cell[0] for _, cell in result.dropped], expect["dropped"])
                if "credits" in expect:
                    self.assertEqual([queue for _, queue in result.credits], expect["credits"])
                if "refused" in expect:
                    self.assertEqual([queue for _, queue in result.refused], expect["refused"])
                if "egress" in expect:
                    self.assertEqual([cell[0] for _, _, cell, _ in result.egress], expect["egress"])
                if "egress_beats" in expect:
                    self.assertEqual([list(cell) for _, _, cell, _ in result.egress], expect["egress_beats"])
                if "picks" in expect:
                    self.assertEqual([queue for _, queue, _ in result.picks], expect["picks"])
                self.assertEqual(result.counters, expect["counters"])


def burst(first_request, read_latency):
    # one block in each of 64 queues, then one request to each in consecutive slots
    model = KerseyPbmModel(Config(read_latency=read_latency, enabled=tuple(range(64))))
    for queue in range(64):
        for k in range(4):
            model.add_beat(0, queue, 0, 4 * queue + k)
            model.add_beat(0, queue, 1, 4 * queue + k)
    for queue in range(64):
        model.add_request(first_request + 2 * queue, queue)
    return model.run()


class RequestLatency(unittest.TestCase):
    def test_burst_after_idle(self):
        result = burst(2006, read_latency=2)
        check_common(self, result)
        self.assertEqual(result.counters["miss_slots"], 0)
        self.assertLessEqual(max(latency for *_, latency in result.egress), 392)

    def test_burst_in_any_slot(self):
        # A pick may follow the previous one in any slot four slots later, so a
        # burst that starts one to three slots off a multiple of four does not
        # wait for a fixed pick slot.
        for first_request in (2000, 2002, 2004):
            with self.subTest(first_request=first_request):
                result = burst(first_request, read_latency=2)
                check_common(self, result)
                self.assertEqual(result.counters["miss_slots"], 0)
                self.assertLessEqual(max(latency for *_, latency in result.egress), 392)

    def test_burst_beyond_the_tolerated_latency_misses(self):
        result = burst(2000, read_latency=3)
        check_common(self, result)
        self.assertGreater(result.counters["miss_slots"], 0)
        self.assertEqual(len(result.egress), 64)


class AbandonedCell(unittest.TestCase):
    def run_beats(self, beats, requests):
        model = KerseyPbmModel(Config(region_size=1, enabled=(3, 7)))
        for at, (queue, last, data) in enumerate(beats):
            model.add_beat(at, queue, last, data)
        for at, queue in requests:
            model.add_request(at, queue)
        result = model.run()
        check_common(self, result)
        return result

    def test_abandoned_beat_0_in_mid_frame(self):
        # the abandoned beat must not advance the frame position of queue 3
        beats = [(3, 0, 10), (3, 1, 11), (3, 0, 900)]
        for data in (20, 30, 40):
            beats += [(3, 0, data), (3, 1, data + 1)]
        result = self.run_beats(beats, [(60 + 2 * k, 3) for k in range(4)])
        self.assertEqual([cell for _, _, cell, _ in result.egress], [(10, 11), (20, 21), (30, 31), (40, 41)])
        self.assertEqual(result.counters["protocol_errors"], 1)
        self.assertEqual(result.counters["cells_dropped"], 0)

    def test_abandoned_beat_0_of_a_frame_reserves_nothing(self):
        # a region of one block, so a reservation by the abandoned beat would drop the frame of queue 7
        beats = [(7, 0, 900), (3, 0, 901)]
        for data in (10, 20, 30, 40):
            beats += [(7, 0, data), (7, 1, data + 1)]
        result = self.run_beats(beats, [(60 + 2 * k, 7) for k in range(4)])
        self.assertEqual([cell for _, _, cell, _ in result.egress], [(10, 11), (20, 21), (30, 31), (40, 41)])
        self.assertEqual(result.counters["protocol_errors"], 2)
        self.assertEqual(result.counters["cells_in"], 4)

    def test_lone_beat_1(self):
        beats = [(7, 1, 900), (7, 0, 10), (7, 1, 11), (7, 1, 901)]
        for data in (20, 30, 40):
            beats += [(7, 0, data), (7, 1, data + 1)]
        result = self.run_beats(beats, [(60 + 2 * k, 7) for k in range(4)])
        self.assertEqual([cell for _, _, cell, _ in result.egress], [(10, 11), (20, 21), (30, 31), (40, 41)])
        self.assertEqual(result.counters["protocol_errors"], 2)


class CounterLimit(unittest.TestCase):
    def test_error_counters_saturate_and_others_wrap(self):
        model = KerseyPbmModel(Config())
        for name in COUNTER_NAMES:
            model.count(name, 0xFFFFFFFE)
        after_one = {}
        for name in COUNTER_NAMES:
            model.count(name)
            after_one[name] = model.result.counters[name]
            model.count(name, 3)
        for name in COUNTER_NAMES:
            with self.subTest(counter=name):
                self.assertEqual(after_one[name], 0xFFFFFFFF)
                if name in ("protocol_errors", "requests_refused"):
                    self.assertEqual(model.result.counters[name], 0xFFFFFFFF)
                else:
                    self.assertEqual(model.result.counters[name], 2)

    def test_events_past_the_limit(self):
        # every queue disabled, so each cell is dropped and each request refused
        model = KerseyPbmModel(Config(num_queues=4))
        for name in ("protocol_errors", "requests_refused", "cells_dropped"):
            model.count(name, 0xFFFFFFFD)
        at = 0
        for data in range(4):
            model.add_beat(at, 2, 1, 900 + data)
            model.add_beat(at + 1, 2, 0, data)
            model.add_beat(at + 2, 2, 1, data)
            at += 3
        for request in range(10):
            model.add_request(2 * request, 1)
        result = model.run()
        self.assertEqual(len(result.dropped), 4)
        self.assertEqual(len(result.refused), 10)
        self.assertEqual(result.counters["protocol_errors"], 0xFFFFFFFF)
        self.assertEqual(result.counters["requests_refused"], 0xFFFFFFFF)
        self.assertEqual(result.counters["cells_dropped"], 1)


class RandomTraffic(unittest.TestCase):
    def test_small_head_cache(self):
        # three queues and a head cache of 3Q+2 slots, so that picks wait for room
        for seed in range(8):
            with self.subTest(seed=seed):
                generator = random.Random(seed)
                config = Config(num_queues=3, region_size=2, read_latency=generator.randint(1, 30),
                                enabled=(0, 1, 2), head_slots=11)
                model = KerseyPbmModel(config)
                cycle = 0
                for data in range(96):
                    queue = generator.randrange(3)
                    model.add_beat(cycle, queue, 0, data)
                    model.add_beat(cycle + 1, queue, 1, data)
                    cycle += 2 + generator.choice((0, 0, 2, 8))
                for at in range(0, 3000, 2):
                    if generator.random() < 0.6:
                        model.add_request(at, generator.randrange(3))
                result = model.run()
                check_common(self, result)
                self.assertTrue(result.picks)


if __name__ == "__main__":
    unittest.main()
