"""Propagator reference model"""

ROWS = 128
ALIGN_CELLS = 258
SEGMENT_COLUMNS = 16
PAD_COLUMNS = 9
LIST_ENTRIES = 63
SEGMENT_MASK = (1 << 32) - 1
MAX20 = (1 << 19) - 1
MIN20 = -(1 << 19)


def sat20(value):
    return max(MIN20, min(MAX20, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Step arithmetic

def stencil(p0, near, far):
    return 16 * sum(near) - sum(far) - 60 * p0


def memvar(r, a, b, s):
    return sat20((16 * a * r + b * s) >> 20)


def coef(v2):
    return (v2 * 10923) >> 15


def pressure(p0, p_prev, s, r_sum, v2):
    return sat20(2 * p0 - p_prev + ((coef(v2) * (s + 12 * r_sum)) >> 18))


def inject(p, amp):
    return sat20(p + amp)


def shot_scale(amp, scale):
    return sat20((amp * scale) >> 12)


# Cell word

def unpack(word):
    return {
        "p": signed(word, 20),
        "p_prev": signed(word >> 20, 20),
        "r": [signed(word >> (40 + 20 * l), 20) for l in range(3)],
        "v2": (word >> 100) & 0xFFFF,
        "q": (word >> 116) & 0x7,
    }


def pack(p, p_prev, r, v2, q):
    word = (p & 0xFFFFF) | (p_prev & 0xFFFFF) << 20
    for l, value in enumerate(r):
        word |= (value & 0xFFFFF) << (40 + 20 * l)
    return word | (v2 & 0xFFFF) << 100 | (q & 0x7) << 116


def step_cell(word, near, far, qtable, mechanisms, amp=None):
    fields = unpack(word)
    s = stencil(fields["p"], near, far)
    r_new = [0, 0, 0]
    for l in range(mechanisms):
        entry = qtable[4 * fields["q"] + l]
        r_new[l] = memvar(fields["r"][l], entry & 0xFFFF, signed(entry >> 16, 16), s)
    p_new = pressure(fields["p"], fields["p_prev"], s, sum(r_new), fields["v2"])
    if amp is not None:
        p_new = inject(p_new, amp)
    return pack(p_new, fields["p"], r_new, fields["v2"], fields["q"])


# Injection entries

class Entry:
    def __init__(self, amp=0, row=0, col=0, segment=0, end=False, hold=None):
        self.amp = amp
        self.row = row
        self.col = col
        # Segment number of the list, which the port word carries only as its two-bit tag
        self.segment = segment
        self.end = end
        # Updated cell index before which the entry has not reached the tile
        self.hold = hold

    def word(self):
        """Injection word on the cluster port."""
        return ((self.amp & 0xFFFFF) | self.row << 20 | self.col << 27
                | (self.segment % 4) << 31 | int(self.end) << 33)

    def entry_word(self):
        """Entry on the tile port, with the whole segment number."""
        return ((self.amp & 0xFFFFF) | self.row << 20 | self.col << 27
                | (self.segment & SEGMENT_MASK) << 31 | int(self.end) << 63)

    @classmethod
    def from_word(cls, word):
        # Only the tag of the segment number is on the port
        return cls(signed(word, 20), (word >> 20) & 0x7F, (word >> 27) & 0xF,
                   (word >> 31) & 0x3, bool(word >> 33 & 1))


def end_marker(segment):
    return Entry(segment=segment, end=True)


# One tile

class Tile:
    def __init__(self, mechanisms=2):
        self.mechanisms = mechanisms
        self.reset()

    def reset(self):
        self.qtable = [0] * 32
        self.cells = []
        self.queue = []
        self.segments = 0
        self.strips = 0
        self.late = 0
        self.events = []

    def write_config(self, addr, data):
        # Bits 4:2 of the address give the class and bits 1:0 the mechanism
        if (addr & 3) < self.mechanisms:
            self.qtable[addr & 0x1F] = data & 0xFFFFFFFF

    def push_entry(self, entry):
        self.queue.append(entry)

    def take(self, word, sof=False, pad=False):
        """Take one input cell and return the cell it releases, if any."""
        position = self._locate(sof, pad)
        self.cells.append((word if not pad else 0, sof, pad) + position)
        k = len(self.cells) - 1 - ALIGN_CELLS
        if k < 0:
            return None
        return self._update(k)

    def _locate(self, sof, pad):
        if not self.cells or sof:
            strip, column, row = self.strips, 0, 0
            self.strips += 1
        else:
            last = self.cells[-1]
            strip, column, row = last[3], last[4], last[5] + 1
            if row == ROWS:
                column, row = column + 1, 0
        segment = None
        if not pad:
            starts = row == 0 and column % SEGMENT_COLUMNS == 0
            if starts:
                self.segments += 1
            segment = (self.segments - 1) & SEGMENT_MASK
        return strip, column, row, segment

    def _neighbour(self, k, offset):
        index = k + offset
        if index < 0 or index >= len(self.cells):
            return 0
        cell = self.cells[index]
        if cell[3] != self.cells[k][3]:
            return 0
        return unpack(cell[0])["p"]

    def _update(self, k):
        word, sof, pad, strip, column, row, segment = self.cells[k]
        near = [self._neighbour(k, -1) if row >= 1 else 0,
                self._neighbour(k, 1) if row <= ROWS - 2 else 0,
                self._neighbour(k, -ROWS),
                self._neighbour(k, ROWS)]
        far = [self._neighbour(k, -2) if row >= 2 else 0,
               self._neighbour(k, 2) if row <= ROWS - 3 else 0,
               self._neighbour(k, -2 * ROWS),
               self._neighbour(k, 2 * ROWS)]
        amp = None if pad else self._match(k, segment, (column % SEGMENT_COLUMNS) * ROWS + row)
        return k, sof, pad, step_cell(word, near, far, self.qtable, self.mechanisms, amp)

    def _match(self, k, segment, position):
        # Handle the head, and the entry behind a retired end marker
        for _ in range(2):
            if not self.queue or (self.queue[0].hold is not None and k < self.queue[0].hold):
                return None
            head = self.queue[0]
            if head.end:
                if head.segment == segment:
                    return None
                self.queue.pop(0)
                self.events.append((k, "retire"))
                continue
            head_position = head.col * ROWS + head.row
            if head.segment != segment or head_position < position:
                self.queue.pop(0)
                self.late += 1
                self.events.append((k, "late"))
                return None
            if head_position == position:
                self.queue.pop(0)
                self.events.append((k, "match"))
                return head.amp
            return None
        return None


# Tile stream helpers

def strip_cells(columns, fields, pad=False):
    """Cells of one strip as (word, sof, pad) from fields(column, row)."""
    return [(0 if pad else fields(c, y), c == 0 and y == 0, pad)
            for c in range(columns) for y in range(ROWS)]


def run_tile(cells, entries, qtable, mechanisms=2):
    tile = Tile(mechanisms)
    tile.qtable = list(qtable)
    for entry in entries:
        tile.push_entry(entry)
    outputs = [tile.take(*cell) for cell in cells]
    return [out for out in outputs if out is not None], tile


# Cluster input and output

class Cluster:
    def __init__(self, mechanisms=2, strip_columns=16, scale=0x1000):
        self.mechanisms = mechanisms
        self.strip_columns = strip_columns
        self.scale = scale
        self.qtable = [0] * 32
        self.overflow = 0

    def write_qtable(self, index, data):
        if index % 4 < self.mechanisms:
            self.qtable[index] = data & 0xFFFFFFFF

    def split_lists(self, words):
        """Route injection words to the four steps, scaled and numbered, as the tiles receive them."""
        steps = [[], [], [], []]
        step = 0
        count = 0
        segment = 0
        for word in words:
            entry = Entry.from_word(word)

            # Number the list by step-3 end markers since reset, in place of the host's tag
            entry.segment = segment
            if entry.end:
                steps[step].append(entry)
                if step == 3:
                    segment = (segment + 1) & SEGMENT_MASK
                step = (step + 1) % 4
                count = 0
                continue
            if count == LIST_ENTRIES:
                self.overflow += 1
                continue
            entry.amp = shot_scale(entry.amp, self.scale)
            steps[step].append(entry)
            count += 1
        return steps

    def input_stream(self, words):
        """Mark strips by counting columns, then add the drain pad strip."""
        stream = []
        strip_cells_total = ROWS * self.strip_columns
        for index, word in enumerate(words):
            stream.append((word & ((1 << 119) - 1), index % strip_cells_total == 0, False))
        stream += [(0, index == 0, True) for index in range(PAD_COLUMNS * ROWS)]
        return stream

    def run(self, words, inj_words):
        stream = self.input_stream(words)
        steps = self.split_lists(inj_words)
        self.tiles = []
        for step in range(4):
            outputs, tile = run_tile(stream, steps[step], self.qtable, self.mechanisms)
            self.tiles.append(tile)
            stream = [(word, sof, pad) for _, sof, pad, word in outputs]
        return [word for word, _, pad in stream if not pad]
