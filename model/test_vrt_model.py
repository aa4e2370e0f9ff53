import itertools
import os
import random
import sys
import time
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vrt_model as model
from vrt_model import Config, Descriptor, vector


def retime(config, descriptor, forward, backward):
    return model.retime_tile_detail(config, descriptor, forward, backward)


def draw(picture):
    return [[1 if character == "#" else 0 for character in line] for line in picture.split()]


class Rounding(unittest.TestCase):
    def test_half_block_points(self):
        # at phase 128 a code of 8 half pixels moves half a block
        self.assertEqual(model.displacement(128, vector(8, 0)), (1, 0))
        self.assertEqual(model.displacement(128, vector(-8, 0)), (0, 0))
        self.assertEqual(model.displacement(128, vector(7, 0)), (0, 0))
        self.assertEqual(model.displacement(128, vector(-9, 0)), (-1, 0))
        self.assertEqual(model.displacement(128, vector(0, 16)), (0, 1))
        self.assertEqual(model.displacement(128, vector(0, -16)), (0, 0))
        self.assertEqual(model.displacement(128, vector(0, -17)), (0, -1))

    def test_full_scale(self):
        self.assertEqual(model.displacement(256, vector(4, 8)), (1, 1))
        self.assertEqual(model.displacement(256, vector(-4, -8)), (0, 0))
        self.assertEqual(model.displacement(256, vector(-5, -9)), (-1, -1))
        self.assertEqual(model.displacement(256, vector(-128, -128)), (-16, -8))

    def test_in_tile(self):
        config = Config(threshold=0)
        forward = {(100, 40): vector(8, 0), (110, 40): vector(-8, 0), (120, 40): vector(-9, 0)}
        result = retime(config, Descriptor(128, 1, 1), forward, {})
        self.assertEqual(model.entry_vector(result.entry(37, 8)), vector(8, 0))
        self.assertEqual(model.entry_vector(result.entry(46, 8)), vector(-8, 0))
        self.assertEqual(model.entry_vector(result.entry(55, 8)), vector(-9, 0))
        self.assertEqual(result.hits(36, 8), (0, 1))
        self.assertEqual(result.hits(56, 8), (0, 1))


class Saturation(unittest.TestCase):
    def test_negated_backward_vector(self):
        config = Config()
        backward = {(10, 10): vector(-128, -128), (20, 10): vector(-128, 5), (30, 10): vector(-127, 3)}
        result = retime(config, Descriptor(255, 0, 0), {}, backward)
        expected = {10: vector(127, 127), 20: vector(127, -5), 30: vector(127, -3)}
        for c, code in expected.items():
            entry = result.entry(c, 10)
            self.assertEqual(model.entry_vector(entry), code)
            self.assertEqual(model.entry_field(entry), model.BACKWARD)
            self.assertEqual(model.entry_foreground(entry), 1)


class Phase(unittest.TestCase):
    def test_phase_zero(self):
        self.assertEqual(model.displacement(Descriptor(0, 0, 0).scale(model.FORWARD), vector(127, 127)), (0, 0))
        self.assertEqual(model.displacement(Descriptor(0, 0, 0).scale(model.BACKWARD), vector(16, 0)), (2, 0))

    def test_phase_255(self):
        self.assertEqual(model.displacement(Descriptor(255, 0, 0).scale(model.FORWARD), vector(127, 127)), (16, 8))
        self.assertEqual(model.displacement(Descriptor(255, 0, 0).scale(model.BACKWARD), vector(127, 127)), (0, 0))
        self.assertEqual(model.displacement(Descriptor(255, 0, 0).scale(model.BACKWARD), vector(-128, -128)), (0, 0))

    def test_backward_scale(self):
        # 32 pixels is 8 blocks, three quarters of it backward at phase 64
        descriptor = Descriptor(64, 0, 0)
        self.assertEqual(descriptor.scale(model.BACKWARD), 192)
        self.assertEqual(model.displacement(192, vector(64, 0)), (6, 0))
        self.assertEqual(model.displacement(64, vector(64, 0)), (2, 0))
        result = retime(Config(), descriptor, {}, {(10, 5): vector(64, 0)})
        self.assertEqual(model.entry_vector(result.entry(16, 5)), vector(-64, 0))
        self.assertEqual(result.hits(10, 5), (1, 0))


