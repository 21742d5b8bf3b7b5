"""Top-level testbench cases: stored files and the model's own hits."""

import pathlib
import unittest

import codes
import engine
import fe_signal
import gen_cases

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


class StoredCases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.cases = {case.name: case for case in gen_cases.make_cases()}
        cls.streams = {name: fe_signal.front_end(case.tag0, case.length, case.satellites,
                                                 case.noise_sigma, case.seed)
                       for name, case in cls.cases.items()}

    def test_files_regenerate_identically(self):
        for name, case in self.cases.items():
            with self.subTest(case=name):
                directory = CASES / name
                stored = [int(v, 16) for v in (directory / "fe.hex").read_text().split()]
                self.assertEqual(stored, list(self.streams[name]))
                self.assertLess((directory / "fe.hex").stat().st_size, 300_000)
                self.assertEqual(int((directory / "tag0.txt").read_text(), 16), case.tag0)
                self.assertEqual(engine.read_writes(directory / "regs.txt"), gen_cases.register_writes(case))
                truth = [line.split() for line in (directory / "truth.txt").read_text().splitlines()]
                self.assertEqual([int(t[0]) for t in truth], [s.sat for s in case.satellites])

    def test_model_hits_match_truth(self):
        for name, case in self.cases.items():
            with self.subTest(case=name):
                results, _ = gen_cases.simulate(case, self.streams[name], gen_cases.FIRST_START)
                self.assertEqual(gen_cases.check(case, results), [])
                self.assertTrue(all(r.words for r in results))

    def test_check_catches_a_wrong_truth(self):
        case = self.cases["weak"]
        moved = gen_cases.Case(**{**case.__dict__, "satellites": [
            fe_signal.Satellite(**{**case.satellites[0].__dict__, "tau_chips": case.satellites[0].tau_chips + 3})]})
        results, _ = gen_cases.simulate(moved, self.streams["weak"], gen_cases.FIRST_START)
        self.assertTrue(any("lag" in problem for problem in gen_cases.check(moved, results)))

    def test_period_end_segment_crosses(self):
        case = self.cases["period_end"]
        for start in gen_cases.FIRST_STARTS:
            tag = gen_cases.block_tag(case.tag0, start)
            self.assertEqual(codes.segment_start(tag, *case.delays[3])[1], 39)

    def test_key_commit_needs_the_commit(self):
        case = self.cases["key_commit"]
        results, _ = gen_cases.simulate(case, self.streams["key_commit"], gen_cases.FIRST_START)
        hit_sats = [{(word >> 56) & 15 for word in r.words} for r in results]
        self.assertEqual(hit_sats, [{2}, {2}, {2, 8}])


if __name__ == "__main__":
    unittest.main()
