# ===========================================================================
# test_hdr_model.py     Hand-worked checks of the reference model
# ===========================================================================

import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import hdr_model as model

ONE = 1 << 22
IDENTITY = (ONE, 0, 0, 0)


# ===========================================================================
# Fixed point
# ===========================================================================

class FixedPointTest(unittest.TestCase):
    def test_product_rounds_down(self):
        self.assertEqual(model.p(-1, 1), -1)
        self.assertEqual(model.p(3 << 21, 1 << 21), 3 << 20)
        self.assertEqual(model.p(-(3 << 21), 1 << 21), -(3 << 20))
        self.assertEqual(model.p(ONE, 5), 5)

    def test_wrap24(self):
        self.assertEqual(model.wrap24(1 << 23), -(1 << 23))
        self.assertEqual(model.wrap24(-(1 << 23) - 1), (1 << 23) - 1)
        self.assertEqual(model.wrap24(-5), -5)


# ===========================================================================
# Pose unit
# ===========================================================================

class PoseTest(unittest.TestCase):
    def test_zero_rate_keeps_identity(self):
        self.assertEqual(model.integrate(IDENTITY, 0, 0, 0), IDENTITY)

    # w1 = 2^22, z1 = 4096, n = 2^22 + 4, s = 2^22 - 2
    def test_one_step_about_z(self):
        q = model.integrate(IDENTITY, 0, 0, 4096)
        self.assertEqual(q, (ONE - 2, 0, 0, 4095))
        self.assertEqual(model.track_word(q), 0x4000000000000010)

    def test_track_rounding_of_negative_component(self):
        word = model.track_word((ONE, -4095, 127, -128))
        self.assertEqual(model.track_entry(word), (16384, -16, 0, 0))
        self.assertEqual(word & 0xFFFF, 0x0000)
        self.assertEqual((word >> 32) & 0xFFFF, 0xFFF0)

    def test_restart_record(self):
        engine = model.HdrModel()
        engine.gyro((5 << 72) | (4096 << 16))
        self.assertNotEqual(engine.q, IDENTITY)
        slot = engine.gyro((1 << 79) | (6 << 72) | (0x1234 << 48))
        self.assertEqual(slot, 6)
        self.assertEqual(engine.q, IDENTITY)
        self.assertEqual(model.track_entry(engine.track[6]), (16384, 0, 0, 0))

    def test_rate_fields_are_signed(self):
        engine = model.HdrModel()
        engine.gyro((0x7F << 72) | (0xF000 << 16))
        self.assertEqual(engine.q, (ONE - 2, 0, 0, -4096))
        self.assertIsNotNone(engine.track[127])

    # tau = 0x50000 + 0x1234 + 2^22 + 19 * 1000 = 4545644
    def test_row_time(self):
        origin = (5 << 16) + 0x1234
        self.assertEqual(model.row_time(origin, 1000, 16, 1, 3), (69, 70, 92))
        self.assertEqual(model.reference_slot(origin, 1), 69)
        self.assertEqual(model.reference_slot(origin, 0), 5)

    def test_row_time_wraps_the_ring(self):
        origin = (127 << 16) + 0xFF00
        self.assertEqual(model.row_time(origin, 1000, 0, 0, 0), (127, 0, 255))
        origin = (127 << 16) + 0x8000
        self.assertEqual(model.row_time(origin, 1000, 0, 1, 0), (63, 64, 128))
        self.assertEqual(model.reference_slot(origin, 1), 63)

    def test_interpolation(self):
        a = (16384, 0, 0, 0)
        b = (16384, 0, 0, 256)
        self.assertEqual(model.interpolate(a, b, 128), (ONE, 0, 0, 32768))
        self.assertEqual(model.interpolate(b, a, 64), (ONE, 0, 0, 49152))

    def test_relative_rotation(self):
        identity = (16384, 0, 0, 0)
        qt = (ONE, 100, -200, 300)
        self.assertEqual(model.relative_rotation(identity, qt), qt)

        # conj(r) (x) r = (w^2 + z^2, 0, 0, 0) with w = 2^22, z = 2^16
        r = (16384, 0, 0, 256)
        self.assertEqual(model.relative_rotation(r, (ONE, 0, 0, 65536)),
                         (ONE + 1024, 0, 0, 0))

    # ww = 2^22, zz = 2^18, wz = 2^20
    def test_rotation_matrix(self):
        matrix = model.rotation_matrix((ONE, 0, 0, 1 << 20))
        self.assertEqual(matrix, (3932160, -(1 << 21), 0,
                                  1 << 21, 3932160, 0,
                                  0, 0, 4456448))

    def test_homography(self):
        matrix = (ONE, 0, 1 << 21, 0, ONE, -(1 << 21), -(1 << 21), 1 << 20, ONE)
        h = model.homography(matrix, 0x1F4000, 0x20C49B)
        self.assertEqual(h, (ONE, 0, 1024000, 0, ONE, -1024000,
                             -1073742, 536870, ONE))
        self.assertEqual(model.pack_homography(h) >> 192, ONE)
        self.assertEqual(model.pack_homography(h) & 0xFFFFFF, ONE)


