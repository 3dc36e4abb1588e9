#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# corr_model.py: reference model of the Shannon-CORR costs
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

WIDTH        = 64
CHANNELS     = 32
TAPS         = 25
MAX_HEIGHT   = 4095
COST_MIN     = -32768
COST_MAX     = 32767
RING_OFFSETS = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def committed_height(height_register):
    height = height_register & 0xFFF
    return height if height else 1


def ring_dilations(dilation_register):
    return [((dilation_register >> (2 * ring)) & 3) + 1 for ring in range(3)]


def tap_offsets(dilation_register):
    offsets = [(0, 0)]
    for dilation in ring_dilations(dilation_register):
        offsets += [(dy * dilation, dx * dilation) for dy, dx in RING_OFFSETS]
    return offsets


# ----------------------------------------------------------------------------
# Pixels and costs
# ----------------------------------------------------------------------------

def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pixel_channels(pixel):
    return [signed_byte(pixel >> (8 * channel)) for channel in range(CHANNELS)]


def pixel_word(channels):
    word = 0
    for channel, value in enumerate(channels):
        word |= (value & 0xFF) << (8 * channel)
    return word


def dot_product(reference_pixel, target_pixel):
    reference = pixel_channels(reference_pixel)
    target = pixel_channels(target_pixel)
    return sum(r * t for r, t in zip(reference, target))


def scale(dot, shift):
    if not 0 <= shift <= 15:
        raise ValueError(f"SHIFT {shift} outside 0 to 15")
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    value = (dot + rounding) >> shift
    return max(COST_MIN, min(COST_MAX, value))


def pixel_costs(target_rows, reference_rows, height, dilation_register, shift, y, x):
    reference_pixel = reference_rows[y][x]
    costs = []
    for dy, dx in tap_offsets(dilation_register):
        row = y + dy
        column = x + dx
        if 0 <= row < height and 0 <= column < WIDTH:
            dot = dot_product(reference_pixel, target_rows[row][column])
        else:
            dot = 0
        costs.append(scale(dot, shift))
    return costs


def frame_costs(target_rows, reference_rows, height, dilation_register, shift):
    """Costs of one frame as costs[y][x][tap], rows indexed from the frame's first."""
    if not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"HEIGHT {height} outside 1 to {MAX_HEIGHT}")
    return [[pixel_costs(target_rows, reference_rows, height, dilation_register, shift, y, x)
             for x in range(WIDTH)]
            for y in range(height)]


def stream_costs(frames, target_stream, reference_stream):
    """Costs of frames sent back to back, each frame a (HEIGHT, DILATION, SHIFT) register set."""
    results = []
    first_row = 0
    for height_register, dilation_register, shift in frames:
        height = committed_height(height_register)
        target_rows = target_stream[first_row:first_row + height]
        reference_rows = reference_stream[first_row:first_row + height]
        results.append(frame_costs(target_rows, reference_rows, height, dilation_register, shift))
        first_row += height
    return results


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------

