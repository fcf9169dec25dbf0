#!/usr/bin/env python3
"""Bit-exact reference model of nylon_dwc: token decode, 3x3 depthwise window, requantization
and the canonical output encoding.

The window is the streaming 3x3 line-buffer filter of the FPGA CNN line-buffer thesis (section
2.3, pipeline processing and line-buffer structure), applied per channel as the depthwise
convolution of the super-resolution and segmentation CNN thesis (section 4.3.2). Requantization
rounds to nearest with halves up, as in the fixed-point to integer conversion of the same thesis
(section 3.4).
"""

import sys
from collections import namedtuple

Token = namedtuple("Token", "data user dest last")

RUN_FLAG = 1 << 16
CHANNELS = 16


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# Coefficient entry

class Coefficients(namedtuple("Coefficients", "weights bias scale shift spare")):
    """One store entry: nine int8 taps (tap 3i+j), int32 bias, u16 scale, shift 0 to 31."""

    def pack(self):
        entry = 0
        for tap, weight in enumerate(self.weights):
            entry |= (weight & 0xFF) << (8 * tap)
        entry |= (self.bias & 0xFFFFFFFF) << 72
        entry |= (self.scale & 0xFFFF) << 104
        entry |= (self.shift & 0x1F) << 120
        entry |= (self.spare & 0x7) << 125
        return entry

    @classmethod
    def unpack(cls, entry):
        weights = [signed8(entry >> (8 * tap)) for tap in range(9)]
        bias = wrap32(entry >> 72)
        return cls(weights, bias, (entry >> 104) & 0xFFFF, (entry >> 120) & 0x1F,
                   (entry >> 125) & 0x7)


# Arithmetic

def requantize(acc, scale, shift):
    rounding = 1 << (shift - 1) if shift else 0
    return min(127, (max(acc, 0) * scale + rounding) >> shift)


def convolve(planes, coefficients, width, height, groups):
    """planes[g][c][y][x] int8 in, result[g][c][y][x] 0 to 127 out."""
    result = []
    for group in range(groups):
        out_group = []
        for lane in range(CHANNELS):
            coef = coefficients[CHANNELS * group + lane]
            plane = planes[group][lane]
            out_plane = []
            for y in range(height):
                row = []
                for x in range(width):
                    acc = coef.bias
                    for i in range(3):
                        source_y = y - 1 + i
                        if source_y < 0 or source_y >= height:
                            continue
                        for j in range(3):
                            source_x = x - 1 + j
                            if 0 <= source_x < width:
                                acc += plane[source_y][source_x] * coef.weights[3 * i + j]
                    row.append(requantize(wrap32(acc), coef.scale, coef.shift))
                out_plane.append(row)
            out_group.append(out_plane)
        result.append(out_group)
    return result


# Input decode

def empty_planes(width, height, groups):
    return [[[[0] * width for _ in range(height)] for _ in range(CHANNELS)]
            for _ in range(groups)]


def decode(tokens, width, height, groups):
    """Decode one frame. Returns (planes, format_err, tokens left for the next frame)."""
    blocks = width // 4
    planes = empty_planes(width, height, groups)
    position = [[0, 0, 0] for _ in range(4)]
    format_err = False

    for index, token in enumerate(tokens):
        quad = token.dest
        block, row, group = position[quad]
        if group >= groups:
            return planes, format_err, list(tokens[index:])

        if token.user & RUN_FLAG:
            count = (token.data & 0xFF) + 1
            if count > blocks - block:
                count = blocks - block
                format_err = True
            block += count
        else:
            for byte in range(16):
                value = (token.data >> (8 * byte)) & 0xFF
                marked = (token.user >> byte) & 1
                if value and not marked:
                    format_err = True
                if marked:
                    lane = 4 * quad + byte % 4
                    column = 4 * block + byte // 4
                    planes[group][lane][row][column] = signed8(value)
            block += 1

        row_end = block == blocks
        plane_end = row_end and row == height - 1
        if bool(token.last) != plane_end:
            format_err = True
        if row_end:
            block = 0
            row += 1
            if row == height:
                row = 0
                group += 1
        position[quad] = [block, row, group]

    return planes, format_err, []


