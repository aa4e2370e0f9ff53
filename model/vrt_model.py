import dataclasses

TILE_COLUMNS = 64
TILE_ROWS = 32
WINDOW_LEFT = -16
WINDOW_TOP = -8
WINDOW_COLUMNS = 96
WINDOW_ROWS = 48
APRON = 2
AREA_COLUMNS = TILE_COLUMNS + 2 * APRON
AREA_ROWS = TILE_ROWS + 2 * APRON
SLOTS = 160
BEATS_PER_COLUMN = 12
GROUPS_PER_FIELD = 6
VECTORS_PER_BEAT = 8
BEATS_ROW_START = 1152
BEATS_CONTINUED = 768
OUTPUT_BEATS = 512
BLOCKS_PER_BEAT = 4

BACKWARD = 0
FORWARD = 1

FORWARD_HIT = 1 << 26
BACKWARD_HIT = 1 << 27
HIT_BITS = FORWARD_HIT | BACKWARD_HIT
WINNER_BITS = (1 << 26) - 1

TWO_SIDED = 0
PREVIOUS_ONLY = 1
NEXT_ONLY = 2

NO_MATCH = 255


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def vector(x, y):
    return (x & 0xFF) | ((y & 0xFF) << 8)


def components(code):
    return signed8(code), signed8(code >> 8)


def negate(component):
    return 127 if component == -128 else -component


@dataclasses.dataclass(frozen=True)
class Config:
    background: int = 0
    threshold: int = 16
    width: int = 1920
    height: int = 1080

    def registers(self):
        return {
            0x004: self.background & 0xFFFF,
            0x008: self.threshold & 0x1FF,
            0x00C: (self.width & 0x7FF) | ((self.height & 0x7FF) << 16),
        }

    @classmethod
    def from_registers(cls, values):
        frame = values[0x00C]
        return cls(values[0x004] & 0xFFFF, values[0x008] & 0x1FF, frame & 0x7FF, (frame >> 16) & 0x7FF)

    def in_picture(self, x, y):
        return 0 <= x < self.width and 0 <= y < self.height


@dataclasses.dataclass(frozen=True)
class Descriptor:
    phase: int
    tile_column: int
    tile_row: int
    row_start: bool = True
    frame_start: bool = False

    def encode(self):
        value = self.phase & 0xFF
        value |= (self.tile_column & 0x1F) << 8
        value |= (self.tile_row & 0x3F) << 13
        value |= int(bool(self.row_start)) << 19
        value |= int(bool(self.frame_start)) << 20
        return value

    @classmethod
    def decode(cls, value):
        row_start = bool((value >> 19) & 1)
        frame_start = bool((value >> 20) & 1)
        return cls(value & 0xFF, (value >> 8) & 0x1F, (value >> 13) & 0x3F, row_start, frame_start)

    @property
    def origin(self):
        return TILE_COLUMNS * self.tile_column, TILE_ROWS * self.tile_row

    def scale(self, field):
        return self.phase if field == FORWARD else 256 - self.phase

    def beat_count(self):
        return BEATS_ROW_START if self.row_start else BEATS_CONTINUED

    def loaded_columns(self):
        x0 = self.origin[0]
        first = x0 + WINDOW_LEFT if self.row_start else x0 + WINDOW_LEFT + WINDOW_COLUMNS - TILE_COLUMNS
        return range(first, x0 + WINDOW_LEFT + WINDOW_COLUMNS)


def displacement(scale, code):
    x, y = components(code)
    return (scale * x + 1024) >> 11, (scale * y + 2048) >> 12


def lookup_offset(code):
    x, y = components(code)
    return (x + 4) >> 3, (y + 8) >> 4


def mismatch(code, opposite):
    x, y = components(code)
    ox, oy = components(opposite)
    return min(NO_MATCH, abs(x + ox) + abs(y + oy))


