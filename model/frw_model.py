#!/usr/bin/env python3
# ==========================================================================
# frw_model.py  Reference model of the frame reassembly buffer
# ==========================================================================

import sys
from dataclasses import dataclass, field

COLUMNS = 8
BLOCKS_PER_SUPERBLOCK = 384
SEAM_BLOCKS = 48
SAMPLE_MASK = 0x3FF

# Register reset values
RESET_ENABLE = 0xFF
RESET_HEIGHT = 4319
RESET_WIDTH = 0

PLANE_SIZE = (64, 32, 32)
WORDS_PER_LINE = (4, 2, 2)


@dataclass
class Beat:
    cycle: int
    core: int
    tag: int
    data: int


@dataclass
class Word:
    tag: int
    data: int
    cycle: int = -1


@dataclass
class Superblock:
    frame: int
    row: int
    position: int
    lines: int
    frame_first: bool
    frame_last: bool
    needs_right: bool
    needs_left: bool
    planes: list = field(default_factory=list)
    blocks: set = field(default_factory=set)
    right_count: int = 0
    left_count: int = 0
    complete: bool = False


def word_tag(column, plane, line, word, sb_last, frame_first, frame_last):
    return ((int(frame_last) << 15) | (int(frame_first) << 14) | (int(sb_last) << 13)
            | (column << 10) | (plane << 8) | (line << 2) | word)


def decode_word_tag(tag):
    return {
        "frame_last": (tag >> 15) & 1,
        "frame_first": (tag >> 14) & 1,
        "sb_last": (tag >> 13) & 1,
        "column": (tag >> 10) & 7,
        "plane": (tag >> 8) & 3,
        "line": (tag >> 2) & 63,
        "word": tag & 3,
    }


def sample(data, index):
    return (data >> (10 * index)) & SAMPLE_MASK


# ==========================================================================
# Column state
# ==========================================================================

class Column:
    def __init__(self, index):
        self.index = index
        self.in_frame = False
        self.frame = -1
        self.width = 1
        self.height = RESET_HEIGHT + 1
        self.rows = 0
        self.left = False
        self.right = False
        self.count_in_frame = 0
        self.current = None
        self.superblocks = []

    def start_frame(self, model):
        k = self.index
        self.in_frame = True
        self.frame += 1
        self.width = model.width[k] + 1
        self.height = model.height + 1
        self.rows = (self.height + 63) // 64
        self.left = k > 0 and bool((model.enable >> (k - 1)) & 1)
        self.right = k < COLUMNS - 1 and bool((model.enable >> (k + 1)) & 1)
        self.count_in_frame = 0
        if not (model.enable >> k) & 1:
            model.problem(f"column {k} sends a block while disabled")

    def open_superblock(self):
        row = self.count_in_frame // self.width
        position = self.count_in_frame % self.width
        total = self.rows * self.width
        superblock = Superblock(
            frame=self.frame,
            row=row,
            position=position,
            lines=min(64, self.height - 64 * row),
            frame_first=self.count_in_frame == 0,
            frame_last=self.count_in_frame == total - 1,
            needs_right=self.right and position == self.width - 1,
            needs_left=self.left and position == 0,
        )
        superblock.planes = [[[None] * size for _ in range(size)] for size in PLANE_SIZE]
        self.current = superblock


# ==========================================================================
# Model
# ==========================================================================

