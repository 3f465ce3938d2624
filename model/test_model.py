import os
import random
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cras_model as model
import make_cases


def upward(x, top, bottom, dose, last=0):
    return make_cases.straight((x, bottom), (x, top), dose, last)


def piece(xa, ya, xb, yb, neg, slope=0, row=0):
    return {"row": row, "ya": ya, "yb": yb, "xa": xa, "xb": xb, "neg": neg, "slope": slope}


def tile_adds(piece_fields, dose):
    adds = []
    for tile_id in range(model.TILES):
        adds += model.column_adds(piece_fields, dose, tile_id)
    return adds


class SizeTest(unittest.TestCase):

    def test_columns_follow_package(self):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "cras_pkg.sv")
        with open(path) as handle:
            found = re.search(r"localparam int COLUMNS\s*=\s*(\d+);", handle.read())
        self.assertIsNotNone(found, "no COLUMNS in cras_pkg.sv")
        self.assertEqual(model.COLUMNS, int(found.group(1)))

    def test_render_tile_size(self):
        self.assertEqual(model.WIDTH, 48)
        rows = model.render_tile([], 0x40)
        self.assertEqual((len(rows), len(rows[0])), (64, 48))
        self.assertEqual(len(model.column_adds(piece(0, 0, 0, 256, 1), 1, 0)), 6)


class RecordTest(unittest.TestCase):

    def test_layout(self):
        value = model.make_record((1, 2), (3, 4), (5, 6), 0xAB, 1)
        self.assertEqual(value, 0x000001AB_00060005_00040003_00020001)
        value = model.make_record((-1, -32768), (32767, 0), (0, -2), 0, 0, reserved=0x7FFFFF)
        self.assertEqual(value, 0xFFFFFE00_FFFE0000_00007FFF_8000FFFF)

    def test_parse_ignores_reserved(self):
        record = model.parse_record(0xFFFFFE00_FFFE0000_00007FFF_8000FFFF)
        self.assertEqual(record, {"p0": (-1, -32768), "p1": (32767, 0), "p2": (0, -2), "dose": 0, "last": 0})


class SubdivisionTest(unittest.TestCase):

    def test_midpoint_rounding(self):
        self.assertEqual(model.mid(-5, 0), -2)          # -2.5 rounds up
        self.assertEqual(model.mid(-4, 0), -2)
        self.assertEqual(model.mid(-3, 0), -1)          # -1.5 rounds up
        self.assertEqual(model.mid(-1, -2), -1)
        self.assertEqual(model.mid(3, 0), 2)
        self.assertEqual(model.mid(32767, 32767), 32767)
        self.assertEqual(model.mid(-32768, -32768), -32768)

    def test_split_of_negative_odd_sums(self):
        record = model.make_record((-5, 0), (0, 1000), (3, 0), 10, 1)
        self.assertEqual(model.subdivide(record, 500), [(-5, 0, 0, 500), (0, 500, 3, 0)])

    def test_flat_at_tolerance(self):
        self.assertEqual(model.subdivide(model.make_record((0, 0), (-32, 100), (0, 200), 1, 0), 0x40),
                         [(0, 0, 0, 200)])
        self.assertEqual(model.subdivide(model.make_record((0, 0), (100, 32), (200, 0), 1, 0), 0x40),
                         [(0, 0, 200, 0)])

    def test_split_above_tolerance(self):
        self.assertEqual(model.subdivide(model.make_record((0, 0), (-32, 100), (1, 200), 1, 0), 0x40),
                         [(0, 0, -15, 100), (-15, 100, 1, 200)])
        self.assertEqual(model.subdivide(model.make_record((0, 0), (100, 32), (200, -1), 1, 0), 0x40),
                         [(0, 0, 100, 16), (100, 16, 200, -1)])

    def test_second_difference_needs_19_bits(self):
        # Dx = 131070 reads as -2 on 17 bits; 6 levels bring it to 32.
        record = model.make_record((32767, 0), (-32768, 0), (32767, 0), 1, 0)
        self.assertEqual(len(model.subdivide(record, 0x40)), 64)
        self.assertEqual(model.subdivision_levels(record, 0x40), 6)

    def test_level_31_is_flat(self):
        record = model.make_record((0, 0), (0, 0), (1, 1), 1, 0)
        chords = model.subdivide(record, 0)
        self.assertEqual(len(chords), 32)
        self.assertEqual(chords[0], (0, 0, 1, 1))
        self.assertEqual(set(chords[1:]), {(1, 1, 1, 1)})
        self.assertEqual(model.subdivision_levels(record, 0), 31)
        self.assertEqual(model.subdivide(record, 1), [(0, 0, 1, 1)])

    def test_emission_order(self):
        record = model.make_record((0, 0), (4096, 0), (4096, 4096), 1, 0)
        chords = model.subdivide(record, 0x40)
        self.assertEqual(len(chords), 8)
        self.assertEqual(chords[:2], [(0, 0, 960, 64), (960, 64, 1792, 256)])
        self.assertEqual(chords[-1][2:], (4096, 4096))
        for first, second in zip(chords, chords[1:]):
            self.assertEqual(first[2:], second[:2])


