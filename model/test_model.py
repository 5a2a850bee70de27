# Reference model self-checks

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tsd_model as model

R_REALS = [400, 350, 500, 300, 20, -30, 10, 5, -40, 60, 15, 25, -10, -20, 100, -50]


class ChildScore(unittest.TestCase):
    def test_level_4_child_2(self):
        row = model.real_matrix(R_REALS)[4]
        self.assertEqual(row[4:8], [500, 0, 100, 50])

        # a5 = 7, a6 = 3, a7 = -5: I = 0 * 7 + 100 * 3 + 50 * -5 = 50
        interference = sum(row[j] * model.amplitude(child) for j, child in ((5, 7), (6, 5), (7, 1)))
        self.assertEqual(interference, 50)

        # b = -1284, b_s = -161, m = -1500 >>> 3 = -188, e = 27, q = 729, ped = 1093
        # g = 3 with priors (-20, 7, 3) pays 0 + 7 + 0
        base = -1234 - interference
        score = model.child_score(1000, base, row[4], 2, 3, 1, [-20, 7, 3])
        self.assertEqual(score, 2100)

    def test_score_saturates(self):
        self.assertEqual(model.child_score(65000, -1284, 500, 2, 3, 1, [-20, 7, 3]), 65535)


class Llr(unittest.TestCase):
    def test_with_and_without_counter_hypothesis(self):
        best = [2, 0, 0, 0, 0, 0, 0, 0]
        entries = [
            (True, 100, best),
            (True, 130, [3, 0, 0, 0, 0, 0, 0, 0]),
            (True, 180, [2, 1, 0, 0, 0, 0, 0, 0]),
        ]
        # An invalid entry's score is left low on purpose, because the hardware does not define it.
        entries += [(False, 110, [6, 6, 6, 6, 6, 6, 6, 6])] * 5
        priors = [5, -10, 0, -100] + [0] * 20
        llrs = model.extrinsic_llrs(entries, priors, 40)

        # LLR 0: counter-hypothesis at entry 1, L = -30, x = -30 - 5
        self.assertEqual(llrs[0], -35)

        # LLR 1: only invalid entries differ, L = -clip, x = -40 + 10
        self.assertEqual(llrs[1], -30)

        # LLR 2: no counter-hypothesis, L = +clip
        self.assertEqual(llrs[2], 40)

        # LLR 3: delta 80 clipped to 40, x = 40 + 100 saturates
        self.assertEqual(llrs[3], 127)
        self.assertEqual(llrs[4:], [40] * 20)


class ConfigurationClamp(unittest.TestCase):
    def test_illegal_values(self):
        config = model.decode_config(model.pack_config(0, 1030, 14, 1, 0, 9))
        self.assertEqual(config, model.Config(passes=1, length=1024, shift=11, half=1, clip=1, restart=9))
        lengths = [model.decode_config(model.pack_config(1, length, 0, 0, 1, 0)).length for length in (0, 7, 13, 1023, 2047)]
        self.assertEqual(lengths, [8, 8, 8, 1016, 1024])


class Framing(unittest.TestCase):
    def test_orphan_and_short_window(self):
        r_reals = [300] * 4 + [0] * 12
        beats = [model.pack_vector([0] * 8)]
        beats.append(model.pack_config(1, 16, 5, 0, 60, 2))
        beats.append(model.pack_r_first(r_reals, start=True))
        beats.append(model.pack_r_second(r_reals))
        beats += [model.pack_vector([0] * 8)] * 8
        beats.append(model.pack_r_first(r_reals))
        beats.append(model.pack_r_second(r_reals))
        beats.append(model.pack_vector([0] * 8))
        beats.append(model.pack_r_first(r_reals, start=True))
        outcome = model.run_stream(beats, 8)

        # window 0: 9 vectors of 16, closed by the start, orphan from the first vector
        self.assertEqual(len(outcome["out"]), 10)
        self.assertEqual(outcome["out"][0], (1, 0, 0x927850120414))
        self.assertEqual([last for _, last, _ in outcome["out"][1:]], [0] * 8 + [1])
        self.assertEqual(outcome["pri"], [])
        self.assertEqual(outcome["unclosed"]["vectors"], 0)


class Summary(unittest.TextTestResult):
    def stopTestRun(self):
        super().stopTestRun()
        failed = len(self.failures) + len(self.errors)
        self.stream.writeln(f"{self.testsRun - failed} passed, {failed} failed")


if __name__ == "__main__":
    runner = unittest.TextTestRunner(verbosity=2, resultclass=Summary)
    program = unittest.main(testRunner=runner, exit=False)
    sys.exit(0 if program.result.wasSuccessful() else 1)