# ===========================================================================
# Warp generator
# ===========================================================================

def identity_homography():
    matrix = model.rotation_matrix(
        model.relative_rotation((16384, 0, 0, 0), (ONE, 0, 0, 0)))
    return model.homography(matrix, 0x1F4000, 0x20C49B)


class WarpTest(unittest.TestCase):
    def test_reciprocal(self):
        self.assertEqual(model.reciprocal(1 << 22), (1 << 23) - 1)
        self.assertEqual(model.reciprocal(0), (1 << 24) - 1)
        self.assertEqual(model.reciprocal(1 << 24), 1 << 22)
        self.assertEqual(model.reciprocal(3 << 21), 5592405)

    # Knots left of and above the centre
    def test_identity_is_exact_left_of_centre(self):
        ku, kv = model.knots(identity_homography(), 222, 40, 0, 5)
        self.assertEqual(ku, [1024 * (32 * n - 2) for n in range(8)])
        self.assertEqual(kv, [5 * 1024] * 8)
        for j in range(196):
            n, m = j >> 5, j & 31
            self.assertEqual(model.linear_step(ku[n], ku[n + 1], m),
                             1024 * (j - 2))

    # The reciprocal of 1.0 is one unit low, and the rounding in Ku and Kv
    # absorbs it on this side of the centre too.
    def test_identity_is_exact_right_of_centre(self):
        ku, kv = model.knots(identity_homography(), 100, 2, 0, 9)
        self.assertEqual(ku, [1024 * (32 * n - 2) for n in range(8)])
        self.assertEqual(kv[0], 9 * 1024)
        ku, kv = model.knots(identity_homography(), 0, 0, 0, 2159)
        self.assertEqual(ku[7], 1024 * 222)
        self.assertEqual(kv[7], 1024 * 2159)

    def test_linear_steps(self):
        self.assertEqual(model.linear_step(0, 100, 5), 15)
        self.assertEqual(model.linear_step(0, -100, 5), -16)
        self.assertEqual(model.linear_step(-2048, 30720, 31), 29 * 1024)
        self.assertEqual(model.linear_step(7, 9, 0), 7)

    def test_row_range(self):
        kv = [5 * 1024 + 3, 7 * 1024, 9 * 1024 + 1023]
        self.assertEqual(model.row_range(kv, 40), (4, 11))
        self.assertEqual(model.row_range([-5000, -100], 40), (0, 3))
        self.assertEqual(model.row_range([60 * 1024], 40), (36, 39))

    def test_shared_window(self):
        self.assertEqual(model.shared_window([10, 12, 15], [20, 30, 50], 11),
                         (11, 38))
        self.assertEqual(model.shared_window([10, 12, 15], [20, 30, 25], 13),
                         (13, 30))
        self.assertEqual(model.shared_window([5, 5, 5], [6, 6, 6], 0), (5, 8))