class PieceTest(unittest.TestCase):

    def test_three_rows(self):
        pieces = model.split_chord((100, 100, 612, 700))
        self.assertEqual(pieces, [
            piece(100, 100, 233, 256, 0, 76800, row=0),
            piece(233, 0, 452, 256, 0, 76800, row=1),
            piece(452, 0, 612, 188, 0, 76800, row=2),
        ])

    def test_upward_chord(self):
        self.assertEqual(model.split_chord((612, 700, 100, 100)),
                         [dict(item, neg=1) for item in model.split_chord((100, 100, 612, 700))])

    def test_negative_dx(self):
        self.assertEqual(model.split_chord((612, 100, 100, 700)), [
            piece(612, 100, 479, 256, 0, -76800, row=0),
            piece(479, 0, 260, 256, 0, -76800, row=1),
            piece(260, 0, 100, 188, 0, -76800, row=2),
        ])

    def test_clipped_rows(self):
        self.assertEqual(model.split_chord((0, -300, 400, 100)), [piece(300, 0, 400, 100, 0, 65536)])
        self.assertEqual(model.split_chord((0, 16300, 0, 16500)), [piece(0, 172, 0, 256, 0, 0, row=63)])
        self.assertEqual(model.split_chord((0, 16384, 5, 16500)), [])
        self.assertEqual(model.split_chord((0, -500, 5, 0)), [])
        self.assertEqual(model.split_chord((0, 16128, 0, 16384)), [piece(0, 0, 0, 256, 0, 0, row=63)])

    def test_horizontal(self):
        self.assertEqual(model.split_chord((0, 300, 900, 300)), [])
        self.assertEqual(model.split_chord((5, 5, 5, 5)), [])

    def test_slope_rounding(self):
        self.assertEqual(model.split_chord((0, 0, 3, 2))[0]["slope"], 43691)      # 43690.67
        self.assertEqual(model.split_chord((3, 0, 0, 2))[0]["slope"], -43691)
        self.assertEqual(model.split_chord((0, 0, 6, 1))[0]["slope"], 10923)      # 10922.67
        self.assertEqual(model.split_chord((0, 0, 6, 256))[0]["slope"], 2796203)   # 2796202.67

    def test_slope_saturation(self):
        self.assertEqual(model.split_chord((0, 0, 1, 256))[0]["slope"], 16777215)
        self.assertEqual(model.split_chord((1, 0, 0, 256))[0]["slope"], -16777215)
        self.assertEqual(model.split_chord((0, 0, 1, 255))[0]["slope"], 16711680)
        self.assertEqual(model.split_chord((7, 0, 7, 256))[0]["slope"], 0)
        self.assertEqual(model.split_chord((-32768, 10, 32767, 11))[0]["slope"], 1)


