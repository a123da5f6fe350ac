#!/usr/bin/env python3

import math
import random
import struct
import zlib

NODE = 0x5A

OP_WRITE = 0x01
OP_READ = 0x02

STATUS_OFFSET_ORDER = 1 << 0
STATUS_FEATURE_ORDER = 1 << 1
STATUS_NAN = 1 << 2
STATUS_INFINITY = 1 << 3
STATUS_SUBNORMAL = 1 << 4
STATUS_SATURATION = 1 << 5
STATUS_OUTSIDE_FRAME = 1 << 6
STATUS_OUTSIDE_WINDOW = 1 << 7

OFFSET_FRACTION = 6
LOGIT_FRACTION = 8

LOG2E_Q15 = 47274

EXP_TABLE = [round(2 ** (j / 64) * 32768) for j in range(64)]

USER_FRAME_START = 1 << 0
USER_STRIP_START = 1 << 1
USER_LATERAL = 1 << 2

REGISTER_ID = 0x00
REGISTER_STRIPS = 0x04
REGISTER_ROW_PAIRS = 0x08
REGISTER_SCALE = 0x0C
REGISTER_SHIFT = 0x10
REGISTER_ZERO_POINT = 0x14
REGISTER_COMMIT = 0x18
REGISTER_STATUS = 0x1C
REGISTER_CRC_ERRORS = 0x20

ID_VALUE = 0x44464131


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


class Settings:
    def __init__(self, strips=1, row_pairs=7, scale=1, shift=0, zero_point=0):
        self.strips = strips
        self.row_pairs = row_pairs
        self.scale = scale
        self.shift = shift
        self.zero_point = signed(zero_point, 8)

    @property
    def width(self):
        return 32 * (self.strips + 1)

    @property
    def height(self):
        return 2 * (self.row_pairs + 1)

    @property
    def rows(self):
        return self.height // 2

    @property
    def cols(self):
        return self.width // 2

    def registers(self):
        return {
            REGISTER_STRIPS: self.strips,
            REGISTER_ROW_PAIRS: self.row_pairs,
            REGISTER_SCALE: self.scale,
            REGISTER_SHIFT: self.shift,
            REGISTER_ZERO_POINT: self.zero_point & 0xFF,
        }


# bf16 conversion

def bf16_to_fixed(value, fraction):
    sign = (value >> 15) & 1
    exponent = (value >> 7) & 0xFF
    mantissa = value & 0x7F
    if exponent == 255:
        if mantissa:
            return 0, STATUS_NAN
        return (-32768 if sign else 32767), STATUS_INFINITY
    if exponent == 0:
        return 0, (STATUS_SUBNORMAL if mantissa else 0)
    magnitude = 128 + mantissa
    shift = exponent - 134 + fraction
    if shift >= 0:
        result = magnitude << shift
        if sign:
            result = -result
        if result > 32767:
            return 32767, STATUS_SATURATION
        if result < -32768:
            return -32768, STATUS_SATURATION
        return result, 0
    result = (-magnitude if sign else magnitude) >> (-shift)
    return result, 0