def is_foreground(config, code):
    x, y = components(code)
    background_x, background_y = components(config.background)
    return abs(x - background_x) + abs(y - background_y) > config.threshold


def pack_entry(code, mismatch_value, foreground, field, forward_hit=None, backward_hit=None):
    if forward_hit is None:
        forward_hit = field == FORWARD
    if backward_hit is None:
        backward_hit = field == BACKWARD
    entry = code & 0xFFFF
    entry |= (mismatch_value & 0xFF) << 16
    entry |= int(bool(foreground)) << 24
    entry |= int(field == FORWARD) << 25
    entry |= int(bool(forward_hit)) << 26
    entry |= int(bool(backward_hit)) << 27
    return entry


def entry_vector(entry):
    return entry & 0xFFFF


def entry_mismatch(entry):
    return (entry >> 16) & 0xFF


def entry_foreground(entry):
    return (entry >> 24) & 1


def entry_field(entry):
    return (entry >> 25) & 1


def entry_valid(entry):
    return bool(entry & HIT_BITS)


def rank(entry):
    rank_value = (1 - entry_foreground(entry)) << 25
    rank_value |= entry_mismatch(entry) << 17
    rank_value |= (1 - entry_field(entry)) << 16
    rank_value |= entry_vector(entry)
    return rank_value


def merge(entry, update):
    hits = (entry | update) & HIT_BITS
    if not entry & HIT_BITS:
        winner = update
    elif not update & HIT_BITS:
        winner = entry
    elif rank(update) < rank(entry):
        winner = update
    else:
        winner = entry
    return (winner & WINNER_BITS) | hits


def pack_block(code, tag, filled, foreground):
    return (code & 0xFFFF) | ((tag & 3) << 16) | (int(bool(filled)) << 18) | (int(bool(foreground)) << 19)


def unpack_block(block):
    return block & 0xFFFF, (block >> 16) & 3, (block >> 18) & 1, (block >> 19) & 1


def pack_beat(blocks):
    beat = 0
    for k, block in enumerate(blocks):
        beat |= (block & 0xFFFFF) << (20 * k)
    return beat


def unpack_beat(beat):
    return [(beat >> (20 * k)) & 0xFFFFF for k in range(BLOCKS_PER_BEAT)]


def slot(x):
    return (x - WINDOW_LEFT) % SLOTS