class AreaTest(unittest.TestCase):

    def test_vertical_through_middle(self):
        areas = model.column_areas(piece(128, 0, 128, 256, 1), 0)
        self.assertEqual(areas, [65536] + [131072] * 5)
        self.assertEqual(model.column_adds(piece(128, 0, 128, 256, 1), 255, 0), [16320] + [32640] * 5)
        self.assertEqual([(area + 64) >> 7 for area in areas], [512] + [1024] * 5)

    def test_left_of_tile_and_right_of_tile(self):
        self.assertEqual(model.column_adds(piece(-9000, 0, -8000, 256, 1), 240, 3), [30720] * 6)
        self.assertEqual(model.column_adds(piece(20000, 0, 12288, 256, 1), 240, 7), [0] * 6)
        self.assertEqual(model.column_adds(piece(1536, 0, 1536, 256, 1), 240, 0), [0] * 6)
        self.assertEqual(model.column_adds(piece(1536, 0, 1536, 256, 1), 240, 1), [30720] * 6)

    def test_last_column_of_render_tile(self):
        # column 47 spans x 12032 to 12288
        self.assertEqual(model.column_adds(piece(12160, 0, 12160, 256, 1), 240, 7), [0] * 5 + [15360])
        self.assertEqual(model.column_adds(piece(12032, 0, 12032, 256, 1), 240, 7), [0] * 5 + [30720])
        self.assertEqual(model.column_adds(piece(12288, 0, 12288, 256, 1), 240, 7), [0] * 6)

    def test_crossing_downward(self):
        pieces = model.split_chord((0, 0, 512, 256))
        self.assertEqual(pieces, [piece(0, 0, 512, 256, 0, 32768)])
        self.assertEqual(model.column_areas(pieces[0], 0), [-32768, -98304] + [-131072] * 4)
        self.assertEqual(model.column_adds(pieces[0], 100, 0), [-3200, -9600] + [-12800] * 4)

    def test_crossing_swapped(self):
        pieces = model.split_chord((512, 0, 0, 256))
        self.assertEqual(pieces, [piece(512, 0, 0, 256, 0, -32768)])
        self.assertEqual(model.column_areas(pieces[0], 0), [-32768, -98304] + [-131072] * 4)

    def test_crossing_in_second_tile(self):
        pieces = model.split_chord((1536 + 512, 256, 1536, 0))
        self.assertEqual(pieces, [piece(1536, 0, 2048, 256, 1, 32768)])
        self.assertEqual(model.column_areas(pieces[0], 1), [32768, 98304] + [131072] * 4)
        self.assertEqual(model.column_areas(pieces[0], 0), [0] * 6)

    def test_crossing_clamped_to_piece(self):
        # a saturated slope puts the crossing 256 units up; the piece is 100 high
        areas = model.column_areas(piece(255, 0, 257, 100, 1, 16777215), 0)
        self.assertEqual(areas, [100] + [51200] * 5)

    def test_half_up_rounding(self):
        # A = +-(512 - 2x) for a piece one unit high
        self.assertEqual(model.column_adds(piece(224, 0, 224, 1, 1), 4, 0)[0], 1)
        self.assertEqual(model.column_adds(piece(224, 0, 224, 1, 1), 3, 0)[0], 0)
        self.assertEqual(model.column_adds(piece(225, 0, 225, 1, 1), 8, 0)[0], 0)
        self.assertEqual(model.column_adds(piece(224, 0, 224, 1, 0), 255, 0)[0], 0)
        self.assertEqual(model.column_adds(piece(223, 0, 223, 1, 0), 4, 0)[0], 0)
        self.assertEqual(model.column_adds(piece(223, 0, 223, 1, 0), 5, 0)[0], -1)

    def test_crossing_product_bound(self):
        # The tile forms (B_k - Xl) * |s| + 2^15 in 40 bits. A piece is at most one
        # row high, so the product stays near 2^24, well under the 2^33 that
        # scripts/cross_product_bound.py derives from the chord's x range alone.
        generator = random.Random(38)
        chords = [(0, -32768, dx, 32767) for dx in (1, 2, 255, 256, 257, 4096, 65535, -1, -65535)]
        chords += [tuple(generator.randint(-32768, 32767) for _ in range(4)) for _ in range(400)]
        largest = 0
        for chord in chords:
            low = min(chord[0], chord[2])
            high = max(chord[0], chord[2])
            for cut in model.split_chord(chord):
                x_left = min(cut["xa"], cut["xb"])
                x_right = max(cut["xa"], cut["xb"])
                self.assertTrue(low <= x_left <= x_right <= high, (chord, cut))
                for tile_id in range(model.TILES):
                    for k in range(model.COLUMNS + 1):
                        boundary = 256 * (tile_id * model.COLUMNS + k)
                        if x_left < boundary < x_right:
                            largest = max(largest, (boundary - x_left) * abs(cut["slope"]) + (1 << 15))
        self.assertGreater(largest, 1 << 24)
        self.assertLess(largest, 1 << 33)


