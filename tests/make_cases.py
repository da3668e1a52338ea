#!/usr/bin/env python3
# ==========================================================================
# make_cases.py  Writes the reference model's test cases
# ==========================================================================
#
# Each case holds accepted input beats and the words that must come out,
# worked out here from plain sample formulas and not through the model.

import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))


def pixel(column, superblock, plane, x, y):
    return (column * 97 + superblock * 31 + plane * 211 + x * 7 + y * 13) & 0x3FF


def seam(column, row, plane, x, y):
    return (0x155 ^ (column * 53 + row * 17 + plane * 5 + x * 3 + y * 29)) & 0x3FF


class Case:
    def __init__(self, name):
        self.name = name
        self.cycle = 0
        self.beats = []

    def beat(self, core, tag, data):
        self.cycle += 1
        self.beats.append([self.cycle, core, f"{tag:04x}", f"{data:040x}"])

    def config(self, address, value, core=0, plane_bits=0):
        self.beat(core, 0x8000 | plane_bits, (address << 16) | value | (0xABC << 40))

    def superblock(self, core, number, row, plane_code_cr=2):
        order = [(p, bx, by) for p in range(3) for by in range(16 if p == 0 else 8)
                 for bx in range(16 if p == 0 else 8)]
        for index, (plane, bx, by) in enumerate(order):
            data = 0
            for j in range(4):
                for i in range(4):
                    data |= pixel(core, number, plane, 4 * bx + i, 4 * by + j) << (40 * j + 10 * i)
            code = plane_code_cr if plane == 2 else plane
            last = int(index == len(order) - 1)
            self.beat(core, (code << 12) | (bx << 8) | (by << 4) | (last << 3) | (row & 7), data)

    def seam_blocks(self, core, row):
        target = core - 1
        for block in range(48):
            data = 0
            if block < 32:
                plane, line = 0, 2 * block
                for j in range(2):
                    for i in range(8):
                        data |= seam(target, row, 0, 56 + i, line + j) << (80 * j + 10 * i)
            else:
                plane = 1 if block < 40 else 2
                line = 4 * ((block - 32) % 8)
                for j in range(4):
                    for i in range(4):
                        data |= seam(target, row, plane, 28 + i, line + j) << (40 * j + 10 * i)
            last = int(block == 47)
            self.beat(core, (1 << 14) | (plane << 12) | (line << 6) | (last << 3) | (row & 7), data)


def words(column, number, lines, first, final, seamed, row=0):
    """Expected words of one superblock, from the sample formulas."""
    chroma = (lines + 1) // 2
    result = []
    layout = [(0, lines, 4), (1, chroma, 2), (2, chroma, 2)]
    total = sum(count * width for _, count, width in layout)
    for plane, count, width in layout:
        edge = 56 if plane == 0 else 28
        for line in range(count):
            for word in range(width):
                data = 0
                for i in range(16):
                    x = 16 * word + i
                    if seamed and x >= edge:
                        value = seam(column, row, plane, x, line)
                    else:
                        value = pixel(column, number, plane, x, line)
                    data |= value << (10 * i)
                last = len(result) == total - 1
                tag = ((int(final and last) << 15) | (int(first and not result) << 14) | (int(last) << 13)
                       | (column << 10) | (plane << 8) | (line << 2) | word)
                result.append([f"{tag:04x}", f"{data:040x}"])
    return result


def write(case, expected):
    path = os.path.join(HERE, "cases", case.name + ".json")
    with open(path, "w") as handle:
        json.dump({"name": case.name, "beats": case.beats, "expected": expected}, handle, indent=0)
        handle.write("\n")


def main():
    os.makedirs(os.path.join(HERE, "cases"), exist_ok=True)

    # One column with no neighbour, one full superblock
    case = Case("single_column")
    case.config(0x00, 0x05)
    case.config(0x01, 63)
    case.superblock(2, 0, 0)
    write(case, {"2": words(2, 0, 64, True, True, False)})

    # Two columns and the seam between them
    case = Case("seam_pair")
    case.config(0x00, 0x03)
    case.config(0x01, 63)
    case.superblock(0, 0, 0)
    case.superblock(1, 0, 0)
    case.seam_blocks(1, 0)
    write(case, {"0": words(0, 0, 64, True, True, True),
                 "1": words(1, 0, 64, True, True, False)})

    # Half-height last row, Cr sent as plane code 3, ignored writes
    case = Case("short_row")
    case.config(0x00, 0x01)
    case.config(0x01, 95 | 0xE000)
    case.config(0x01, 0, core=3)
    case.config(0x05, 7)
    case.superblock(0, 0, 0, plane_code_cr=3)
    case.superblock(0, 1, 1)
    write(case, {"0": words(0, 0, 64, True, False, False) + words(0, 1, 32, False, True, False)})

    # Missing right seam holds the column back
    case = Case("seam_missing")
    case.config(0x00, 0x03)
    case.config(0x01, 63)
    case.superblock(0, 0, 0)
    case.superblock(1, 0, 0)
    write(case, {"0": [], "1": []})


if __name__ == "__main__":
    main()