# ===========================================================================
# Source coordinate and clamps
# ===========================================================================

class ClampTest(unittest.TestCase):
    def coordinate(self, u, v, x, y, stripe=0, stripes=1, rows=40,
                   window=(0, 39)):
        return model.source_coordinate(u, v, x, y, stripe, stripes, rows,
                                       *window)

    def test_inside(self):
        self.assertEqual(self.coordinate(10752, 4352, 10, 4),
                         (4, 4, 42, 64, 32, 0))
        self.assertEqual(self.coordinate(11 * 1024 + 512, 5 * 1024 + 256, 11, 5),
                         (5, 5, 43, 64, 32, 0))

    def test_image_left(self):
        self.assertEqual(self.coordinate(-1024, 4096, -1, 4),
                         (4, 4, 33, 0, 0, model.IMAGE_LEFT))

    def test_image_right(self):
        self.assertEqual(self.coordinate(200 * 1024, 4096, 193, 4),
                         (4, 4, 221, 256, 0, model.IMAGE_RIGHT))

    def test_image_top_and_bottom(self):
        self.assertEqual(self.coordinate(4096, -3000, 4, 1, rows=16),
                         (1, 1, 36, 0, 0, model.IMAGE_TOP))
        self.assertEqual(self.coordinate(4096, 20 * 1024, 4, 15, rows=16),
                         (13, 13, 36, 0, 256, model.IMAGE_BOTTOM))

    def test_buffer_left(self):
        self.assertEqual(self.coordinate(150 * 1024 + 700, 4096, 190, 4,
                                         stripe=1, stripes=2),
                         (4, 4, 0, 0, 0, model.BUFFER_LEFT))

    def test_buffer_right(self):
        self.assertEqual(self.coordinate(240 * 1024, 4096, 193, 4, stripes=2),
                         (4, 4, 253, 256, 0, model.BUFFER_RIGHT))

    # The last stripe's far edge is held by the image clamp before the
    # buffer clamp is reached.
    def test_last_stripe_uses_image_clamp(self):
        result = self.coordinate(400 * 1024, 4096, 385, 4, stripe=1, stripes=2)
        self.assertEqual(result[2:], (221, 256, 0, model.IMAGE_RIGHT))

    def test_window_high(self):
        self.assertEqual(self.coordinate(4096, 20 * 1024, 4, 20, window=(5, 21)),
                         (20, 18, 36, 0, 256, model.WINDOW_HIGH))
        self.assertEqual(self.coordinate(4096, 21 * 1024, 4, 21, window=(5, 22)),
                         (21, 19, 36, 0, 256, model.WINDOW_HIGH))

    def test_window_low(self):
        self.assertEqual(self.coordinate(4096, 7 * 1024, 4, 7, window=(10, 30)),
                         (7, 11, 36, 0, 0, model.WINDOW_LOW))
        self.assertEqual(self.coordinate(4096, 6 * 1024, 4, 6, window=(11, 30)),
                         (6, 12, 36, 0, 0, model.WINDOW_LOW))


# ===========================================================================
# Strip buffer bank map
# ===========================================================================

class BankMapTest(unittest.TestCase):
    def test_fields(self):
        self.assertEqual(model.bank(0b00010, 0b00001000), 3)
        self.assertEqual(model.bank_address(0b10101, 0b11110000), 0b10111111)
        self.assertEqual(model.bank_lane(13), 5)

    def test_window_reads_each_bank_once(self):
        for slot in range(model.RING_ROWS):
            for column in range(254):
                reads = model.window_reads(slot, column)
                for addresses in reads.values():
                    self.assertEqual(len(addresses), 1, (slot, column))
                expected = 2 if column & 7 <= 5 else 4
                self.assertEqual(len(reads), expected, (slot, column))

    def test_write_lands_where_read(self):
        for row in range(64):
            for word in range(32):
                for lane in range(8):
                    column = 8 * word + lane
                    self.assertEqual(model.write_location(row, word),
                                     (model.bank(row % 32, column),
                                      model.bank_address(row % 32, column)))

    def test_old_map(self):
        for slot in range(model.RING_ROWS):
            for column in range(model.BUFFER_COLUMNS):
                macro, address, offset = model.old_location(slot, column)
                self.assertEqual(model.bank(slot, column),
                                 (macro << 1) | (offset >> 7))
                self.assertEqual(model.bank_address(slot, column), address)
                self.assertEqual(offset & 127, 16 * model.bank_lane(column))