def window_address(x, r):
    column_slot = slot(x)
    group = (r - WINDOW_TOP) // 4
    bank = column_slot % 4 + 4 * (group % 2)
    address = 6 * (column_slot // 4) + group // 2
    return bank, address


def projection_address(c, r):
    return r % 4, 32 * (r // 4) + c // 2, c % 2


def reader(source):
    if isinstance(source, dict):
        return lambda x, y: source.get((x, y), 0)
    return source


def shrink(mask):
    rows = len(mask)
    columns = len(mask[0])
    result = [[0] * columns for _ in range(rows)]
    for r in range(1, rows - 1):
        above = mask[r - 1]
        middle = mask[r]
        below = mask[r + 1]
        line = result[r]
        for c in range(1, columns - 1):
            if all(above[c - 1:c + 2]) and all(middle[c - 1:c + 2]) and all(below[c - 1:c + 2]):
                line[c] = 1
    return result


def expand(mask):
    rows = len(mask)
    columns = len(mask[0])
    result = [[0] * columns for _ in range(rows)]
    for r in range(1, rows - 1):
        above = mask[r - 1]
        middle = mask[r]
        below = mask[r + 1]
        line = result[r]
        for c in range(1, columns - 1):
            if any(above[c - 1:c + 2]) or any(middle[c - 1:c + 2]) or any(below[c - 1:c + 2]):
                line[c] = 1
    return result


def fetch_tag(cover, uncover):
    if cover and not uncover:
        return PREVIOUS_ONLY
    if uncover and not cover:
        return NEXT_ONLY
    return TWO_SIDED


class Window:
    def __init__(self):
        self.fields = [[[None] * WINDOW_COLUMNS for _ in range(WINDOW_ROWS)] for _ in (BACKWARD, FORWARD)]

    def get(self, field, c, r):
        return self.fields[field][r - WINDOW_TOP][c - WINDOW_LEFT]

    def set(self, field, c, r, code):
        self.fields[field][r - WINDOW_TOP][c - WINDOW_LEFT] = code

    @staticmethod
    def contains(c, r):
        return WINDOW_LEFT <= c < WINDOW_LEFT + WINDOW_COLUMNS and WINDOW_TOP <= r < WINDOW_TOP + WINDOW_ROWS

    @classmethod
    def from_sources(cls, config, descriptor, forward, backward):
        window = cls()
        x0, y0 = descriptor.origin
        for field, source in ((FORWARD, reader(forward)), (BACKWARD, reader(backward))):
            rows = window.fields[field]
            for r in range(WINDOW_TOP, WINDOW_TOP + WINDOW_ROWS):
                line = rows[r - WINDOW_TOP]
                for c in range(WINDOW_LEFT, WINDOW_LEFT + WINDOW_COLUMNS):
                    if config.in_picture(x0 + c, y0 + r):
                        line[c - WINDOW_LEFT] = source(x0 + c, y0 + r) & 0xFFFF
        return window


class TileResult:
    def __init__(self, config, descriptor):
        self.config = config
        self.descriptor = descriptor
        self.entries = [[0] * TILE_COLUMNS for _ in range(TILE_ROWS)]
        self.forward_hits = [[0] * AREA_COLUMNS for _ in range(AREA_ROWS)]
        self.backward_hits = [[0] * AREA_COLUMNS for _ in range(AREA_ROWS)]
        self.updates = []
        self.cover = None
        self.uncover = None
        self.shrunk_cover = None
        self.shrunk_uncover = None
        self.expanded_cover = None
        self.expanded_uncover = None
        self.blocks = None
        self.beats = None

    def entry(self, c, r):
        return self.entries[r][c]

    def hits(self, c, r):
        return self.forward_hits[r + APRON][c + APRON], self.backward_hits[r + APRON][c + APRON]

    def mask(self, name, c, r):
        return getattr(self, name)[r + APRON][c + APRON]

    def block(self, c, r):
        return self.blocks[r][c]

    def tag(self, c, r):
        return (self.blocks[r][c] >> 16) & 3

    def in_picture(self, c, r):
        x0, y0 = self.descriptor.origin
        return self.config.in_picture(x0 + c, y0 + r)


def project(config, descriptor, window):
    result = TileResult(config, descriptor)
    x0, y0 = descriptor.origin
    for field in (FORWARD, BACKWARD):
        scale = descriptor.scale(field)
        sources = window.fields[field]
        opposite = window.fields[1 - field]
        hits = result.forward_hits if field == FORWARD else result.backward_hits

        for r in range(WINDOW_TOP, WINDOW_TOP + WINDOW_ROWS):
            line = sources[r - WINDOW_TOP]
            for c in range(WINDOW_LEFT, WINDOW_LEFT + WINDOW_COLUMNS):
                if not config.in_picture(x0 + c, y0 + r):
                    continue
                code = line[c - WINDOW_LEFT]
                if code is None:
                    raise ValueError("window column %d row %d was never loaded" % (x0 + c, y0 + r))

                # target block
                dc, dr = displacement(scale, code)
                tc = c + dc
                tr = r + dr
                if not (-APRON <= tc < TILE_COLUMNS + APRON and -APRON <= tr < TILE_ROWS + APRON):
                    continue
                if not config.in_picture(x0 + tc, y0 + tr):
                    continue
                hits[tr + APRON][tc + APRON] = 1
                if not (0 <= tc < TILE_COLUMNS and 0 <= tr < TILE_ROWS):
                    continue

                # forward direction and class
                if field == FORWARD:
                    projected = code
                else:
                    x, y = components(code)
                    projected = vector(negate(x), negate(y))
                foreground = is_foreground(config, projected)

                # lookup in the opposite field
                lc, lr = lookup_offset(code)
                lc += c
                lr += r
                if Window.contains(lc, lr) and config.in_picture(x0 + lc, y0 + lr):
                    other = opposite[lr - WINDOW_TOP][lc - WINDOW_LEFT]
                    if other is None:
                        raise ValueError("window column %d row %d was never loaded" % (x0 + lc, y0 + lr))
                    mismatch_value = mismatch(code, other)
                else:
                    mismatch_value = NO_MATCH

                update = pack_entry(projected, mismatch_value, foreground, field)
                result.updates.append((tc, tr, update))
                result.entries[tr][tc] = merge(result.entries[tr][tc], update)
    return result


def cleanup(result):
    forward_hits = result.forward_hits
    backward_hits = result.backward_hits
    result.cover = [[f & (1 - b) for f, b in zip(forward_line, backward_line)]
                    for forward_line, backward_line in zip(forward_hits, backward_hits)]
    result.uncover = [[b & (1 - f) for f, b in zip(forward_line, backward_line)]
                      for forward_line, backward_line in zip(forward_hits, backward_hits)]
    result.shrunk_cover = shrink(result.cover)
    result.shrunk_uncover = shrink(result.uncover)
    result.expanded_cover = expand(result.shrunk_cover)
    result.expanded_uncover = expand(result.shrunk_uncover)


def hole_vector(config, entries, c, r):
    for dc, dr in ((-1, 0), (0, -1), (1, 0), (0, 1)):
        nc = c + dc
        nr = r + dr
        if not (0 <= nc < TILE_COLUMNS and 0 <= nr < TILE_ROWS):
            continue
        neighbour = entries[nr][nc]
        if entry_valid(neighbour) and not entry_foreground(neighbour):
            return entry_vector(neighbour)
    return config.background & 0xFFFF


def fill(result):
    config = result.config
    entries = result.entries
    result.blocks = [[0] * TILE_COLUMNS for _ in range(TILE_ROWS)]
    for r in range(TILE_ROWS):
        for c in range(TILE_COLUMNS):
            if not result.in_picture(c, r):
                continue
            tag = fetch_tag(result.expanded_cover[r + APRON][c + APRON], result.expanded_uncover[r + APRON][c + APRON])
            entry = entries[r][c]
            if entry_valid(entry):
                block = pack_block(entry_vector(entry), tag, 0, entry_foreground(entry))
            else:
                block = pack_block(hole_vector(config, entries, c, r), tag, 1, 0)
            result.blocks[r][c] = block

    result.beats = []
    for r in range(TILE_ROWS):
        line = result.blocks[r]
        for c in range(0, TILE_COLUMNS, BLOCKS_PER_BEAT):
            result.beats.append(pack_beat(line[c:c + BLOCKS_PER_BEAT]))


def retime_window(config, descriptor, window):
    result = project(config, descriptor, window)
    cleanup(result)
    fill(result)
    return result


def retime_tile_detail(config, descriptor, forward, backward):
    window = Window.from_sources(config, descriptor, forward, backward)
    return retime_window(config, descriptor, window)


def retime_tile(config, descriptor, forward, backward):
    return retime_tile_detail(config, descriptor, forward, backward).beats


def window_beats(descriptor, forward, backward):
    read_forward = reader(forward)
    read_backward = reader(backward)
    top = descriptor.origin[1] + WINDOW_TOP
    beats = []
    for x in descriptor.loaded_columns():
        for read in (read_forward, read_backward):
            for group in range(GROUPS_PER_FIELD):
                beat = 0
                for k in range(VECTORS_PER_BEAT):
                    beat |= (read(x, top + VECTORS_PER_BEAT * group + k) & 0xFFFF) << (16 * k)
                beats.append(beat)
    return beats


class Stream:
    def __init__(self, initial=None):
        self.memory = [[[initial] * WINDOW_ROWS for _ in range(SLOTS)] for _ in (BACKWARD, FORWARD)]
        self.reset()

    def reset(self):
        self.after_reset = True
        self.tiles_sent = 0
        self.not_row_start = False

    @property
    def status(self):
        return self.tiles_sent | (int(self.not_row_start) << 16)

    def load(self, descriptor, beats):
        columns = descriptor.loaded_columns()
        if len(beats) > descriptor.beat_count():
            raise ValueError("%d beats for a descriptor that takes %d" % (len(beats), descriptor.beat_count()))
        for index, beat in enumerate(beats):
            x = columns[index // BEATS_PER_COLUMN]
            place = index % BEATS_PER_COLUMN
            field = FORWARD if place < GROUPS_PER_FIELD else BACKWARD
            group = place % GROUPS_PER_FIELD
            column = self.memory[field][slot(x)]
            for k in range(VECTORS_PER_BEAT):
                column[VECTORS_PER_BEAT * group + k] = (beat >> (16 * k)) & 0xFFFF

    def window(self, config, descriptor):
        window = Window()
        x0, y0 = descriptor.origin
        for field in (FORWARD, BACKWARD):
            rows = window.fields[field]
            for c in range(WINDOW_LEFT, WINDOW_LEFT + WINDOW_COLUMNS):
                column = self.memory[field][slot(x0 + c)]
                for r in range(WINDOW_TOP, WINDOW_TOP + WINDOW_ROWS):
                    if config.in_picture(x0 + c, y0 + r):
                        rows[r - WINDOW_TOP][c - WINDOW_LEFT] = column[r - WINDOW_TOP]
        return window

    def retime(self, config, descriptor):
        if self.after_reset:
            self.not_row_start = not descriptor.row_start
            self.after_reset = False
        result = retime_window(config, descriptor, self.window(config, descriptor))
        self.tiles_sent = (self.tiles_sent + 1) % (1 << 16)
        return result

    def tile(self, config, descriptor, beats):
        self.load(descriptor, beats)
        return self.retime(config, descriptor).beats


class FrameCleanup:
    def __init__(self, config, phase, forward, backward):
        self.config = config
        self.phase = phase
        width = config.width
        height = config.height
        padded_columns = width + 2 * APRON
        padded_rows = height + 2 * APRON
        self.forward_hits = [[0] * padded_columns for _ in range(padded_rows)]
        self.backward_hits = [[0] * padded_columns for _ in range(padded_rows)]

        # projection of every source
        for field, source in ((FORWARD, reader(forward)), (BACKWARD, reader(backward))):
            scale = phase if field == FORWARD else 256 - phase
            hits = self.forward_hits if field == FORWARD else self.backward_hits
            for y in range(height):
                for x in range(width):
                    dx, dy = displacement(scale, source(x, y) & 0xFFFF)
                    if config.in_picture(x + dx, y + dy):
                        hits[y + dy + APRON][x + dx + APRON] = 1

        # masks over the whole frame
        self.cover = [[f & (1 - b) for f, b in zip(forward_line, backward_line)]
                      for forward_line, backward_line in zip(self.forward_hits, self.backward_hits)]
        self.uncover = [[b & (1 - f) for f, b in zip(forward_line, backward_line)]
                        for forward_line, backward_line in zip(self.forward_hits, self.backward_hits)]
        self.expanded_cover = expand(shrink(self.cover))
        self.expanded_uncover = expand(shrink(self.uncover))

    def tag(self, x, y):
        return fetch_tag(self.expanded_cover[y + APRON][x + APRON], self.expanded_uncover[y + APRON][x + APRON])

    def tags(self):
        return [[self.tag(x, y) for x in range(self.config.width)] for y in range(self.config.height)]


def frame_cleanup(config, phase, forward, backward):
    return FrameCleanup(config, phase, forward, backward)