class GrayTest(unittest.TestCase):

    def test_levels(self):
        self.assertEqual(model.gray(1023), 0)
        self.assertEqual(model.gray(1024), 1)
        self.assertEqual(model.gray(3071), 1)
        self.assertEqual(model.gray(3072), 2)
        self.assertEqual(model.gray(30720), 15)

    def test_clamp_on_17_bits(self):
        self.assertEqual(model.gray(31743), 15)
        self.assertEqual(model.gray(31744), 15)
        self.assertEqual(model.gray(32767), 15)
        self.assertEqual(model.gray(-1), 0)
        self.assertEqual(model.gray(-1025), 0)
        self.assertEqual(model.gray(-32768), 15)
        self.assertEqual(model.gray(-28673), 15)
        self.assertEqual(model.gray(-28672), 0)

    def test_pack_row(self):
        self.assertEqual(model.pack_row([1] + [0] * 46 + [15]), (15 << 188) | 1)
        self.assertEqual("%048x" % model.pack_row(list(range(16)) * 3), "fedcba9876543210" * 3)


class PrecisionTest(unittest.TestCase):
    """The spec's rounding worked by hand for a thin piece and a steep chord."""

    def test_thin_piece(self):
        # (0.25, 0) to (2.5, 1/256) pixels: dx = 576, dy = 1
        # qx = (576 * 2^17 + 1) // 2 = 37748736, qy = (2^17 + 576) // 1152 = 114
        self.assertEqual(model.chord_slopes(576, 1), (37748736, 114))
        thin = piece(64, 0, 640, 1, 0, 114)
        self.assertEqual(model.split_chord((64, 0, 640, 1)), [thin])

        # crossings ((256 - 64) * 114 + 2^15) >> 16 = 0 and ((512 - 64) * 114 + 2^15) >> 16 = 1,
        # so column 1 is (1 - 0) * (1024 - 256 - 512) = 256 and column 2 is 1 * 512
        self.assertEqual(model.column_areas(thin, 0), [0, -256, -512, -512, -512, -512])
        self.assertEqual(model.column_areas(thin, 1), [-512] * 6)

        # area (-256 + 64) >>> 7 = -2, (-512 + 64) >>> 7 = -4; add (-4 * 255 + 4) >>> 3 = -127
        self.assertEqual([(area + 64) >> 7 for area in model.column_areas(thin, 0)], [0, -2, -4, -4, -4, -4])
        self.assertEqual(model.column_adds(thin, 255, 0), [0, -64, -127, -127, -127, -127])
        self.assertEqual(model.column_adds(thin, 255, 7), [-127] * 6)

    def test_thin_piece_reversed(self):
        thin = piece(64, 0, 640, 1, 1, 114)
        self.assertEqual(model.split_chord((640, 1, 64, 0)), [thin])
        self.assertEqual(model.column_areas(thin, 0), [0, 256, 512, 512, 512, 512])
        self.assertEqual(model.column_adds(thin, 255, 0), [0, 64, 128, 128, 128, 128])

        # -127.5 and +127.5 both round up, so the edge and its reverse leave one unit
        forward = model.column_adds(piece(64, 0, 640, 1, 0, 114), 255, 0)
        backward = model.column_adds(thin, 255, 0)
        self.assertEqual([a + b for a, b in zip(forward, backward)], [0, 0, 1, 1, 1, 1])

    def test_steep_chord(self):
        # (0, 0) to (1, 3) pixels: qx = (256 * 2^17 + 768) // 1536 = 21845,
        # qy = (768 * 2^17 + 256) // 512 = 196608
        self.assertEqual(model.chord_slopes(256, 768), (21845, 196608))

        # x(256) = (256 * 21845 + 2^15) >> 16 = 85, x(512) = (512 * 21845 + 2^15) >> 16 = 171
        self.assertEqual(model.split_chord((0, 0, 256, 768)), [
            piece(0, 0, 85, 256, 0, 196608, row=0),
            piece(85, 0, 171, 256, 0, 196608, row=1),
            piece(171, 0, 256, 256, 0, 196608, row=2),
        ])

    def test_steep_chord_areas(self):
        # A = 256 * (512 - xa - xb) in column 0 and 256 * 512 right of the chord
        pieces = model.split_chord((0, 0, 256, 768))
        self.assertEqual([model.column_areas(item, 0) for item in pieces], [
            [-109312] + [-131072] * 5,
            [-65536] + [-131072] * 5,
            [-21760] + [-131072] * 5,
        ])

        # 2.10: -853.5 - 0.5 rounds up to -854, then -512 and -170; 1.5 pixels in all
        areas = [(model.column_areas(item, 0)[0] + 64) >> 7 for item in pieces]
        self.assertEqual(areas, [-854, -512, -170])
        self.assertEqual(sum(areas), -1536)
        self.assertEqual((-131072 + 64) >> 7, -1024)

        # at dose 200: (-854 * 200 + 4) >>> 3 = -21350, and -12800, -4250, -25600
        self.assertEqual([model.column_adds(item, 200, 0)[:2] for item in pieces],
                         [[-21350, -25600], [-12800, -25600], [-4250, -25600]])