# ===========================================================================
# Bilinear interpolation and merge
# ===========================================================================

class MergeTest(unittest.TestCase):
    def test_bilinear(self):
        self.assertEqual(model.bilinear(100, 200, 300, 400, 0, 0), 100)
        self.assertEqual(model.bilinear(100, 200, 300, 400, 128, 64), 200)
        self.assertEqual(model.bilinear(0, 1, 0, 1, 128, 0), 1)
        self.assertEqual(model.bilinear(0, 1, 0, 1, 127, 0), 0)
        self.assertEqual(model.bilinear(65535, 65535, 65535, 65535, 255, 255),
                         65535)
        self.assertEqual(model.bilinear(0, 65535, 0, 0, 255, 0), 65279)

    # A fraction of 256 takes the far corner exactly
    def test_far_fractions(self):
        self.assertEqual(model.bilinear(100, 200, 300, 400, 256, 0), 200)
        self.assertEqual(model.bilinear(100, 200, 300, 400, 0, 256), 300)
        self.assertEqual(model.bilinear(100, 200, 300, 400, 256, 256), 400)
        self.assertEqual(model.bilinear(0, 65535, 0, 0, 256, 0), 65535)
        self.assertEqual(model.bilinear(0, 0, 65535, 65535, 77, 256), 65535)

    def test_smoother(self):
        self.assertEqual(model.smooth([255] * 5, 2), 255)
        self.assertEqual(model.smooth([0, 255, 255, 255, 0], 2), 255)
        self.assertEqual(model.smooth([255, 0, 0, 0, 255], 2), 0)
        self.assertEqual(model.smooth([0, 0, 1, 0, 0], 2), 1)
        self.assertEqual(model.smooth([0, 0, 0, 1, 0], 2), 0)
        self.assertEqual(model.smooth([6, 0, 2, 0, 6], 2), 1)
        self.assertEqual(model.smooth([6, 0, 2, 0, 7], 2), 0)
        self.assertEqual(model.smooth([0, 10, 20, 30, 40], 2), 20)

    def test_zero_weight_sum_gives_short_exposure(self):
        self.assertEqual(model.merge_pixel([0, 0, 0], [7, 8, 4194240]), 4194240)

    def test_weighted_mean_rounds_down(self):
        self.assertEqual(model.merge_pixel([10, 20, 30], [100, 200, 301]), 233)

    def test_merge_row(self):
        samples = [[16000] * 196, [1100] * 196, [65535] * 196]
        tables = [[0] * 64, [0] * 64, [0] * 64]
        tables[0][15] = 200
        tables[1][1] = 100
        pixels, zero = model.merge_row(samples, (0x100, 0x800, 0x4000), tables, 64)
        self.assertEqual(len(pixels), 192)
        self.assertEqual(zero, 0)
        self.assertEqual(set(pixels), {(200 * 16000 + 100 * 8800) // 300})

        tables[0][15] = tables[1][1] = 0
        pixels, zero = model.merge_row(samples, (0x100, 0x800, 0x4000), tables, 64)
        self.assertEqual(zero, 192)
        self.assertEqual(set(pixels), {(65535 * 0x4000) >> 8})


# ===========================================================================
# Registers and frames
# ===========================================================================

class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        engine = model.HdrModel()
        expected = {
            model.ID: 0x48445231, model.BRIDGE: 0, model.CTRL: 0,
            model.STATUS: 0, model.IRQ_ENABLE: 0, model.FRAME_COUNT: 0,
            0x020: (2160 << 16) | 20, 0x024: (1080 << 16) | 1920,
            0x028: 0x1F4000, 0x02C: 0x20C49B, 0x030: 0, 0x034: 1864,
            0x038: 0, 0x03C: 16, 0x040: 32,
            0x044: 0x0100, 0x048: 0x0800, 0x04C: 0x4000, 0x050: 3,
            0x400: 0, 0x600 + 4 * (model.WT_ENTRIES - 1): 0,
            0x800 + 4 * (model.WT_ENTRIES - 1): 0,
        }
        for addr, value in expected.items():
            self.assertEqual(engine.apb_read(addr), (value, False), hex(addr))

    def test_errors(self):
        engine = model.HdrModel(64)
        self.assertTrue(engine.apb_write(0x00C, 1))
        self.assertTrue(engine.apb_write(0x400 + 4 * 64, 1))
        self.assertEqual(engine.apb_read(0x600 + 4 * 64), (0, True))
        self.assertFalse(engine.apb_write(0x400 + 4 * 63, 0x1FF))
        self.assertEqual(engine.apb_read(0x400 + 4 * 63), (0xFF, False))

    def test_table_write_while_busy(self):
        engine = model.HdrModel()
        engine.apb_write(model.GEOMETRY, (8 << 16) | 1)
        engine.apb_write(model.CTRL, 0x3)
        engine.start_frame()
        self.assertTrue(engine.apb_write(0x400, 9))
        self.assertEqual(engine.apb_read(0x400), (0, True))
        engine.end_frame()
        self.assertFalse(engine.apb_write(0x400, 9))

    def test_staged_values_apply_at_commit(self):
        engine = model.HdrModel()
        engine.apb_write(model.GEOMETRY, (8 << 16) | 1)
        engine.apb_write(model.CTRL, 0x3)
        self.assertEqual(engine.apb_read(model.CTRL), (0x3, False))
        first = engine.start_frame()
        self.assertEqual(engine.apb_read(model.CTRL), (0x1, False))
        self.assertEqual((first.config.rows, first.parity), (8, 0))

        engine.apb_write(model.GAIN0, 0x1234)
        self.assertEqual(engine.apb_read(model.GAIN0), (0x1234, False))
        self.assertEqual(engine.apb_read(model.STATUS), (model.BUSY, False))
        engine.end_frame()
        second = engine.start_frame()
        self.assertEqual((second.config.gains[0], second.parity), (0x0100, 1))
        engine.end_frame()

        engine.apb_write(model.CTRL, 0x3)
        third = engine.start_frame()
        self.assertEqual((third.config.gains[0], third.parity), (0x1234, 0))

    def test_staged_write_refused_while_commit_pending(self):
        engine = model.HdrModel()
        self.assertFalse(engine.apb_write(model.GAIN1, 0x0900))
        self.assertFalse(engine.apb_write(model.CTRL, 0x3))
        self.assertTrue(engine.apb_write(model.GAIN1, 0x0A00))
        self.assertTrue(engine.apb_write(model.GEOMETRY, (8 << 16) | 1))
        self.assertEqual(engine.apb_read(model.GAIN1), (0x0900, False))
        self.assertFalse(engine.apb_write(model.DEBUG, 1))

        # A second commit request while pending changes nothing
        self.assertFalse(engine.apb_write(model.CTRL, 0x3))
        engine.staged[model.GEOMETRY] = (8 << 16) | 1
        frame = engine.start_frame()
        self.assertEqual(frame.config.gains[1], 0x0900)
        self.assertFalse(engine.apb_write(model.GAIN1, 0x0A00))
        self.assertEqual(engine.apb_read(model.GAIN1), (0x0A00, False))

    def test_hold(self):
        engine = model.HdrModel()
        engine.apb_write(model.GEOMETRY, (8 << 16) | 1)
        self.assertFalse(engine.apb_write(model.CTRL, 0x7))
        self.assertEqual(engine.apb_read(model.CTRL), (0x7, False))
        with self.assertRaises(model.ModelError):
            engine.start_frame()
        engine.apb_write(model.CTRL, 0x1)
        self.assertEqual(engine.apb_read(model.CTRL), (0x3, False))
        engine.start_frame()
        self.assertEqual(engine.apb_read(model.CTRL), (0x1, False))

    def test_status_is_write_one_to_clear(self):
        engine = model.HdrModel()
        engine.status = model.FRAME_DONE | model.COL_CLAMP
        engine.apb_write(model.STATUS, model.COL_CLAMP | model.BUSY)
        self.assertEqual(engine.apb_read(model.STATUS), (model.FRAME_DONE, False))


# ===========================================================================
# Whole frames
# ===========================================================================

def identity_case(rows=8, seed=7, records=None):
    rng = random.Random(seed)
    images = [[[rng.getrandbits(16) >> (2 * e) for _ in range(192)]
               for _ in range(rows)] for e in range(3)]
    writes = [(model.GEOMETRY, (rows << 16) | 1), (model.CENTER, (rows << 16) | 222),
              (model.TRACK_ORIGIN, (3 << 16) | 0x4000), (model.LINE_STEP, 4000)]
    writes += [(model.WT0 + model.WT_STRIDE * e + 4 * k, 128)
               for e in range(3) for k in range(model.WT_ENTRIES)]
    if records is None:
        records = [(1 << 79) | (slot << 72) for slot in range(3, 8)]
    beats = model.pack_beats(images, 1, rows, lambda: rng.getrandbits(16))
    return images, model.Frame(writes, records, beats)


class FrameTest(unittest.TestCase):
    # With the centre right of and below every position, an identity pose
    # gives every sample exactly, so each pixel is the mean of the three.
    def test_identity_frame(self):
        rows = 8
        images, frame = identity_case(rows)
        results, status = model.run_case([frame])
        self.assertEqual(status, 0)
        pixels = results[0].pixels
        self.assertEqual(len(pixels), 192 * rows)
        gains = (0x0100, 0x0800, 0x4000)
        for y in range(rows - 2):
            for x in range(190):
                normalized = [(images[e][y][x] * gains[e]) >> 8 for e in range(3)]
                self.assertEqual(pixels[192 * y + x], sum(normalized) // 3, (y, x))

    # Only one exposure has weight, with unit gain, so the output is that
    # exposure's sample. An identity pose must return every pixel of the
    # image, the last rows and columns and both stripes included.
    def test_identity_returns_every_pixel(self):
        rows = 8
        stripes = 2
        width = 192 * stripes
        rng = random.Random(11)
        images = [[[rng.getrandbits(16) for _ in range(width)]
                   for _ in range(rows)] for _ in range(3)]
        beats = model.pack_beats(images, stripes, rows, lambda: rng.getrandbits(16))
        records = [(1 << 79) | (slot << 72) for slot in range(3, 8)]
        for e in range(3):
            writes = [(model.GEOMETRY, (rows << 16) | stripes),
                      (model.CENTER, (3 << 16) | 100),
                      (model.TRACK_ORIGIN, (3 << 16) | 0x4000),
                      (model.LINE_STEP, 4000),
                      (model.GAIN0 + 4 * e, 0x0100)]
            writes += [(model.WT0 + model.WT_STRIDE * e + 4 * k, 200)
                       for k in range(model.WT_ENTRIES)]
            results, status = model.run_case([model.Frame(writes, records, beats)])
            self.assertEqual(status, 0)
            pixels = results[0].pixels
            self.assertEqual(len(pixels), width * rows)
            for stripe in range(stripes):
                for y in range(rows):
                    start = 192 * (stripe * rows + y)
                    self.assertEqual(pixels[start:start + 192],
                                     images[e][y][192 * stripe:192 * stripe + 192],
                                     (e, stripe, y))
            events = results[0].events
            self.assertGreater(events[model.EVENT_NAMES.index("image_right")], 0)
            self.assertGreater(events[model.EVENT_NAMES.index("image_bottom")], 0)

    # Stripe 0 of two, with every source column 100 pixels to the right,
    # reaches past buffer column 255 from output column 122 on. Those
    # positions must read the buffer's last same-color column, not wrap to
    # its left side.
    def test_column_beyond_buffer_is_clamped(self):
        rows = 8
        words = dict((addr, reset) for addr, (_, reset)
                     in model.STAGED_REGISTERS.items())
        words[model.GEOMETRY] = (rows << 16) | 2
        config = model.Config(words)
        result = model.FrameResult(0, 0, config)
        buffer = [[1000 * row + column for column in range(model.BUFFER_COLUMNS)]
                  for row in range(rows)]
        y = 2
        ku = [1024 * (32 * n - 2 + 100) for n in range(8)]
        kv = [1024 * y] * 8
        lane = (ku, kv) + model.row_range(kv, rows)
        engine = model.HdrModel()
        samples = engine.lane_row(result, buffer, lane, 0, 0, y, 0, rows - 1)

        clamped = 0
        for j, sample in enumerate(samples):
            x = j - 2
            column = x + 100 + model.MARGIN
            if column > 252 + (x & 1):
                self.assertEqual(sample, buffer[y][254 + (x & 1)], j)
                clamped += 1
            else:
                self.assertEqual(sample, buffer[y][column], j)
        self.assertEqual(clamped, 196 - 124)
        self.assertEqual(result.event_count("buffer_right"), clamped)
        self.assertTrue(result.col_clamp)
        engine.frame = result
        engine.end_frame()
        self.assertEqual(engine.status & model.COL_CLAMP, model.COL_CLAMP)

    def test_unwritten_track_entry(self):
        records = [(1 << 79) | (slot << 72) for slot in range(3, 6)]
        _, frame = identity_case(records=records)
        with self.assertRaises(model.ModelError):
            model.run_case([frame])

    def test_next_frame_records_avoid_read_entries(self):
        _, first = identity_case()
        _, second = identity_case(seed=8)
        second.writes = [(model.CTRL, 0x3)]
        second.records = [slot << 72 for slot in range(67, 72)]
        model.run_case([first, second])

        second.records = [slot << 72 for slot in range(4, 8)] + second.records
        with self.assertRaises(model.ModelError):
            model.run_case([first, second])

    def test_beats_round_trip(self):
        images, frame = identity_case(rows=8)
        buffers = model.unpack_beats(frame.beats, 1, 8)
        for e in range(3):
            for y in range(8):
                self.assertEqual(buffers[0][e][y][32:224], images[e][y])


# ===========================================================================
# Case generator
# ===========================================================================

def read_text(path):
    with open(path) as handle:
        return handle.read()


class GeneratorTest(unittest.TestCase):
    def test_same_bytes_every_run(self):
        contents = []
        for _ in range(2):
            with tempfile.TemporaryDirectory() as folder:
                case = gen_cases.case_reset("reset_core", 1006, model.WT_ENTRIES)
                model.write_case(folder, case.frames, case.results, case.status)
                contents.append({name: read_text(os.path.join(folder, name))
                                 for name in sorted(os.listdir(folder))})
        self.assertEqual(contents[0], contents[1])

    def test_case_files_reproduce(self):
        with tempfile.TemporaryDirectory() as folder:
            case = gen_cases.case_apb(model.WT_ENTRIES)
            model.write_case(folder, case.frames, case.results, case.status)
            frames, pixels, status = model.load_case(folder)
            results, again = model.run_case(frames)
            self.assertEqual([r.pixels for r in results], pixels)
            self.assertEqual(again, status)
            self.assertEqual(len(frames), 2)
            self.assertEqual(frames[1].writes[-1], (model.CTRL, 0x3))


if __name__ == "__main__":
    unittest.main()