class Classification(unittest.TestCase):
    def test_threshold(self):
        config = Config(background=0, threshold=16)
        self.assertFalse(model.is_foreground(config, vector(16, 0)))
        self.assertTrue(model.is_foreground(config, vector(16, 1)))
        self.assertFalse(model.is_foreground(config, vector(-8, -8)))
        config = Config(background=vector(-10, 5), threshold=8)
        self.assertFalse(model.is_foreground(config, vector(-2, 5)))
        self.assertTrue(model.is_foreground(config, vector(-2, 6)))

    def test_mismatch(self):
        self.assertEqual(model.mismatch(vector(10, -20), vector(-7, 25)), 8)
        self.assertEqual(model.mismatch(vector(127, 127), vector(127, 127)), 255)
        self.assertEqual(model.mismatch(vector(-128, 0), vector(-128, -128)), 255)


class Merge(unittest.TestCase):
    def test_keys_in_order(self):
        background_low = model.pack_entry(vector(1, 0), 0, False, model.FORWARD)
        foreground_high = model.pack_entry(vector(2, 0), 200, True, model.BACKWARD)
        self.assertEqual(model.merge(0, background_low), background_low)
        self.assertEqual(model.merge(background_low, 0), background_low)
        self.assertEqual(model.entry_vector(model.merge(background_low, foreground_high)), vector(2, 0))

        lower = model.pack_entry(vector(9, 9), 3, True, model.BACKWARD)
        higher = model.pack_entry(vector(1, 1), 4, True, model.FORWARD)
        self.assertEqual(model.entry_vector(model.merge(higher, lower)), vector(9, 9))

        forward = model.pack_entry(vector(9, 9), 3, True, model.FORWARD)
        backward = model.pack_entry(vector(1, 1), 3, True, model.BACKWARD)
        self.assertEqual(model.entry_vector(model.merge(backward, forward)), vector(9, 9))

        # 0x8000 is a negative vertical component but the larger code
        positive = model.pack_entry(0x7FFF, 3, True, model.FORWARD)
        negative = model.pack_entry(0x8000, 3, True, model.FORWARD)
        self.assertEqual(model.entry_vector(model.merge(negative, positive)), 0x7FFF)
        self.assertEqual(model.entry_vector(model.merge(positive, negative)), 0x7FFF)

    def test_hits_ored(self):
        forward = model.pack_entry(vector(1, 0), 0, False, model.FORWARD)
        backward = model.pack_entry(vector(1, 0), 9, False, model.BACKWARD)
        merged = model.merge(forward, backward)
        self.assertEqual(merged, forward | model.BACKWARD_HIT)
        self.assertEqual(merged >> 28, 0)

    def test_order_free(self):
        updates = [
            model.pack_entry(vector(5, 0), 0, False, model.FORWARD),
            model.pack_entry(vector(3, 0), 0, False, model.FORWARD),
            model.pack_entry(vector(3, 0), 0, False, model.BACKWARD),
            model.pack_entry(vector(4, 0), 0, False, model.BACKWARD),
            model.pack_entry(vector(3, 0), 0, False, model.FORWARD),
            model.pack_entry(vector(0, 9), 1, False, model.FORWARD),
        ]
        results = set()
        for order in itertools.permutations(updates):
            entry = 0
            for update in order:
                entry = model.merge(entry, update)
            results.add(entry)
        self.assertEqual(results, {model.pack_entry(vector(3, 0), 0, False, model.FORWARD, True, True)})

    def test_equal_keys_in_tile(self):
        # two background forward vectors of mismatch 0 land on block (11, 10)
        forward = {(10, 10): vector(15, 0), (11, 10): vector(0, 2)}
        backward = {(12, 10): vector(-15, 0), (11, 10): vector(0, -2)}
        result = retime(Config(), Descriptor(128, 0, 0), forward, backward)
        self.assertEqual(result.entry(11, 10), model.pack_entry(vector(15, 0), 0, False, model.FORWARD, True, True))

        arriving = [update for c, r, update in result.updates if (c, r) == (11, 10)]
        self.assertEqual(len(arriving), 4)
        for order in itertools.permutations(arriving):
            entry = 0
            for update in order:
                entry = model.merge(entry, update)
            self.assertEqual(entry, result.entry(11, 10))

    def test_tile_order_free(self):
        rng = random.Random(3)
        forward = {(x, y): rng.randrange(1 << 16) for x in range(48, 144) for y in range(24, 72)}
        backward = {(x, y): rng.randrange(1 << 16) for x in range(48, 144) for y in range(24, 72)}
        result = retime(Config(), Descriptor(77, 1, 1), forward, backward)
        updates = list(result.updates)
        for _ in range(3):
            rng.shuffle(updates)
            entries = [[0] * model.TILE_COLUMNS for _ in range(model.TILE_ROWS)]
            for c, r, update in updates:
                entries[r][c] = model.merge(entries[r][c], update)
            self.assertEqual(entries, result.entries)