class Model:
    """Takes the accepted beats of every core and gives each column's words."""

    def __init__(self):
        self.enable = RESET_ENABLE
        self.height = RESET_HEIGHT
        self.width = [RESET_WIDTH] * COLUMNS
        self.columns = [Column(k) for k in range(COLUMNS)]
        self.problems = []

    def problem(self, text):
        self.problems.append(text)

    def run(self, beats):
        for beat in sorted(beats, key=lambda b: (b.cycle, b.core)):
            self.accept(beat)
        return self.expected()

    def accept(self, beat):
        kind = (beat.tag >> 14) & 3
        if kind >= 2:
            if beat.core == 0:
                self.configure(beat.data)
        elif kind == 0:
            self.pixel(beat)
        else:
            self.seam(beat)

    # Configuration registers
    def configure(self, data):
        address = (data >> 16) & 0xFF
        value = data & 0xFFFF
        if address == 0x00:
            self.enable = value & 0xFF
        elif address == 0x01:
            self.height = value & 0x1FFF
        elif 0x08 <= address <= 0x0F:
            self.width[address - 0x08] = value & 0xF

    # Pixel blocks
    def pixel(self, beat):
        column = self.columns[beat.core]
        if not column.in_frame:
            column.start_frame(self)
        if column.current is None:
            column.open_superblock()
        superblock = column.current
        plane = min((beat.tag >> 12) & 3, 2)
        bx = (beat.tag >> 8) & 15
        by = (beat.tag >> 4) & 15
        last = (beat.tag >> 3) & 1
        row = beat.tag & 7
        limit = 16 if plane == 0 else 8
        if bx >= limit or by >= limit:
            self.problem(f"cycle {beat.cycle} core {beat.core}: block {bx},{by} outside plane {plane}")
            return
        if row != superblock.row % 8:
            self.problem(f"cycle {beat.cycle} core {beat.core}: row tag {row}, expected {superblock.row % 8}")
        key = (plane, bx, by)
        if key in superblock.blocks:
            self.problem(f"cycle {beat.cycle} core {beat.core}: block {key} sent twice")
        superblock.blocks.add(key)
        for j in range(4):
            for i in range(4):
                superblock.planes[plane][4 * by + j][4 * bx + i] = sample(beat.data, 4 * j + i)
        if last:
            if len(superblock.blocks) != BLOCKS_PER_SUPERBLOCK:
                self.problem(f"cycle {beat.cycle} core {beat.core}: last block after "
                             f"{len(superblock.blocks)} blocks")
            superblock.complete = True
            column.superblocks.append(superblock)
            column.current = None
            column.count_in_frame += 1
            if column.count_in_frame == column.rows * column.width:
                column.in_frame = False

    # Seam blocks
    def seam(self, beat):
        k = beat.core
        if k == 0:
            self.problem(f"cycle {beat.cycle}: seam block from core 0")
            return
        target = next((s for s in self.columns[k - 1].superblocks
                       if s.needs_right and s.right_count < SEAM_BLOCKS), None)
        if target is None:
            self.problem(f"cycle {beat.cycle} core {k}: seam block with no superblock waiting for it")
            return
        own = next((s for s in self.columns[k].superblocks
                    if s.needs_left and s.left_count < SEAM_BLOCKS), None)
        if own is None:
            self.problem(f"cycle {beat.cycle} core {k}: seam block before its own left-edge superblock")
        else:
            own.left_count += 1
        plane = min((beat.tag >> 12) & 3, 2)
        line = (beat.tag >> 6) & 63
        row = beat.tag & 7
        if row != target.row % 8:
            self.problem(f"cycle {beat.cycle} core {k}: seam row tag {row}, expected {target.row % 8}")
        image = target.planes[plane]
        if plane == 0:
            first = line & ~1
            for j in range(2):
                for i in range(8):
                    image[first + j][56 + i] = sample(beat.data, 8 * j + i)
        else:
            first = line & ~3 & 31
            for j in range(4):
                for i in range(4):
                    image[first + j][28 + i] = sample(beat.data, 4 * j + i)
        target.right_count += 1
        if ((beat.tag >> 3) & 1) != (target.right_count == SEAM_BLOCKS):
            self.problem(f"cycle {beat.cycle} core {k}: seam last flag on block {target.right_count}")

    # Expected words of each column, in decode order
    def expected(self):
        result = {}
        for column in self.columns:
            words = []
            for superblock in column.superblocks:
                if superblock.needs_right and superblock.right_count < SEAM_BLOCKS:
                    break
                if superblock.needs_left and superblock.left_count < SEAM_BLOCKS:
                    break
                words.extend(superblock_words(column.index, superblock))
            result[column.index] = words
        return result


def superblock_words(column, superblock):
    words = []
    visible = superblock.lines
    chroma = (visible + 1) // 2
    counts = (visible, chroma, chroma)
    total = 4 * visible + 4 * chroma
    for plane in range(3):
        for line in range(counts[plane]):
            for word in range(WORDS_PER_LINE[plane]):
                data = 0
                for i in range(16):
                    value = superblock.planes[plane][line][16 * word + i]
                    data |= (value if value is not None else 0) << (10 * i)
                last = len(words) == total - 1
                tag = word_tag(column, plane, line, word, last,
                               superblock.frame_first and not words,
                               superblock.frame_last and last)
                words.append(Word(tag, data))
    return words