def float_to_bf16(number):
    bits = struct.unpack("<I", struct.pack("<f", number))[0]
    return (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16


# softmax

def softmax(logits):
    peak = max(logits)
    exps = []
    for logit in logits:
        difference = logit - peak
        scaled = (difference * LOG2E_Q15) >> 15
        whole = -(scaled >> 8)
        part = scaled & 255
        exps.append(0 if whole > 16 else EXP_TABLE[part >> 2] >> whole)
    total = sum(exps)
    reciprocal = (1 << 33) // total
    return [(e * reciprocal + (1 << 16)) >> 17 for e in exps]


# group record: 32 halfwords of one group at one pixel

def decode_group(halfwords):
    status = 0
    dy = []
    dx = []
    logits = []
    for tap in range(9):
        value, flags = bf16_to_fixed(halfwords[2 * tap], OFFSET_FRACTION)
        dy.append(value)
        status |= flags
        value, flags = bf16_to_fixed(halfwords[2 * tap + 1], OFFSET_FRACTION)
        dx.append(value)
        status |= flags
    for tap in range(9):
        value, flags = bf16_to_fixed(halfwords[18 + tap], LOGIT_FRACTION)
        logits.append(value)
        status |= flags
    return dy, dx, softmax(logits), status


# sampling

def tap_corners(y, x, tap, dy, dx):
    ky = tap // 3 - 1
    kx = tap % 3 - 1
    qy = 64 * (y + ky) + dy - 32
    qx = 64 * (x + kx) + dx - 32
    r0 = qy >> 7
    c0 = qx >> 7
    fy = qy & 127
    fx = qx & 127
    return [
        (r0, c0, (128 - fy) * (128 - fx)),
        (r0, c0 + 1, (128 - fy) * fx),
        (r0 + 1, c0, fy * (128 - fx)),
        (r0 + 1, c0 + 1, fy * fx),
    ]


def corner_weight(weight, bilinear):
    return (weight * bilinear + (1 << 17)) >> 18


def align_group(settings, coarse, group, y, x, dy, dx, weights):
    rows = settings.rows
    cols = settings.cols
    pair = y >> 1
    strip = x >> 5
    acc = [0] * 16
    status = 0
    for tap in range(9):
        for row, col, bilinear in tap_corners(y, x, tap, dy[tap], dx[tap]):
            if not (0 <= row < rows and 0 <= col < cols):
                status |= STATUS_OUTSIDE_FRAME
                continue
            if not (pair - 7 <= row <= pair + 7 and 0 <= col - 16 * strip + 8 <= 31):
                status |= STATUS_OUTSIDE_WINDOW
                continue
            weight = corner_weight(weights[tap], bilinear)
            if weight:
                feature = coarse[row][col][group]
                for j in range(16):
                    acc[j] += feature[j] * weight
    aligned = []
    for value in acc:
        assert -(1 << 31) <= value < (1 << 31)
        aligned.append(clamp((value + 2048) >> 12, -32768, 32767))
    return aligned, status


def fuse(aligned, lateral, settings):
    total = aligned + lateral
    value = total * settings.scale
    if settings.shift:
        value = (value + (1 << (settings.shift - 1))) >> settings.shift
    return clamp(value + settings.zero_point, -128, 127)


# frame order

def pixel_order(settings):
    for strip in range(settings.strips + 1):
        for y in range(settings.height):
            for x in range(32 * strip, 32 * strip + 32):
                yield y, x


class Frame:
    """One frame's inputs.

    offsets[(y, x)][g] is a list of 32 bf16 halfwords, coarse[r][c][g] and
    lateral[y][x][g] are lists of 16 signed halfwords.
    """

    def __init__(self, settings, offsets, coarse, lateral):
        self.settings = settings
        self.offsets = offsets
        self.coarse = coarse
        self.lateral = lateral


def process_frame(frame):
    """Returns the fused pixels in stream order and the status bits."""
    settings = frame.settings
    pixels = []
    status = 0
    for y, x in pixel_order(settings):
        channels = []
        for group in range(4):
            dy, dx, weights, flags = decode_group(frame.offsets[(y, x)][group])
            status |= flags
            aligned, flags = align_group(settings, frame.coarse, group, y, x, dy, dx, weights)
            status |= flags
            lateral = frame.lateral[y][x][group]
            channels.append([fuse(aligned[j], lateral[j], settings) for j in range(16)])
        pixels.append(channels)
    return pixels, status


# stream encoders: each beat is (data, tuser, tlast)

def pack(values, bits):
    word = 0
    mask = (1 << bits) - 1
    for index, value in enumerate(values):
        word |= (value & mask) << (bits * index)
    return word


def frame_user(frame_number):
    return USER_FRAME_START | USER_STRIP_START | ((frame_number & 0xFF) << 8)


def offset_pixel_beats(halfwords_by_group):
    beats = []
    for group in range(4):
        record = halfwords_by_group[group]
        beats.append(pack(record[0:16], 16))
        beats.append(pack(record[16:32], 16))
    return beats


def encode_offsets(frame, frame_number):
    settings = frame.settings
    beats = []
    strip_pixels = 32 * settings.height
    for index, (y, x) in enumerate(pixel_order(settings)):
        for beat, data in enumerate(offset_pixel_beats(frame.offsets[(y, x)])):
            user = 0
            if beat == 0 and index % strip_pixels == 0:
                user = frame_user(frame_number) if index == 0 else USER_STRIP_START
            last = beat == 7 and x % 32 == 31
            beats.append((data, user, last))
    return beats


def encode_offsets_raster(frame, frame_number):
    """Offsets in raster order, as a producer unaware of strips sends them."""
    settings = frame.settings
    beats = []
    for y in range(settings.height):
        for x in range(settings.width):
            for beat, data in enumerate(offset_pixel_beats(frame.offsets[(y, x)])):
                user = frame_user(frame_number) if (y, x, beat) == (0, 0, 0) else 0
                last = beat == 7 and x == settings.width - 1
                beats.append((data, user, last))
    return beats


def strip_columns(settings, strip):
    return range(max(0, 16 * strip - 8), min(settings.cols - 1, 16 * strip + 23) + 1)


def feature_order(settings):
    """Yields ('coarse', strip, row) and ('lateral', strip, fine row)."""
    rows = settings.rows
    for strip in range(settings.strips + 1):
        for row in range(min(7, rows - 1) + 1):
            yield "coarse", strip, row
        for pair in range(rows):
            if pair + 8 < rows:
                yield "coarse", strip, pair + 8
            yield "lateral", strip, 2 * pair
            yield "lateral", strip, 2 * pair + 1


def encode_features(frame, frame_number):
    settings = frame.settings
    beats = []
    strip_first = True
    current_strip = -1
    for kind, strip, row in feature_order(settings):
        if strip != current_strip:
            current_strip = strip
            strip_first = True
        if kind == "coarse":
            row_beats = []
            for col in strip_columns(settings, strip):
                for group in range(4):
                    row_beats.append((pack(frame.coarse[row][col][group], 16), 0))
        else:
            row_beats = []
            for x in range(32 * strip, 32 * strip + 32):
                for group in range(4):
                    row_beats.append((pack(frame.lateral[row][x][group], 16), USER_LATERAL))
        for index, (data, user) in enumerate(row_beats):
            if strip_first:
                user |= frame_user(frame_number) if not beats else USER_STRIP_START
                strip_first = False
            beats.append((data, user, index == len(row_beats) - 1))
    return beats


def encode_fused(settings, pixels, frame_number):
    beats = []
    strip_pixels = 32 * settings.height
    for index, channels in enumerate(pixels):
        for group in range(4):
            user = (frame_number & 0xFF) << 8
            if group == 0 and index % strip_pixels == 0:
                user |= USER_FRAME_START | USER_STRIP_START if index == 0 else USER_STRIP_START
            last = group == 3 and index % 32 == 31
            beats.append((pack(channels[group], 8), user, last))
    return beats


def older_stream(offset_number, feature_number):
    """Which stream drops its frame at a frame start, or None when the numbers match."""
    difference = (offset_number - feature_number) % 256
    if difference == 0:
        return None
    return "feature" if difference < 128 else "offset"


def feature_beat_count(settings):
    count = 0
    for kind, strip, row in feature_order(settings):
        count += 4 * (len(strip_columns(settings, strip)) if kind == "coarse" else 32)
    return count


# control ring

def crc32(data, crc=0xFFFFFFFF, final=True):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF if final else crc


def ring_frame(node, operation, address, data, crc=None):
    head = [node & 0xFF, operation & 0xFF, address & 0xFF] + [(data >> (8 * i)) & 0xFF for i in range(4)]
    if crc is None:
        crc = crc32(head)
    return head + [(crc >> (8 * i)) & 0xFF for i in range(4)]


def frame_crc(frame):
    return sum(frame[7 + i] << (8 * i) for i in range(4))


def frame_data(frame):
    return sum(frame[3 + i] << (8 * i) for i in range(4))


def crc_good(frame):
    return crc32(frame[:7]) == frame_crc(frame)


class RingRegisters:
    """Ring-domain register file with the core status and transfer seen from outside."""

    FIELDS = {
        REGISTER_STRIPS: 0x3F,
        REGISTER_ROW_PAIRS: 0x3FF,
        REGISTER_SCALE: 0xFFFF,
        REGISTER_SHIFT: 0x1F,
        REGISTER_ZERO_POINT: 0xFF,
    }

    def __init__(self):
        self.reset()
        self.status = 0

    def reset(self):
        self.values = {REGISTER_STRIPS: 1, REGISTER_ROW_PAIRS: 7, REGISTER_SCALE: 1,
                       REGISTER_SHIFT: 0, REGISTER_ZERO_POINT: 0}
        self.crc_errors = 0
        self.held = dict(self.values)

    def read(self, address):
        if address in self.values:
            return self.values[address]
        if address == REGISTER_ID:
            return ID_VALUE
        if address == REGISTER_COMMIT:
            return 0
        if address == REGISTER_STATUS:
            return self.status
        if address == REGISTER_CRC_ERRORS:
            return self.crc_errors
        return 0

    def write(self, address, data):
        if address in self.FIELDS:
            self.values[address] = data & self.FIELDS[address]
        elif address == REGISTER_COMMIT:
            if data & 2:
                self.status = 0
            if data & 1:
                self.held = dict(self.values)
        elif address == REGISTER_CRC_ERRORS:
            self.crc_errors = 0

    def receive(self, frame):
        """Returns the frame that leaves the node."""
        if frame[0] != NODE:
            return list(frame)
        operation = frame[1]
        address = frame[2]
        if operation == OP_WRITE:
            if crc_good(frame):
                self.write(address, frame_data(frame))
            else:
                self.crc_errors = min(self.crc_errors + 1, 0xFFFF)
            return list(frame)
        if operation == OP_READ:
            head = frame[:3] + [(self.read(address) >> (8 * i)) & 0xFF for i in range(4)]
            crc = crc32(head) ^ frame_crc(frame) ^ crc32(frame[:7])
            return head + [(crc >> (8 * i)) & 0xFF for i in range(4)]
        return list(frame)


# self checks

def _check_exp_table():
    for j, value in enumerate(EXP_TABLE):
        target = 1 << (64 * 16 + j)
        assert (2 * value - 1) ** 64 < target < (2 * value + 1) ** 64, j
    assert EXP_TABLE[0] == 32768


def _check_softmax():
    assert softmax([0] * 9) == [7282] * 9
    assert sum(softmax([0] * 9)) == 65538
    assert softmax([5000] + [-5000] * 8) == [65536] + [0] * 8
    assert softmax([32767] + [-32768] * 8) == [65536] + [0] * 8
    rng = random.Random(7)
    for _ in range(20000):
        spread = rng.choice([16, 256, 2048, 32768])
        logits = [clamp(rng.randint(-spread, spread), -32768, 32767) for _ in range(9)]
        weights = softmax(logits)
        assert abs(sum(weights) - 65536) <= 9, (logits, sum(weights))
        assert all(0 <= w <= 65536 for w in weights)


def _check_bf16():
    one = float_to_bf16(1.0)
    assert one == 0x3F80
    assert bf16_to_fixed(one, 6) == (64, 0)
    assert bf16_to_fixed(one, 8) == (256, 0)
    assert bf16_to_fixed(float_to_bf16(-1.5), 6) == (-96, 0)
    assert bf16_to_fixed(0x7FC0, 6) == (0, STATUS_NAN)
    assert bf16_to_fixed(0xFF81, 8) == (0, STATUS_NAN)
    assert bf16_to_fixed(0x7F80, 6) == (32767, STATUS_INFINITY)
    assert bf16_to_fixed(0xFF80, 6) == (-32768, STATUS_INFINITY)
    assert bf16_to_fixed(0x0001, 6) == (0, STATUS_SUBNORMAL)
    assert bf16_to_fixed(0x8000, 6) == (0, 0)
    assert bf16_to_fixed(0x0000, 8) == (0, 0)
    assert bf16_to_fixed(float_to_bf16(-512.0), 6) == (-32768, 0)
    assert bf16_to_fixed(float_to_bf16(-128.0), 8) == (-32768, 0)
    assert bf16_to_fixed(float_to_bf16(512.0), 6) == (32767, STATUS_SATURATION)
    assert bf16_to_fixed(float_to_bf16(-516.0), 6) == (-32768, STATUS_SATURATION)
    assert bf16_to_fixed(float_to_bf16(1e30), 8) == (32767, STATUS_SATURATION)
    # rounding toward minus infinity below one LSB
    assert bf16_to_fixed(float_to_bf16(0.01), 6) == (0, 0)
    assert bf16_to_fixed(float_to_bf16(-0.01), 6) == (-1, 0)
    assert bf16_to_fixed(0x0080, 6) == (0, 0)
    assert bf16_to_fixed(0x8080, 6) == (-1, 0)
    rng = random.Random(3)
    for _ in range(20000):
        value = rng.getrandbits(16)
        if (value >> 7) & 0xFF in (0, 255):
            continue
        fixed, flags = bf16_to_fixed(value, 6)
        real = struct.unpack("<f", struct.pack("<I", value << 16))[0] * 64
        expected = math.floor(real)
        if -32768 <= expected <= 32767:
            assert (fixed, flags) == (expected, 0), hex(value)
        else:
            assert flags == STATUS_SATURATION and fixed == clamp(expected, -32768, 32767)


def _check_weights():
    assert corner_weight(65536, 16384) == 4096
    for fy in (0, 1, 64, 127):
        for fx in (0, 5, 127):
            corners = [(128 - fy) * (128 - fx), (128 - fy) * fx, fy * (128 - fx), fy * fx]
            assert sum(corners) == 16384
    # sample position: pixel centre with zero offset falls between two coarse rows
    assert tap_corners(0, 0, 4, 0, 0)[0] == (-1, -1, 32 * 32)
    assert tap_corners(1, 1, 4, 0, 0)[0] == (0, 0, 96 * 96)


def _check_fuse():
    settings = Settings(scale=3, shift=2, zero_point=0)
    assert fuse(1, 1, settings) == 2       # 6 / 4 = 1.5 rounds up
    assert fuse(-1, -1, settings) == -1    # -1.5 rounds toward plus infinity
    assert fuse(-2, 0, settings) == -1     # -1.5
    settings = Settings(scale=65535, shift=0, zero_point=0x80)
    assert settings.zero_point == -128
    assert fuse(1, 0, settings) == 127
    assert fuse(0, 0, settings) == -128


def _check_streams():
    settings = Settings(strips=1, row_pairs=15)
    assert (settings.width, settings.height, settings.rows, settings.cols) == (64, 32, 16, 32)
    order = list(feature_order(settings))
    for strip in (0, 1):
        coarse = [r for k, s, r in order if k == "coarse" and s == strip]
        lateral = [r for k, s, r in order if k == "lateral" and s == strip]
        assert coarse == list(range(16)) and lateral == list(range(32))
        assert len(strip_columns(settings, strip)) == 24
    assert feature_beat_count(settings) == 2 * (16 * 96 + 32 * 128)
    wide = Settings(strips=2, row_pairs=15)
    assert feature_beat_count(wide) == 17408
    assert [len(strip_columns(wide, strip)) for strip in range(3)] == [24, 32, 24]
    one_strip = Settings(strips=0, row_pairs=0)
    assert list(feature_order(one_strip)) == [("coarse", 0, 0), ("lateral", 0, 0), ("lateral", 0, 1)]
    assert list(strip_columns(one_strip, 0)) == list(range(16))


def _check_frame():
    rng = random.Random(11)
    settings = Settings(strips=1, row_pairs=1, scale=5, shift=6, zero_point=3)
    coarse = [[[[rng.randint(-3000, 3000) for _ in range(16)] for _ in range(4)]
               for _ in range(settings.cols)] for _ in range(settings.rows)]
    lateral = [[[[rng.randint(-3000, 3000) for _ in range(16)] for _ in range(4)]
                for _ in range(settings.width)] for _ in range(settings.height)]
    offsets = {}
    for y, x in pixel_order(settings):
        offsets[(y, x)] = [[float_to_bf16(rng.uniform(-3, 3)) for _ in range(18)]
                           + [float_to_bf16(rng.uniform(-4, 4)) for _ in range(9)] + [0] * 5
                           for _ in range(4)]
    frame = Frame(settings, offsets, coarse, lateral)
    pixels, status = process_frame(frame)
    assert len(pixels) == settings.width * settings.height
    beats = encode_offsets(frame, 9)
    assert len(beats) == 8 * len(pixels)
    assert beats[0][1] == 0x0903 and beats[8 * 32 * settings.height][1] == USER_STRIP_START
    assert sum(1 for b in beats if b[2]) == len(pixels) // 32
    fused = encode_fused(settings, pixels, 9)
    assert len(fused) == 4 * len(pixels) and fused[3][2] is False and fused[127][2] is True
    assert fused[0][1] == 0x0903 and all(user >> 8 == 9 for _, user, _ in fused)
    features = encode_features(frame, 9)
    assert len(features) == feature_beat_count(settings)
    assert status & STATUS_OUTSIDE_FRAME
    # zero offsets on a constant map give the constant back where every corner is used
    tall = Settings(strips=1, row_pairs=7)
    flat = [[[[100] * 16 for _ in range(4)] for _ in range(tall.cols)] for _ in range(tall.rows)]
    zero = [float_to_bf16(0.0)] * 27 + [0] * 5
    dy, dx, weights, _ = decode_group(zero)
    aligned, flags = align_group(tall, flat, 0, 0, 33, dy, dx, weights)
    assert flags == STATUS_OUTSIDE_FRAME
    aligned, flags = align_group(tall, flat, 0, 5, 33, dy, dx, weights)
    assert flags == 0 and aligned == [100] * 16, aligned


def _check_alignment():
    assert older_stream(7, 7) is None
    assert older_stream(255, 254) == "feature"
    assert older_stream(0, 255) == "feature"
    assert older_stream(0, 1) == "offset"
    assert older_stream(10, 138) == "offset"
    assert older_stream(138, 10) == "offset"


def _check_ring():
    rng = random.Random(5)
    for _ in range(200):
        data = bytes(rng.getrandbits(8) for _ in range(rng.randint(0, 20)))
        assert crc32(data) == zlib.crc32(data)
    registers = RingRegisters()
    request = ring_frame(NODE, OP_READ, REGISTER_ID, 0)
    reply = registers.receive(request)
    assert frame_data(reply) == ID_VALUE and crc_good(reply)
    corrupted = list(ring_frame(NODE, OP_READ, REGISTER_SHIFT, 0))
    corrupted[2] ^= 0x04
    reply = registers.receive(corrupted)
    assert reply[2] == REGISTER_ZERO_POINT and not crc_good(reply)
    bad = ring_frame(NODE, OP_WRITE, REGISTER_SCALE, 0x1234)
    bad[8] ^= 1
    assert registers.receive(bad) == bad
    assert registers.read(REGISTER_SCALE) == 1 and registers.crc_errors == 1
    registers.receive(ring_frame(NODE, OP_WRITE, REGISTER_CRC_ERRORS, 0x55))
    assert registers.crc_errors == 0
    other = ring_frame(0x33, OP_WRITE, REGISTER_SCALE, 7)
    assert registers.receive(other) == other and registers.read(REGISTER_SCALE) == 1


def self_check():
    _check_exp_table()
    _check_softmax()
    _check_bf16()
    _check_weights()
    _check_fuse()
    _check_streams()
    _check_frame()
    _check_alignment()
    _check_ring()


if __name__ == "__main__":
    self_check()
    print("model checks passed")
