"""Hand-worked checks of the reference model."""

import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import balkhash_model as model  # noqa: E402


def frank_code():
    """Length-16 Frank sequence repeated eight times.

    Its periodic autocorrelation is 128 at shifts that are multiples of 16 and
    0 elsewhere, so a single path shows as exactly one tap in each window of 16.
    """
    base = [(u * v) % 4 for u in range(4) for v in range(4)]
    return base * 8


def single_path(symbols, amplitude, delay):
    chips = np.arange(model.CHIPS)
    power = np.asarray(symbols)[(chips - delay) % model.CHIPS]
    path_i = amplitude * model.UNIT_REAL[power]
    path_q = amplitude * model.UNIT_IMAG[power]
    return np.tile(path_i, (8, 1)), np.tile(path_q, (8, 1))


class CodeTest(unittest.TestCase):

    def test_register_packing(self):
        symbols = [0] * 128
        symbols[0] = 3
        symbols[17] = 2
        symbols[127] = 1
        words = model.code_to_registers(symbols)
        self.assertEqual(words[0], 0x00000003)
        self.assertEqual(words[1], 0x00000008)
        self.assertEqual(words[7], 0x40000000)
        self.assertEqual(model.code_from_registers(words), symbols)

    def test_frank_code_is_ideal_over_16(self):
        symbols = frank_code()
        m = model.UNIT_REAL[symbols] + 1j * model.UNIT_IMAG[symbols]
        for shift in range(128):
            value = np.sum(np.roll(m, shift) * np.conj(m))
            self.assertAlmostEqual(abs(value), 128.0 if shift % 16 == 0 else 0.0)


class SinglePathTest(unittest.TestCase):
    """Path of amplitude 100 at delay 3, K = 8, worked out by hand.

    Pass 1 gives 800 at taps 3, 19, ..., 115 and 0 elsewhere. The censored
    estimate is 0, so every tap is kept, and the eight replicas reconstruct
    y = 800 m[n - 3]. The residual is -700 m[n - 3], pass 2 gives -5600 at the
    same taps, v2 = 16 * 5600^2 / 16 = 1,960,000 and R[a][b] = 128 * 700^2.
    """

    def setUp(self):
        self.symbols = frank_code()
        self.samples = single_path(self.symbols, 100, 3)

    def test_pass_one(self):
        result = model.process_slot(*self.samples, self.symbols, ksel=2, alpha=0x20)
        antenna = result["antennas"][0]
        h_i, h_q = antenna["h"]
        expected = np.where(np.arange(128) % 16 == 3, 800, 0)
        np.testing.assert_array_equal(h_i, expected)
        np.testing.assert_array_equal(h_q, 0)
        self.assertEqual(antenna["v1"], [0] * 8)
        self.assertEqual(antenna["t1"], [0] * 8)

    def test_reconstruction_and_residual(self):
        result = model.process_slot(*self.samples, self.symbols, ksel=2, alpha=0x20)
        antenna = result["antennas"][5]
        r_i = self.samples[0][5]
        np.testing.assert_array_equal(antenna["y"][0], 8 * r_i)
        np.testing.assert_array_equal(antenna["e"][0], -7 * r_i)

    def test_pass_two_and_final_taps(self):
        result = model.process_slot(*self.samples, self.symbols, ksel=2, alpha=0x20)
        antenna = result["antennas"][0]
        expected = np.where(np.arange(128) % 16 == 3, -5600, 0)
        np.testing.assert_array_equal(antenna["residual_taps"][0], expected)
        self.assertEqual(antenna["v2"], [1_960_000] * 8)
        self.assertEqual(antenna["t2"], [3_920_000] * 8)
        np.testing.assert_array_equal(antenna["taps"][0], 0)

        # ALPHA = 5/16 brings T2 to 612,500, below the path power of 640,000
        result = model.process_slot(*self.samples, self.symbols, ksel=2, alpha=5)
        antenna = result["antennas"][0]
        self.assertEqual(antenna["t2"], [612_500] * 8)
        np.testing.assert_array_equal(antenna["taps"][0], antenna["h"][0])

    def test_covariance(self):
        result = model.process_slot(*self.samples, self.symbols, ksel=2, alpha=0x20)
        self.assertEqual(len(result["covariance"]), 36)
        for entry in result["covariance"]:
            self.assertEqual(entry, (62_720_000, 0))


class CensoringTest(unittest.TestCase):

    def test_strong_path_survives(self):
        # One path of power 64.0e6 and seven taps of 1.0e4 in a window of 8
        powers = ([64_000_000] + [10_000] * 7) * 16
        v1 = model.censored_estimates(powers, 16)
        self.assertEqual(v1, [10_000] * 16)
        self.assertEqual(model.threshold(v1[0], 0x80), 80_000)

        # The plain mean would zero the path
        mean = model.mean_estimates(powers, 16)
        self.assertEqual(mean[0], 8_008_750)
        self.assertGreater(model.threshold(mean[0], 0x80), 64_000_000)

    def test_boundary_and_floor(self):
        self.assertEqual(model.censored_estimates([8] * 128, 16), [8] * 16)
        window = [1, 2, 0, 0, 0, 0, 0, 100]
        self.assertEqual(model.censored_estimates(window * 16, 16), [0] * 16)
        window = [5, 6, 6, 0, 0, 0, 0, 40]
        # S = 57, so taps up to 7 are censored: C = 17, c = 7
        self.assertEqual(model.censored_estimates(window * 16, 16), [2] * 16)

    def test_keep_is_greater_or_equal(self):
        h_i = np.full(128, 10)
        h_q = np.zeros(128, dtype=np.int64)
        p = model.power(h_i, h_q)
        kept_i, _ = model.keep_taps(h_i, h_q, p, [100] * 2, 2)
        np.testing.assert_array_equal(kept_i, 10)
        kept_i, _ = model.keep_taps(h_i, h_q, p, [101] * 2, 2)
        np.testing.assert_array_equal(kept_i, 0)


