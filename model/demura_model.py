import math
from dataclasses import dataclass, field

SYNC_WORD = 0xD3A5C0DE
TYPE_GRAY = 1
TYPE_STEP = 2
TYPE_LUT = 3
TYPE_LINE = 4
TYPE_FRAME = 0xF

COLUMNS = 720
COLORS = 3
PLANES = 3
ARRAYS = 9
BLOCKS_PER_ARRAY = 90
BLOCKS_PER_LINE = 810
LUT_ENTRIES = 1024
LUT_WORDS = 256
MAX_ACTIVE_LINES = 1080
LENGTH_BITS = 7
MAX_BLOCK_PAYLOAD = 127
CODE_MAX = 1023

TRANSFORM = (
    (64, 64, 64, 64, 64, 64, 64, 64),
    (89, 75, 50, 18, -18, -50, -75, -89),
    (83, 36, -36, -83, -83, -36, 36, 83),
    (75, -18, -89, -50, 50, 89, 18, -75),
    (64, -64, -64, 64, 64, -64, -64, 64),
    (50, -89, 18, 75, -75, -18, 89, -50),
    (36, -83, 83, -36, -36, 83, -83, 36),
    (18, -50, 75, -89, 89, -75, 50, -18),
)

ITEMS = ("gray", "step", "lut0", "lut1", "lut2")


class StreamError(Exception):
    pass


def clamp(value, low, high):
    return max(low, min(high, value))


def bits_of(value, width):
    return format(value & ((1 << width) - 1), "0%db" % width)


def signed_of(bits):
    value = int(bits, 2)
    if bits[0] == "1":
        value -= 1 << len(bits)
    return value


# block coding

def level_size(level):
    for size in range(8):
        if -(1 << size) <= level < (1 << size):
            return size
    raise ValueError("level %d does not fit in 8 bits" % level)


def pair_bits(run, level, size=None):
    if size is None:
        size = level_size(level)
    return bits_of(run, 3) + bits_of(size, 3) + bits_of(level, size + 1)


def block_bits(payload):
    if len(payload) > MAX_BLOCK_PAYLOAD:
        raise ValueError("block payload of %d bits" % len(payload))
    return bits_of(len(payload), LENGTH_BITS) + payload


def encode_block(levels):
    payload = ""
    run = 0
    for level in levels:
        if level == 0:
            run += 1
            continue
        payload += pair_bits(run, level)
        run = 0
    return block_bits(payload)


def decode_block(bits, position=0):
    if position + LENGTH_BITS > len(bits):
        raise StreamError("payload ends inside a block length")
    length = int(bits[position:position + LENGTH_BITS], 2)
    start = position + LENGTH_BITS
    end = start + length
    if end > len(bits):
        raise StreamError("payload ends inside a block")

    # bits past L read as zero, so pad the payload by one whole pair
    payload = bits[start:end] + "0" * 14
    levels = [0] * 8
    read = 0
    index = 0
    while read < length and index < 8:
        run = int(payload[read:read + 3], 2)
        size = int(payload[read + 3:read + 6], 2)
        level = signed_of(payload[read + 6:read + 7 + size])
        read += 7 + size
        index += run
        if index < 8:
            levels[index] = level
        index += 1
    return levels, end


def inverse_transform(levels, step):
    coefficients = [level * step for level in levels]
    result = []
    for n in range(8):
        total = sum(TRANSFORM[u][n] * coefficients[u] for u in range(8))
        result.append(clamp((total + 512) >> 10, -128, 127))
    return result


def forward_transform(values):
    # the rows of TRANSFORM are orthogonal with squared norms near 32768, so T / 32 undoes the >> 10
    return [sum(TRANSFORM[u][n] * values[n] for n in range(8)) / 32.0 for u in range(8)]


def quantize(coefficients, step):
    if step == 0:
        return [0] * 8
    return [clamp(math.floor(value / step + 0.5), -128, 127) for value in coefficients]


def code_array(target, step):
    blocks = []
    decoded = []
    for j in range(BLOCKS_PER_ARRAY):
        levels = quantize(forward_transform(target[8 * j:8 * j + 8]), step)
        bits = encode_block(levels)
        blocks.append(bits)
        decoded.extend(inverse_transform(decode_block(bits)[0], step))
    return blocks, decoded


def decode_blocks(blocks, steps):
    corrections = [[] for _ in range(ARRAYS)]
    for b, bits in enumerate(blocks):
        array = b // BLOCKS_PER_ARRAY
        levels, end = decode_block(bits)
        if end != len(bits):
            raise ValueError("block %d has %d bits past its end" % (b, len(bits) - end))
        corrections[array].extend(inverse_transform(levels, steps[array]))
    return corrections


# lut and correction

def build_lut(gray):
    g0, g1, g2 = gray
    lut = []
    for x in range(LUT_ENTRIES):
        if x >= g2:
            weight = 0
        elif x >= g1:
            weight = (256 * (x - g1)) // (g2 - g1)
        elif x >= g0:
            weight = (256 * (x - g0)) // (g1 - g0)
        else:
            weight = 0
        lut.append(clamp(weight, 0, 255))
    return lut