class Apron(unittest.TestCase):
    def test_flags_from_own_window(self):
        # backward vectors move 15 blocks west, so apron column 65 would need source column 80
        config = Config(width=192, height=64)
        backward = {(x, y): vector(-120, 0) for x in range(192) for y in range(64)}
        result = retime(config, Descriptor(0, 1, 0), {}, backward)
        self.assertEqual(result.hits(64, 10), (1, 1))
        self.assertEqual(result.hits(65, 10), (1, 0))
        self.assertEqual(result.hits(-2, 10), (1, 1))
        self.assertEqual(result.hits(-2, 33), (1, 1))
        self.assertEqual(result.hits(10, -1), (0, 0))
        self.assertEqual(len(result.updates), 4096)

        frame = model.frame_cleanup(config, 0, {}, backward)
        self.assertEqual(frame.backward_hits[10 + 2][64 + 65 + 2], 1)

    def test_apron_sets_no_entry(self):
        # tile column 63 moves 2 blocks east into the apron, whose own source moves beyond it
        config = Config(threshold=0)
        forward = {(127, 40): vector(16, 0), (129, 40): vector(16, 0)}
        result = retime(config, Descriptor(255, 1, 1), forward, {})
        self.assertEqual(result.hits(65, 8), (1, 1))
        self.assertEqual(result.hits(64, 8), (1, 1))
        self.assertEqual(result.hits(63, 8), (0, 1))
        self.assertEqual(result.entry(63, 8), model.pack_entry(0, 16, False, model.BACKWARD, False, True))
        self.assertEqual(len(result.updates), 2 * 2048 - 1)


class Lookup(unittest.TestCase):
    def test_never_outside_window(self):
        # a lookup lies on the same side of the source as the target and at least as far
        for scale in range(257):
            for component in range(-128, 128):
                dx = (scale * component + 1024) >> 11
                dy = (scale * component + 2048) >> 12
                lx = (component + 4) >> 3
                ly = (component + 8) >> 4
                self.assertTrue(0 <= dx <= lx <= 16 or -16 <= lx <= dx <= 0)
                self.assertTrue(0 <= dy <= ly <= 8 or -8 <= ly <= dy <= 0)

    def test_rounding(self):
        self.assertEqual(model.lookup_offset(vector(4, 8)), (1, 1))
        self.assertEqual(model.lookup_offset(vector(-4, -8)), (0, 0))
        self.assertEqual(model.lookup_offset(vector(-5, -9)), (-1, -1))

    def test_backward_source(self):
        # the backward source looks up its own end point, 5 blocks east, in the forward field
        forward = {(25, 10): vector(-36, 4)}
        backward = {(20, 10): vector(40, 0)}
        result = retime(Config(), Descriptor(128, 0, 0), forward, backward)
        self.assertEqual(result.entry(23, 10), model.pack_entry(vector(-40, 0), 8, True, model.BACKWARD, True, True))

    def test_outside_picture(self):
        config = Config(width=70, height=40)
        forward = {(60, 10): vector(80, 0), (60, 20): vector(72, 0)}
        result = retime(config, Descriptor(0, 0, 0), forward, {})
        self.assertEqual(result.entry(60, 10), model.pack_entry(vector(80, 0), 255, True, model.FORWARD, True, True))
        self.assertEqual(result.entry(60, 20), model.pack_entry(vector(72, 0), 72, True, model.FORWARD, True, True))