class SaturationTest(unittest.TestCase):
    """Constant (2047, 2047) samples with the code -1 everywhere, K = 16, ALPHA = 1.0.

    Taps are -262,016 >>> 4 = -16,376 per part and all kept. The reconstruction
    is 128 * 16,376 >>> 3 = 262,016, saturated to 32,767, so the residual
    saturates to -4,096. Pass 2 sums 128 * 4,096 = 2^19, which wraps to -2^19 in
    20 bits and gives -32,768 per part. The covariance sums 128 * 2 * 4,096^2 =
    2^32, which wraps to 0.
    """

    def setUp(self):
        samples_i = np.full((8, 128), 2047)
        samples_q = np.full((8, 128), 2047)
        self.result = model.process_slot(samples_i, samples_q, [2] * 128, ksel=3, alpha=0x10)

    def test_residual_saturates(self):
        antenna = self.result["antennas"][2]
        np.testing.assert_array_equal(antenna["h"][0], -16_376)
        np.testing.assert_array_equal(antenna["y"][1], 32_767)
        np.testing.assert_array_equal(antenna["e"][0], -4_096)
        np.testing.assert_array_equal(antenna["e"][1], -4_096)

    def test_pass_two_wraps(self):
        antenna = self.result["antennas"][7]
        np.testing.assert_array_equal(antenna["residual_taps"][0], -32_768)
        np.testing.assert_array_equal(antenna["residual_taps"][1], -32_768)
        self.assertEqual(antenna["v2"], [1 << 31] * 16)
        np.testing.assert_array_equal(antenna["taps"][0], 0)

    def test_covariance_wraps(self):
        self.assertEqual(self.result["covariance"], [(0, 0)] * 36)
        full = np.full((8, 128), 4095)
        entry = model.covariance(full, full)[0]
        self.assertEqual(entry, (4_292_870_400 - (1 << 32), 0))
        e_i = np.full((8, 128), 4095)
        e_q = np.full((8, 128), -4096)
        e_i[1:] = -4096
        e_q[1:] = 4095
        # Entry (0, 1) is the second in row order
        self.assertEqual(model.covariance(e_i, e_q)[1], (1_048_576, 1_048_448))

    def test_threshold_saturates(self):
        self.assertEqual(model.threshold(1 << 31, 0x20), (1 << 32) - 1)
        self.assertEqual(model.threshold((1 << 32) - 1, 0xFF), (1 << 32) - 1)
        self.assertEqual(model.threshold(1 << 31, 0x1F), (0x1F << 31) >> 4)

    def test_reconstruction_saturates_both_ways(self):
        y_i, y_q = model.reconstruct(np.full(128, 32_767), np.full(128, -32_768), [0] * 128)
        np.testing.assert_array_equal(y_i, 32_767)
        np.testing.assert_array_equal(y_q, -32_768)

    def test_shift_rounds_down(self):
        x_i = np.zeros(128, dtype=np.int64)
        x_q = np.zeros(128, dtype=np.int64)
        x_i[0] = -1
        h_i, _ = model.correlate(x_i, x_q, [0] * 128)
        np.testing.assert_array_equal(h_i, -1)
        x_i[0] = 15
        h_i, _ = model.correlate(x_i, x_q, [0] * 128)
        np.testing.assert_array_equal(h_i, 0)


class PacketTest(unittest.TestCase):

    def test_header(self):
        word = model.header_word(0x1234, 2, 0xA5, 32, 1)
        self.assertEqual(word, 0x0000_0120_A502_1234)
        self.assertEqual(model.header_word(0x10001, 3, 0x20, 32, 0) & 0xFFFF, 1)

    def test_layout(self):
        symbols = frank_code()
        samples = single_path(symbols, 100, 3)
        for ksel in range(4):
            result = model.process_slot(*samples, symbols, ksel=ksel, alpha=5)
            beats = model.packet(result, 7, 32, 0)
            self.assertEqual(len(beats), model.packet_length(ksel))
            self.assertEqual([last for _, _, last in beats].count(1), 1)
            self.assertEqual(beats[-1][2], 1)
            noise = model.WINDOW_COUNTS[ksel] // 2
            users = [user for _, user, _ in beats]
            self.assertEqual(users[:1 + noise + 64],
                             [0] + [1] * noise + [2] * 64)
            self.assertEqual(users[-36:], [3] * 36)

        # K = 8 with ALPHA 5/16 keeps tap 3 (800, 0), the high half of tap word 1
        result = model.process_slot(*samples, symbols, ksel=2, alpha=5)
        beats = model.packet(result, 0, 32, 0)
        self.assertEqual(beats[1][0], (1_960_000 << 32) | 1_960_000)
        self.assertEqual(beats[1 + 4 + 1][0], 800 << 32)

    def test_samples_round_trip(self):
        samples_i = np.arange(1024).reshape(8, 128) - 2048
        samples_q = 2047 - np.arange(1024).reshape(8, 128)
        beats = model.samples_to_beats(samples_i, samples_q)
        self.assertEqual(beats[0], ((2047 & 0xFFF) << 12) | (-2048 & 0xFFF))
        back_i, back_q = model.beats_to_samples(beats)
        np.testing.assert_array_equal(back_i, samples_i)
        np.testing.assert_array_equal(back_q, samples_q)


if __name__ == "__main__":
    unittest.main()