def correction(x, planes, gray, weight):
    d0, d1, d2 = planes
    g0, g1, g2 = gray
    if x >= g2:
        return d2
    if x >= g1:
        return d1 + (((d2 - d1) * weight + 128) >> 8)
    if x >= g0:
        return d0 + (((d1 - d0) * weight + 128) >> 8)
    return d0


def correct_code(x, planes, gray, lut):
    return clamp(x + correction(x, planes, gray, lut[x]), 0, CODE_MAX)


def split_pixel(pixel):
    return [(pixel >> 20) & 0x3FF, (pixel >> 10) & 0x3FF, pixel & 0x3FF]


def join_pixel(codes):
    return (codes[0] << 20) | (codes[1] << 10) | codes[2]


def correct_line(pixels, corrections, gray, luts):
    result = []
    for p, pixel in enumerate(pixels):
        codes = split_pixel(pixel)
        for c in range(COLORS):
            planes = [corrections[3 * c + plane][p] for plane in range(PLANES)]
            codes[c] = correct_code(codes[c], planes, gray[c], luts[c])
        result.append(join_pixel(codes))
    return result


# stream words

def info_word(active_lines, frame_number):
    return (TYPE_FRAME << 28) | ((active_lines & 0xFFF) << 16) | (frame_number & 0xFFFF)


def check_word(info):
    return ~(((info & 0xFFFF) << 16) | (info >> 16)) & 0xFFFFFFFF


def frame_header(active_lines, frame_number):
    info = info_word(active_lines, frame_number)
    return [SYNC_WORD, info, check_word(info)]


def packet_header(kind, field_value, length):
    return ((kind & 0xF) << 28) | ((field_value & 0xFFF) << 16) | (length & 0xFFFF)


def gray_packet(gray):
    words = [packet_header(TYPE_GRAY, 0, 3)]
    for g0, g1, g2 in gray:
        words.append((g2 << 20) | (g1 << 10) | g0)
    return words


def step_packet(steps):
    words = [packet_header(TYPE_STEP, 0, 3)]
    for c in range(COLORS):
        s0, s1, s2 = steps[3 * c:3 * c + 3]
        words.append((s2 << 16) | (s1 << 8) | s0)
    return words


def lut_packet(color, lut):
    words = [packet_header(TYPE_LUT, color, LUT_WORDS)]
    for m in range(LUT_WORDS):
        words.append(sum(lut[4 * m + j] << (8 * j) for j in range(4)))
    return words


def pack_bits(bits):
    bits += "0" * (-len(bits) % 32)
    return [int(bits[i:i + 32], 2) for i in range(0, len(bits), 32)]


def line_packet(line, blocks):
    if len(blocks) != BLOCKS_PER_LINE:
        raise ValueError("line %d has %d blocks" % (line, len(blocks)))
    payload = pack_bits("".join(blocks))
    return [packet_header(TYPE_LINE, line, len(payload))] + payload


@dataclass
class MapFrame:
    number: int
    active_lines: int
    gray: list = None
    steps: list = None
    luts: dict = field(default_factory=dict)
    lines: list = field(default_factory=list)


@dataclass
class StreamLayout:
    words: list
    sync_index: list
    line_index: list


def encode_stream(frames):
    words = []
    sync_index = []
    line_index = []
    for frame in frames:
        sync_index.append(len(words))
        words += frame_header(frame.active_lines, frame.number)
        if frame.gray is not None:
            words += gray_packet(frame.gray)
        if frame.steps is not None:
            words += step_packet(frame.steps)
        for color in sorted(frame.luts):
            words += lut_packet(color, frame.luts[color])
        indices = []
        for k, blocks in enumerate(frame.lines):
            indices.append(len(words))
            words += line_packet(k, blocks)
        line_index.append(indices)
    return StreamLayout(words, sync_index, line_index)


# stream parser

def item_name(kind, field_value):
    if kind == TYPE_GRAY:
        return "gray"
    if kind == TYPE_STEP:
        return "step"
    return "lut%d" % field_value


@dataclass
class DecodedFrame:
    number: int
    active_lines: int
    sync_index: int
    valid: dict = None
    gray: list = None
    luts: list = None
    lines: list = None
    line_index: list = None

    @property
    def corrected(self):
        return all(self.valid.values())


