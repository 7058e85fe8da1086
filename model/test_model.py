"""Unit tests of the timing-tool processor reference model."""

import os
import random
import sys
import unittest
from fractions import Fraction
from math import floor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ttp_model as ttp  # noqa: E402


def exact_round(value, shift):
    return floor(Fraction(value, 1 << shift) + Fraction(1, 2))


def signed_range(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


class RoundingTest(unittest.TestCase):
    # widths of v: filter input 13, reconstruction sum 23, update product 25, projection sum 32
    WIDTHS = (13, 23, 25, 32)

    def test_edges_of_each_width(self):
        for width in self.WIDTHS:
            low, high = signed_range(width)
            shifts = sorted({s for s in (0, 1, width - 1, width, width + 1, 31) if s <= 31})
            for shift in shifts:
                for value in (low, -1, 0, 1, high):
                    with self.subTest(width=width, shift=shift, value=value):
                        self.assertEqual(ttp.round_shift(value, shift), exact_round(value, shift))
                        if shift >= width:
                            self.assertEqual(ttp.round_shift(value, shift), 0)

    def test_exhaustive_small_widths(self):
        for width in range(1, 7):
            low, high = signed_range(width)
            for value in range(low, high + 1):
                for shift in range(32):
                    self.assertEqual(ttp.round_shift(value, shift), exact_round(value, shift))

    def test_known_values(self):
        cases = [
            (-1, 31, 0), (1, 1, 1), (-1, 1, 0), (-3, 1, -1), (3, 1, 2),
            (2, 2, 1), (-2, 2, 0), (-3, 2, -1),
            (-(1 << 31), 31, -1), ((1 << 31) - 1, 31, 1),
            (1 << 30, 31, 1), ((1 << 30) - 1, 31, 0), (-(1 << 30), 31, 0), (-(1 << 30) - 1, 31, -1),
            (1 << 23, 24, 1), (1 << 23, 25, 0), (-(1 << 23), 24, 0),
            (-(1 << 31), 0, -(1 << 31)),
        ]
        for value, shift, expected in cases:
            with self.subTest(value=value, shift=shift):
                self.assertEqual(ttp.round_shift(value, shift), expected)

    def test_shift_outside_range(self):
        for shift in (-1, 32):
            with self.assertRaises(ValueError):
                ttp.round_shift(5, shift)


class SaturationTest(unittest.TestCase):
    def test_limits(self):
        for width in (12, 13, 16, 24):
            low, high = signed_range(width)
            self.assertEqual(ttp.saturate(high + 1, width), high)
            self.assertEqual(ttp.saturate(low - 1, width), low)
            self.assertEqual(ttp.saturate(high, width), high)
            self.assertEqual(ttp.saturate(low, width), low)
            self.assertEqual(ttp.saturate(0, width), 0)
            self.assertEqual(ttp.saturate(1 << 40, width), high)
            self.assertEqual(ttp.saturate(-(1 << 40), width), low)

    def test_b10(self):
        for b, expected in ((0, 0), (63, 0), (64, 1), (-1, -1), (-64, -1), (-65, -2),
                            (32767, 511), (-32768, -512)):
            self.assertEqual(ttp.basis_b10(b), expected)


def flat_basis(values):
    return [[value] * ttp.PIXELS for value in values]


class DatapathTest(unittest.TestCase):
    def test_projection(self):
        pixels = [1] * ttp.PIXELS
        self.assertEqual(ttp.projection(pixels, flat_basis([64, -64, 0]), 10), [1, -1, 0])
        self.assertEqual(ttp.projection(pixels, flat_basis([64, -64, 32]), 11), [1, 0, 0])

    def test_projection_extremes(self):
        pixels = [4095] * ttp.PIXELS
        basis = flat_basis([32767, -32768, 64])
        self.assertEqual(ttp.projection(pixels, basis, 0), [2047, -2048, 2047])
        self.assertEqual(ttp.projection(pixels, basis, 31), [1, -1, 0])

    def test_reconstruction(self):
        pixels = [100] * ttp.PIXELS
        basis = flat_basis([640, -640, 64])
        self.assertEqual(set(ttp.reconstruction(pixels, [3, 2, 1], basis, 0)), {100 - 11})
        self.assertEqual(set(ttp.reconstruction(pixels, [3, 2, 1], basis, 1)), {100 - 6})
        self.assertEqual(set(ttp.reconstruction(pixels, [3, 2, 1], basis, 31)), {100})

    def test_residual_saturation(self):
        basis = flat_basis([32767, -32768, 0])
        self.assertEqual(set(ttp.reconstruction([0] * ttp.PIXELS, [2047, 0, 0], basis, 0)), {-4096})
        self.assertEqual(set(ttp.reconstruction([4095] * ttp.PIXELS, [0, 2047, 0], basis, 0)), {4095})

    def test_rate_31_leaves_basis(self):
        basis = [[-32768, -1, 0, 1, 32767] * 205 for _ in range(4)]
        basis = [component[:ttp.PIXELS] for component in basis]
        for c in (-2048, -1, 1, 2047):
            for r in (-4096, -1, 1, 4095):
                updated = ttp.basis_update(basis, [c] * 4, [r] * ttp.PIXELS, 31)
                self.assertEqual(updated, basis)
        self.assertEqual(ttp.basis_update(basis, [1], [-1] * ttp.PIXELS, 31)[0], basis[0])

    def test_update_rounding_and_saturation(self):
        basis = [[0, 32767, -32768, 100] + [0] * (ttp.PIXELS - 4)]
        residuals = [-4096, 1, -1, -3] + [0] * (ttp.PIXELS - 4)
        self.assertEqual(ttp.basis_update(basis, [-2048], residuals, 24)[0][:4], [1, 32767, -32768, 100])
        self.assertEqual(ttp.basis_update(basis, [-2048], residuals, 25)[0][:4], [0, 32767, -32768, 100])
        self.assertEqual(ttp.basis_update(basis, [7], residuals, 0)[0][:4], [-28672, 32767, -32768, 79])
        self.assertEqual(ttp.basis_update(basis, [7], residuals, 1)[0][:4], [-14336, 32767, -32768, 90])

    def test_filter_step(self):
        residuals = [0] * 500 + [1000] * 524
        y = ttp.edge_filter(residuals, [1, 2, 3, 4])
        self.assertEqual(y[:7], [None] * 7)
        self.assertEqual(y[503], 10000)
        self.assertEqual((y[502], y[504]), (6000, 6000))
        m = ttp.find_peak(y)
        self.assertEqual(m, 503)
        self.assertEqual(ttp.edge_position(y, m), 64 * 499 + 32)

    def test_filter_antisymmetric(self):
        rng = random.Random(1)
        residuals = [rng.randint(-4096, 4095) for _ in range(ttp.PIXELS)]
        weights = [-128, 127, -5, 77]
        forward = ttp.edge_filter(residuals, weights)
        mirrored = ttp.edge_filter([-r for r in residuals], weights)
        self.assertEqual([-v for v in forward[7:]], mirrored[7:])

    def test_filter_extremes_fit_24_bits(self):
        residuals = ([4095, 4095, 4095, 4095, -4096, -4096, -4096, -4096] * 128)
        for weights in ([-128] * 4, [127] * 4, [-128, 127, -128, 127]):
            y = ttp.edge_filter(residuals, weights)
            self.assertLessEqual(max(abs(v) for v in y[7:]), 4 * 128 * 8191)


def peaked(values_at):
    y = [None] * 7 + [-1000] * (ttp.PIXELS - 7)
    for index, value in values_at.items():
        y[index] = value
    return y


class FitTest(unittest.TestCase):
    def test_first_index(self):
        y = peaked({7: 50, 8: 10})
        self.assertEqual(ttp.find_peak(y), 7)
        self.assertEqual(ttp.fit_fraction(y, 7), 0)
        self.assertEqual(ttp.edge_position(y, 7), 224)

    def test_last_index(self):
        y = peaked({1022: 10, 1023: 50})
        self.assertEqual(ttp.find_peak(y), 1023)
        self.assertEqual(ttp.fit_fraction(y, 1023), 0)
        self.assertEqual(ttp.edge_position(y, 1023), 65248)

    def test_tie_takes_first(self):
        y = peaked({100: 500, 300: 500, 301: 499})
        self.assertEqual(ttp.find_peak(y), 100)

    def test_tie_with_right_neighbour(self):
        y = peaked({199: 300, 200: 500, 201: 500})
        m = ttp.find_peak(y)
        self.assertEqual(m, 200)
        self.assertEqual(ttp.fit_fraction(y, m), 32)
        self.assertEqual(ttp.edge_position(y, m), 64 * 200 - 224 + 32)

    def test_symmetric(self):
        y = peaked({399: 40, 400: 90, 401: 40})
        self.assertEqual(ttp.fit_fraction(y, 400), 0)

    def test_negative_d_floors(self):
        # d = -9/22, 64 d = -26.18, so floor gives -27 where truncation gives -26
        y = peaked({499: 9, 500: 10, 501: 0})
        self.assertEqual(ttp.fit_fraction(y, 500), -27)
        self.assertEqual(ttp.edge_position(y, 500), 64 * 500 - 224 - 27)

    def test_positive_d(self):
        y = peaked({499: 0, 500: 10, 501: 9})
        self.assertEqual(ttp.fit_fraction(y, 500), 26)

    def test_against_exact_fraction(self):
        rng = random.Random(7)
        for _ in range(20000):
            centre = rng.randint(-(1 << 23), (1 << 23) - 1)
            left = centre - rng.randint(1, 1 << 20)
            right = centre - rng.randint(0, 1 << 20)
            y = peaked({599: left, 600: centre, 601: right})
            d = Fraction(left - right, 2 * (left - 2 * centre + right))
            self.assertTrue(Fraction(-1, 2) < d <= Fraction(1, 2))
            fraction = ttp.fit_fraction(y, 600)
            self.assertEqual(fraction, floor(64 * d))
            self.assertTrue(-32 <= fraction <= 32)

    def test_result_words(self):
        words = ttp.result_words(0x1234, -5, [-1, 2047, -2048], 0xAB, True, True)
        self.assertEqual(words, [0xAB03_1234, 0xFFFF_FFFB, 0x07FF_FFFF, 0x0000_F800])


# Event-level model

def line_beats(rng, base=600, spread=200):
    return ttp.pack_beats([base + rng.randrange(spread) for _ in range(ttp.PIXELS)])


def smooth_basis(components=3):
    basis = []
    for k in range(components):
        basis.append([ttp.saturate(1024 + (k * 37 + 1) * ((i * (k + 3)) % 97) - 40 * k * 40, 16)
                      for i in range(ttp.PIXELS)])
    return basis


def start(settings=0x000C_040E, weights=0x4030_2010):
    return [ttp.Write(0, ttp.SHIFTS, settings), ttp.Write(0, ttp.WEIGHTS, weights),
            ttp.Write(0, ttp.CONTROL, 1)]


class FramingTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(3)

    def run_model(self, stimuli, basis=None, **options):
        model = ttp.TtpModel(3, basis or smooth_basis(), **options)
        return model.run(stimuli)

    def test_spacing_of_520_accepted(self):
        model = self.run_model(start() + [
            ttp.Line(10, line_beats(self.rng)),
            ttp.Line(530, line_beats(self.rng)),
            ttp.Write(1100, ttp.CONTROL, 0),
        ])
        self.assertEqual((model.lines_accepted, model.lines_dropped), (2, 0))
        self.assertEqual([g.line_number for g in model.groups], [0, 1])
        self.assertEqual([g.flush for g in model.groups], [False, True])
        self.assertFalse(model.framing_error)

    def test_spacing_of_519_refused(self):
        model = self.run_model(start() + [
            ttp.Line(10, line_beats(self.rng)),
            ttp.Line(529, line_beats(self.rng)),
            ttp.Line(1100, line_beats(self.rng)),
            ttp.Write(1700, ttp.CONTROL, 0),
        ])
        self.assertEqual((model.lines_accepted, model.lines_dropped), (2, 1))
        self.assertTrue(model.framing_error)
        self.assertEqual([g.line_number for g in model.groups], [0, 2])
        self.assertEqual([p.start for p in model.passes], [10, 1100, 1700])

    def test_short_line(self):
        model = self.run_model(start() + [
            ttp.Line(10, line_beats(self.rng)),
            ttp.Line(530, line_beats(self.rng)[:300]),
            ttp.Line(1100, line_beats(self.rng)),
            ttp.Write(1700, ttp.CONTROL, 0),
        ])
        self.assertEqual((model.lines_accepted, model.lines_dropped), (2, 1))
        self.assertEqual([(p.arriving, p.stored) for p in model.passes],
                         [(0, None), (1, 0), (2, None), (None, 2)])
        self.assertEqual([g.line_number for g in model.groups], [0, 2])

    def test_long_line(self):
        beats = line_beats(self.rng)
        model = self.run_model(start() + [
            ttp.Line(10, line_beats(self.rng)),
            ttp.Line(530, beats + beats[:1]),
            ttp.Write(1200, ttp.CONTROL, 0),
        ])
        self.assertEqual((model.lines_accepted, model.lines_dropped), (1, 1))
        self.assertEqual([g.line_number for g in model.groups], [0])
        self.assertTrue(model.idle(model.cycle))

    def test_line_with_gap_0_is_whole_and_next_refused(self):
        model = self.run_model(start() + [
            ttp.Line(10, line_beats(self.rng)),
            ttp.Line(522, line_beats(self.rng)),
            ttp.Write(1400, ttp.CONTROL, 0),
        ])
        self.assertEqual((model.lines_accepted, model.lines_dropped), (1, 1))

    def test_mid_line_sol_counted_twice(self):
        model = self.run_model(start() + [
            ttp.Line(10, line_beats(self.rng)),
            ttp.Line(530, line_beats(self.rng)),
            ttp.Line(830, line_beats(self.rng)),
            ttp.Line(2000, line_beats(self.rng)),
            ttp.Write(2600, ttp.CONTROL, 0),
        ])
        self.assertEqual((model.lines_accepted, model.lines_dropped), (2, 2))
        self.assertEqual([g.line_number for g in model.groups], [0, 3])

    def test_stray_beats_ignored(self):
        model = self.run_model(start() + [
            ttp.Beats(5, line_beats(self.rng)[:3]),
            ttp.Line(10, line_beats(self.rng)),
            ttp.Beats(525, line_beats(self.rng)[:4]),
            ttp.Beats(700, line_beats(self.rng)[:40]),
            ttp.Line(1000, line_beats(self.rng)),
            ttp.Write(1600, ttp.CONTROL, 0),
        ])
        self.assertEqual((model.lines_accepted, model.lines_dropped), (2, 0))
        self.assertFalse(model.framing_error)

    def test_sol_while_disabled_ignored(self):
        model = self.run_model(start() + [
            ttp.Line(10, line_beats(self.rng)),
            ttp.Write(600, ttp.CONTROL, 0),
            ttp.Line(1200, line_beats(self.rng)),
            ttp.Write(1800, ttp.CONTROL, 1),
            ttp.Line(2000, line_beats(self.rng)),
            ttp.Write(2600, ttp.CONTROL, 0),
        ])
        self.assertEqual((model.lines_accepted, model.lines_dropped), (2, 0))
        self.assertEqual([g.line_number for g in model.groups], [0, 1])
        self.assertEqual([g.flush for g in model.groups], [True, True])
        self.assertEqual(model.line_count, 2)

    def test_flush_timing(self):
        for clear, flush_start in ((600, 1040), (1300, 1300)):
            model = self.run_model(start() + [
                ttp.Line(0, line_beats(self.rng)),
                ttp.Line(520, line_beats(self.rng), xoff=True),
                ttp.Write(clear, ttp.CONTROL, 0),
            ])
            self.assertEqual(model.passes[-1].start, flush_start)
            self.assertTrue(model.passes[-1].flush)
            self.assertEqual(model.groups[-1].words[0] >> 16 & 3, 0b11)
            self.assertTrue(model.idle(model.cycle))

    def test_enable_back_before_flush(self):
        model = self.run_model(start() + [
            ttp.Line(0, line_beats(self.rng)),
            ttp.Write(515, ttp.CONTROL, 0),
            ttp.Write(518, ttp.CONTROL, 1),
            ttp.Line(600, line_beats(self.rng)),
            ttp.Write(1200, ttp.CONTROL, 0),
        ])
        self.assertEqual([p.flush for p in model.passes], [False, False, True])

    def test_settings_copy_per_line(self):
        rng = self.rng
        lines = [line_beats(rng) for _ in range(2)]
        model = self.run_model(start(0x000C_040E) + [
            ttp.Line(0, lines[0]),
            ttp.Write(100, ttp.SHIFTS, 0x000C_050D),
            ttp.Line(520, lines[1]),
            ttp.Write(1100, ttp.CONTROL, 0),
        ])
        basis = smooth_basis()
        first = ttp.projection(ttp.unpack_beats(lines[0]), basis, 14)
        second = ttp.projection(ttp.unpack_beats(lines[1]), basis, 13)
        self.assertEqual([g.coefficients for g in model.groups], [first, second])
        residuals = ttp.reconstruction(ttp.unpack_beats(lines[0]), first, basis, 4)
        self.assertEqual(model.groups[0].residuals, residuals)

    def test_control_reset_restores_defaults(self):
        model = self.run_model(start() + [
            ttp.Line(0, line_beats(self.rng)),
            ttp.ControlReset(300),
        ])
        self.assertEqual((model.shifts, model.weights, model.enable),
                         (ttp.SHIFTS_RESET, ttp.WEIGHTS_RESET, False))
        self.assertEqual([p.flush for p in model.passes], [False, True])


class UpdateTimingTest(unittest.TestCase):
    def test_update_used_from_pass_n_plus_2(self):
        rng = random.Random(5)
        basis = smooth_basis()
        lines = [line_beats(rng) for _ in range(3)]
        for rate in (0, 8):
            shifts = ttp.join_shifts(14, 4, rate)
            model = ttp.TtpModel(3, basis).run(start(shifts) + [
                ttp.Line(0, lines[0], xoff=True),
                ttp.Line(520, lines[1]),
                ttp.Line(1040, lines[2]),
                ttp.Write(1600, ttp.CONTROL, 0),
            ])
            pixels = [ttp.unpack_beats(beats) for beats in lines]
            c0 = ttp.projection(pixels[0], basis, 14)
            c1 = ttp.projection(pixels[1], basis, 14)
            r0 = ttp.reconstruction(pixels[0], c0, basis, 4)
            updated = ttp.basis_update(basis, c0, r0, rate)
            self.assertNotEqual(updated, basis)
            c2 = ttp.projection(pixels[2], updated, 14)
            r1 = ttp.reconstruction(pixels[1], c1, updated, 4)
            self.assertEqual([g.coefficients for g in model.groups], [c0, c1, c2])
            self.assertEqual(model.groups[1].residuals, r1)
            self.assertEqual(model.basis, updated)

    def test_rate_31_run_leaves_basis(self):
        rng = random.Random(6)
        basis = smooth_basis()
        stimuli = start(ttp.join_shifts(14, 4, 31))
        for n in range(4):
            stimuli.append(ttp.Line(520 * n, line_beats(rng), xoff=True))
        stimuli.append(ttp.Write(2100, ttp.CONTROL, 0))
        model = ttp.TtpModel(3, basis).run(stimuli)
        self.assertEqual(len(model.groups), 4)
        self.assertEqual(model.basis, basis)

    def test_events_match_line_sequence(self):
        rng = random.Random(8)
        basis = smooth_basis()
        lines = []
        stimuli = start()
        cycle = 300
        for n in range(6):
            shifts = ttp.join_shifts(13 + n % 3, 5 - n % 3, 9 + n)
            weights = ttp.join_weights([rng.randint(-128, 127) for _ in range(4)])
            xoff = n % 3 != 1
            beats = line_beats(rng)
            lines.append((ttp.unpack_beats(beats), xoff, shifts, weights))
            stimuli += [ttp.Write(cycle - 200, ttp.SHIFTS, shifts),
                        ttp.Write(cycle - 200, ttp.WEIGHTS, weights),
                        ttp.Line(cycle, beats, xoff)]
            cycle += 520 + rng.choice((0, 1, 70, 600))
        stimuli.append(ttp.Write(cycle, ttp.CONTROL, 0))
        model = ttp.TtpModel(3, basis).run(stimuli)
        groups, final = ttp.run_lines(basis, lines)
        self.assertEqual(model.result_stream(), [w for g in groups for w in g.words])
        self.assertEqual(model.basis, final)


class FifoAndAccessTest(unittest.TestCase):
    def test_whole_group_dropped(self):
        rng = random.Random(9)
        stimuli = start() + [ttp.Ready(0, False)]
        for n in range(6):
            stimuli.append(ttp.Line(520 * n, line_beats(rng)))
        stimuli += [ttp.Write(3200, ttp.CONTROL, 0), ttp.Ready(5000, True)]
        model = ttp.TtpModel(3, smooth_basis()).run(stimuli)
        self.assertEqual([g.lost for g in model.groups], [False] * 4 + [True] * 2)
        self.assertEqual(model.groups_lost, 2)
        self.assertTrue(model.result_overflow)
        self.assertEqual(model.result_stream(), [w for g in model.groups[:4] for w in g.words])
        self.assertTrue(model.idle(model.cycle))

    def test_basis_access(self):
        rng = random.Random(10)
        address = ttp.BASIS_BASE + ttp.BASIS_STRIDE + 4 * 3
        model = ttp.TtpModel(3, smooth_basis()).run(start() + [
            ttp.Write(5, address, 0x1234_5678, 0b0011),
            ttp.Read(6, address),
            ttp.Line(10, line_beats(rng)),
            ttp.Write(10, address, 0),
            ttp.Read(300, address),
            ttp.Read(700, address),
            ttp.Read(1000, ttp.BASIS_BASE + 3 * ttp.BASIS_STRIDE),
            ttp.Write(1000, 0x3000, 1),
            ttp.Read(1001, ttp.STATUS),
            ttp.Write(1002, ttp.CONTROL, 0),
        ])
        responses = [(r.cycle, r.write, r.response) for r in model.responses]
        self.assertIn((5, True, ttp.OKAY), responses)
        self.assertIn((11, True, ttp.SLVERR), responses)
        self.assertIn((300, False, ttp.SLVERR), responses)
        self.assertIn((700, False, ttp.OKAY), responses)
        self.assertIn((1000, False, ttp.DECERR), responses)
        self.assertIn((1000, True, ttp.DECERR), responses)
        read = [r for r in model.responses if r.cycle == 6][0]
        expected_high = smooth_basis()[1][7] & 0xFFFF
        self.assertEqual(read.data, expected_high << 16 | 0x5678)
        status = [r for r in model.responses if r.cycle == 1001][0]
        self.assertEqual(status.data & 1, 0)

    def test_status_clear(self):
        rng = random.Random(11)
        model = ttp.TtpModel(3, smooth_basis()).run(start() + [
            ttp.Line(10, line_beats(rng)[:100]),
            ttp.Write(700, ttp.STATUS, 0b010),
            ttp.Read(701, ttp.STATUS),
            ttp.Read(702, ttp.LINES_DROPPED),
        ])
        self.assertEqual([r.data for r in model.responses if not r.write], [0b001, 1])


class BasisRefusedTest(unittest.TestCase):
    ADDRESS = ttp.BASIS_BASE + ttp.BASIS_STRIDE + 4 * 20

    def run_model(self, stimuli, components=3):
        rng = random.Random(12)
        model = ttp.TtpModel(components, smooth_basis(components))
        return model.run(start() + [ttp.Line(10, line_beats(rng))] + stimuli
                         + [ttp.Write(1400, ttp.CONTROL, 0)])

    def status_reads(self, model):
        return [(r.cycle, r.data >> 3 & 1) for r in model.responses
                if not r.write and r.address == ttp.STATUS]

    def test_set_by_refused_write_and_read(self):
        model = self.run_model([
            ttp.Read(50, ttp.STATUS),
            ttp.Write(100, self.ADDRESS, 0x1111_2222),
            ttp.Read(110, ttp.STATUS),
            ttp.Write(120, ttp.STATUS, 0b1000),
            ttp.Read(130, ttp.STATUS),
            ttp.Read(200, self.ADDRESS),
            ttp.Read(210, ttp.STATUS),
        ])
        refused = [(r.cycle, r.write) for r in model.responses if r.response == ttp.SLVERR]
        self.assertEqual(refused, [(100, True), (200, False)])
        self.assertEqual(self.status_reads(model), [(50, 0), (110, 1), (130, 0), (210, 1)])

    def test_left_by_granted_access_and_decerr(self):
        model = self.run_model([
            ttp.Write(1000, self.ADDRESS, 0x1111_2222),
            ttp.Read(1010, self.ADDRESS),
            ttp.Write(1020, 0x3000, 1),
            ttp.Read(1030, 0x0020),
            ttp.Read(1040, ttp.BASIS_BASE + 3 * ttp.BASIS_STRIDE),
            ttp.Read(1050, ttp.STATUS),
        ])
        self.assertNotIn(ttp.SLVERR, [r.response for r in model.responses])
        self.assertEqual(self.status_reads(model), [(1050, 0)])

    def test_clear_needs_byte_0_and_a_one(self):
        model = self.run_model([
            ttp.Read(100, self.ADDRESS),
            ttp.Write(110, ttp.STATUS, 0xFFFF_FFFF, 0b1110),
            ttp.Read(120, ttp.STATUS),
            ttp.Write(130, ttp.STATUS, 0b0110),
            ttp.Read(140, ttp.STATUS),
            ttp.Write(150, ttp.STATUS, 0b1000, 0b0001),
            ttp.Read(160, ttp.STATUS),
        ])
        self.assertEqual(self.status_reads(model), [(120, 1), (140, 1), (160, 0)])

    def test_refusal_in_the_cycle_of_a_clear_wins(self):
        for before in (False, True):
            with self.subTest(set_before=before):
                stimuli = [ttp.Read(100, self.ADDRESS)] if before else []
                model = self.run_model(stimuli + [
                    ttp.Write(200, ttp.STATUS, 0b1000),
                    ttp.Read(200, self.ADDRESS),
                    ttp.Read(210, ttp.STATUS),
                ])
                self.assertEqual(self.status_reads(model), [(210, 1)])

    def test_kept_by_control_reset(self):
        model = self.run_model([
            ttp.Read(100, self.ADDRESS),
            ttp.ControlReset(200),
            ttp.Read(210, ttp.STATUS),
        ])
        self.assertEqual(self.status_reads(model), [(210, 1)])
        self.assertTrue(model.basis_refused)

    def test_info_revision(self):
        for components in (2, 3, 4):
            with self.subTest(components=components):
                model = self.run_model([ttp.Read(50, ttp.INFO), ttp.Write(60, ttp.INFO, 0)], components)
                info = [r.data for r in model.responses if not r.write and r.address == ttp.INFO]
                self.assertEqual(info, [0x10 | components])


if __name__ == "__main__":
    unittest.main()