# Canonical output encoding

def run_token(count, quad):
    return Token(count - 1, RUN_FLAG, quad, 0)


def encode(result, width, height, groups):
    tokens = []
    for group in range(groups):
        for y in range(height):
            pending = [0] * 4
            row_start = len(tokens)
            for block in range(width // 4):
                for quad in range(4):
                    data = 0
                    mask = 0
                    for byte in range(16):
                        value = result[group][4 * quad + byte % 4][y][4 * block + byte // 4]
                        data |= value << (8 * byte)
                        if value:
                            mask |= 1 << byte
                    if mask == 0:
                        pending[quad] += 1
                        continue
                    if pending[quad]:
                        tokens.append(run_token(pending[quad], quad))
                        pending[quad] = 0
                    tokens.append(Token(data, mask, quad, 0))
            for quad in range(4):
                if pending[quad]:
                    tokens.append(run_token(pending[quad], quad))

            # TLAST on the last token of each quad in the plane's last row
            if y == height - 1:
                for quad in range(4):
                    last = max(i for i in range(row_start, len(tokens)) if tokens[i].dest == quad)
                    tokens[last] = tokens[last]._replace(last=1)
    return tokens


def canonical_input(planes, width, height, groups):
    """The input a well-behaved sender would send: the same encoding as the output."""
    unsigned = [[[[value & 0xFF for value in row] for row in plane] for plane in group]
                for group in planes]
    return encode(unsigned, width, height, groups)


def frame(tokens, coefficients, width, height, groups):
    """Expected output tokens, FORMAT_ERR and leftover tokens of one frame."""
    planes, format_err, rest = decode(tokens, width, height, groups)
    result = convolve(planes, coefficients, width, height, groups)
    return encode(result, width, height, groups), format_err, rest


# Hex files for $readmemh

def token_word(token):
    return (token.last << 147) | (token.dest << 145) | (token.user << 128) | token.data


def self_check():
    """The examples of the interface specification."""
    failures = 0

    # A quad row of W = 16 whose only nonzero value is 5 at column 6, channel 2
    row = [Token(0, RUN_FLAG, 0, 0), Token(0x05 << 80, 1 << 10, 0, 0), Token(1, RUN_FLAG, 0, 1)]
    others = [Token(3, RUN_FLAG, quad, 1) for quad in (1, 2, 3)]
    planes, format_err, _ = decode(row + others, 16, 1, 1)
    nonzero = [(c, x) for c in range(16) for x in range(16) if planes[0][c][0][x]]
    if nonzero != [(2, 6)] or planes[0][2][0][6] != 5 or format_err:
        print("decode example: got", nonzero, format_err)
        failures += 1

    # W = 8: quad 0 zero in block 0 and nonzero in block 1, quad 1 the other way round
    result = empty_planes(8, 1, 1)
    result[0][0][0][5] = 7
    result[0][4][0][1] = 9
    kinds = [("run" if t.user & RUN_FLAG else "lit", t.dest, t.data & 0xFF if t.user & RUN_FLAG
              else None) for t in encode(result, 8, 1, 1)]
    expected = [("lit", 1, None), ("run", 0, 0), ("lit", 0, None), ("run", 1, 0), ("run", 2, 1),
                ("run", 3, 1)]
    if kinds != expected:
        print("encode example: got", kinds)
        failures += 1

    # Requantization corners
    cases = [((-5, 3, 0), 0), ((10, 1, 0), 10), ((3, 1, 1), 2), ((2, 3, 2), 2),
             ((1 << 30, 0xFFFF, 31), 127), ((5, 100, 3), 63), ((2 ** 31 - 1, 1, 24), 127)]
    for (acc, scale, shift), want in cases:
        if requantize(acc, scale, shift) != want:
            print("requantize", acc, scale, shift, "gave", requantize(acc, scale, shift))
            failures += 1
    if wrap32(0x7FFFFFFF + 1) != -(1 << 31):
        failures += 1
    return failures


if __name__ == "__main__":
    errors = self_check()
    print("model self-check:", "FAIL" if errors else "PASS")
    sys.exit(1 if errors else 0)
