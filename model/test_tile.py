import unittest

import arith
from arith import TEST_PHASES
from tile import (EARLY_EDGE, GRAD_EDGE, INPUTS, OUT_EDGE, WIN_EDGE, TilePorts, expected_outputs, pack,
                  split_vector)

ALL_PHASES = (1 << TEST_PHASES) - 1


def ports(**values):
    word = {name: 0 for name, _ in INPUTS}
    word.update(rst_n=1, coef_a_re=1024, coef_cos=1024, coef_sin=arith.SINE_TABLE[0], ctl_phase_en=ALL_PHASES)
    word.update(values)
    return word


def symbol_word(components):
    return sum((value & 0xFF) << (8 * i) for i, value in enumerate(components))


class TileLatency(unittest.TestCase):
    def run_symbol(self, grad_en):
        tile = TilePorts()
        tile.edge(ports(rst_n=0))
        tile.edge(ports(rst_n=0))
        tile.edge(ports())
        trace = [tile.edge(ports(in_valid=1, in_data=symbol_word((40, -40, 20, -60)), ctl_grad_en=grad_en))]
        for _ in range(GRAD_EDGE + 2):
            trace.append(tile.edge(ports()))
        return trace

    def test_each_output_at_its_edge(self):
        trace = self.run_symbol(grad_en=1)
        early = [n for n, out in enumerate(trace) if split_vector(out["win_out_early"])[0]]
        win = [n for n, out in enumerate(trace) if split_vector(out["win_out"])[0]]
        self.assertEqual(early, [EARLY_EDGE])
        self.assertEqual(win, [WIN_EDGE])
        self.assertEqual([n for n, out in enumerate(trace) if out["out_valid"]], [OUT_EDGE])
        self.assertEqual([n for n, out in enumerate(trace) if out["grad_valid"]], [GRAD_EDGE])

    def test_unselected_lane_has_no_gradients(self):
        trace = self.run_symbol(grad_en=0)
        self.assertFalse(any(out["grad_valid"] for out in trace))
        self.assertEqual(sum(out["out_valid"] for out in trace), 1)

    def test_reset_drops_symbols_in_flight(self):
        tile = TilePorts()
        tile.edge(ports(rst_n=0))
        tile.edge(ports(rst_n=0))
        tile.edge(ports())
        tile.edge(ports(in_valid=1))
        tile.edge(ports(rst_n=0))
        trace = [tile.edge(ports()) for _ in range(GRAD_EDGE + 2)]
        self.assertFalse(any(out["out_valid"] or out["grad_valid"] for out in trace))

    def test_nothing_compared_before_the_first_reset_edge(self):
        words = [pack(ports(rst_n=0), INPUTS)] * 3 + [pack(ports(), INPUTS)] * 3
        flags = [word >> 340 for word in expected_outputs(words)]
        self.assertEqual(flags, [0, 0, 1, 1, 1, 1])


if __name__ == "__main__":
    unittest.main()
