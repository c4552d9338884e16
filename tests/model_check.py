#!/usr/bin/env python3
import argparse
import os
import random
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))

from corr_model import Config, CorrRun, Feed, frame_words, read_scenario  # noqa: E402

STEP = 256
LAGS = 96


def sample_value(code):
    magnitude = 3 if code & 1 else 1
    return -magnitude if code & 2 else magnitude


def reference_edges(codes, blank, segments, first, last):
    x = {}
    valid = {}
    code_at = {}
    for edge in range(first, last):
        segment = None
        for start, stop, config in segments:
            if start <= edge < stop:
                segment = config
        for sideband in range(2):
            ok = segment is not None and (segment.lsb, segment.usb)[sideband] == 1
            for stream in (2 * sideband, 2 * sideband + 1):
                if segment is None:
                    continue
                delay = (segment.delay >> (4 * stream)) & 0xF
                port_edge = edge - 3 - delay
                code_at[stream, edge] = int(codes[stream][port_edge])
                x[stream, edge] = sample_value(code_at[stream, edge])
                if blank[port_edge]:
                    ok = False
            valid[sideband, edge] = ok
    return x, valid, code_at


def reference_step(codes, blank, segments, first, last):
    x, valid, code_at = reference_edges(codes, blank, segments, first - LAGS, last)
    cross = None
    for start, stop, config in segments:
        if start <= first < stop:
            cross = config.cross
    result = {}
    macs = 0
    for sideband in range(2):
        sx, sy = 2 * sideband, 2 * sideband + 1
        sums = {'xx': [0] * LAGS, 'yy': [0] * LAGS, 'xy': [0] * LAGS, 'yx': [0] * LAGS}
        for lag in range(LAGS):
            for edge in range(first, last):
                if not (valid[sideband, edge] and valid[sideband, edge - lag]):
                    continue
                sums['xx'][lag] += x[sx, edge] * x[sx, edge - lag]
                sums['yy'][lag] += x[sy, edge] * x[sy, edge - lag]
                macs += 2
                if cross:
                    sums['xy'][lag] += x[sx, edge] * x[sy, edge - lag]
                    sums['yx'][lag] += x[sy, edge] * x[sx, edge - lag]
                    macs += 2
        result[sideband] = sums
    levels = [[0] * 4 for _ in range(4)]
    for stream in range(4):
        for edge in range(first, last):
            if valid[stream // 2, edge]:
                levels[stream][code_at[stream, edge]] += 1
    return result, macs, levels


def compare_step(model, reference, name):
    sums, macs, levels = reference
    errors = []
    for sideband in range(2):
        for product in ('xx', 'yy', 'xy', 'yx'):
            got = [int(v) for v in model[product][sideband]]
            if got != sums[sideband][product]:
                lag = next(k for k in range(LAGS) if got[k] != sums[sideband][product][k])
                errors.append('%s sideband %d %s lag %d: model %d, direct %d' % (
                    name, sideband, product.upper(), lag, got[lag], sums[sideband][product][lag]))
    if model['macs'] != macs:
        errors.append('%s: model %d MACs, direct %d' % (name, model['macs'], macs))
    if [[int(v) for v in row] for row in model['levels']] != levels:
        errors.append('%s: level counts differ' % name)
    return errors


def check_layout(model_sums):
    words = frame_words(0x12345670, model_sums)
    errors = []
    if len(words) != 785 or words[0] != 0x12345670:
        errors.append('frame header or length wrong')
    for sram in range(6):
        sideband, tile = divmod(sram, 3)
        for word in range(128):
            lag = 32 * tile + word % 32
            product = ('xx', 'yy', 'xy', 'yx')[word // 32]
            want = int(model_sums[product][sideband][lag]) & 0xFFFFFFFF
            if int(words[1 + 128 * sram + word]) != want:
                errors.append('frame word %d holds the wrong sum' % (1 + 128 * sram + word))
    for stream in range(4):
        for level in range(4):
            if int(words[769 + 4 * stream + level]) != int(model_sums['levels'][stream][level]):
                errors.append('frame word %d holds the wrong level count' % (769 + 4 * stream + level))
    return errors


SCENARIO = """0 crst 0 0
0 frst 0 0
24 frst 1 0
48 crst 1 0
60 write 008 3a5c
60 write 000 f
3000 blank 1 0
3001 blank 0 0
9000 blank 1 0
9040 blank 0 0
17000 end 0 0
"""


def port_codes(length):
    codes = []
    for stream in range(4):
        state = stream + 1
        row = []
        for _ in range(length):
            row.append(state & 3)
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
        codes.append(row)
    return codes


def check_scenario():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, 'check.scn')
        with open(path, 'w') as handle:
            handle.write(SCENARIO)
        run = CorrRun(read_scenario(path))
        run.simulate()
    words = run.frames()[0].words

    # released at 48, so boundaries at 64 + 256 m, and run arrives before 320 - 32
    first, last = 64 + 256, 64 + 256 * 65
    delays = [0xC, 0x5, 0xA, 0x3]
    codes = port_codes(last)
    blank = [1 if edge == 3000 or 9000 <= edge < 9040 else 0 for edge in range(last)]

    def valid(sideband, edge):
        if edge < first:
            return False
        return not any(blank[edge - 3 - delays[s]] for s in (2 * sideband, 2 * sideband + 1))

    def value(stream, edge):
        return sample_value(codes[stream][edge - 3 - delays[stream]])

    errors = []
    if int(words[0]) != 0x00000400:
        errors.append('scenario frame header %08x' % int(words[0]))
    for sideband in range(2):
        sx, sy = 2 * sideband, 2 * sideband + 1
        for lag in (0, 1, 31, 32, 95):
            xx = xy = 0
            for edge in range(first, last):
                if valid(sideband, edge) and valid(sideband, edge - lag):
                    xx += value(sx, edge) * value(sx, edge - lag)
                    xy += value(sx, edge) * value(sy, edge - lag)
            tile, j = divmod(lag, 32)
            base = 1 + 128 * (3 * sideband + tile)
            if int(words[base + j]) != xx & 0xFFFFFFFF or int(words[base + 64 + j]) != xy & 0xFFFFFFFF:
                errors.append('scenario frame sideband %d lag %d differs' % (sideband, lag))
    for stream in range(4):
        counts = [0] * 4
        for edge in range(first, last):
            if valid(stream // 2, edge):
                counts[codes[stream][edge - 3 - delays[stream]]] += 1
        if [int(w) for w in words[769 + 4 * stream:773 + 4 * stream]] != counts:
            errors.append('scenario frame level counts of stream %d differ' % stream)
    return errors


def main():
    parser = argparse.ArgumentParser(description='Compare the model step sums with a direct correlation.')
    parser.add_argument('--bad', action='store_true', help='feed the model a stream shifted by one sample')
    args = parser.parse_args()

    rng = random.Random(20240611)
    length = 3600
    codes = np.array([[rng.randrange(4) for _ in range(length)] for _ in range(4)], dtype=np.int64)
    blank = np.zeros(length, dtype=np.int64)

    # blank pulses of one cycle and longer, some at step boundaries
    for edge in (700, 1040, 1041, 1150, 1155, 1164, 1166, 1300, 1581, 1598, 1920, 1925, 1931, 2101, 2353):
        blank[edge] = 1
    blank[1460:1472] = 1
    blank[2700:2703] = 1

    segments = [
        (400, 1168, Config(1, 1, 1, 1, 64, 0xF00F)),
        (1168, 1936, Config(1, 1, 0, 0, 64, 0x37F0)),
        (1936, 2448, Config(1, 1, 1, 1, 64, 0x0F95)),
        (2704, 3472, Config(1, 1, 1, 1, 64, 0xF0F0)),
    ]
    steps = [912, 1168, 1424, 1680, 1936, 2192, 2704, 2960]

    model_codes = codes.copy()
    if args.bad:
        model_codes[1] = np.roll(model_codes[1], 1)
    feed = Feed(model_codes, blank, length)
    for start, stop, config in segments:
        feed.add_piece(start, stop, config)

    errors = []
    for first in steps:
        model = feed.sums(first, first + STEP)
        reference = reference_step(codes, blank, segments, first, first + STEP)
        errors += compare_step(model, reference, 'step at edge %d' % first)
    errors += check_layout(feed.sums(1168, 1168 + STEP))
    errors += check_scenario()

    for error in errors[:20]:
        print(error)
    if errors:
        print('model check FAILED, %d differences' % len(errors))
        return 1
    print('model check passed: %d steps across delay, enable, cross and blanking changes, and a whole frame'
          % len(steps))
    return 0


if __name__ == '__main__':
    sys.exit(main())