class Masks(unittest.TestCase):
    def test_square_survives(self):
        mask = draw("""
            .......
            .###...
            .###...
            .###...
            .......
            .......
        """)
        self.assertEqual(model.shrink(mask), draw("""
            .......
            .......
            ..#....
            .......
            .......
            .......
        """))
        self.assertEqual(model.expand(model.shrink(mask)), mask)

    def test_thin_parts_removed(self):
        mask = draw("""
            ........
            .#####..
            .#####..
            .######.
            .#####..
            ....##..
            ....##..
            ........
        """)
        self.assertEqual(model.shrink(mask), draw("""
            ........
            ........
            ..###...
            ..###...
            ........
            ........
            ........
            ........
        """))
        self.assertEqual(model.expand(model.shrink(mask)), draw("""
            ........
            .#####..
            .#####..
            .#####..
            .#####..
            ........
            ........
            ........
        """))

    def test_every_window_place(self):
        for place in range(9):
            mask = [[0] * 5 for _ in range(5)]
            for index in range(9):
                if index != place:
                    mask[1 + index // 3][1 + index % 3] = 1
            self.assertEqual(model.shrink(mask), [[0] * 5 for _ in range(5)])
        point = draw("""
            .....
            .....
            ..#..
            .....
            .....
        """)
        self.assertEqual(model.expand(point), draw("""
            .....
            .###.
            .###.
            .###.
            .....
        """))

    def test_bar_two_wide(self):
        mask = draw("""
            .........
            .#######.
            .#######.
            .........
        """)
        self.assertEqual(model.expand(model.shrink(mask)), draw("""
            .........
            .........
            .........
            .........
        """))


class Fill(unittest.TestCase):
    def scene(self, hole, foreground_neighbours):
        # small codes stay in place at phase 128, the hole's own sources move two rows down
        config = Config(background=vector(0, 1), threshold=6)
        c, r = 64 + hole[0], hole[1]
        forward = {(c, r): vector(0, 64)}
        backward = {(c, r): vector(0, 64)}
        for index, (dc, dr) in enumerate(((-1, 0), (0, -1), (1, 0), (0, 1))):
            code = vector(7, 0) if index in foreground_neighbours else vector(index + 1, 0)
            forward[(c + dc, r + dr)] = code
            x, y = model.components(code)
            backward[(c + dc, r + dr)] = vector(-x, -y)
        return retime(config, Descriptor(128, 1, 0), forward, backward)

    def test_order(self):
        expected = [vector(1, 0), vector(2, 0), vector(3, 0), vector(4, 0), vector(0, 1)]
        for count in range(5):
            result = self.scene((10, 10), set(range(count)))
            self.assertFalse(model.entry_valid(result.entry(10, 10)))
            self.assertEqual(result.block(10, 10), model.pack_block(expected[count], 0, 1, 0))

    def test_valid_block(self):
        result = self.scene((10, 10), {0})
        self.assertEqual(result.block(9, 10), model.pack_block(vector(7, 0), 0, 0, 1))
        self.assertEqual(result.block(11, 10), model.pack_block(vector(3, 0), 0, 0, 0))

    def test_neighbour_outside_tile(self):
        result = self.scene((0, 10), set())
        self.assertEqual(result.hits(-1, 10), (1, 1))
        self.assertEqual(result.block(0, 10), model.pack_block(vector(2, 0), 0, 1, 0))


class Tags(unittest.TestCase):
    def region(self, phase, field, code):
        moving = {(x, y): code for x in range(20, 30) for y in range(5, 15)}
        if field == model.FORWARD:
            return retime(Config(), Descriptor(phase, 0, 0), moving, {})
        return retime(Config(), Descriptor(phase, 0, 0), {}, moving)

    def tagged(self, result):
        return {(c, r): result.tag(c, r) for r in range(32) for c in range(64) if result.tag(c, r)}

    def test_cover(self):
        # at phase 0 every forward source stays and the backward region moves 5 blocks east
        result = self.region(0, model.BACKWARD, vector(40, 0))
        expected = {(c, r): model.PREVIOUS_ONLY for c in range(20, 25) for r in range(5, 15)}
        self.assertEqual(self.tagged(result), expected)

    def test_uncover(self):
        result = self.region(255, model.FORWARD, vector(40, 0))
        self.assertEqual(self.tagged(result), {(c, r): model.NEXT_ONLY for c in range(20, 25) for r in range(5, 15)})

    def test_narrow_region(self):
        result = self.region(0, model.BACKWARD, vector(16, 0))
        self.assertEqual(sum(result.mask("cover", c, 10) for c in range(64)), 2)
        self.assertEqual(self.tagged(result), {})

    def test_both(self):
        self.assertEqual(model.fetch_tag(1, 1), model.TWO_SIDED)
        self.assertEqual(model.fetch_tag(0, 0), model.TWO_SIDED)
        self.assertEqual(model.fetch_tag(1, 0), model.PREVIOUS_ONLY)
        self.assertEqual(model.fetch_tag(0, 1), model.NEXT_ONLY)


class Picture(unittest.TestCase):
    def test_outside_blocks(self):
        config = Config(width=70, height=40)
        inside = {(x, y): vector(1, 0) for x in range(70) for y in range(40)}
        garbage = dict(inside)
        rng = random.Random(5)
        for x in range(40, 150):
            for y in range(20, 80):
                if not config.in_picture(x, y):
                    garbage[(x, y)] = rng.randrange(1 << 16)
        descriptor = Descriptor(100, 1, 1)
        result = retime(config, descriptor, garbage, garbage)
        self.assertEqual(result.beats, retime(config, descriptor, inside, inside).beats)
        nonzero = {(c, r) for r in range(32) for c in range(64) if result.block(c, r)}
        self.assertEqual(nonzero, {(c, r) for c in range(6) for r in range(8)})
        self.assertEqual(result.beats[0], model.pack_beat([model.pack_block(vector(1, 0), 0, 0, 0)] * 4))
        self.assertEqual(result.beats[1], model.pack_beat([model.pack_block(vector(1, 0), 0, 0, 0)] * 2 + [0, 0]))
        self.assertEqual(result.beats[2], 0)
        self.assertEqual(result.beats[16 * 8], 0)


class Formats(unittest.TestCase):
    def test_descriptor(self):
        descriptor = Descriptor(0x80, 29, 33, True, False)
        self.assertEqual(descriptor.encode(), 0xC3D80)
        self.assertEqual(Descriptor.decode(0xC3D80 | (1 << 20) | (0x5A << 21)), Descriptor(0x80, 29, 33, True, True))

    def test_registers(self):
        self.assertEqual(Config().registers(), {0x004: 0, 0x008: 0x10, 0x00C: 0x0438_0780})
        config = Config(vector(-3, 2), 300, 170, 60)
        self.assertEqual(config.registers(), {0x004: 0x02FD, 0x008: 300, 0x00C: 0x003C_00AA})
        self.assertEqual(Config.from_registers(config.registers()), config)

    def test_output_beat(self):
        blocks = [model.pack_block(0x1234, 1, 0, 1), model.pack_block(0xFFFF, 2, 1, 0), 0, 0xFFFFF]
        beat = model.pack_beat(blocks)
        self.assertEqual(beat, 0xFFFFF_00000_6FFFF_91234)
        self.assertEqual(model.unpack_beat(beat), blocks)


class Beats(unittest.TestCase):
    def position(self, x, y):
        return (x * 7 + y * 13) & 0xFFFF

    def backward_position(self, x, y):
        return (x * 5 + y * 11 + 3) & 0xFFFF

    def column(self, beat):
        return [(beat >> (16 * k)) & 0xFFFF for k in range(8)]

    def test_row_start(self):
        beats = model.window_beats(Descriptor(0, 1, 1, True), self.position, self.backward_position)
        self.assertEqual(len(beats), 1152)
        self.assertEqual(self.column(beats[0]), [self.position(48, 24 + k) for k in range(8)])
        self.assertEqual(self.column(beats[5]), [self.position(48, 64 + k) for k in range(8)])
        self.assertEqual(self.column(beats[6]), [self.backward_position(48, 24 + k) for k in range(8)])
        self.assertEqual(self.column(beats[11]), [self.backward_position(48, 64 + k) for k in range(8)])
        self.assertEqual(self.column(beats[12]), [self.position(49, 24 + k) for k in range(8)])
        self.assertEqual(self.column(beats[1151]), [self.backward_position(143, 64 + k) for k in range(8)])

    def test_continued(self):
        beats = model.window_beats(Descriptor(0, 2, 0, False), self.position, self.backward_position)
        self.assertEqual(len(beats), 768)
        self.assertEqual(self.column(beats[0]), [self.position(144, -8 + k) for k in range(8)])
        self.assertEqual(self.column(beats[767]), [self.backward_position(207, 32 + k) for k in range(8)])

    def test_slot(self):
        self.assertEqual(model.slot(-16), 0)
        self.assertEqual(model.slot(0), 16)
        self.assertEqual(model.slot(143), 159)
        self.assertEqual(model.slot(144), 0)
        self.assertEqual(model.slot(1919), 15)
        self.assertEqual([model.slot(x) for x in Descriptor(0, 1, 0, False).loaded_columns()][:2], [96, 97])

    def test_window_address(self):
        words = {}
        for x in range(-16, 144):
            for r in range(-8, 40, 4):
                words.setdefault(model.window_address(x, r), set()).add((model.slot(x), r))
        self.assertEqual(len(words), 1920)
        self.assertEqual(max(address for bank, address in words), 239)
        self.assertEqual({bank for bank, address in words}, set(range(8)))
        self.assertEqual(model.window_address(-16, -8), (0, 0))
        self.assertEqual(model.window_address(-16, -4), (4, 0))
        self.assertEqual(model.window_address(-16, 0), (0, 1))
        self.assertEqual(model.window_address(-11, 36), (5, 11))
        self.assertEqual(model.window_address(143, 36), (7, 239))

    def test_projection_address(self):
        self.assertEqual(model.projection_address(0, 0), (0, 0, 0))
        self.assertEqual(model.projection_address(63, 31), (3, 255, 1))
        self.assertEqual(model.projection_address(10, 6), (2, 37, 0))


def smooth_fields(rng, config, horizontal, vertical):
    width = config.width
    height = config.height
    background = (rng.randint(-horizontal // 2, horizontal // 2), rng.randint(-vertical // 2, vertical // 2))

    # objects straddle tile edges
    objects = []
    for _ in range(10):
        w = rng.randint(3, 24)
        h = rng.randint(3, 16)
        if rng.random() < 0.5:
            x0 = 64 * rng.randint(0, width // 64) - rng.randint(0, w)
            y0 = rng.randint(-4, height)
        else:
            x0 = rng.randint(-4, width)
            y0 = 32 * rng.randint(0, height // 32) - rng.randint(0, h)
        motion = (rng.randint(-horizontal, horizontal), rng.randint(-vertical, vertical))
        objects.append((x0, y0, w, h, motion))

    forward = {}
    backward = {}
    for y in range(height):
        for x in range(width):
            forward[(x, y)] = vector(*background)
            backward[(x, y)] = vector(-background[0], -background[1])
    for x0, y0, w, h, (mx, my) in objects:
        dx = round(mx / 8)
        dy = round(my / 16)
        for y in range(y0, y0 + h):
            for x in range(x0, x0 + w):
                if config.in_picture(x, y):
                    forward[(x, y)] = vector(mx, my)
                if config.in_picture(x + dx, y + dy):
                    backward[(x + dx, y + dy)] = vector(-mx, -my)

    # sparse noise
    for field in (forward, backward):
        for _ in range(width * height // 50):
            position = (rng.randrange(width), rng.randrange(height))
            field[position] = vector(rng.randint(-horizontal, horizontal), rng.randint(-vertical, vertical))
    return forward, backward


def tile_grid(config):
    return [(tx, ty) for ty in range((config.height + 31) // 32) for tx in range((config.width + 63) // 64)]


class FrameWide(unittest.TestCase):
    def differences(self, config, phase, forward, backward):
        frame = model.frame_cleanup(config, phase, forward, backward)
        differences = set()
        tagged_edges = 0
        for tx, ty in tile_grid(config):
            result = retime(config, Descriptor(phase, tx, ty, tx == 0), forward, backward)
            for r in range(32):
                for c in range(64):
                    x = 64 * tx + c
                    y = 32 * ty + r
                    if not config.in_picture(x, y):
                        continue
                    if result.tag(c, r) != frame.tag(x, y):
                        differences.add((x, y))
                    elif result.tag(c, r) and (c in (0, 63) or r in (0, 31)):
                        tagged_edges += 1
        return differences, tagged_edges

    def test_within_range(self):
        rng = random.Random(7)
        config = Config(width=170, height=60)
        tagged_edges = 0
        for phase in (0, 40, 128, 200, 255):
            forward, backward = smooth_fields(rng, config, 112, 96)
            differences, edges = self.differences(config, phase, forward, backward)
            self.assertEqual(differences, set(), "phase %d" % phase)
            tagged_edges += edges
        self.assertGreater(tagged_edges, 20)

    def test_vector_beyond_range(self):
        # sources 46 and 47 reach the apron of tile 1 from outside its window
        config = Config(width=192, height=32)
        forward = {(x, y): vector(126, 0) for x in (46, 47, 62, 63, 64) for y in range(32)}
        self.assertEqual(model.displacement(255, vector(126, 0)), (16, 0))
        differences, _ = self.differences(config, 255, forward, {})
        self.assertEqual(differences, {(64, y) for y in range(32)})
        result = retime(config, Descriptor(255, 1, 0), forward, {})
        self.assertEqual(result.tag(0, 5), model.NEXT_ONLY)
        self.assertEqual(model.frame_cleanup(config, 255, forward, {}).tag(64, 5), model.TWO_SIDED)


class StreamModel(unittest.TestCase):
    def fields(self, seed, config):
        rng = random.Random(seed)
        return smooth_fields(rng, config, 120, 100)

    def test_normal_stream(self):
        config = Config(width=170, height=60)
        forward, backward = self.fields(11, config)
        stream = model.Stream()
        for tx, ty in tile_grid(config):
            descriptor = Descriptor(90, tx, ty, tx == 0, (tx, ty) == (0, 0))
            beats = stream.tile(config, descriptor, model.window_beats(descriptor, forward, backward))
            self.assertEqual(beats, model.retime_tile(config, descriptor, forward, backward))
        self.assertEqual(stream.status, 6)

    def test_after_reset(self):
        config = Config(width=300, height=60)
        first_forward, first_backward = self.fields(12, config)
        second_forward, second_backward = self.fields(13, config)
        stream = model.Stream()
        for tx in range(2):
            descriptor = Descriptor(60, tx, 0, tx == 0)
            stream.tile(config, descriptor, model.window_beats(descriptor, first_forward, first_backward))
        self.assertEqual(stream.status, 2)
        stream.reset()
        self.assertEqual(stream.status, 0)

        descriptor = Descriptor(60, 2, 0, False)
        beats = stream.tile(config, descriptor, model.window_beats(descriptor, second_forward, second_backward))
        self.assertEqual(stream.status, (1 << 16) | 1)

        # columns up to 143 were loaded before the reset
        forward = {key: (first_forward if key[0] < 144 else second_forward)[key] for key in first_forward}
        backward = {key: (first_backward if key[0] < 144 else second_backward)[key] for key in first_backward}
        self.assertEqual(beats, model.retime_tile(config, descriptor, forward, backward))
        self.assertNotEqual(beats, model.retime_tile(config, descriptor, second_forward, second_backward))

        descriptor = Descriptor(60, 3, 0, False)
        beats = stream.tile(config, descriptor, model.window_beats(descriptor, second_forward, second_backward))
        self.assertEqual(stream.status, (1 << 16) | 2)

    def test_unloaded_window(self):
        stream = model.Stream()
        with self.assertRaises(ValueError):
            stream.tile(Config(), Descriptor(0, 1, 0, False), [0] * 768)


class Speed(unittest.TestCase):
    def test_tile_time(self):
        rng = random.Random(17)
        forward = lambda x, y: rng.randrange(1 << 16)
        backward = lambda x, y: rng.randrange(1 << 16)
        start = time.process_time()
        model.retime_tile(Config(), Descriptor(128, 5, 5), forward, backward)
        self.assertLess(time.process_time() - start, 0.5)


if __name__ == "__main__":
    unittest.main()
