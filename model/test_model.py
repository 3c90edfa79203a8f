# ------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# ------------------------------------------------------------

import unittest

from detector_model import (
    ADDR_ARC_STEP, ADDR_CTRL, ADDR_THR_MULT, LATENCY, STATUS_COMMIT_PENDING,
    STATUS_STEP_ERROR, RegisterFile, interpolate, kernel_response,
    noise_update, pack_record, run_fifo, threshold_test)


class PixelTest(unittest.TestCase):
    def test_interior_pixel(self):
        # f = 0x40, g = 0xC0: A_p = 32000, A_c = 83200, S = 18022400
        pixel = interpolate((100, 200), (300, 400), arc=0x0005_4000, weight=0xC000)
        self.assertEqual(pixel, 275)

    def test_half_rounds_up(self):
        # S = 128 * 256 = 32768, exactly one half
        self.assertEqual(interpolate((0, 0), (1, 1), arc=0, weight=0x8000), 1)

    def test_full_scale(self):
        self.assertEqual(interpolate((4095, 4095), (4095, 4095), 0xFF00, 0xFF00), 4095)

    def test_low_bits_ignored(self):
        # only u[15:8] and w[15:8] take part
        self.assertEqual(interpolate((100, 200), (300, 400), 0x0005_40FF, 0xC0FF), 275)


class NoiseTest(unittest.TestCase):
    def test_update_from_two_rows(self):
        # d = 8 * |220 - 204| = 128; (128 - 256) >>> 3 = -16
        self.assertEqual(noise_update(110, 100, 104, 5, 256, 3), 240)

    def test_shift_floors(self):
        # (128 - 261) >>> 3 = floor(-16.625) = -17
        self.assertEqual(noise_update(110, 100, 104, 5, 261, 3), 244)

    def test_row_one_doubles_above(self):
        # m2 = 80, d = 160; (160 - 256) >>> 2 = -24
        self.assertEqual(noise_update(50, 40, None, 1, 256, 2), 232)


class RecordTest(unittest.TestCase):
    def test_bit_layout(self):
        record = pack_record(5, 17, 1, 1, 1234, 0x0123)
        self.assertEqual(record, 0x002811C0_04D20123)

    def test_magnitude_saturates(self):
        record = pack_record(0, 0, 0, 0, 5_000_000, 0)
        self.assertEqual(record, 0x3FFFFF << 16)

    def test_kernel_response(self):
        # h = 2: centre 10 and one pixel 5 at row +1, column -2
        window = [[0] * 5 for _ in range(5)]
        window[2][2] = 10
        window[3][0] = 5
        coefficients = [-24, -4, 3, -4, -2, 3, 3, 3, 3]
        self.assertEqual(kernel_response(window, coefficients, 2), -240 + 15)

    def test_threshold(self):
        # T = 0x300 * 0x10 = 12288
        self.assertIsNone(threshold_test(48, 0x10, 0x300))
        self.assertIsNone(threshold_test(-48, 0x10, 0x300))
        self.assertEqual(threshold_test(49, 0x10, 0x300), 1)
        self.assertEqual(threshold_test(-49, 0x10, 0x300), 0)


class AdmissionTest(unittest.TestCase):
    @staticmethod
    def windows(first_cycle, count, per_window):
        issue = first_cycle - (LATENCY - 1)
        return [(issue + k, issue + k, [k * 2 + n for n in range(per_window)])
                for k in range(count)]

    def test_empty_fifo_latency(self):
        admitted, drops, left, held = run_fifo(self.windows(20, 1, 1), [1] * 60)
        record, sample_line, shown, leaves = admitted[0]
        self.assertEqual(shown - sample_line, LATENCY)
        self.assertEqual((drops, left), (0, 0))

    def test_pairs_with_ready_high(self):
        # occupancy rises by one a cycle; from the ninth window on the bump
        # would have ten ahead
        admitted, drops, left, held = run_fifo(self.windows(20, 12, 2), [1] * 80)
        self.assertEqual(drops, 4)
        self.assertEqual(len(admitted), 20)
        bumps = [entry[0] for entry in admitted if entry[0] % 2]
        self.assertEqual(bumps, [1, 3, 5, 7, 9, 11, 13, 15])

    def test_stall_flag_extends_limit(self):
        # ready low: the flag is set at the end of the first cycle with a
        # record waiting, so sixteen records fit before drops start
        ready = [0] * 61 + [1] * 40
        admitted, drops, left, held = run_fifo(self.windows(20, 20, 1), ready)
        self.assertEqual((len(admitted), drops, held), (16, 4, 6))
        self.assertEqual(admitted[0][2:], (21, 61))
        self.assertEqual(admitted[15][2:], (76, 76))

    def test_flag_clears_when_empty(self):
        # a one-cycle stall, then the FIFO empties; a later burst sees limit 9
        ready = [1] * 22 + [0] + [1] * 80
        windows = self.windows(20, 2, 1) + self.windows(40, 12, 2)
        admitted, drops, left, held = run_fifo(windows, ready)
        self.assertEqual((drops, held), (4, 0))


class RegisterTest(unittest.TestCase):
    def test_commit_loads_at_start_of_field(self):
        registers = RegisterFile(5)
        registers.write(ADDR_THR_MULT, 0x123)
        registers.write(ADDR_ARC_STEP, 0x0C000)
        self.assertEqual(registers.start_field().thr_mult, 0x050)

        registers.write(ADDR_CTRL, 1)
        self.assertTrue(registers.status & STATUS_COMMIT_PENDING)
        registers.write(ADDR_THR_MULT, 0x456)
        config = registers.start_field()
        self.assertEqual((config.thr_mult, config.step), (0x456, 0x10000))
        self.assertFalse(registers.status & STATUS_COMMIT_PENDING)
        self.assertTrue(registers.status & STATUS_STEP_ERROR)


if __name__ == "__main__":
    unittest.main()