def pack_beats(costs):
    if len(costs) != TAPS:
        raise ValueError(f"{len(costs)} costs, expected {TAPS}")
    beats = [0, 0]
    for tap, cost in enumerate(costs):
        beats[tap // 16] |= (cost & 0xFFFF) << (16 * (tap % 16))
    return beats


def unpack_beats(beats):
    costs = []
    for tap in range(TAPS):
        field = (beats[tap // 16] >> (16 * (tap % 16))) & 0xFFFF
        costs.append(field - 0x10000 if field & 0x8000 else field)
    return costs


# ----------------------------------------------------------------------------
# Distinct-cost case
# ----------------------------------------------------------------------------

DISTINCT_HEIGHT   = 9
DISTINCT_DILATION = 0x34
DISTINCT_SHIFT    = 3
DISTINCT_SEED     = 7


def random_pixel(generator):
    return pixel_word([generator.randint(-128, 127) for _ in range(CHANNELS)])


def in_frame_taps(height, dilation_register, y, x):
    return [tap for tap, (dy, dx) in enumerate(tap_offsets(dilation_register))
            if 0 <= y + dy < height and 0 <= x + dx < WIDTH]


def distinct_case():
    """One frame in which the in-frame taps of every pixel give distinct non-zero costs."""
    generator = random.Random(DISTINCT_SEED)
    height = DISTINCT_HEIGHT
    target_rows = [[random_pixel(generator) for _ in range(WIDTH)] for _ in range(height)]
    reference_rows = [[0] * WIDTH for _ in range(height)]

    # Redraw a reference pixel until its costs separate, since it feeds only its own costs
    for y in range(height):
        for x in range(WIDTH):
            taps = in_frame_taps(height, DISTINCT_DILATION, y, x)
            while True:
                reference_rows[y][x] = random_pixel(generator)
                costs = pixel_costs(target_rows, reference_rows, height,
                                    DISTINCT_DILATION, DISTINCT_SHIFT, y, x)
                values = [costs[tap] for tap in taps]
                if len(set(values)) == len(values) and 0 not in values:
                    break

    costs = frame_costs(target_rows, reference_rows, height, DISTINCT_DILATION, DISTINCT_SHIFT)
    return target_rows, reference_rows, costs


def case_files(target_rows, reference_rows, costs):
    target = [target_rows[y][x] for y in range(len(target_rows)) for x in range(WIDTH)]
    reference = [reference_rows[y][x] for y in range(len(reference_rows)) for x in range(WIDTH)]
    beats = []
    for row in costs:
        for pixel in row:
            beats += pack_beats(pixel)
    config = [DISTINCT_HEIGHT, DISTINCT_DILATION, DISTINCT_SHIFT]
    return {
        "distinct_config.hex":    ("HEIGHT, DILATION and SHIFT of the distinct-cost case", config, 8),
        "distinct_target.hex":    ("target pixels of the distinct-cost case", target, 64),
        "distinct_reference.hex": ("reference pixels of the distinct-cost case", reference, 64),
        "distinct_cost.hex":      ("cost beats of the distinct-cost case", beats, 64),
    }


def file_text(name, description, words, digits, command):
    rule = "// " + "-" * 76
    lines = [rule, f"// {name}: {description}", rule,
             f"// Generated by: {command}", f"// {len(words)} words"]
    lines += [f"{word:0{digits}x}" for word in words]
    return "\n".join(lines) + "\n"


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def write_case(directory, command):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, (description, words, digits) in case_files(*distinct_case()).items():
        (directory / name).write_text(file_text(name, description, words, digits, command))


def check_case(directory):
    """Compare the vectors in directory with the model, returning one line per mismatch."""
    problems = []
    for name, (_, words, _) in case_files(*distinct_case()).items():
        path = Path(directory) / name
        if not path.is_file():
            problems.append(f"{path}: missing")
            continue
        found = read_words(path)
        if len(found) != len(words):
            problems.append(f"{path}: {len(found)} words, expected {len(words)}")
            continue
        for index, (expected, got) in enumerate(zip(words, found)):
            if expected != got:
                problems.append(f"{path}: word {index} is {got:x}, expected {expected:x}")
                break
    return problems


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description="Shannon-CORR reference model")
    parser.add_argument("case", choices=["distinct"], help="directed case to write")
    parser.add_argument("--out", default="tests/cases", help="output directory")
    parser.add_argument("--check", action="store_true",
                        help="compare existing vectors with the model instead of writing them")
    arguments = parser.parse_args(argv)

    if arguments.check:
        problems = check_case(arguments.out)
        for line in problems:
            print(line)
        print("MODEL CHECK " + ("FAIL" if problems else "PASS"))
        return 1 if problems else 0

    command = f"python3 model/corr_model.py {arguments.case} --out {arguments.out}"
    write_case(arguments.out, command)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