class Receiver:

    def __init__(self):
        self.valid = {item: False for item in ITEMS}
        self.gray_shadow = [[0, 0, 0] for _ in range(COLORS)]
        self.gray_working = [[0, 0, 0] for _ in range(COLORS)]
        self.steps = [0] * ARRAYS
        self.luts = [[0] * LUT_ENTRIES for _ in range(COLORS)]
        self.frames = []
        self.errors = []
        self.discarded = 0

    def error(self, index, text, strict):
        if strict:
            raise StreamError("word %d: %s" % (index, text))
        self.errors.append((index, text))

    def header_ok(self, words, index):
        if index + 2 >= len(words) or words[index] != SYNC_WORD:
            return False
        info = words[index + 1]
        active_lines = (info >> 16) & 0xFFF
        if info >> 28 != TYPE_FRAME or not 1 <= active_lines <= MAX_ACTIVE_LINES:
            return False
        return words[index + 2] == check_word(info)

    def start_of_frame(self, frame):
        # gray levels move to the working registers only at a sof that finds them valid
        if self.valid["gray"]:
            self.gray_working = [list(g) for g in self.gray_shadow]
        frame.valid = dict(self.valid)
        frame.gray = [tuple(g) for g in self.gray_working]
        frame.luts = [list(lut) for lut in self.luts]

    def apply_config(self, kind, field_value, payload):
        if kind == TYPE_GRAY:
            for c, word in enumerate(payload):
                self.gray_shadow[c] = [word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF]
        elif kind == TYPE_STEP:
            for c, word in enumerate(payload):
                for plane in range(PLANES):
                    self.steps[3 * c + plane] = (word >> (8 * plane)) & 0xFF
        else:
            for m, word in enumerate(payload):
                for j in range(4):
                    self.luts[field_value][4 * m + j] = (word >> (8 * j)) & 0xFF

    def parse(self, words, strict=False):
        hunting = True
        frame = None
        expected_line = 0
        in_config = False
        index = 0

        while index < len(words):
            word = words[index]

            # frame header search
            if frame is None or expected_line == frame.active_lines:
                if word == SYNC_WORD and self.header_ok(words, index):
                    info = words[index + 1]
                    frame = DecodedFrame(info & 0xFFFF, (info >> 16) & 0xFFF, index)
                    frame.lines = [None] * frame.active_lines
                    frame.line_index = [None] * frame.active_lines
                    self.frames.append(frame)
                    expected_line = 0
                    in_config = True
                    hunting = False
                    index += 3
                    continue
                # a header that fails its check is not a stream error, but its frame is lost
                if not hunting and word != SYNC_WORD:
                    self.error(index, "word outside a packet", strict)
                if strict:
                    raise StreamError("word %d: discarded while searching for a frame header" % index)
                hunting = True
                frame = None
                self.discarded += 1
                index += 1
                continue

            # packet header
            kind = word >> 28
            field_value = (word >> 16) & 0xFFF
            length = word & 0xFFFF
            problem = None
            if word == SYNC_WORD:
                problem = "sync word where a packet header is expected"
            elif kind in (TYPE_GRAY, TYPE_STEP, TYPE_LUT):
                limit = COLORS if kind == TYPE_LUT else 1
                expected_length = LUT_WORDS if kind == TYPE_LUT else 3
                if not in_config:
                    problem = "configuration packet after a line packet"
                elif field_value >= limit or length != expected_length:
                    problem = "configuration packet with a bad field or length"
            elif kind == TYPE_LINE:
                if field_value != expected_line:
                    problem = "line %d where line %d is expected" % (field_value, expected_line)
                elif length == 0:
                    problem = "line packet of no words"
            else:
                problem = "packet type %d" % kind
            if problem:
                self.error(index, problem, strict)
                if in_config:
                    self.start_of_frame(frame)
                    in_config = False
                frame = None
                hunting = True
                # the sync word that caused the error may start the next frame
                if word != SYNC_WORD:
                    index += 1
                continue

            payload = words[index + 1:index + 1 + length]
            if len(payload) < length:
                if strict:
                    raise StreamError("word %d: stream ends inside a packet" % index)
                if kind != TYPE_LINE:
                    self.valid[item_name(kind, field_value)] = False
                break

            if kind != TYPE_LINE:
                item = item_name(kind, field_value)
                self.valid[item] = False
                self.apply_config(kind, field_value, payload)
                self.valid[item] = True
                index += 1 + length
                continue

            if in_config:
                self.start_of_frame(frame)
                in_config = False
            try:
                corrections = self.decode_line(payload)
            except StreamError as reason:
                self.error(index, "line %d: %s" % (expected_line, reason), strict)
                frame = None
                hunting = True
                index += 1 + length
                continue
            frame.lines[expected_line] = corrections
            frame.line_index[expected_line] = index
            expected_line += 1
            index += 1 + length

        if frame is not None and in_config:
            self.start_of_frame(frame)
        return self.frames

    def decode_line(self, payload):
        # steps are taken when the line is dispatched, so a line keeps them
        steps = list(self.steps)
        bits = "".join(format(word, "032b") for word in payload)
        corrections = [[] for _ in range(ARRAYS)]
        position = 0
        for b in range(BLOCKS_PER_LINE):
            array = b // BLOCKS_PER_ARRAY
            levels, position = decode_block(bits, position)
            corrections[array].extend(inverse_transform(levels, steps[array]))
        return corrections


def parse_stream(words, strict=False):
    receiver = Receiver()
    frames = receiver.parse(words, strict)
    return frames, receiver.errors


def expected_pixels(frame, k, pixels):
    corrections = frame.lines[k] if k < len(frame.lines) else None
    if not frame.corrected or corrections is None:
        return list(pixels)
    return correct_line(pixels, corrections, frame.gray, frame.luts)