# ==========================================================================
# Output checks
# ==========================================================================

def check_outputs(expected, observed, complete):
    """Compares the observed words with the model; returns a list of errors."""
    errors = []
    position = {k: 0 for k in range(COLUMNS)}
    in_progress = set()
    burst_column = None
    burst_left = 0
    burst_key = None
    previous = None

    for word in observed:
        fields = decode_word_tag(word.tag)
        k = fields["column"]
        where = f"cycle {word.cycle} column {k}"

        # Per-column order and content
        index = position[k]
        if index >= len(expected[k]):
            errors.append(f"{where}: word beyond the expected {len(expected[k])} "
                          f"(tag {word.tag:04x})")
        else:
            want = expected[k][index]
            if want.tag != word.tag:
                errors.append(f"{where}: word {index} tag expected {want.tag:04x} seen {word.tag:04x}")
            if want.data != word.data:
                errors.append(f"{where}: word {index} data expected {want.data:040x} "
                              f"seen {word.data:040x}")
        position[k] = index + 1

        # One burst at a time
        if burst_left:
            if k != burst_column or (fields["plane"], fields["line"]) != burst_key:
                errors.append(f"{where}: word inside the burst of column {burst_column}")
            burst_left -= 1
        else:
            if fields["word"] != 0:
                errors.append(f"{where}: burst starts at word {fields['word']}")
            burst_column = k
            burst_key = (fields["plane"], fields["line"])
            burst_left = WORDS_PER_LINE[min(fields["plane"], 2)] - 1

            # Round-robin from the column after the last one served
            if previous is not None:
                for other in in_progress:
                    if other == k:
                        continue
                    span = (k - previous) % COLUMNS or COLUMNS
                    if 0 < (other - previous) % COLUMNS < span:
                        errors.append(f"{where}: served after column {previous} while column "
                                      f"{other} was part-way through a superblock")
            previous = k
            in_progress.add(k)
        if fields["sb_last"]:
            in_progress.discard(k)

    for k in range(COLUMNS):
        missing = len(expected[k]) - position[k]
        if complete and missing > 0:
            errors.append(f"column {k}: {missing} expected words never seen")
    return errors


# ==========================================================================
# Trace reading
# ==========================================================================

@dataclass
class Epoch:
    beats: list = field(default_factory=list)
    words: list = field(default_factory=list)
    complete: bool = False


def parse_trace(lines):
    """Splits a testbench trace into epochs, one per reset release."""
    epochs = []
    epoch = None
    for line in lines:
        parts = line.split()
        if len(parts) < 3 or parts[0] != "T":
            continue
        record = parts[1]
        if record == "RELEASE":
            epoch = Epoch()
            epochs.append(epoch)
        elif record == "DRAINED" and epoch is not None:
            epoch.complete = True
        elif record == "IN" and epoch is not None:
            epoch.beats.append(Beat(int(parts[2]), int(parts[3]), int(parts[4], 16), int(parts[5], 16)))
        elif record == "OUT" and epoch is not None:
            epoch.words.append(Word(int(parts[3], 16), int(parts[4], 16), int(parts[2])))
    return epochs


def compare_trace(lines):
    """Runs the model on every epoch of a trace; returns (errors, word count)."""
    errors = []
    count = 0
    for number, epoch in enumerate(parse_trace(lines)):
        model = Model()
        expected = model.run(epoch.beats)
        for text in model.problems:
            errors.append(f"epoch {number}: input: {text}")
        for text in check_outputs(expected, epoch.words, epoch.complete):
            errors.append(f"epoch {number}: {text}")
        count += len(epoch.words)
    return errors, count


def main(argv):
    if len(argv) != 2:
        print("usage: frw_model.py TRACE")
        return 2
    with open(argv[1]) as handle:
        errors, count = compare_trace(handle)
    for text in errors[:20]:
        print(text)
    print(f"{count} words compared, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