class RenderTest(unittest.TestCase):

    def test_full_cover_row_at_dose_240(self):
        rows = model.render_tile([upward(0, 0, 256, 240, last=1)], 0x40)
        self.assertEqual(rows[0], [15] * 48)
        self.assertEqual(rows[1:], [[0] * 48] * 63)

    def test_full_cover_at_dose_248(self):
        self.assertEqual(tile_adds(model.split_chord((0, 256, 0, 0))[0], 248), [31744] * 48)
        self.assertEqual(model.render_tile([upward(0, 0, 256, 248)], 0x40)[0], [15] * 48)

    def test_edge_on_last_column(self):
        self.assertEqual(model.render_tile([upward(12032, 0, 256, 240)], 0x40)[0], [0] * 47 + [15])
        self.assertEqual(model.render_tile([upward(12288, 0, 256, 240)], 0x40)[0], [0] * 48)

    def test_clockwise_unit_square(self):
        records = make_cases.rectangle(512, 768, 768, 1024, 255)
        rows = model.render_tile(records, 0x40)
        expected = [[0] * 48 for _ in range(64)]
        expected[3][2] = 15
        self.assertEqual(rows, expected)
        accumulators, touched = model.tile_accumulators(records, 0x40)
        self.assertEqual(accumulators[3][:4], [0, 0, 32640, 0])
        self.assertEqual(touched, {3})

    def test_counterclockwise_square_is_negative(self):
        records = make_cases.rectangle(512, 768, 768, 1024, 224)
        reversed_records = [model.make_record(item["p2"], item["p1"], item["p0"], item["dose"], 0)
                            for item in map(model.parse_record, records)]
        accumulators, _ = model.tile_accumulators(reversed_records, 0x40)
        self.assertEqual(accumulators[3][2], -28672)
        self.assertEqual(model.render_tile(reversed_records, 0x40)[3], [0] * 48)

    def test_rounding_carry_past_32767_stays_full(self):
        # 256 pieces, each 1/256 pixel high, left of pixel 2 at dose 255: each adds
        # 127.5 units rounded up to 128, so the sum reaches 32768
        records = [model.make_record((100, 1024 - k), (100, 1024 - k), (100, 1023 - k), 255, 0)
                   for k in range(256)]
        accumulators, _ = model.tile_accumulators(records, 0x40)
        self.assertEqual(accumulators[3][2], -32768)
        self.assertEqual(model.render_tile(records, 0x40)[3][1:4], [15, 15, 15])

    def test_square_across_tiles(self):
        rows = model.render_tile(make_cases.rectangle(5 * 256, 0, 7 * 256, 256, 200), 0x40)
        self.assertEqual(rows[0], [0] * 5 + [13, 13] + [0] * 41)

    def test_accumulator_wraps(self):
        records = [upward(0, 0, 256, 255), upward(0, 0, 256, 255), upward(0, 0, 256, 20)]
        accumulators, _ = model.tile_accumulators(records, 0x40)
        self.assertEqual(accumulators[0], [2304] * 48)
        self.assertEqual(model.render_tile(records, 0x40)[0], [1] * 48)

    def test_touched_at_dose_zero(self):
        accumulators, touched = model.tile_accumulators([upward(300, 512, 700, 0)], 0x40)
        self.assertEqual(touched, {2})
        self.assertEqual(accumulators[2], [0] * 48)

    def test_order_does_not_matter(self):
        records, tol = make_cases.rows_case()
        tile = model.split_stream(records)[0][0][0]
        shuffled = list(tile)
        random.Random(3).shuffle(shuffled)
        self.assertEqual(model.render_tile(tile, tol), model.render_tile(shuffled, tol))


class StreamTest(unittest.TestCase):

    def test_overrun_closes_at_256(self):
        records = [upward(256, 0, 256, 1)] * 16 + [upward(256, 0, 256, 0)] * 240
        records.append(upward(512, 0, 256, 100, last=1))
        rows = model.render_stream(records, 0x40)
        self.assertEqual(len(rows), 128)
        self.assertEqual(rows.overruns, [True, False])
        self.assertEqual(rows.pending, [])
        self.assertEqual(rows[0][:3], [0, 1, 1])
        self.assertEqual(rows[64][:3], [0, 0, 6])

    def test_last_on_256th(self):
        records = [upward(256, 0, 256, 1)] * 255 + [upward(256, 0, 256, 1, last=1)]
        rows = model.render_stream(records, 0x40)
        self.assertEqual(rows.overruns, [False])
        self.assertEqual(len(rows), 64)

    def test_tolerance_per_render_tile(self):
        records = make_cases.tolerances_case()[0]
        tiles, _ = model.split_stream(records)
        rows = model.render_stream(records, make_cases.TILE_TOLERANCES)
        expected = []
        for (tile_records, _), tol in zip(tiles, make_cases.TILE_TOLERANCES):
            expected += model.render_tile(tile_records, tol)
        self.assertEqual(list(rows), expected)
        with self.assertRaises(ValueError):
            model.render_stream(records, make_cases.TILE_TOLERANCES[:-1])

    def test_last_flag_and_pending(self):
        records = [upward(256, 0, 256, 100), upward(256, 0, 256, 100, last=1), upward(0, 0, 256, 100)]
        rows = model.render_stream(records, 0x40)
        self.assertEqual(len(rows), 64)
        self.assertEqual(rows.overruns, [False])
        self.assertEqual(rows.pending, records[2:])
        self.assertEqual(rows[0][:2], [0, 13])


class CaseFileTest(unittest.TestCase):

    def test_cases_match_model(self):
        for name, build in make_cases.CASES:
            records, tol = build()
            for extension, lines in make_cases.case_files(records, tol).items():
                path = os.path.join(make_cases.CASE_DIR, "%s.%s" % (name, extension))
                with self.subTest(path=path):
                    with open(path) as handle:
                        text = handle.read().splitlines()
                    self.assertEqual(text[0], make_cases.HEADER)
                    self.assertEqual(text[1:], lines)

    def test_tolerance_case_needs_its_tolerance(self):
        records, tol = make_cases.tolerance_case()
        self.assertEqual(tol, 0x10)
        self.assertNotEqual(model.render_stream(records, tol), model.render_stream(records, model.FLAT_TOL_RESET))

    def test_every_render_tile_needs_its_tolerance(self):
        # a render tile rendered at another tile's value, or at the reset value, changes
        records, tolerances = make_cases.tolerances_case()
        tiles, _ = model.split_stream(records)
        self.assertEqual(len(tolerances), len(tiles))
        for index, (tile_records, _) in enumerate(tiles):
            own = model.render_tile(tile_records, tolerances[index])
            for other in set(tolerances + [model.FLAT_TOL_RESET]) - {tolerances[index]}:
                with self.subTest(tile=index, other=other):
                    self.assertNotEqual(own, model.render_tile(tile_records, other))

    def test_drain_full_sequence(self):
        records, tolerances = make_cases.drain_full_case()
        tiles, _ = model.split_stream(records)
        self.assertEqual(tolerances, [0, model.FLAT_TOL_RESET, model.FLAT_TOL_RESET])
        self.assertEqual(len(tiles), 3)
        deep = tiles[0][0][-1]
        self.assertEqual(len(model.subdivide(deep, 0)), 256)
        self.assertEqual(len(tiles[1][0]), 1)
        self.assertEqual(model.pieces_of_record(tiles[1][0][0], tolerances[1]), [])
        self.assertEqual(model.render_tile(tiles[1][0], tolerances[1]), [[0] * 48] * 64)
        self.assertGreater(len(tiles[2][0]), 1)

    def test_precision_rows_on_thresholds(self):
        records, tol = make_cases.precision_case()
        accumulators, _ = model.tile_accumulators(records, tol)
        kinds = set()
        for make, dose, row, target in make_cases.PRECISION_ROWS:
            example = model.pieces_of_record(make(row, dose), tol)
            self.assertTrue(example)
            for item in example:
                values = accumulators[item["row"]]
                self.assertEqual(values, [target] * 48)
                step = -1 if target % 2048 == 1024 else 1
                self.assertEqual(target % 2048, 1024 if step < 0 else 1023)
                self.assertNotEqual(model.gray(target), model.gray(target + step))
                kinds.add((make, step))
        self.assertEqual(len(kinds), 6)

    def test_full_dose_carry(self):
        records, tol = make_cases.carry_case()
        tiles, pending = model.split_stream(records)
        self.assertEqual((len(records), len(tiles), pending), (256, 1, []))
        self.assertFalse(tiles[0][1])
        accumulators, _ = model.tile_accumulators(records, tol)
        row = accumulators[make_cases.CARRY_ROW]

        # 256 * ((4 * 255 + 4) >>> 3) = 256 * 128 = 0x8000 right of the edges; pixel 24 holds
        # the edge at 100/256 of its width, 256 * ((2 * 255 + 4) >>> 3) = 16384
        self.assertEqual(row, [0] * 24 + [16384] + [model.signed(0x8000, 16)] * 23)
        grays = model.render_tile(records, tol)[make_cases.CARRY_ROW]
        self.assertEqual(grays, [0] * 24 + [8] + [15] * 23)

    def test_rows_case_shows_every_lost_piece(self):
        # a single-chord piece that reads a stale row must change some gray level
        records, tol = make_cases.rows_case()
        visible, total = make_cases.lost_piece_visibility(records, tol, single_chord_only=True)
        self.assertGreater(total, 500)
        self.assertEqual(visible, total)

    def test_case_formats(self):
        width = {"seg": 32, "pix": 48, "tol": 5, "cnt": 8}
        for name, _ in make_cases.CASES:
            lines = {}
            for extension in width:
                with open(os.path.join(make_cases.CASE_DIR, "%s.%s" % (name, extension))) as handle:
                    lines[extension] = handle.read().splitlines()[1:]
                for line in lines[extension]:
                    self.assertRegex(line, "^[0-9a-f]{%d}$" % width[extension])
            tiles = len(lines["pix"]) // 64
            self.assertIn(len(lines["tol"]), (1, tiles))
            self.assertEqual(int(lines["cnt"][0], 16), len(lines["seg"]))
            self.assertEqual(int(lines["cnt"][1], 16), len(lines["pix"]))
            self.assertEqual(len(lines["pix"]) % 64, 0)


if __name__ == "__main__":
    unittest.main()
